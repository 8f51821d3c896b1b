# Setup slack histogram

# Read the design at one corner
foreach path $::env(HISTOGRAM_LIBS) {
  read_liberty $path
}
read_db $::env(HISTOGRAM_ODB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
read_spef $::env(HISTOGRAM_SPEF)

# Collect the worst slack of every endpoint below the ceiling
set ceiling [expr {$::env(HISTOGRAM_CEILING_PS) * 1e-12}]
set bin_ps $::env(HISTOGRAM_BIN_PS)
set slacks {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max [sta::time_sta_ui $ceiling]] {
  lappend slacks [expr {[$end slack] * 1e12}]
}
if {![llength $slacks]} { error "slack_histogram: no endpoint below $::env(HISTOGRAM_CEILING_PS) ps" }

# Count the endpoints per bin
set counts [dict create]
foreach slack $slacks {
  dict incr counts [expr {int(floor($slack / $bin_ps)) * $bin_ps}]
}
set out [open $::env(HISTOGRAM_OUT) w]
puts $out "# Setup slack at SS, func, core_clk at $::env(CORE_PERIOD_PS) ps, of $::env(HISTOGRAM_ODB)"
puts $out "# bin_ps\tendpoints"
foreach bin [lsort -integer [dict keys $counts]] {
  puts $out "$bin\t[dict get $counts $bin]"
}
close $out
puts [format "slack_histogram: %d endpoints below %s ps, worst %.1f ps" [llength $slacks] \
  $::env(HISTOGRAM_CEILING_PS) [tcl::mathfunc::min {*}$slacks]]
