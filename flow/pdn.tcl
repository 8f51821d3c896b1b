# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, strap mesh and block supply straps
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Add an M6 pair along the top edge of the core
# The mean memories' halo ends 0.97 um below the top edge, where the M5 straps above them cross
# no M6. Without this pair, pdngen fills that strip with M6 straps 0.032 um wide, on which no V5
# cut fits (PDN-0110 at y = 107.3 um). At 104.89 um the pair ends 0.15 um below the top edge.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 104.89 -number_of_straps 1

# Cross every memory with a pair of M7 straps. A memory's own M5 and M6 straps end at its
# halo and reach the core grid only through M7, so the M7 pitch stays below its 8.36 um width.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
# Space M8 and M9 at 10.8 um. Each memory draws about 8 mA through a single M7 strap of
# each net, and at 21.6 um the run along M7 to the next M8 strap took half of the drop.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper cuts by hand
# Default via arrays from M6 up break the V6 spacing rule and the M8 to M9 wire rules.
# The VDD strap at x = 156.18 um runs along the east halo edge of banks 8 and 10, so it meets the
# channel's M6 straps over 0.03 um and gets no cut there (PDN-0110 at x = 156.69 um). Those straps
# reach M7 through the next two VDD straps, and the channel's worst VDD drop, 3.0 mV in run r13,
# is below the 3.2 mV of VSS in the same channel, whose cuts all land.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach memory supply pins
# The core grid stops at each memory's halo, so the memories get their own M5 and M6
# straps, which land on the M4 supply pins below and meet the M7 straps above.
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
