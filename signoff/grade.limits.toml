# Goethite-EYE 1.125 GHz grade, held by the specification's limits alone

# Release 3.0 holds release 2.2's setup slack at this grade and release 2.1's hold margin at FF
[[goal]]
figure = "setup_slack_ns"
min = 0.066

[[goal]]
figure = "hold_slack_ns"
min = 0.0089
