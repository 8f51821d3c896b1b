# Held-design comparison for the metal-only ECO

set compare_dir [file dirname [file normalize [info script]]]
source $compare_dir/metal_wires.tcl

foreach name {METAL_COMPARE_INPUT METAL_COMPARE_OUTPUT METAL_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "metal_compare: $name is not set"
  }
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

proc instance_text {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus] [$inst isDoNotTouch] [$inst getSourceType]]
}

proc net_text {net} {
  set rule [$net getNonDefaultRule]
  set rule_name [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_name $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend pins PIN/[$bterm getName]
  }
  return [list [$net getSigType] [$net isSpecial] [$net isDoNotTouch] $rule_name [lsort $pins]]
}

proc special_text {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend boxes [list via [$via getName] [box_text $sbox] [$sbox getWireShapeType]]
      } else {
        lappend boxes [list [[$sbox getTechLayer] getName] [box_text $sbox] \
          [$sbox getWireShapeType] [$sbox getDirection]]
      }
    }
  }
  return $boxes
}

# Describe what the route must not change
proc block_text {block} {
  set text [dict create]
  dict set text die [box_text [$block getDieArea]]
  dict set text core [box_text [$block getCoreArea]]
  set rows {}
  foreach row [$block getRows] {
    lappend rows [list [$row getName] [$row getOrigin] [$row getOrient] [$row getSiteCount]]
  }
  dict set text rows $rows
  set rules {}
  foreach rule [$block getNonDefaultRules] {
    set layers {}
    foreach layer [[$block getTech] getLayers] {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL"} {
        lappend layers [list [$layer getName] [$layer_rule getWidth] [$layer_rule getSpacing]]
      }
    }
    lappend rules [list [$rule getName] $layers]
  }
  dict set text rules $rules
  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [list [box_text [$blockage getBBox]] [$blockage isSoft] [$blockage getMaxDensity]]
  }
  dict set text blockages $blockages
  set obstructions {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend obstructions [list [[$box getTechLayer] getName] [box_text $box]]
  }
  dict set text obstructions $obstructions
  set regions {}
  foreach region [$block getRegions] {
    set boundaries {}
    foreach box [$region getBoundaries] {
      lappend boundaries [box_text $box]
    }
    lappend regions [list [$region getName] [$region getRegionType] $boundaries]
  }
  dict set text regions $regions
  set groups {}
  foreach group [$block getGroups] {
    lappend groups [$group getName]
  }
  dict set text groups $groups
  set pins {}
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes [$bpin getPlacementStatus]
      foreach box [$bpin getBoxes] {
        lappend boxes [[$box getTechLayer] getName] [box_text $box]
      }
    }
    lappend pins [list [$bterm getName] [$bterm getIoType] $boxes]
  }
  dict set text pins $pins
  return $text
}

puts "metal_compare: reading $::env(METAL_COMPARE_INPUT) and $::env(METAL_COMPARE_OUTPUT)"
set compare_start [clock seconds]
set before [open_block $::env(METAL_COMPARE_INPUT)]
set after [open_block $::env(METAL_COMPARE_OUTPUT)]
set compare_changed {}
foreach name [read_lines $::env(METAL_NETS)] {
  dict set compare_changed $name 1
}
set differences {}

# Compare floorplan, rules, blockages, regions and pins
set before_text [block_text $before]
set after_text [block_text $after]
dict for {key value} $before_text {
  if {$value ne [dict get $after_text $key]} {
    lappend differences "$key differ"
  }
}

# Compare every instance
set count 0
foreach inst [$before getInsts] {
  set other [$after findInst [$inst getName]]
  if {$other eq "NULL"} {
    lappend differences "instance [$inst getName] is missing"
  } elseif {[instance_text $inst] ne [instance_text $other]} {
    lappend differences "instance [$inst getName]: [instance_text $inst] against [instance_text $other]"
  }
  incr count
}
if {[llength [$after getInsts]] != $count} {
  lappend differences "[llength [$after getInsts]] instances against $count"
}
puts "metal_compare: $count instances compared"

# Upper-layer shapes of a wire, as layer and box
proc upper_shapes {shapes} {
  set upper {}
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      if {[lindex $shape 3] ni {M1 M2 M3 M4}} {
        lappend upper $shape
      }
    } elseif {[lindex $shape 1] ni {M1 M2 M3 M4}} {
      lappend upper $shape
    }
  }
  return $upper
}

# Compare every net, the wiring of each held net and every shape above M4
set held 0
set count 0
set upper_before {}
set upper_after {}
foreach net [$before getNets] {
  set name [$net getName]
  set other [$after findNet $name]
  incr count
  if {$other eq "NULL"} {
    lappend differences "net $name is missing"
    continue
  }
  if {[net_text $net] ne [net_text $other]} {
    lappend differences "net $name: [net_text $net] against [net_text $other]"
  }
  if {[special_text $net] ne [special_text $other]} {
    lappend differences "special wiring of $name differs"
  }
  set shapes [net_shapes $net]
  set other_shapes [net_shapes $other]
  lappend upper_before {*}[upper_shapes $shapes]
  lappend upper_after {*}[upper_shapes $other_shapes]
  if {[dict exists $compare_changed $name]} {
    foreach shape [upper_shapes $other_shapes] {
      lappend differences "changed net $name is wired above M4: $shape"
    }
    continue
  }
  if {$shapes ne $other_shapes} {
    lappend differences "wiring of held net $name differs"
  }
  incr held
}
if {[lsort $upper_before] ne [lsort $upper_after]} {
  lappend differences "the wiring above M4 differs"
}
puts "metal_compare: [llength $upper_after] wire shapes above M4 compared"
if {[llength [$after getNets]] != $count} {
  lappend differences "[llength [$after getNets]] nets against $count"
}
puts "metal_compare: $count nets compared, $held held nets with their wiring, in [expr {[clock seconds] - $compare_start}] s"

if {[llength $differences] > 0} {
  foreach line [lrange $differences 0 19] {
    puts "metal_compare: $line"
  }
  error "metal_compare: [llength $differences] differences between $::env(METAL_COMPARE_INPUT) and $::env(METAL_COMPARE_OUTPUT)"
}
puts "metal_compare: no difference outside the changed nets"
