# the partial blockages guide global placement only
# the legalizer counts sites under a partial blockage as outside the rows, which fails the taps there
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 913 "$removed partial blockages released before legalization"
