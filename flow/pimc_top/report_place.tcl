source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# setup at SS, hold at FF
puts "placed, clocks ideal with the tree estimate"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -format slack_only
report_checks -path_delay min -scenes fast -format slack_only

# the spine alone
# A partition's paths and its clock insertion come from its views, which are only as good as the
# stage they were written from, so the paths that start and end in the spine are reported apart.
set spine {}
foreach cell [all_registers -edge_triggered] {
  if {![string match u_branch* [get_full_name $cell]]} {
    lappend spine $cell
  }
}
set starts [concat [all_inputs] $spine]
set ends [concat [all_outputs] $spine]
puts "\n== spine to spine, [llength $spine] registers"
report_checks -path_delay max -scenes slow -from $starts -to $ends -format slack_only
report_checks -path_delay min -scenes fast -from $starts -to $ends -format slack_only

# worst path of each kind
foreach {label from to} {
  "core to core" core_clk core_clk
  "radio inputs" radio_clk core_clk
  "fabric to fabric" fabric_clk fabric_clk
  "fabric to core" fabric_clk core_clk
  "core to fabric" core_clk fabric_clk
} {
  puts "\n== $label"
  report_checks -path_delay max -scenes slow -from [get_clocks $from] -to [get_clocks $to] -format end -group_path_count 5
}
puts "\n== core_rst_n"
report_checks -path_delay max -scenes slow -from [get_ports core_rst_n] -format end

puts "\n== worst path"
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1

# where the spine's units sit, against the partitions' pin windows
source $::env(TOP_PLAN_DIR)/floorplan.tcl
foreach window $::top_plan(windows) {
  puts [format "%-16s pin window y %6.1f to %6.1f" {*}$window]
}
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set spans [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(u_[a-z_]+[0-9]*)[./]} [$inst getName] -> name]} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  dict lappend spans $name $y
}
foreach name [lsort [dict keys $spans]] {
  set ys [lsort -real [dict get $spans $name]]
  set count [llength $ys]
  puts [format "%-16s %6d cells, y %6.1f to %6.1f, median %6.1f" $name $count [lindex $ys 0] [lindex $ys end] [lindex $ys [expr {$count / 2}]]]
}
