# Metal-only ECO route

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/metal_wires.tcl

foreach name {METAL_INPUT METAL_NETS METAL_OUTPUT METAL_REPORT METAL_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "metal_route: $name is not set"
  }
}
set output_def [file rootname $::env(METAL_OUTPUT)].def
if {[info exists ::env(METAL_OUTPUT_DEF)]} {
  set output_def $::env(METAL_OUTPUT_DEF)
}
set work [file rootname $::env(METAL_OUTPUT)]_work
if {[info exists ::env(METAL_WORK)]} {
  set work $::env(METAL_WORK)
}
file mkdir $work
set bottom_layer M2
set top_layer M4
set allowed_layers {M1 M2 M3 M4}
set start [clock seconds]

# Read the edited database
set edited_db [odb::dbDatabase_create]
odb::read_db $edited_db $::env(METAL_INPUT)
set edited [[$edited_db getChip] getBlock]
odb::write_def $edited $work/edited.def
puts "metal_route: [$edited getName] read from $::env(METAL_INPUT)"

# Read the changed nets
set changed {}
foreach name [read_lines $::env(METAL_NETS)] {
  if {[$edited findNet $name] eq "NULL"} {
    error "metal_route: changed net $name is not in $::env(METAL_INPUT)"
  }
  dict set changed $name 1
}
if {[dict size $changed] == 0} {
  error "metal_route: $::env(METAL_NETS) lists no net"
}
puts "metal_route: [dict size $changed] changed nets in $::env(METAL_NETS)"

# Refuse a changed net with old wiring above M4
# Its new route stays on M1 to M4, so removing the old wire would change the upper masks.
set upper {}
foreach name [dict keys $changed] {
  foreach shape [net_shapes [$edited findNet $name]] {
    set layers [expr {[lindex $shape 0] eq "via" ? [lrange $shape 2 3] : [lindex $shape 1]}]
    foreach layer $layers {
      if {$layer ni $allowed_layers} {
        lappend upper "$name on $layer"
      }
    }
  }
}
if {[llength $upper] > 0} {
  error "metal_route: changed nets are wired above M4 in the input: [join [lsort -unique $upper] {, }]"
}

