# Spare cells that release 3.2's ECO leaves unused
# The stream reset's copy register on spare_stop1_12 left its output's M2 access 18 to 20 nm from the
# group's tie wire, and the route around that corner broke the end-of-line rule in the next attempt.
spare_stop1_12
