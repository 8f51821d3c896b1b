# Balancing and repair after the clock tree

set block [ord::get_db_block]
set pad_buffer BUFx2_ASAP7_75t_L
set balance_corner slow
set balance_tolerance 10e-12

# Time the built tree
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Sinks below a clock net, through buffers and clock gates, as {iterm leaf_net}
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        if {[[$inst findITerm Y] getNet] ne "NULL"} { lappend queue [[$inst findITerm Y] getNet] }
      } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {![regexp {^ICG} $master]} {
        lappend sinks [list $iterm $net]
      }
    }
  }
  return $sinks
}

proc mean_arrival {net clock corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach sink [clock_sinks $net] {
    set pin [sta::find_pin [[lindex $sink 0] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $corner]} continue
    set total [expr {$total + [dict get $times $clock $corner]}]
    incr count
  }
  if {!$count} { utl::error FLW 2 "no clock arrival below [$net getName]" }
  return [expr {$total / $count}]
}

# Find the branches
set branches [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clock_regions\.u_gate_(\w+)\.u_cell$} $name -> region]} {
    dict set branches $region $inst
  } elseif {[string match clock_control_buffer* $name]} {
    dict set branches control $inst
  }
}
if {[dict size $branches] != 9} { utl::error FLW 3 "expected 9 clock branches, found [dict keys $branches]" }
proc branch_input {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
}
proc branch_output {inst} {
  return [expr {[$inst findITerm GCLK] ne "NULL" ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
}

# Hang the memories on their region's register tree
# Each memory gets a leaf buffer of its own beside its clock pins, driven from the net above
# the nearest leaf buffer, so that it is clocked at the depth of the registers around it
# and loads none of their leaves.
proc net_depths {net} {
  set depths [dict create [$net getName] 0]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set below [[$inst findITerm Y] getNet]
      if {$below eq "NULL"} continue
      dict set depths [$below getName] [expr {[dict get $depths [$net getName]] + 1}]
      lappend queue $below
    }
  }
  return $depths
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set dbu [$block getDefUnits]
set hung {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst clock_trunk_region]
  if {$property eq "NULL"} continue
  set pins [lassign [$property getValue] region]
  set region_net [[branch_output [dict get $branches $region]] getNet]
  set leaves [lsort -unique [lmap sink [clock_sinks $region_net] { lindex $sink 1 }]]
  set depths [net_depths $region_net]
  set counts [dict create]
  foreach leaf $leaves { dict incr counts [dict get $depths [$leaf getName]] }
  set common_depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  lassign [box_center [[$inst findITerm [lindex $pins 0]] getBBox]] x y
  set nearest ""
  set nearest_distance 1e30
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      # Skip leaves shallower than most, whose memory would be clocked a level early
      if {[dict get $depths [$leaf getName]] != $common_depth} continue
      lassign [box_center [[$iterm getInst] getBBox]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest [$iterm getInst]
        set nearest_distance $distance
      }
    }
  }
  set parent [[$nearest findITerm A] getNet]
  foreach name $pins {
    [$inst findITerm $name] connect $parent
  }
  lappend hung [list $inst $pins $parent [[$nearest getMaster] getName] $x $y $region]
  odb::dbProperty_destroy $property
}
if {![llength $hung]} { utl::error FLW 4 "no memory clock pins were recorded before the tree" }
estimate_parasitics -placement
foreach entry $hung {
  lassign $entry inst pins parent master x y region
  insert_buffer -net [$parent getName] -load_pins [lmap name $pins { sta::find_pin [[$inst findITerm $name] getName] }] \
    -buffer_cell $master -location [list [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]] \
    -buffer_name clock_macro_buffer_$region -net_name clock_macro_net_$region
  puts [format "Memory %s hung below %s" [$inst getName] [$parent getName]]
}
estimate_parasitics -placement

