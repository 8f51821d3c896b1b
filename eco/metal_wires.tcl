# Wire shapes for the metal-only ECO

proc read_lines {path} {
  set in [open $path]
  set lines {}
  foreach line [split [read $in] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $in
  return $lines
}

# Raw indices of a wire's patch rectangles
# The wire decoder's getRect has no Tcl binding, so the offsets are read from the
# encoded wire at these indices (opcode 14 is a rectangle, its three offsets follow).
proc rect_indices {wire} {
  set indices {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    set opcode [$wire getOpcode $i]
    set code [expr {$opcode & 0x1f}]
    if {$code == 14} {
      lappend indices $i
    } elseif {$code == 16 || $code == 17} {
      if {[$wire getData $i] != 0} {
        error "metal_wires: [[$wire getNet] getName] has a mask color, which the ECO does not carry"
      }
    }
  }
  return $indices
}

# Shapes of a wire, in wire order
# Each entry is {seg LAYER x1 y1 x2 y2}, {rect LAYER x1 y1 x2 y2} or
# {via NAME BOTTOM TOP x y}. Segments follow dbWireShapeItr: half the layer's or the
# rule's width across, and the point's extension (half the width by default) along.
proc wire_shapes {wire} {
  set net_name [[$wire getNet] getName]
  set rects [rect_indices $wire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set layer NULL
  set rule NULL
  set half 0
  set points 0
  set px 0
  set py 0
  set pext 0
  set phas 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode {
      0 {
        set layer [$decoder getLayer]
        set rule NULL
        set half [expr {[$layer getWidth] / 2}]
        set points 0
        set phas 0
      }
      11 {
        set rule [$decoder getRule]
        set half [expr {[$rule getWidth] / 2}]
      }
      4 - 5 {
        if {$opcode == 5} {
          lassign [$decoder getPoint_ext] x y ext
          set has 1
        } else {
          lassign [$decoder getPoint] x y
          set ext 0
          set has 0
        }
        if {$points > 0 && $x == $px && $y == $py} {
          # A colinear point with an extension starts a new segment, one without cancels it
          set pext $ext
          set phas $has
          incr points
          continue
        }
        if {$points > 0} {
          set low [expr {$phas ? $pext : $half}]
          set high [expr {$has ? $ext : $half}]
          if {$x == $px} {
            if {$y > $py} {
              lappend shapes [list seg [$layer getName] [expr {$x - $half}] [expr {$py - $low}] [expr {$x + $half}] [expr {$y + $high}]]
            } else {
              lappend shapes [list seg [$layer getName] [expr {$x - $half}] [expr {$y - $high}] [expr {$x + $half}] [expr {$py + $low}]]
            }
          } elseif {$y == $py} {
            if {$x > $px} {
              lappend shapes [list seg [$layer getName] [expr {$px - $low}] [expr {$y - $half}] [expr {$x + $high}] [expr {$y + $half}]]
            } else {
              lappend shapes [list seg [$layer getName] [expr {$x - $high}] [expr {$y - $half}] [expr {$px + $low}] [expr {$y + $half}]]
            }
          } else {
            error "metal_wires: $net_name has a diagonal segment at ($px $py) ($x $y)"
          }
        }
        set px $x
        set py $y
        set pext $ext
        set phas $has
        incr points
      }
      6 - 7 {
        if {$opcode == 7} {
          set via [$decoder getTechVia]
        } else {
          set via [$decoder getVia]
        }
        lappend shapes [list via [$via getName] [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $px $py]
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        if {$rule ne "NULL"} {
          set layer_rule [[$rule getNonDefaultRule] getLayerRule $layer]
          if {$layer_rule ne "NULL"} {
            set half [expr {[$layer_rule getWidth] / 2}]
          }
        }
        set phas 0
        set pext 0
      }
      8 {
        if {[llength $rects] == 0} {
          error "metal_wires: $net_name has more rectangles than its encoding"
        }
        set rects [lassign $rects index]
        set x1 [expr {$px + [$wire getData $index]}]
        set y1 [expr {$py + [$wire getData [expr {$index + 1}]]}]
        set x2 [expr {$px + [$wire getData [expr {$index + 2}]]}]
        set y2 [expr {$py + [$wire getData [expr {$index + 3}]]}]
        lappend shapes [list rect [$layer getName] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
      }
      9 - 10 {
      }
      default {
        error "metal_wires: $net_name has a junction or short path (decoder opcode $opcode), which the ECO does not read"
      }
    }
  }
  if {[llength $rects] > 0} {
    error "metal_wires: $net_name has rectangles that the decoder did not return"
  }
  return $shapes
}

proc net_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  return [wire_shapes $wire]
}

# Copy a routed wire into a net of another database
# Layers, vias and rules are found by name, so the two databases need not share ids.
proc copy_wire {source target} {
  set target_block [$target getBlock]
  set target_tech [[$target_block getDataBase] getTech]
  set source_wire [$source getWire]
  set old [$target getWire]
  if {$old ne "NULL"} {
    odb::dbWire_destroy $old
  }
  if {$source_wire eq "NULL"} {
    return
  }
  set rects [rect_indices $source_wire]
  set wire [odb::dbWire_create $target]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set decoder [odb::dbWireDecoder]
  $decoder begin $source_wire
  set pending {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode != 11 && $pending ne ""} {
      $encoder newPath {*}$pending
      set pending {}
    }
    switch -- $opcode {
      0 {
        set layer [$target_tech findLayer [[$decoder getLayer] getName]]
        set pending [list $layer [$decoder getWireType]]
      }
      11 {
        set rule_name [[[$decoder getRule] getNonDefaultRule] getName]
        set target_rule [$target_block findNonDefaultRule $rule_name]
        if {$target_rule eq "NULL"} {
          error "metal_wires: no rule $rule_name for [$target getName]"
        }
        lappend pending [$target_rule getLayerRule [lindex $pending 0]]
      }
      4 {
        set point [$decoder getPoint]
        if {[catch {$encoder addPoint {*}$point} message]} {
          error "metal_wires: point ($point) of [$target getName] not copied: $message"
        }
      }
      5 {
        set point [$decoder getPoint_ext]
        if {[catch {$encoder addPoint {*}$point} message]} {
          error "metal_wires: extended point ($point) of [$target getName] not copied: $message"
        }
      }
      6 {
        set name [[$decoder getVia] getName]
        set via [$target_block findVia $name]
        if {$via eq "NULL"} {
          error "metal_wires: no via $name for [$target getName]"
        }
        $encoder addVia $via
      }
      7 {
        set name [[$decoder getTechVia] getName]
        $encoder addTechVia [$target_tech findVia $name]
      }
      8 {
        set rects [lassign $rects index]
        $encoder addRect [$source_wire getData $index] [$source_wire getData [expr {$index + 1}]] \
          [$source_wire getData [expr {$index + 2}]] [$source_wire getData [expr {$index + 3}]]
      }
      9 - 10 {
      }
      default {
        error "metal_wires: [$source getName] has a junction or short path (decoder opcode $opcode)"
      }
    }
  }
  $encoder end
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Rectangles of a net's wire on the given layers, via pads included
proc layer_rects {net layers} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set tech [[[$net getBlock] getDataBase] getTech]
  set block [$net getBlock]
  set rects {}
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via_name bottom top x y
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        set via [$block findVia $via_name]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $layers} {
          continue
        }
        lappend rects [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    } elseif {[lindex $shape 1] in $layers} {
      lappend rects [lrange $shape 1 5]
    }
  }
  return $rects
}

