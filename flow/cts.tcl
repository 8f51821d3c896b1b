# Clock trunk ahead of the tree builder

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_buffer BUFx12f_ASAP7_75t_L
set tree_buffer BUFx12_ASAP7_75t_L

# Drive the leaves with a smaller buffer
# A leaf drives about 11 registers, and release 2.2's 688 BUFx12 leaves drew 3.1 mW of
# internal power at full load, a third of the clock tree's (run r17, power breakdown).
set leaf_buffer BUFx6f_ASAP7_75t_L

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

proc iterm_centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
  }
  return $loads
}

# Find the regional gates
set core_net [[$block findBTerm core_clk] getNet]
set gates [dict create]
foreach iterm [$core_net getITerms] {
  if {[regexp {^u_clock_regions\.u_gate_(\w+)\.u_cell$} [[$iterm getInst] getName] -> region]} {
    dict set gates $region [$iterm getInst]
  }
}
if {[dict size $gates] != 8} {
  utl::error FLW 1 "expected 8 regional clock gates on core_clk, found [dict keys $gates]"
}

# Detach the memory clock pins
# The tree builder would put the memories on a macro tree of their own, clocked far ahead
# of their registers, so they are hung on the register tree once it is built.
# Each memory keeps its region and pins in a property for the balancing step.
set detached 0
dict for {region gate} $gates {
  set pins [dict create]
  foreach iterm [input_loads [[$gate findITerm GCLK] getNet]] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict lappend pins [$iterm getInst] [[$iterm getMTerm] getName]
      $iterm disconnect
      incr detached
    }
  }
  dict for {inst names} $pins {
    odb::dbStringProperty_create $inst clock_trunk_region [list $region {*}$names]
  }
}
puts "Detached $detached memory clock pins"

# Place each gate at its sink centroid
dict for {region gate} $gates {
  set loads [input_loads [[$gate findITerm GCLK] getNet]]
  lassign [iterm_centroid $loads] x y
  set box [$gate getBBox]
  $gate setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
  $gate setPlacementStatus PLACED
  puts [format "Gate %-11s at %6.1f %6.1f for %d sinks" $region [expr {$x / $dbu}] [expr {$y / $dbu}] [llength $loads]]
  if {$region eq "readout"} { set readout_centroid [list $x $y] }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return [$iterm getInst] }
  }
  return NULL
}

# Drive the control branch
set control_loads {}
foreach iterm [input_loads $core_net] {
  if {[$iterm getInst] ni [dict values $gates]} { lappend control_loads $iterm }
}
lassign [iterm_centroid $control_loads] x y
set x [expr {$x / $dbu}]
set y [expr {$y / $dbu}]
insert_buffer -load_pins [lmap iterm $control_loads { sta::find_pin [$iterm getName] }] -net core_clk \
  -buffer_cell $trunk_buffer -location [list $x $y] -buffer_name clock_control_buffer -net_name clock_control_net
set control_net [[lindex $control_loads 0] getNet]
set control_driver [net_driver $control_net]
puts [format "Control branch of %d sinks at %6.1f %6.1f on %s" [llength $control_loads] $x $y [$control_net getName]]

# Place the root north of the pin
# It stands halfway between the pin and the readout's sink centroid.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set root_y [expr {[lindex $readout_centroid 1] / 2.0 / $dbu}]
insert_buffer -net core_clk -buffer_cell $trunk_buffer -location [list $root_x $root_y] \
  -buffer_name clock_root_buffer -net_name clock_root_net
set root_net [[[dict get $gates readout] findITerm CLK] getNet]
puts [format "Root at %6.1f %6.1f drives %s" $root_x $root_y [$root_net getName]]

# Branch from the root
# Each branch gets its own driver near the root, so that the long wire to its gate is a
# two-pin net that can be padded alone.
set branch_loads [dict create control [[$control_driver findITerm A] getName]]
dict for {region gate} $gates { dict set branch_loads $region [[$gate findITerm CLK] getName] }

# Spread the branch drivers on a half circle north of the root
# Drivers stacked in one cluster sent nine double-spaced wires through the same few routing
# cells, and the detailed router ran two of them on M4 (run r11). Each driver gets a slot of
# its own, in the order of its load's bearing from the root, so that the wires leave apart
# and need not cross.
set branch_radius 4.0
set bearings {}
dict for {branch load} $branch_loads {
  set box [[[$block findITerm $load] getInst] getBBox]
  set load_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set load_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend bearings [list $branch [expr {atan2($load_y - $root_y, $load_x - $root_x)}]]
}
set slot 0
set slots [llength $bearings]
set trunk_nets [list [$root_net getName]]
foreach entry [lsort -real -index 1 $bearings] {
  lassign $entry branch bearing
  set angle [expr {acos(-1) * ($slot + 0.5) / $slots}]
  set x [expr {$root_x + $branch_radius * cos($angle)}]
  set y [expr {$root_y + $branch_radius * sin($angle)}]
  set load [dict get $branch_loads $branch]
  insert_buffer -load_pins [sta::find_pin $load] -buffer_cell $trunk_buffer -location [list $x $y] \
    -buffer_name clock_branch_buffer_$branch -net_name clock_branch_net_$branch
  lappend trunk_nets [[[$block findITerm $load] getNet] getName]
  puts [format "Branch %-11s bearing %6.1f deg, driver at %6.1f %6.1f" $branch [expr {$bearing * 180 / acos(-1)}] $x $y]
  incr slot
}

# Widen and space the trunk
# The deck forbids a wire width of an even multiple of the minimum, so the trunk is three wide.
create_ndr -name clock_trunk -width *3 -spacing *2
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "Trunk nets: $trunk_nets"

# Build each subtree alone
# Only the listed nets get a tree, so the trunk stays as built here. Each gated cfg_clk and
# rd_clk net is listed too, because a gated net left out gets no tree at all.
set subtree_nets [list [$control_net getName]]
dict for {region gate} $gates { lappend subtree_nets [[[$gate findITerm GCLK] getNet] getName] }
foreach port {cfg_clk rd_clk} {
  set net [[$block findBTerm $port] getNet]
  lappend subtree_nets [$net getName]
  foreach iterm [input_loads $net] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend subtree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $tree_buffer -root_buf $tree_buffer -sink_clustering_buffer $leaf_buffer \
  -clk_nets [join $subtree_nets " "]]
puts "Subtree nets: $subtree_nets"
