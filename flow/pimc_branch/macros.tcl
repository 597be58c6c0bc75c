# SRAM column, pins facing east, flush with the north and south edges of the outline
source $::env(OBJECTS_DIR)/floorplan.tcl
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::branch_floorplan(sram_master)} {
    lappend srams [list [$inst getName] $inst]
  }
}
if {[llength $srams] != [llength $::branch_floorplan(sram_y)]} {
  error "macros: [llength $srams] $::branch_floorplan(sram_master), expected [llength $::branch_floorplan(sram_y)]"
}

# the first by name goes north
foreach sram [lsort -index 0 $srams] y $::branch_floorplan(sram_y) {
  set inst [lindex $sram 1]
  $inst setOrient $::branch_floorplan(sram_orient)
  $inst setLocation [expr {round($::branch_floorplan(sram_x) * $unit)}] [expr {round($y * $unit)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 910 "[$inst getName] at [$box xMin] [$box yMin] [$box xMax] [$box yMax],\
    $::branch_floorplan(sram_orient)"
}
