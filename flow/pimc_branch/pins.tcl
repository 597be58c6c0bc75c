# partition pins on the spine-facing east edge
foreach pin $::branch_floorplan(pins) {
  lassign $pin name layer x y length width
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $length $width] \
    -force_to_die_boundary
}
