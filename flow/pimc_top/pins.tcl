source $::env(TOP_PLAN_DIR)/floorplan.tcl

# die pins on M5 and M7, inside the spine's span
foreach pin $::top_plan(pins) {
  lassign $pin name layer x y width length
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $length] \
    -force_to_die_boundary
}
