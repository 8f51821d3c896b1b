# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Define the group mix: master, count, inputs tied high
# Every other input is tied low. Each level is the cell's lowest-leakage input state in the
# kit's LVT Liberty at SS, which for DFFHQNx1 holds CLK high.
set mix {
  NAND2x1  1 {}
  NOR2x1   1 {A B}
  AND2x2   1 {}
  AND4x1   1 {}
  XNOR2x1  1 {}
  XOR2x1   1 {}
  AOI21x1  1 {A1 A2 B}
  OA21x2   1 {}
  AO22x1   1 {A1 A2 B1 B2}
  INVx1    2 {}
  BUFx2    1 {A}
  DFFHQNx1 1 {CLK}
}
set flavour L

# Name the register sets where the 2.2 ECO added logic
set local_sets {
  csr1  {u_csr.s_axil_r* u_csr.cfg_irq*}
  csr2  {u_csr.events* u_csr.irq_enable* u_csr.stop_on_full* u_csr.write_*}
  stop1 {u_readout.stop_on_full_run* u_readout.full_q* u_readout.trig_q* u_readout.*_marked* u_readout.closing_*}
  stop2 {u_readout.stop_index* u_readout.events* u_readout.event_pending* u_readout.status*}
}

proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Resolve the masters
set masters [dict create]
foreach name [concat [lmap {name count high} $mix {set name}] TIEHIx1 TIELOx1] {
  set master [$db findMaster ${name}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} { utl::error FLW 40 "spares: no master ${name}_ASAP7_75t_$flavour" }
  dict set masters $name $master
}
foreach {name count high} $mix {
  foreach pin $high {
    if {[[dict get $masters $name] findMTerm $pin] eq "NULL"} { utl::error FLW 41 "spares: $name has no pin $pin" }
  }
}

# Sample the standard-cell area
# The rows stop at every memory's halo, so points on a row are the area where a spare can stand.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend spans [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set points {}
for {set y [expr {$core_y0 + 0.5}]} {$y < $core_y1} {set y [expr {$y + 1.0}]} {
  foreach span $spans {
    lassign $span x0 y0 x1 y1
    if {$y < $y0 || $y >= $y1} continue
    set first [expr {$core_x0 + 0.5 + ceil(($x0 - $core_x0 - 0.5) / 1.0)}]
    for {set x $first} {$x < $x1} {set x [expr {$x + 1.0}]} { lappend points [list $x $y] }
  }
}
if {![llength $points]} { utl::error FLW 42 "spares: no rows in the core" }

proc nearest_point {points x y} {
  set best 1e30
  foreach point $points {
    lassign $point px py
    set distance [expr {($px - $x) ** 2 + ($py - $y) ** 2}]
    if {$distance < $best} {
      set best $distance
      set found $point
    }
  }
  return $found
}

# Find the sample point farthest from every group
# A point already within the worst distance found so far cannot raise it, so its scan stops early.
proc farthest_point {points groups} {
  set worst -1.0
  set found {}
  foreach point $points {
    lassign $point px py
    set nearest 1e30
    foreach {name place} $groups {
      lassign $place gx gy
      set distance [expr {($px - $gx) ** 2 + ($py - $gy) ** 2}]
      if {$distance < $nearest} {
        set nearest $distance
        if {$nearest <= $worst} break
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set found $point
    }
  }
  return [list [expr {sqrt($worst)}] {*}$found]
}

# Collect the registers by name
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend registers [list [string map {\\ ""} [$inst getName]] \
    [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach register $registers {
  if {[regexp {^g_bank\[(\d+)\]\.u_bank\.commit} [lindex $register 0] -> bank]} {
    dict set local_sets bank$bank [list "g_bank\\\[$bank\\\].u_bank.commit*"]
  }
}
set bank_count [llength [lsearch -all -regexp [dict keys $local_sets] {^bank\d+$}]]
set bank_memories [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] fakeregfile_128x64]]
if {$bank_count != $bank_memories} {
  utl::error FLW 43 "spares: commit registers found for $bank_count banks, against $bank_memories bank memories"
}

# Place the local groups
# Each stands at the register of its set nearest the set's mean position.
set groups {}
dict for {name patterns} $local_sets {
  set members {}
  foreach register $registers {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $register 0]]} {
        lappend members $register
        break
      }
    }
  }
  if {![llength $members]} { utl::error FLW 44 "spares: no register matches the $name set ($patterns)" }
  set mean_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  set best 1e30
  foreach member $members {
    set distance [expr {([lindex $member 1] - $mean_x) ** 2 + ([lindex $member 2] - $mean_y) ** 2}]
    if {$distance < $best} {
      set best $distance
      set anchor $member
    }
  }
  dict set groups $name [nearest_point $points [lindex $anchor 1] [lindex $anchor 2]]
}
set local_count [dict size $groups]

