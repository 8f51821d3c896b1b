# Memory clock schedule

# A memory clocked after the registers that drive its address, enable and data needs hold
# delay on every input. Each memory's own clock buffer is made one size stronger at a time,
# and once the strongest is late it moves one level up its region's tree as the weakest,
# until its pins arrive before the earliest driving register at the slow corner. The sizes
# step by a few ps, so the memory lands a few ps ahead, and a level's 30 to 40 ps is not
# taken at once (trial r18d, first tree). The buffer stays beside the memory, since a buffer moved beside the
# upper level's driver drove the long wire alone and came up to 56 ps after its earliest
# driver at SS (trial r18c).

proc pin_arrival {iterm corner} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0] rise]
  if {![dict exists $times core_clk $corner]} { return "" }
  return [dict get $times core_clk $corner]
}

# Latest memory pin less earliest driver, in s
proc memory_lag {clock_iterms driver_pins corner} {
  set arrival [tcl::mathfunc::max {*}[lmap iterm $clock_iterms { pin_arrival $iterm $corner }]]
  set driver_times [lmap iterm $driver_pins { set time [pin_arrival $iterm $corner]; if {$time eq ""} continue; set time }]
  if {![llength $driver_times]} { return "" }
  return [list [expr {$arrival - [tcl::mathfunc::min {*}$driver_times]}] $arrival \
    [tcl::mathfunc::min {*}$driver_times] [tcl::mathfunc::max {*}$driver_times]]
}

proc memory_drivers {inst clock_names} {
  set queue {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] in $clock_names} continue
    lappend queue [$iterm getNet]
  }
  set seen [dict create]
  set clock_pins {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(DFF|SDF)} [$master getName]]} {
        lappend clock_pins [$driver findITerm CLK]
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [$input getNet] }
      }
    }
  }
  return $clock_pins
}

set memory_margin 6e-12
set memory_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set schedule {}
foreach entry $hung {
  lassign $entry inst pins
  set clock_iterms [lmap name $pins { $inst findITerm $name }]
  set buffer [[[[lindex $clock_iterms 0] getNet] getFirstOutput] getInst]
  lappend schedule [list $inst $clock_iterms $buffer [memory_drivers $inst $pins]]
}
sta::worst_slack_cmd max
for {set round 0} {$round < 40} {incr round} {
  set moved 0
  set late 0
  foreach entry $schedule {
    lassign $entry inst clock_iterms buffer driver_pins
    set worst -1.0
    foreach corner $::memory_corners {
      set lag [memory_lag $clock_iterms $driver_pins $corner]
      if {$lag eq ""} { utl::error FLW 6 "no clocked driver found for [$inst getName]" }
      if {[lindex $lag 0] > $worst} {
        set worst [lindex $lag 0]
        lassign $lag - arrival earliest
      }
    }
    if {$worst <= -$memory_margin} continue
    incr late
    set master [[$buffer getMaster] getName]
    set index [lsearch $memory_buffers $master]
    if {$index < [llength $memory_buffers] - 1} {
      $buffer swapMaster [[ord::get_db] findMaster [lindex $memory_buffers [expr {$index + 1}]]]
      set action "to [lindex $memory_buffers [expr {$index + 1}]]"
    } else {
      set input [$buffer findITerm A]
      set above [[[$input getNet] getFirstOutput] getInst]
      if {![regexp {^(BUF|HB)} [[$above getMaster] getName]]} {
        utl::warn FLW 7 "[$inst getName] is at the top of its region's tree and still late"
        continue
      }
      set upper [[$above findITerm A] getNet]
      $input disconnect
      $input connect $upper
      $buffer swapMaster [[ord::get_db] findMaster [lindex $memory_buffers 0]]
      set action "up to [$upper getName]"
    }
    incr moved
    puts [format "Memory %s at %.1f ps, earliest driver %.1f ps: buffer %s" [$inst getName] \
      [expr {$arrival * 1e12}] [expr {$earliest * 1e12}] $action]
  }
  puts "Memory schedule round $round: $late late, $moved changed"
  if {!$moved} break
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}
foreach entry $schedule {
  lassign $entry inst clock_iterms buffer driver_pins
  set line [format "Memory %s buffer %s on %s" [$inst getName] [[$buffer getMaster] getName] [[[$buffer findITerm A] getNet] getName]]
  foreach corner {slow fast} {
    lassign [memory_lag $clock_iterms $driver_pins $corner] lag arrival earliest latest
    append line [format ", %s clock %.1f ps, drivers %.1f to %.1f ps" $corner [expr {$arrival * 1e12}] \
      [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
  }
  puts $line
}
