# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set scan_buffer [$db findMaster BUFx2_ASAP7_75t_L]

# Find the scan enable nets
# Timing-driven placement has already buffered scan_en.
set enable_nets [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  dict set enable_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}

# Collect the scan flip-flops by clock
set groups [dict create]
set first_stage [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set group_property [odb::dbStringProperty_find $inst scan_group]
  if {$group_property eq "NULL" || [odb::dbIntProperty_find $inst scan_chain] eq "NULL"} {
    error "[$inst getName] has no scan plan, so the floorplan predates the stitch"
  }
  dict lappend groups [$group_property getValue] $inst
  if {[odb::dbBoolProperty_find $inst synchronizer_first_stage] ne "NULL"} {
    dict set first_stage [$inst getName] 1
  }
  if {![dict exists $enable_nets [[$inst findITerm SE] getNet]]} {
    error "[$inst getName] SE is not on scan_en"
  }
}
if {[lsort [dict keys $groups]] ne {cfg_clk core_clk rd_clk}} {
  error "scan plan holds clocks [lsort [dict keys $groups]], not cfg_clk, core_clk and rd_clk"
}

# Find a cell's centre
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc region {inst} { return [[odb::dbStringProperty_find $inst scan_region] getValue] }

proc located {insts} {
  return [lmap inst $insts {list $inst {*}[centre $inst]}]
}

# Order one chain's flip-flops in a serpentine
# Bands run along the longer side of the chain's bounding box, and their count keeps the
# turns and the walk across each band about equal in length.
proc serpentine {insts} {
  set points [located $insts]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
  if {$width >= $height} {
    set along 1
    set across 2
    set long $width
    set short $height
    set origin_along $x0
    set origin_across $y0
  } else {
    set along 2
    set across 1
    set long $height
    set short $width
    set origin_along $y0
    set origin_across $x0
  }
  set bands [expr {max(1, round(sqrt([llength $insts] * $short / (3.0 * $long))))}]
  set keyed {}
  foreach point $points {
    set band [expr {min($bands - 1, int(($bands * ([lindex $point $across] - $origin_across)) / ($short + 1)))}]
    set position [expr {[lindex $point $along] - $origin_along}]
    if {$band % 2} { set position [expr {$long - $position}] }
    lappend keyed [list [lindex $point 0] [expr {$band * 4.0 * $long + $position}]]
  }
  return [lmap item [lsort -real -index 1 $keyed] {lindex $item 0}]
}

# Order the core flip-flops region by region
# The path takes each regional clock branch whole, with a serpentine inside it, and visits
# the branches as neighbours. Only the few links between branches then see the skew between
# two gates, where a walk across the whole core would cross a gate boundary in every band.
set core_chain_count 14
set region_order {front_west bank0 bank1 mean control readout bank2 bank3 front_east other}
set by_region [dict create]
foreach inst [dict get $groups core_clk] {
  dict lappend by_region [region $inst] $inst
}
foreach name [dict keys $by_region] {
  if {$name ni $region_order} { error "core flip-flop region '$name' has no place in the scan order" }
}
set path {}
foreach name $region_order {
  if {[dict exists $by_region $name]} { lappend path {*}[serpentine [dict get $by_region $name]] }
}
set core_total [llength $path]
set cuts {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  lappend cuts [expr {($chain + 1) * $core_total / $core_chain_count}]
}

# Cut the path into the core chains
# A cut that would leave a synchronizer first stage as a chain's last cell moves back by one
# flip-flop, so that stage opens the next chain instead.
set order [dict create]
set first 0
set moved_cuts 0
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set next [lindex $cuts $chain]
  if {$chain < $core_chain_count - 1} {
    while {$next > $first + 1 && [dict exists $first_stage [[lindex $path [expr {$next - 1}]] getName]]} {
      incr next -1
      incr moved_cuts
    }
  }
  dict set order $chain [lrange $path $first [expr {$next - 1}]]
  set first $next
}
dict set order 14 [serpentine [dict get $groups cfg_clk]]
dict set order 15 [serpentine [dict get $groups rd_clk]]

# Keep synchronizer first stages off the chain ends
# A first stage that drove scan_out would reach a port without its second stage.
dict for {chain insts} $order {
  set last [expr {[llength $insts] - 1}]
  set swap $last
  while {$swap >= 0 && [dict exists $first_stage [[lindex $insts $swap] getName]]} { incr swap -1 }
  if {$swap < 0} { error "chain $chain holds only synchronizer first stages" }
  if {$swap != $last} {
    set moved [lindex $insts $swap]
    lset insts $swap [lindex $insts $last]
    lset insts $last $moved
    dict set order $chain $insts
  }
}

# Check the chain lengths
# The longest chain sets the shift time and must stay within 15% of the core mean.
set core_lengths {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  lappend core_lengths [llength [dict get $order $chain]]
}
set core_mean [expr {[tcl::mathop::+ {*}$core_lengths] / double($core_chain_count)}]
set core_longest [tcl::mathfunc::max {*}$core_lengths]
dict for {chain insts} $order {
  if {[llength $insts] > 1.15 * $core_mean} {
    error "chain $chain of [llength $insts] is more than 15% above the core mean [format %.1f $core_mean]"
  }
}