# Place the grid groups
# One group stands at the centre of each grid cell, whose side keeps the centre within reach
# of the cell's corners. A centre on a memory moves to the nearest row. The grid is planned
# for 19 um, which leaves 1 um of the 20 um reach for legalization.
set reach 19.0
set side [expr {sqrt(2.0) * $reach}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $side))}]
set lines [expr {int(ceil(($core_y1 - $core_y0) / $side))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $lines}]
set index 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y0 + ($line + 0.5) * $pitch_y}]
    dict set groups grid[incr index] [nearest_point $points $x $y]
  }
}
set grid_count $index

# Fill the gaps that the moved centres leave
set index 0
while {1} {
  lassign [farthest_point $points $groups] worst x y
  if {$worst <= $reach} break
  if {$index >= 20} { utl::error FLW 45 "spares: a point at ($x, $y) is still $worst um from a group after 20 fills" }
  dict set groups fill[incr index] [list $x $y]
}

# Create each group's cells in three rows around its point
# The cells are PLACED so that detailed placement legalizes them with the rest.
set inputs_per_tie 8
set row_height 0.27
set site_width 0.054
set spare_cells 0
set tie_cells 0
dict for {group place} $groups {
  lassign $place gx gy
  set cells {}
  set loads {}
  foreach {name count high} $mix {
    set master [dict get $masters $name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master "spare_${group}_[llength $cells]"]
      lappend cells $inst
      incr spare_cells
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
        set level [expr {[$mterm getName] in $high ? "HI" : "LO"}]
        dict lappend loads $level [$inst findITerm [$mterm getName]]
      }
    }
  }

  # Tie the inputs, a bounded number to each tie cell
  set tie_index 0
  dict for {level iterms} $loads {
    set master [dict get $masters TIE${level}x1]
    set output [expr {$level eq "HI" ? "H" : "L"}]
    for {set first 0} {$first < [llength $iterms]} {incr first $inputs_per_tie} {
      set tie [odb::dbInst_create $block $master "spare_${group}_[llength $cells]"]
      lappend cells $tie
      incr tie_cells
      set net [odb::dbNet_create $block "spare_${group}_tie[incr tie_index]"]
      [$tie findITerm $output] connect $net
      foreach iterm [lrange $iterms $first [expr {$first + $inputs_per_tie - 1}]] { $iterm connect $net }
    }
  }

  # Lay the cells out from the group's point
  set width 0.0
  foreach inst $cells { set width [expr {$width + [microns [[$inst getMaster] getWidth]]}] }
  set line_width [expr {$width / 3.0}]
  set base_row [expr {int(round(($gy - $core_y0) / $row_height)) - 1}]
  set base_row [expr {max(0, min($base_row, int(($core_y1 - $core_y0) / $row_height) - 3))}]
  set x [expr {$gx - $line_width / 2}]
  set line 0
  foreach inst $cells {
    set row [expr {$base_row + $line}]
    set site_x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    $inst setLocation [expr {int(round($site_x * $dbu))}] [expr {int(round(($core_y0 + $row * $row_height) * $dbu))}]
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
    if {$x > $gx + $line_width / 2 && $line < 2} {
      incr line
      set x [expr {$gx - $line_width / 2}]
    }
  }
}

# Connect the supplies, then hold every spare and tie net
# A spare flip-flop's clock pin is tied, so the tree builder never reaches it, and dont_touch
# on it cannot stop clock_tree_synthesis (ODB-0370). It also keeps the power recovery
# swaps from moving spares to RVT.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

# Count the spares against the placed instances
# The count grew by 13% from global placement to the final database in release 2.2, so
# 1.3% here leaves the 1% that the final database needs.
set share_target 0.013
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  incr placed
}
set share [expr {double($spare_cells) / $placed}]
lassign [farthest_point $points $groups] worst worst_x worst_y

# Write the group list
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report [format "%-8s %8s %8s" group x_um y_um]
dict for {group place} $groups {
  puts $report [format "%-8s %8.2f %8.2f" $group {*}$place]
}
close $report

# Report the plan
puts [format "spares: %d groups (%d local, %d grid, %d fill), %d spare cells and %d tie cells" \
  [dict size $groups] $local_count $grid_count $index $spare_cells $tie_cells]
puts [format "spares: %.2f%% of %d placed instances" [expr {100.0 * $share}] $placed]
puts [format "spares: farthest standard-cell point (%.1f, %.1f) %.1f um from a group point" $worst_x $worst_y $worst]
puts "spares: group list in $::env(REPORTS_DIR)/spares.txt"
if {$share < $share_target} {
  utl::error FLW 46 [format "spares: %.2f%% of the placed instances, below the planned %.1f%%" \
    [expr {100.0 * $share}] [expr {100.0 * $share_target}]]
}