# Pad the early branches
# The regions' mean leaf arrivals are matched, not the gate inputs. Each early branch gets
# buffers ahead of its gate until it lies within half a buffer of the latest branch.
set means [dict create]
dict for {branch inst} $branches {
  dict set means $branch [mean_arrival [[branch_output $inst] getNet] core_clk $balance_corner]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
for {set round 0} {$round < 12} {incr round} {
  puts "Round $round mean leaf arrival at $balance_corner (ps): [dict map {branch mean} $means { format %.1f [expr {$mean * 1e12}] }]"
  set padded 0
  dict for {branch mean} $means {
    if {$target - $mean <= $balance_tolerance} continue
    set inst [dict get $branches $branch]
    set box [$inst getBBox]
    set dbu [$block getDefUnits]
    insert_buffer -load_pins [sta::find_pin [[branch_input $inst] getName]] -buffer_cell $pad_buffer \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 0.3}]] \
      -buffer_name clock_pad_buffer_$branch -net_name clock_pad_net_$branch
    incr padded
  }
  if {!$padded} break
  estimate_parasitics -placement
  dict for {branch inst} $branches {
    dict set means $branch [mean_arrival [[branch_output $inst] getNet] core_clk $balance_corner]
  }
}

# Bring cfg_clk and rd_clk to the core_clk leaves
# Their own trees land early, so buffers go between each port and its tree. cfg_clk is
# synchronous to core_clk, and in shift all three ports carry the one scan clock.
set core_mean [mean_arrival [[$block findBTerm core_clk] getNet] core_clk $balance_corner]
foreach port {cfg_clk rd_clk} {
  for {set round 0} {$round < 16} {incr round} {
    set port_net [[$block findBTerm $port] getNet]
    set port_mean [mean_arrival $port_net $port $balance_corner]
    puts [format "Round %d %s mean %.1f ps against core_clk %.1f ps" $round $port [expr {$port_mean * 1e12}] [expr {$core_mean * 1e12}]]
    if {$core_mean - $port_mean <= $balance_tolerance} break
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set dbu [$block getDefUnits]
    insert_buffer -net [$port_net getName] -buffer_cell $pad_buffer \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name clock_pad_buffer_$port -net_name clock_pad_net_$port
    estimate_parasitics -placement
  }
  if {$port_mean - $core_mean > 25e-12} {
    utl::warn FLW 5 [format "%s lands %.1f ps after the core_clk leaves" $port [expr {($port_mean - $core_mean) * 1e12}]]
  }
}

# Schedule each memory clock ahead of its drivers
set ::memory_corners $balance_corner
source $::env(PROJECT_ROOT)/flow/memory_clock.tcl
detailed_placement
estimate_parasitics -placement

# Read the constraints again so that port delays follow the balanced tree.
read_sdc $::env(FLOW_SDC)

# Give each hold-critical memory input a driver of its own
# A memory input that shares its driver with logic would get its hold delay ahead of that
# logic too, which lengthened a bank merge loop by three delay cells (run r05). A buffer
# beside the memory takes the memory pins alone, so hold repair delays only that branch.
set isolation_buffer BUFx2_ASAP7_75t_R
set isolation_limit [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
proc hold_slack {pin} {
  set ends [sta::find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { return 1.0 }
  return [[lindex $ends 0] slack]
}
set isolated 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set groups [dict create]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set shared 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} { set shared 1 }
    }
    if {!$shared} continue
    set pin [sta::find_pin [$iterm getName]]
    if {[hold_slack $pin] >= $isolation_limit} continue
    dict lappend groups [$net getName] $iterm
  }
  dict for {net iterms} $groups {
    lassign [box_center [[lindex $iterms 0] getBBox]] x y
    set pins [lmap iterm $iterms { sta::find_pin [$iterm getName] }]
    insert_buffer -net $net -load_pins $pins -buffer_cell $isolation_buffer \
      -location [list [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]] \
      -buffer_name memory_input_buffer -net_name memory_input_net
    incr isolated
  }
}
puts "Memory inputs: $isolated isolation buffers"
detailed_placement
estimate_parasitics -placement

repair_timing_helper -setup

# Repair hold with the delay cells allowed
# The commit registers drive the memories' data pins straight from flip-flops, 768 nets that
# each need about 50 ps of hold at FF, and buffers alone took 7,857 cells on trial r14b. The
# platform's dont-use list bars the HB delay cells with every xp cell, so they are freed here.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
