read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
set stream [open $::env(ABSTRACT_OUT) w]

set die [$block getDieArea]
set core [$block getCoreArea]
puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $stream "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set line "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
  foreach pin [$bterm getBPins] {
    append line " [$pin getPlacementStatus]"
    foreach box [$pin getBoxes] {
      append line " [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  puts $stream $line
}
close $stream
