# Fixed die and core outline

source $::env(PROJECT_ROOT)/flow/setup.tcl

# Set the fixed outline
# Chip integration holds this outline, so it stays fixed whatever the cell count.
set width 211.14
set height 105.57
set margin $::floorplan_margin
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

# Report the starting utilization
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, starting utilization %.2f%%" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
