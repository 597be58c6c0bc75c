source $::env(OBJECTS_DIR)/floorplan.tcl
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set halo $::branch_floorplan(sram_halo)

# hard halo around each SRAM
set column_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::branch_floorplan(sram_master)} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($unit) - $halo}]
  set y0 [expr {max(0, [$box yMin] / double($unit) - $halo)}]
  set x1 [expr {[$box xMax] / double($unit) + $halo}]
  set y1 [expr {min($::branch_floorplan(height), [$box yMax] / double($unit) + $halo)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
  lappend column_y $y0 $y1
}

# partial blockages
# the channel between the SRAMs and the strip in front of their pins stay half empty, for the
# wires through the channel and the hold buffers on the SRAM inputs
lassign $::branch_floorplan(column) column_x0 column_x1
lassign [lsort -real $column_y] - south_top north_bottom -
create_blockage -region [list $column_x0 $south_top $column_x1 $north_bottom] -max_density 50
create_blockage -region [list $column_x1 0 [expr {$column_x1 + 4.0}] $::branch_floorplan(height)] \
  -max_density 50
