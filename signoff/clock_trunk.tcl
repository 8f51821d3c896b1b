# Clock arrival per sink

foreach lib $::env(CLOCK_TRUNK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_TRUNK_ODB)
set block [ord::get_db_block]

# Read the mode
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TRUNK_SDC)

# Open the gates in shift
# OpenSTA passes no edge through a clock gate whose SE is held at 1. The gate's CLK to GCLK
# arc is the same either way, so the case on scan_en is lifted for the measurement.
if {$::env(CLOCK_TRUNK_MODE) eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Estimate or read the wires
if {[info exists ::env(CLOCK_TRUNK_SPEF)] && $::env(CLOCK_TRUNK_SPEF) ne ""} {
  read_spef $::env(CLOCK_TRUNK_SPEF)
} else {
  source $::env(CLOCK_TRUNK_RC)
  if {$::env(CLOCK_TRUNK_CLOCK_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_TRUNK_CLOCK_LAYER)
  }
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

set out [open $::env(CLOCK_TRUNK_OUT) w]

# Early and late rising arrivals as clock:early:late, in ps
proc arrival_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if {$edge ne "rise"} continue
      dict set found $clock $side [format %.2f [expr {$time * 1e12}]]
    }
  }
  set words {}
  dict for {clock sides} $found {
    if {[dict exists $sides min] && [dict exists $sides max]} {
      lappend words "$clock:[dict get $sides min]:[dict get $sides max]"
    }
  }
  return [join $words " "]
}

proc record {out args} {
  puts $out [join $args "\t"]
}

# Walk each clock port's tree
# A sink's group is the last regional gate above it, or the port's own domain.
set gate_pins {}
foreach port {core_clk cfg_clk rd_clk} {
  set queue [list [list [[$block findBTerm $port] getNet] [expr {$port eq "core_clk" ? "control" : $port}]]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net group
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set kind register
      if {[$master isBlock]} {
        set kind macro
      } elseif {[regexp {^(BUF|HB|CKINV|INV)} $name]} {
        # Dummy loads of the tree builder drive nothing
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $group]
        }
        continue
      } elseif {[string match ICG* $name]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set below $group
        if {[regexp {^u_clock_regions\.u_gate_(\w+)\.u_cell$} [$inst getName] -> region]} {
          set below $region
          lappend gate_pins [$iterm getName]
          set kind gate
        }
        lappend queue [list [[$inst findITerm GCLK] getNet] $below]
        if {$kind ne "gate"} continue
      }
      if {$kind eq "gate"} { set group $below }
      set pin [sta::find_pin [$iterm getName]]
      record $out sink [$iterm getName] $port $group $kind [arrival_ps $pin]
    }
  }
}

# Record every memory clock pin
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "" || $pin eq "NULL"} continue
    if {[get_property $pin direction] ne "input"} continue
    if {[get_property [$pin liberty_port] is_clock]} {
      record $out macro_clock [$iterm getName] [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
    }
  }
}

# Find the registers that drive each memory
# The cone is walked back through logic to registers, stopping at memories and ports.
set registers [dict create]
foreach pin [sta::all_registers -clock_pins] {
  dict set registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {[get_property [[sta::find_pin [$iterm getName]] liberty_port] is_clock]} continue
    lappend queue [$iterm getNet]
  }
  set seen [dict create]
  set drivers {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set driver [$iterm getInst]
      set name [get_full_name [sta::find_instance [$driver getName]]]
      if {[dict exists $registers $name]} {
        lappend drivers $name
      } elseif {![[$driver getMaster] isBlock]} {
        foreach input [$driver getITerms] {
          if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && ![$input isSpecial]} { lappend queue [$input getNet] }
        }
      }
    }
  }
  record $out drivers [$inst getName] [join [lsort -unique $drivers] " "]
}

# Count the hold delay on each memory input
# The chain of buffers and delay cells ahead of a data, address or enable pin is walked back
# to its first other driver. Hold repair names its buffers hold*, and the HB cells are delay cells.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {[get_property [[sta::find_pin [$iterm getName]] liberty_port] is_clock]} continue
    set cells 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set master [[$cell getMaster] getName]
      if {![regexp {^(BUF|HB)} $master]} break
      if {[string match HB* $master] || [string match hold* [$cell getName]]} { incr cells }
      set net [[$cell findITerm A] getNet]
    }
    record $out memory_input [$iterm getName] $cells
  }
}

# Time the gate enables
foreach name $gate_pins {
  set enable [sta::find_pin [regsub {/CLK$} $name /ENA]]
  set setup [get_property $enable slack_max]
  set hold [get_property $enable slack_min]
  record $out enable [get_full_name $enable] $setup $hold
}

# Record the core period as read
if {$::env(CLOCK_TRUNK_MODE) eq "func"} {
  record $out period [get_property [get_clocks core_clk] period]
}

# Time every path
record $out slack [sta::worst_slack -max] [sta::worst_slack -min]
close $out
