source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
set ::eco_stage_dir [file dirname [file normalize [info script]]]
source $::eco_stage_dir/eco_procs.tcl

set results $::env(RESULTS_DIR)
eco_load $results/eco_repaired.odb
set block [ord::get_db_block]
source $::env(ECO_PLAN)

set before [dict create]
set stream [open $results/eco_before.txt r]
while {[gets $stream line] >= 0} {
  dict set before [lindex $line 0] [lrange $line 1 end]
}
close $stream
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco: unrouted nets after the detailed route"
}
check_antennas -report_file $results/eco_antennas.log

# what [frozen] sees change: frozen cells removed or moved, and new cells on the clock tree
set final [dict create]
foreach inst [$block getInsts] {
  dict set final [$inst getName] $inst
}
set changes {}
set resized 0
dict for {name place} $before {
  if {![dict exists $final $name]} {
    lappend changes "removed $name"
    continue
  }
  set inst [dict get $final $name]
  lassign $place master x y orient
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    lappend changes "moved $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set added 0
dict for {name inst} $final {
  if {[dict exists $before $name] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
  incr added
  set output [$inst findITerm Y]
  if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] ||
      $output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    lappend changes "clock $name"
  }
}
set stream [open $results/eco_changes.txt w]
foreach change $changes {
  puts $stream [string map {\\\[ \[ \\\] \]} $change]
}
close $stream
foreach kind {removed moved clock} {
  set count($kind) [llength [lsearch -all $changes "$kind *"]]
}
eco_log "cells: $added added, $count(removed) removed, $resized frozen cells resized, $count(moved) moved, $count(clock) new cells on the clock tree"

# final results, the database and DEF ahead of the extraction, which drops the router's patches
write_db $results/6_final.odb
write_sdc -no_timestamp $results/6_final.sdc
write_verilog $results/6_final.v -remove_cells [find_physical_only_masters]
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/6_final.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
# the platform has one set of extraction rules for every corner, so each corner's file is the same
foreach corner {slow typical fast} {
  file copy -force $results/6_final.spef $results/6_final_$corner.spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/6_final.spef
}
eco_report final
report_checks -path_delay max -group_path_count 20 -format end > $results/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $results/eco_hold.rpt
set ends {}
foreach rewire $eco_rewires {
  if {[lindex $rewire 0] ne "port"} {
    lappend ends {*}[get_pins "[lindex $rewire 0]/[lindex $rewire 1]"]
  }
}
foreach flop $eco_flops {
  lappend ends {*}[get_pins "[lindex $flop 0]/D"]
}
report_checks -path_delay max -to $ends -group_path_count [llength $ends] -format end > $results/eco_setup_cones.rpt
report_checks -path_delay min -to $ends -group_path_count [llength $ends] -format end > $results/eco_hold_cones.rpt
eco_log done
