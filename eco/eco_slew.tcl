# Slew ECO on the routed functional ECO by threshold-voltage swaps
#
# ECO_INPUT  the database after the timing ECO
# ECO_OUTPUT the database written
# ECO_FROZEN the frozen database, whose cells are never swapped
# ECO_SLEW_TARGET_PS the slew target in ps, below the cells' limit
# The repair before routing judges slew on estimated wires, and a few long wires of the new
# gates came out slower once routed. Their drivers, when they are new cells, are swapped for
# the faster twin of the same footprint (R to L, L to SL), so that no wire changes. Slew is
# judged on the parasitics that the timing ECO extracted, against a target below the limit.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
source $::env(PROJECT_ROOT)/flow/layer_rc.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set work $::env(OBJECTS_DIR)/eco
foreach corner $::env(CORNERS) { read_spef -corner $corner $work/parasitics.spef }

# Set the slew target
set target $::env(ECO_SLEW_TARGET_PS)
if {![string is double -strict $target] || $target <= 0} {
  error "eco_slew: ECO_SLEW_TARGET_PS is $target, not a time in ps"
}
set_max_transition $target [current_design]

# New cells are those that the frozen database does not hold
set frozen_db [odb::dbDatabase_create]
odb::read_db $frozen_db $::env(ECO_FROZEN)
set frozen_block [[$frozen_db getChip] getBlock]
proc is_new {inst} {
  return [expr {[$::frozen_block findInst [$inst getName]] eq "NULL"}]
}

set faster {R L L SL}
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  report_check_types -max_slew -violators > $work/slew_$round.rpt
  set in [open $work/slew_$round.rpt]
  set text [read $in]
  close $in
  set drivers [dict create]
  foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $text] {
    set parts [split $pin /]
    set inst [$block findInst [join [lrange $parts 0 end-1] /]]
    if {$inst eq "NULL"} { continue }
    set iterm [$inst findITerm [lindex $parts end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { dict set drivers [[$other getInst] getName] 1 }
    }
  }
  puts "eco_slew: round $round, [dict size $drivers] drivers of nets over $target ps"
  if {[dict size $drivers] == 0} { break }
  set changed 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {![is_new $inst]} {
      puts "eco_slew: $name is a cell of the frozen design, not swapped"
      continue
    }
    set master [$inst getMaster]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} { continue }
    if {![dict exists $faster $flavour]} { continue }
    set other [$db findMaster $stem[dict get $faster $flavour]]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} { continue }
    puts "eco_slew: $name [$master getName] -> [$other getName]"
    $inst swapMaster $other
    incr swapped
    incr changed
  }
  if {$changed == 0} { break }
}
puts "eco_slew: $swapped swaps"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
