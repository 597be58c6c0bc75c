# supply pins on M6 only
# pdngen also pins the followpins and the SRAM straps where they reach the outline
set block [ord::get_db_block]
set top [[$block getTech] findLayer M6]
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set kept {}
  set removed 0
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape getTechLayer] eq $top} {
        lappend kept [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        incr removed
      }
    }
    odb::dbBPin_destroy $bpin
  }
  foreach rect $kept {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top {*}$rect
    $bpin setPlacementStatus FIRM
  }
  utl::info FLW 911 "$name: [llength $kept] pins on M6, $removed shapes below it dropped"
}