# Open the scratch design from DEF
# The held-net method crashed on a design read from the database, so the scratch
# session reads the DEF that was just written from it.
foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $work/edited.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Hold every other net
# METAL_HOLD=pinless keeps each held net's wire as it is and takes its pins off it, so that
# the router treats the wire as another net's and leaves it alone.
set hold_mode special
if {[info exists ::env(METAL_HOLD)]} {
  set hold_mode $::env(METAL_HOLD)
}
set held 0
set boxes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  if {$hold_mode eq "pinless" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    incr held
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via_name bottom top x y
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} {
          set via [$block findVia $via_name]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape kind layer_name x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal_route: $held nets held as $boxes special boxes"

# Block the corners of earlier attempts
if {[info exists ::env(METAL_OBSTRUCTIONS)] && [file exists $::env(METAL_OBSTRUCTIONS)]} {
  foreach line [read_lines $::env(METAL_OBSTRUCTIONS)] {
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  puts "metal_route: [llength [read_lines $::env(METAL_OBSTRUCTIONS)]] obstructions from earlier attempts"
}

# Route the changed nets, splice them and check their corners
# The detailed router leaves the convex corner spacing of M2 and M3 unchecked against the
# held special wiring, and it places pin access vias before it looks at the held wires.
# Each corner that the check finds becomes an obstruction on its layer, and the stage exits
# with code 3 so that the caller runs it again from a fresh scratch design, whose pin access
# then sees the obstruction.
# Route the changed nets on M2 to M4
# The detailed router reads these limits too: its own -bottom_routing_layer and
# -top_routing_layer stop with DRT-0509 in this release.
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route -allow_congestion -verbose
set drc_report $work/metal_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1
write_def $work/scratch_routed.def

# Count the router's violations
# The router writes the report also when it is clean, so a missing one is a failure.
if {![file exists $drc_report]} {
  error "metal_route: the router wrote no violation report $drc_report"
}
set in [open $drc_report]
set text [read $in]
close $in
set violations [regexp -all -line {^\s*violation type:} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "metal_route: $drc_report is not empty but lists no violation type"
}
puts "metal_route: $violations routing violations"

# Check antennas on the changed nets, the only ones with regular wires now
set antenna_violations [check_antennas -report_file $work/metal_route_antenna.rpt]
puts "metal_route: $antenna_violations antenna violations"

# Splice the new wiring into the edited database
# The changed nets' old guides go too, since a later router stops on a guide above
# its layer range (DRT-0155).
foreach name [dict keys $changed] {
  set source [$block findNet $name]
  set target [$edited findNet $name]
  $target clearGuides
  copy_wire $source $target
  if {[net_shapes $source] ne [net_shapes $target]} {
    error "metal_route: the copy of $name differs from its route"
  }
}

set corners [corner_violations $edited $changed 0.02 {M2 M3}]
puts "metal_route: [llength $corners] corner spacing violations and shorts against the changed nets"
foreach corner $corners {
  lassign $corner name other layer x y gap
  puts [format "metal_route:   %s and %s on %s at (%.3f, %.3f) um, %.4f um apart" $name $other $layer \
    [expr {double($x) / [$edited getDbUnitsPerMicron]}] [expr {double($y) / [$edited getDbUnitsPerMicron]}] $gap]
}
if {[llength $corners] > 0} {
  if {![info exists ::env(METAL_OBSTRUCTIONS)]} {
    error "metal_route: [llength $corners] corner spacing violations or shorts against the changed nets"
  }
  set out [open $::env(METAL_OBSTRUCTIONS) a]
  set half [expr {int(0.02 * [$block getDbUnitsPerMicron])}]
  foreach corner $corners {
    lassign $corner name other layer x y gap
    puts $out "$layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]"
  }
  close $out
  puts "metal_route: obstructions added to $::env(METAL_OBSTRUCTIONS) for the next route"
  exit 3
}

odb::write_db $edited_db $::env(METAL_OUTPUT)
odb::write_def $edited $output_def
puts "metal_route: $::env(METAL_OUTPUT) and $output_def written"

# Report each changed net
set report [open $::env(METAL_REPORT) w]
puts $report "net\tdriver\tloads\tlength_um\tlayers"
set dbu [$edited getDbUnitsPerMicron]
set unrouted {}
foreach name [dict keys $changed] {
  set net [$edited findNet $name]
  set driver -
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_name $iterm]
    } else {
      lappend loads [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "PIN/[$bterm getName]"
    } else {
      lappend loads "PIN/[$bterm getName]"
    }
  }
  set length 0
  set layers {}
  foreach shape [net_shapes $net] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via_name bottom top
      lappend layers $bottom $top
    } else {
      lassign $shape kind layer_name x1 y1 x2 y2
      lappend layers $layer_name
      if {$kind eq "seg"} {
        incr length [expr {abs(($x2 - $x1) - ($y2 - $y1))}]
      }
    }
  }
  set layers [lsort -unique $layers]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && $length == 0 && [llength $layers] == 0} {
    lappend unrouted $name
  }
  if {[llength $layers] == 0} {
    set layers -
  }
  if {[llength $loads] == 0} {
    set loads -
  }
  puts $report [format "%s\t%s\t%s\t%.3f\t%s" $name $driver [join $loads ,] \
    [expr {double($length) / $dbu}] [join $layers ,]]
}
puts $report "# [dict size $changed] changed nets, $violations routing violations, $antenna_violations antenna violations"
close $report
puts "metal_route: [dict size $changed] changed nets reported in $::env(METAL_REPORT)"

# Compare the result with the edited database
# The comparison also checks that the changed nets stay on M1 to M4.
set ::env(METAL_COMPARE_INPUT) $::env(METAL_INPUT)
set ::env(METAL_COMPARE_OUTPUT) $::env(METAL_OUTPUT)
source $script_dir/metal_compare.tcl

set failures {}
if {$violations > 0} {
  lappend failures "$violations routing violations (see $drc_report)"
}
if {$antenna_violations > 0} {
  lappend failures "$antenna_violations antenna violations"
}
if {[llength $unrouted] > 0} {
  lappend failures "changed nets left without wire: [join $unrouted {, }]"
}
if {[llength $failures] > 0} {
  error "metal_route: [join $failures {; }]"
}
puts "metal_route: passed in [expr {[clock seconds] - $start}] s"