# Record each flip-flop's chain
dict for {chain insts} $order {
  foreach inst $insts { [odb::dbIntProperty_find $inst scan_chain] setValue $chain }
}

# Give an unloaded QN a net of its own
proc output_net {inst chain index} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_chain_${chain}_$index"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out
# SDFH has only QN, so every flip-flop stores the inverse of the one before it. A bit
# leaves the chain inverted when the chain length is odd, and unchanged when it is even.
set removed_ties 0
dict for {chain insts} $order {
  set input_term [$block findBTerm "scan_in\[$chain\]"]
  set input_net [$input_term getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input_term connect $input_net
  }

  # Buffer the port
  # The port-buffer pass ran before the stitch, when scan_in drove nothing, so each chain
  # gets its own input buffer beside the pin.
  set buffer [odb::dbInst_create $block $scan_buffer "scan_in_buffer_$chain"]
  set pin_box [[lindex [$input_term getBPins] 0] getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block "scan_in_net_$chain"]
  [$buffer findITerm Y] connect $previous
  set index 0
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst $chain $index]
    incr index
  }

  # Replace the tie on scan_out with a buffer
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      set used 0
      foreach other [$driver getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} { set used 1 }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
        incr removed_ties
      }
    }
  }
  set buffer [odb::dbInst_create $block $scan_buffer "scan_out_buffer_$chain"]
  lassign [centre [lindex $insts end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
}
global_connect

# Check that no flip-flop still scans itself
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set si [[$inst findITerm SI] getNet]
  if {$si eq "NULL" || $si eq [[$inst findITerm QN] getNet]} {
    error "[$inst getName] is left out of its chain"
  }
}

# Write the chain list
proc plain {inst} { return [string map {\\ ""} [$inst getName]] }
proc quoted {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc pin_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set json [open $::env(REPORTS_DIR)/scan_chains.json w]
puts $report [format "%-6s %-9s %-7s %-8s %-8s %-8s %s" chain clock length wire_um port_um crossings "regions, first / last flip-flop"]
puts $json "\{\"chains\": \["
set separator ""
set stitch_total 0.0
set port_total 0.0
set stitch_count 0
foreach chain [lsort -integer [dict keys $order]] {
  set insts [dict get $order $chain]
  set clock [[odb::dbStringProperty_find [lindex $insts 0] scan_group] getValue]

  # Measure the stitch and the port wires
  set wire 0
  set crossings 0
  set regions [list [region [lindex $insts 0]]]
  foreach previous [lrange $insts 0 end-1] inst [lrange $insts 1 end] {
    incr wire [distance [centre $previous] [centre $inst]]
    if {[region $inst] ne [region $previous]} { incr crossings }
    if {[region $inst] ni $regions} { lappend regions [region $inst] }
  }
  set port_wire [expr {[distance [pin_centre "scan_in\[$chain\]"] [centre [lindex $insts 0]]] \
    + [distance [centre [lindex $insts end]] [pin_centre "scan_out\[$chain\]"]]}]
  set wire [expr {$wire / $dbu}]
  set port_wire [expr {$port_wire / $dbu}]
  set stitch_total [expr {$stitch_total + $wire}]
  set port_total [expr {$port_total + $port_wire}]
  incr stitch_count [expr {[llength $insts] - 1}]

  puts $report [format "%-6d %-9s %-7d %-8.0f %-8.0f %-8d %s" $chain $clock [llength $insts] $wire $port_wire $crossings [join $regions ,]]
  puts $report [format "%51s %s" "" [plain [lindex $insts 0]]]
  puts $report [format "%51s %s" "" [plain [lindex $insts end]]]
  set names [join [lmap inst $insts {quoted [plain $inst]}] ", "]
  set region_names [join [lmap name $regions {quoted $name}] ", "]
  puts $json "$separator \{\"chain\": $chain, \"clock\": \"$clock\", \"regions\": \[$region_names\], \"crossings\": $crossings,\
    \"length\": [llength $insts], \"wire_um\": [format %.1f $wire], \"port_wire_um\": [format %.1f $port_wire],\
    \"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\", \"flops\": \[$names\]\}"
  set separator ","
}
puts $json "\]\}"
close $json

# Summarize the core chains and the wire
set summary [format "core chains %d to %d flip-flops, mean %.1f, longest %.1f%% above the mean, %d cuts moved" \
  [tcl::mathfunc::min {*}$core_lengths] $core_longest $core_mean [expr {100.0 * ($core_longest / $core_mean - 1)}] $moved_cuts]
set wire_summary [format "stitch wire %.0f um (mean %.2f um a stitch), port wire %.0f um" \
  $stitch_total [expr {$stitch_total / $stitch_count}] $port_total]
puts $report "\n$summary\n$wire_summary"
close $report
puts "Scan stitch: $summary"
puts "Scan stitch: $wire_summary, $removed_ties scan_out ties removed"
puts "Scan stitch: chain list in $::env(REPORTS_DIR)/scan_chains.txt and scan_chains.json"

# Add the spare cell groups
source $::env(PROJECT_ROOT)/flow/spares.tcl
