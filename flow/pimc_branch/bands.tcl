# east band for global placement
# the east units go into a region from the SRAM column to the pin edge, found by instance name. The
# placer then keeps the west units out of it. The region goes again after global placement, so
# repair buffers and the legalizer stay free.
source $::env(OBJECTS_DIR)/floorplan.tcl
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set region [odb::dbRegion_create $block east_band]
odb::dbBox_create $region [expr {round([lindex $::branch_floorplan(column) 0] * $unit)}] [$core yMin] \
  [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region east_band]

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set name [$inst getName]
  foreach prefix $::branch_floorplan(east_units) {
    if {[string match "$prefix/*" $name]} {
      $group addInst $inst
      incr count
      break
    }
  }
}
utl::info FLW 912 "bands: $count cells of $::branch_floorplan(east_units) in the east band"
