# Instance boxes for the layout picture

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]

# Name each cell's unit
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^g_bank\[(\d+)\]} $name -> bin]} { return "bank[expr {$bin / 4}]" }
  foreach {pattern unit} {
    ^u_front_ front ^u_mean\\. mean ^u_readout\\. readout ^u_stream_ readout ^u_csr\\. csr
    ^u_clock_regions clock ^clkbuf clock ^clkload clock ^cts clock
  } {
    if {[regexp $pattern $name]} { return $unit }
  }
  return ""
}

set unit [dict create]
foreach inst [$block getInsts] {
  dict set unit [$inst getName] [unit_of [$inst getName]]
}

# Give unnamed logic the unit of the cells that it drives
for {set round 0} {$round < 6} {incr round} {
  foreach inst [$block getInsts] {
    if {[dict get $unit [$inst getName]] ne ""} continue
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        set found [dict get $unit [[$load getInst] getName]]
        if {$found ne ""} {
          dict set unit [$inst getName] $found
          break
        }
      }
    }
  }
}

# Mark the cells that IMAGE_HIGHLIGHT matches, such as spare_*
set highlight [expr {[info exists ::env(IMAGE_HIGHLIGHT)] ? $::env(IMAGE_HIGHLIGHT) : ""}]
set highlighted 0
if {$highlight ne ""} {
  foreach inst [$block getInsts] {
    if {[string match $highlight [$inst getName]]} {
      dict set unit [$inst getName] highlight
      incr highlighted
    }
  }
  if {!$highlighted} { error "no instance matches IMAGE_HIGHLIGHT $highlight" }
  puts "Highlighting $highlighted instances matching $highlight"
}

# Write one line per instance
set out [open $::env(IMAGE_TSV) w]
set die [$block getDieArea]
puts $out "die\t-\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  } else {
    set kind [dict get $unit [$inst getName]]
    if {$kind eq ""} { set kind other }
  }
  puts $out "[$inst getName]\t$kind\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $out
