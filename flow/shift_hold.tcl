# Hold repair in shift after the clock tree

source $::env(SCRIPTS_DIR)/util.tcl
set work $::env(OBJECTS_DIR)/shift_hold
file mkdir $work

# Load both corners
# The sequential views get a run-time copy without the clock gates' when condition, because
# with SE held at 1 in shift the stock arc passes no rising edge and the gated registers
# would go untimed.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach path $::env([string toupper $corner]_LIB_FILES) {
    if {[string match *SEQ* [file tail $path]]} {
      set in [open $path]
      set text [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} [read $in] ""]
      close $in
      set path $work/[file tail $path]
      set out [open $path w]
      puts -nonewline $out $text
      close $out
    }
    read_liberty -corner $corner $path
  }
}
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }

# Time the shift mode alone
# Reading both modes into one session crashes the timer on the reference-pin input delays.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc
estimate_parasitics -placement

proc report_hold {label} {
  foreach corner $::env(CORNERS) {
    set worst [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]
    puts [format "shift hold %s: %s %.2f ps" $label $corner $worst]
  }
}
report_hold before

# Tighten the scan input budgets in this session
# A scan input launches from its budget at the clock's mean arrival, so the estimate's error
# in the capture clock and in the long wire from the pin is not shared by the launch, as it
# is between two registers. On r08's scan_in[12] the placement estimate read 32 ps of hold
# and the extraction -0.9 ps at FF: the wire read 16 ps slower, the mean arrival 13 ps later
# and the hold time 3 ps smaller. Here the inputs' minimum delay is 30 ps below the
# specification's, for this repair only; sign-off times constraints/shift.sdc as it stands.
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -min -30 [get_ports {scan_in[*]}]

# Repair hold in shift
# Shift setup has nanoseconds to spare. The functional repair after global routing checks
# every path that these cells touch. The margin is the flow's HOLD_SLACK_MARGIN (15 ps):
# r08's 30 ps added 7,590 hold buffers and 12 ps of functional setup, and still missed the
# scan input path by 0.9 ps.
repair_timing_helper -hold
detailed_placement
check_placement
estimate_parasitics -placement
report_hold after

write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
