# Timing ECO on the routed database by threshold-voltage swaps
#
# The last few misses after routing are fixed without touching a wire: a cell on the failing
# path is swapped for its twin of another threshold voltage, which has the same footprint and
# pins (the check below refuses any other). Hold misses get a slower twin (SL to L, L to R),
# setup misses a faster one (R to L, L to SL). The parasitics are extracted once, as the final
# report extracts them, and stay valid through the swaps, since no wire changes.
#
# ECO_STEP   extract: write the parasitics of ECO_INPUT
#            repair:  swap cells in ECO_MODE until every endpoint meets the targets or no
#                     candidate is left, and write ECO_OUTPUT
#            report:  time ECO_MODE on ECO_INPUT and print its slack
# Each mode is timed in a session of its own, because reading a second mode's SDC, with its
# reference-pin input delays, crashes the timer.

source $::env(SCRIPTS_DIR)/util.tcl

set step $::env(ECO_STEP)
set results $::env(RESULTS_DIR)
set work $::env(OBJECTS_DIR)/eco
set spef $work/parasitics.spef
file mkdir $work

# Targets in ps
# Sign-off times one corner a session, and its reference pin for the port budgets can differ
# from this two-corner session's by about 1 ps (r08's scan_in[12]: -0.88 against 0.00). Hold
# is repaired to 11 ps, so that sign-off keeps release 2.1's 8.9 ps margin at FF, and setup
# to 30 ps at the flow's 833 ps, 5 ps above release 2.2's 25.1 ps at that grade, so that an
# ECO that routes again is repaired to the release's goals and not to zero.
set hold_target 11.0
set setup_target 30.0
# rd_clk paths keep the same slack at both speed grades, so in func they are repaired to the
# 1.125 GHz grade's 66.0 ps of release 2.2 with 9 ps to spare, as the power recovery's floor.
set fixed_setup_target 75.0
# A swap is taken only where the other side keeps this much slack, in ps.
set guard 30.0
set rounds 20

# Load both corners
# The sequential views get a run-time copy without the clock gates' when condition, as in
# the shift hold repair, because with SE held at 1 the stock arc passes no rising edge and
# the gated registers would go untimed.
proc load_corners {work} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach path $::env([string toupper $corner]_LIB_FILES) {
      if {[string match *SEQ* [file tail $path]]} {
        set in [open $path]
        set text [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} [read $in] ""]
        close $in
        set path $work/[file tail $path]
        set out [open $path w]
        puts -nonewline $out $text
        close $out
      }
      read_liberty -corner $corner $path
    }
  }
}

load_corners $work
read_db $results/$::env(ECO_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
puts "eco: $step [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : ""}] on $::env(ECO_INPUT)"

# Extract as the final report does
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef.part
  file rename -force $spef.part $spef
  exit
}

# Time one mode on the extracted parasitics
# Each mode is read from the constraints that sign-off reads, with the scan controls held.
# The SPEF is read again after the SDC, since the arrivals that the SDC asks for leave the
# reduced models of the first reading.
set mode $::env(ECO_MODE)
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
}
read_parasitics $spef
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc
read_parasitics $spef

# Endpoints below a target, as {endpoint corner slack_ps}
# A path end lives only until the next search, so names and figures are taken at once.
proc failing {side target {clock ""}} {
  set found {}
  foreach corner $::env(CORNERS) {
    set options [list -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [sta::time_sta_ui [expr {$target * 1e-12}]]]
    if {$clock ne ""} { lappend options -to [get_clocks $clock] }
    foreach end [sta::find_timing_paths {*}$options] {
      lappend found [list [get_full_name [lindex [[$end path] pins] 0]] $corner [expr {[$end slack] * 1e12}]]
    }
  }
  return $found
}

