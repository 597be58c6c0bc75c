# east band released
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[$group getName] eq "east_band"} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
}

source $::env(BRANCH_DIR)/scan_stitch.tcl
