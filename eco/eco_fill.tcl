# Fill the routed functional ECO
#
# ECO_INPUT  the routed database without fill
# ECO_OUTPUT the filled database
# The fill is placed again over the whole core, since the placer does not count fill cells
# that are already there as taken, and the new fill is named ECO_FILL_ to tell it apart.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