# Instances on the worst path to an endpoint at a corner, endpoint first
proc path_pins {endpoint side corner} {
  set to [sta::find_pin $endpoint]
  if {$to eq "NULL" || $to eq ""} { error "eco: no pin $endpoint" }
  set ends [sta::find_timing_paths -to $to -path_delay $side -scenes $corner -group_path_count 1 \
              -endpoint_path_count 1]
  if {![llength $ends]} { return {} }
  set insts {}
  foreach pin [[[lindex $ends 0] path] pins] {
    if {![$pin is_top_level_port]} { lappend insts [sta::sta_to_db_inst [$pin instance]] }
  }
  return $insts
}

proc report_slack {label} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set line [format "eco: %-6s %-5s %-4s" $label $::mode $corner]
    foreach {side word} {max setup min hold} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set below 0
      foreach end [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max 0] {
        incr below
      }
      append line [format "  %s %8.2f ps, %d below 0" $word $worst $below]
    }
    puts $line
  }
}

if {$step eq "report"} {
  report_slack $::env(ECO_LABEL)
  exit
}

if {$step ni {repair recover}} { error "eco: unknown ECO_STEP $step" }

# Twins
# The ASAP7 cells come in R, L and SL flavours of one layout. A twin is taken only when its
# size and every pin shape are equal, so that no wire needs to change.
set slower {SL L L R}
set faster {R L L SL}
proc twin {master order} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} { return "" }
  if {![dict exists $order $flavour]} { return "" }
  set other [$::db findMaster $stem[dict get $order $flavour]]
  if {$other eq "NULL"} { return "" }
  if {[footprint $master] ne [footprint $other]} {
    puts "eco: $mode [$master getName] and [$other getName] differ in footprint, not swapped"
    return ""
  }
  return $other
}
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Scan-only cells
# In shift, a cell is swapped only if everything it drives, through buffers and inverters,
# ends at scan inputs or scan-out ports, so that no functional path passes it.
proc scan_only {inst} {
  set queue [lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue
  }]
  if {![llength $queue]} { return 0 }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} { return 0 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set name [[$sink getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $name]} {
        foreach out [$sink getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] ne "SI"} {
        return 0
      }
    }
  }
  return 1
}

# Worst slack at an instance's output over both corners, in ps
proc output_slack {inst side} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [sta::find_pin [$iterm getName]]
    set slack [get_property $pin [dict get {max slack_max min slack_min} $side]]
    if {$slack eq ""} continue
    set slack [expr {[sta::time_ui_sta $slack] * 1e12}]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

# Candidates on a failing path, best first
# For a hold miss, the combinational cells of the data path whose setup (in this mode)
# keeps the guard; for a setup miss, those whose hold keeps it. A register, clock gate or
# memory is never swapped. Best is the cell with the most slack on the other side.
proc candidates {insts side} {
  set other [dict get {min max max min} $side]
  set order [dict get [list min $::slower max $::faster] $side]
  set found {}
  set seen {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set master [$inst getMaster]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|fakeregfile)} [$master getName]]} continue
    if {[$inst isDoNotTouch] || [$inst getPlacementStatus] eq "FIRM"} continue
    set new [twin $master $order]
    if {$new eq ""} continue
    if {$::mode eq "shift" && $side eq "min" && ![scan_only $inst]} continue
    set room [output_slack $inst $other]
    if {$::mode ne "shift" || $side ne "min"} {
      if {$room < $::guard} continue
    }
    lappend found [list $room $inst $new]
  }
  return [lsort -real -decreasing -index 0 $found]
}

# Power recovery
# Cells with setup slack to spare are swapped for their slower, lower-power twin (SL to L,
# then L to R) in batches from the most slack down. Registers are swapped too, since an RVT
# flip-flop draws 5% less clock pin power than an LVT one. After each batch, every endpoint
# that fell below its floor gets the batch's swaps on its worst path undone. The setup floor
# is ECO_RECOVER_FLOOR ps at the flow's core period, and ECO_RECOVER_FLOOR_FIXED ps for paths
# captured on rd_clk, whose period is the same at both speed grades. Hold at FF keeps
# ECO_RECOVER_HOLD_FLOOR ps, because a slower flip-flop can need more hold. Clock tree cells,
# clock gates, latches, memories, dont_touch cells and the synchronizers' flip-flops, whose
# resolution time the RVT twin would lengthen, are never swapped.
# Sign-off limits slew to 320 ps, and the recovery leaves 40 ps of it for extraction, since a
# first recovery took two scan_out port buffers to 353 ps (r18d).
set slew_ceiling 280.0