# True when a corner of one of a net's rectangles lies on another of its rectangles
# Such a corner is not a convex corner of the net's merged shape.
proc corner_covered {grid cell layer name px py x1 y1 x2 y2} {
  set key "$layer,[expr {int(floor($px / $cell))}],[expr {int(floor($py / $cell))}]"
  if {![dict exists $grid $key]} {
    return 0
  }
  foreach other [dict get $grid $key] {
    lassign $other other_name bx1 by1 bx2 by2
    if {$other_name ne $name || ($bx1 == $x1 && $by1 == $y1 && $bx2 == $x2 && $by2 == $y2)} {
      continue
    }
    if {$px >= $bx1 && $px <= $bx2 && $py >= $by1 && $py <= $by2} {
      return 1
    }
  }
  return 0
}

# Convex corners of changed nets closer than the corner spacing to another net's corner
# The LEF rule wants 0.02 um between convex corners on M2 and M3. Two rectangles face
# corner to corner when they overlap in neither direction, and then their gap is the
# diagonal between the nearest corners. A corner that lies on another rectangle of its own
# net is not convex and is left out.
proc corner_violations {block changed spacing_um layers} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$spacing_um * $dbu}]
  set cell [expr {2 * $dbu}]
  set grid [dict create]
  set mine [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    foreach rect [layer_rects $net $layers] {
      lassign $rect layer x1 y1 x2 y2
      for {set gx [expr {int(floor($x1 / $cell))}]} {$gx <= int(floor($x2 / $cell))} {incr gx} {
        for {set gy [expr {int(floor($y1 / $cell))}]} {$gy <= int(floor($y2 / $cell))} {incr gy} {
          dict lappend grid "$layer,$gx,$gy" [list $name $x1 $y1 $x2 $y2]
        }
      }
      if {[dict exists $changed $name]} {
        dict lappend mine $name $rect
      }
    }
  }
  set found {}
  dict for {name rects} $mine {
    foreach rect $rects {
      lassign $rect layer ax1 ay1 ax2 ay2
      set seen {}
      for {set gx [expr {int(floor(($ax1 - $limit) / $cell))}]} {$gx <= int(floor(($ax2 + $limit) / $cell))} {incr gx} {
        for {set gy [expr {int(floor(($ay1 - $limit) / $cell))}]} {$gy <= int(floor(($ay2 + $limit) / $cell))} {incr gy} {
          if {![dict exists $grid "$layer,$gx,$gy"]} {
            continue
          }
          foreach other [dict get $grid "$layer,$gx,$gy"] {
            lassign $other other_name bx1 by1 bx2 by2
            if {$other_name eq $name} {
              continue
            }
            set dx [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
            set dy [expr {max($by1 - $ay2, $ay1 - $by2)}]
            if {$dx < 0 && $dy < 0} {
              lappend found [list $name $other_name $layer [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] 0.0 \
                [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] short]
              continue
            }
            if {$dx <= 0 || $dy <= 0 || $dx * $dx + $dy * $dy >= $limit * $limit} {
              continue
            }
            set key "$other_name $bx1 $by1 $bx2 $by2"
            if {$key in $seen} {
              continue
            }
            lappend seen $key
            set cx [expr {$bx2 < $ax1 ? $bx2 : $bx1}]
            set cy [expr {$by2 < $ay1 ? $by2 : $by1}]
            set ox [expr {$bx2 < $ax1 ? $ax1 : $ax2}]
            set oy [expr {$by2 < $ay1 ? $ay1 : $ay2}]
            if {[corner_covered $grid $cell $layer $other_name $cx $cy $bx1 $by1 $bx2 $by2]
                || [corner_covered $grid $cell $layer $name $ox $oy $ax1 $ay1 $ax2 $ay2]} {
              continue
            }
            lappend found [list $name $other_name $layer $ox $oy [expr {sqrt($dx * $dx + $dy * $dy) / $dbu}] $cx $cy]
          }
        }
      }
    }
  }
  return $found
}
