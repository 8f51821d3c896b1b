# Spare-cell test edit for the metal route

foreach name {EDIT_INPUT EDIT_OUTPUT EDIT_NETS} {
  if {![info exists ::env($name)]} {
    error "metal_edit_test: $name is not set"
  }
}
read_db $::env(EDIT_INPUT)
set block [ord::get_db_block]
source [file dirname [file normalize [info script]]]/metal_wires.tcl

# Test whether a net is wired on M1 to M4 alone
proc low_routed {net} {
  set shapes [net_shapes $net]
  if {[llength $shapes] == 0} {
    return 0
  }
  foreach shape $shapes {
    set layers [expr {[lindex $shape 0] eq "via" ? [lrange $shape 2 3] : [lindex $shape 1]}]
    foreach layer $layers {
      if {$layer ni {M1 M2 M3 M4}} {
        return 0
      }
    }
  }
  return 1
}

# Distance between cell origins in um
proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {hypot($ix - $x, $iy - $y) / 1000.0}]
}

# Test for a routed signal net of the core logic
proc plain_net {net} {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} { return 0 }
  if {[string match spare_* [$net getName]] || [llength [$net getBTerms]] > 0} { return 0 }
  return [low_routed $net]
}

# Take the NAND2 and an INV of one spare group
set nand [$block findInst spare_grid20_0]
set inv [$block findInst spare_grid20_9]
lassign [$nand getLocation] nx ny

# Pick two nets driven within 10 um, and a nearby load of a third
set candidates {}
set loads {}
foreach net [$block getNets] {
  if {![plain_net $net]} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {$driver eq "" || [llength $sinks] < 2} continue
  if {[[[$driver getInst] getMaster] getType] ne "CORE"} continue
  set d [distance [$driver getInst] $nx $ny]
  if {$d <= 10.0} { lappend candidates [list $d $net] }
  foreach sink $sinks {
    set sd [distance [$sink getInst] $nx $ny]
    if {$sd <= 10.0 && ![[$sink getInst] isDoNotTouch] && [[[$sink getInst] getMaster] getType] eq "CORE"} {
      lappend loads [list $sd $net $sink]
    }
  }
}
set candidates [lsort -real -index 0 $candidates]
puts "metal_edit_test: [llength $candidates] nets driven within 10 um, [llength $loads] nearby loads"
set net_a [lindex $candidates 0 1]
set net_b [lindex $candidates 1 1]
set moved ""
foreach entry [lsort -real -index 0 $loads] {
  lassign $entry d net sink
  if {$net ne $net_a && $net ne $net_b} { set moved $sink; set net_c $net; break }
}
if {[llength $candidates] < 2 || $moved eq ""} {
  error "metal_edit_test: too few routed nets near [$nand getName]"
}

# Connect the spares
# The spares and their tie nets are dont_touch, which refuses any reconnection, so the
# flag is lifted for the edit and set again after it.
foreach inst [list $nand $inv] { $inst setDoNotTouch 0 }
set tie_a [[$nand findITerm A] getNet]
set tie_b [[$inv findITerm A] getNet]
foreach tie [list $tie_a $tie_b] { $tie setDoNotTouch 0 }
[$nand findITerm A] disconnect
[$nand findITerm B] disconnect
[$inv findITerm A] disconnect
[$nand findITerm A] connect $net_a
[$nand findITerm B] connect $net_b
set new_net [odb::dbNet_create $block spare_grid20_eco_y]
[$nand findITerm Y] connect $new_net
[$inv findITerm A] connect $new_net
$moved disconnect
$moved connect $new_net
foreach inst [list $nand $inv] { $inst setDoNotTouch 1 }
foreach tie [list $tie_a $tie_b] { $tie setDoNotTouch 1 }

# List the changed nets
set changed [list $net_a $net_b $new_net $tie_a $tie_b $net_c]
set out [open $::env(EDIT_NETS) w]
foreach net $changed {
  puts $out [$net getName]
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  puts "metal_edit_test: [$net getName]: $pins"
}
close $out
puts "metal_edit_test: moved load [[$moved getInst] getName]/[[$moved getMTerm] getName] from [$net_c getName]"
write_db $::env(EDIT_OUTPUT)