proc clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { return 1 }
  }
  return [regexp {^(clkbuf|clkload|clock_)} [$inst getName]]
}

# Endpoints below a floor, as {side:endpoint {slack_ps instance...}}, instances by database name
# The instances are those on the worst path and every other cell on a net of a path cell: a
# swap changes a load's input capacitance and so its driver's delay, a side input's slew
# reaches the path gate's output, and a swapped register moves its clock leaf's arrival.
proc below_floor {floor fixed_floor hold_floor} {
  set found [dict create]
  foreach {side scene to floor_ps} [list max slow "" $floor max slow rd_clk $fixed_floor min fast "" $hold_floor] {
    set options [list -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [sta::time_sta_ui [expr {$floor_ps * 1e-12}]]]
    if {$to ne ""} { lappend options -to [get_clocks $to] }
    foreach end [sta::find_timing_paths {*}$options] {
      set pins [[$end path] pins]
      set names [dict create]
      set visited [dict create]
      foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[dict exists $visited [$inst getName]]} continue
        dict set visited [$inst getName] 1
        dict set names [$inst getName] 1
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
          if {[$iterm getNet] eq "NULL"} continue
          foreach other [[$iterm getNet] getITerms] { dict set names [[$other getInst] getName] 1 }
        }
      }
      dict set found $side:[get_full_name [lindex $pins 0]] [list [expr {[$end slack] * 1e12}] {*}[dict keys $names]]
    }
  }
  return $found
}

# Worst setup slack over a cell's signal pins, in ps
proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set pin [sta::find_pin [$iterm getName]]
    if {[get_property [$pin liberty_port] is_clock]} continue
    set slack [get_property $pin slack_max]
    if {$slack eq ""} continue
    set slack [expr {[sta::time_ui_sta $slack] * 1e12}]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

# Misses that the recovery made: endpoints new below their floor, or 0.5 ps worse than before it
proc new_misses {misses baseline} {
  set found [dict create]
  dict for {key entry} $misses {
    if {[dict exists $baseline $key] && [lindex $entry 0] >= [lindex [dict get $baseline $key] 0] - 0.5} continue
    dict set found $key $entry
  }
  return $found
}

