# Legalize and route the functional ECO
#
# ECO_INPUT     the edited database, with the new cells at their targets
# ECO_CELLS     the new cells, one a line
# ECO_NETS      the nets whose pins changed, one a line
# ECO_ROUTE_ALL 1 to remove every signal and clock wire and route the whole block again
# ECO_OUTPUT    the routed database, without fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl

proc read_lines {path} {
  set in [open $path]
  set lines [split [string trim [read $in]] "\n"]
  close $in
  return $lines
}

set new_cells {}
foreach name [read_lines $::env(ECO_CELLS)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_route: no new cell $name"
  }
  dict set new_cells $name 1
}
puts "eco_route: [dict size $new_cells] new cells"

# Take out the fill, which is placed again after routing
set fill 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "eco_route: $fill fill cells taken out"

# Route from the frozen global state
# The router marks a net for rerouting when its pins change inside the incremental window,
# so every changed net has its wire removed and its pins connected again there.
source $::env(PLATFORM_DIR)/fastroute.tcl
set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)}]
if {$route_all} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_route: every signal and clock wire removed"
}
global_route -start_incremental

set touched 0
foreach name [read_lines $::env(ECO_NETS)] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  incr touched
}
puts "eco_route: $touched nets to route again"

# Legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Mend slew, capacitance and fanout on the new nets alone
# The copied gates keep their synthesized sizes, and a gate placed between far pins drives a
# long wire. Every other net is held, so that the repair can only buffer the new nets and
# resize their drivers, which are all new cells. A net of the frozen design can not be held
# through its cells instead: the repair then stops on it (RSZ-3006).
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![string match eco_net_* [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach net $held_nets {
  $net setDoNotTouch 0
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_5_eco_congestion.rpt
if {$route_all} {
  global_route -congestion_report_file $::env(REPORTS_DIR)/5_5_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
}

# Route, and route again where a kept net's pin has no access point
# The router keeps the wires of unchanged nets, and it can rip one up near a new cell and
# then find no access point for its pin (DRT-1231). That net's wire is then removed too and
# the net routed again from a new global route.
set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set rounds 0
while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_drc.rpt -verbose 1} message]} {
  incr rounds
  set in [open $log]
  set text [read $in]
  close $in
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
  if {$rounds > 6 || [llength $pins] == 0} {
    error "eco_route: detailed routing stopped: $message"
  }
  global_route -start_incremental
  foreach {match pin} $pins {
    set parts [split $pin /]
    set inst [$block findInst [join [lrange $parts 0 end-1] /]]
    if {$inst eq "NULL"} {
      error "eco_route: no instance for $pin"
    }
    set net [[$inst findITerm [lindex $parts end]] getNet]
    puts "eco_route: round $rounds, routing [$net getName] again for $pin"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
