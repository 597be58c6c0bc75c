# east band released
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getName] eq "east_band"} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

# read data registers beside their pins
# The placer pulls u_regs/cfg_rdata toward the register bank, so the word crossed the band to its
# pins in the output budget (the routed partition missed it by 36.4 ps). Each flop moves 4 um inside
# the pin edge at the height of its bit's pin, and detailed placement legalises it there.
set unit [$block getDbUnitsPerMicron]
set edge [expr {[[$block getCoreArea] xMax] - 4 * $unit}]
set moved 0
foreach inst [$block getInsts] {
  # the database keeps the bit's brackets escaped in instance names
  if {![regexp {^u_regs/cfg_rdata\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} continue
  set bterm [$block findBTerm "cfg_rdata\[$bit\]"]
  if {$bterm eq "NULL"} {
    error "post_global_place: no port cfg_rdata\[$bit\]"
  }
  set box [$bterm getBBox]
  $inst setLocation $edge [expr {([$box yMin] + [$box yMax]) / 2}]
  incr moved
}
if {$moved == 0} {
  error "post_global_place: no u_regs/cfg_rdata register found"
}
utl::info FLW 913 "post_global_place: $moved read data registers beside their pins"

source $::env(BRANCH_DIR)/scan_stitch.tcl
