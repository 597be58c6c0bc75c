# timing of a placed stage at both corners, with the worst paths by unit
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
estimate_parasitics -placement

# unit and sub-unit of a pin, from its instance path
proc unit_of {pin} {
  set parts [split [get_full_name $pin] /]
  if {[llength $parts] == 1} {
    return "(port)"
  }
  if {[llength $parts] == 2} {
    # a cell of the top module keeps its register name, flattened with dots
    set unit [lindex [split [lindex $parts 0] .] 0]
    return [expr {[string match {*\$*} $unit] || [string match _* $unit] ? "(top)" : $unit}]
  }
  return [join [lrange $parts 0 [expr {min(1, [llength $parts] - 3)}]] /]
}

proc worst {delay corner} {
  set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] 0]
  return [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
}

proc total_negative {delay corner} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
  }
  return [format %.1f $total]
}

puts [format "%-6s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner {slow fast} {
  puts [format "%-6s %12s %12s %12s %12s" $corner [worst max $corner] [total_negative max $corner] \
    [worst min $corner] [total_negative min $corner]]
}

# failing endpoints at the slow corner by start and end unit
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set summary [dict create]
set worst_ends [dict create]
foreach path $paths {
  set pins [[$path path] pins]
  set end_unit [unit_of [$path pin]]
  set key "[unit_of [lindex $pins 0]] -> $end_unit"
  set slack [sta::time_sta_ui [$path slack]]
  if {[dict exists $summary $key]} {
    lassign [dict get $summary $key] count worst
    dict set summary $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set summary $key [list 1 $slack]
  }
  if {![dict exists $worst_ends $end_unit]} {
    dict set worst_ends $end_unit [$path pin]
  }
}
puts "\nfailing setup endpoints at slow: [llength $paths]"
puts [format "%-44s %8s %10s" "start unit -> end unit" endpoints "worst ps"]
foreach entry [lsort -real -index {1 1} [lmap {key value} $summary {list $key $value}]] {
  lassign $entry key value
  puts [format "%-44s %8d %10.1f" $key {*}$value]
}

puts "\nworst paths at slow"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
dict for {unit pin} $worst_ends {
  puts "\nworst path into $unit"
  report_checks -path_delay max -scenes slow -to $pin -fields {fanout} -digits 1
}
puts "\nworst hold at fast"
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end
