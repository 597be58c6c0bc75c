source $::env(TOP_PLAN_DIR)/floorplan.tcl

# partitions
foreach partition $::top_plan(partitions) {
  lassign $partition name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# channels between the partitions of one side
foreach channel $::top_plan(channels) {
  create_blockage -region $channel
}