if {$step eq "recover"} {
  set floor $::env(ECO_RECOVER_FLOOR)
  set fixed_floor $::env(ECO_RECOVER_FLOOR_FIXED)
  set hold_floor $::env(ECO_RECOVER_HOLD_FLOOR)
  report_slack before
  set baseline [below_floor $floor $fixed_floor $hold_floor]
  puts "eco: recover starts with [dict size $baseline] endpoints below their floors, which it may not worsen"
  set log [open $::env(REPORTS_DIR)/5_4_recover.txt w]
  puts $log "# Power recovery swaps in $mode, made by flow/eco.tcl on $::env(ECO_INPUT)"
  set total 0
  foreach {from to} {SL L L R} {
    foreach threshold {300 220 160 120 90 70 55 45} {
      if {$threshold < $floor} continue
      set chosen {}
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp "^(.*_ASAP7_75t_)${from}\$" [$master getName]]} continue
        if {[regexp {^(ICG|DHL|DLL|TIE|TAP|FILL|DECAP)} [$master getName]]} continue
        if {[$inst isDoNotTouch] || [clock_cell $inst]} continue
        set plain [string map {\\ ""} [$inst getName]]
        if {[string match *.u_sync.* $plain] || [regexp {^u_\w*reset\w*\.stage} $plain]} continue
        set other [twin $master [dict create $from $to]]
        if {$other eq ""} continue
        if {[cell_slack $inst] < $threshold} continue
        lappend chosen [list $inst $master $other]
      }
      set batch [dict create]
      foreach entry $chosen {
        lassign $entry inst master other
        dict set batch [$inst getName] [list $inst $master]
        $inst swapMaster $other
      }

      # Undo the batch's swaps on each new miss's worst path
      set undone 0
      set misses {}
      for {set pass 0} {$pass < 20} {incr pass} {
        set misses [new_misses [below_floor $floor $fixed_floor $hold_floor] $baseline]
        if {![dict size $misses]} break
        set changed 0
        dict for {key entry} $misses {
          foreach name [lrange $entry 1 end] {
            if {![dict exists $batch $name]} continue
            lassign [dict get $batch $name] inst master
            $inst swapMaster $master
            dict unset batch $name
            incr undone
            incr changed
          }
        }
        if {!$changed} break
      }

      # Undo the swaps that leave an output slew over the ceiling
      dict for {name entry} $batch {
        lassign $entry inst master
        foreach iterm [$inst getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
          set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
          if {$slew eq "" || $slew <= $::slew_ceiling} continue
          $inst swapMaster $master
          dict unset batch $name
          incr undone
          break
        }
      }

      # Undo the whole batch where a miss is left that no path undo mends
      if {[dict size $misses]} {
        puts "eco: recover $from to $to at $threshold ps: [dict size $misses] misses left, such as\
          [lindex [dict keys $misses] 0], so the batch is undone"
        dict for {name entry} $batch {
          lassign $entry inst master
          $inst swapMaster $master
          incr undone
        }
        set batch [dict create]
      }
      set kept [dict size $batch]
      incr total $kept
      puts [format "eco: recover %-2s to %-2s at %3d ps: %5d swapped, %4d undone" $from $to $threshold $kept $undone]
      dict for {name entry} $batch {
        puts $log "$name [[lindex $entry 1] getName] $from -> $to at $threshold ps"
      }
    }
  }
  puts $log "# $total swaps"
  close $log
  set left [new_misses [below_floor $floor $fixed_floor $hold_floor] $baseline]
  if {[dict size $left]} {
    error "eco: recover left [dict size $left] endpoints below their floors, such as [lindex [dict keys $left] 0]"
  }
  report_slack after
  write_db $results/$::env(ECO_OUTPUT)
  exit
}

report_slack before
set swapped 0
set log [open $::env(REPORTS_DIR)/5_4_eco_$mode.txt w]
puts $log "# Threshold-voltage swaps in $mode, made by flow/eco.tcl on $::env(ECO_INPUT)"
if {[catch {
set passes [list max $setup_target "" min $hold_target ""]
if {$mode eq "func"} { set passes [linsert $passes 3 max $fixed_setup_target rd_clk] }
foreach {side target clock} $passes {
  for {set round 1} {$round <= $rounds} {incr round} {
    set misses [failing $side $target $clock]
    if {![llength $misses]} break
    set done {}
    set changed 0
    foreach miss $misses {
      lassign $miss key corner slack
      if {[dict exists $done $key]} continue
      dict set done $key 1
      set choice [lindex [candidates [path_pins $key $side $corner] $side] 0]
      if {$choice eq ""} continue
      lassign $choice room inst new
      set old [[$inst getMaster] getName]
      $inst swapMaster $new
      incr changed
      incr swapped
      set line [format "%s %s round %d: %s %s -> %s, endpoint %s at %s %.2f ps, other side %.1f ps" \
        $mode [dict get {max setup min hold} $side] $round [$inst getName] $old [$new getName] \
        $key $corner $slack $room]
      puts "eco: $line"
      puts $log $line
    }
    if {!$changed} {
      puts "eco: $mode [dict get {max setup min hold} $side]: [llength $misses] endpoints below $target ps have no candidate left"
      break
    }
  }
}
} message]} { puts $::errorInfo; error $message }
puts $log "# $swapped swaps"
close $log
report_slack after
write_db $results/$::env(ECO_OUTPUT)
