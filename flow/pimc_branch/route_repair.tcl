# Route repair of the partition: the SRAM clock gates resized, then setup and hold repaired
# against the port budgets of constraints/pimc_branch.sdc on the extracted routing, placed
# incrementally and routed again from the guides of the base run's 5_route.odb. It writes 5_route.odb
# and 5_route.sdc of the repair variant, whose finish stage gives 6_final and the GDS.
#
# Inputs: RESULTS_DIR (the base run), REPAIR_RESULTS (the repair variant's results folder), BRANCH_SDC.
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

proc repair_log {args} {
  puts "route repair: [join $args { }]"
}

# design and constraints: load_design without its SDC, since the stage SDC of the base run holds
# the earlier budgets
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
# input-port hold with room for the routing that follows (constraints/pimc_branch.sdc)
set ::port_hold_margin 7
read_sdc $::env(BRANCH_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# extracted parasitics of the routed database, at both corners
# The kit's technology LEF gives the cuts no resistance, so the extractor would take them as ideal.
# Sign-off's extraction sets each cut to the platform's via figure first, and so does this one.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
file mkdir $::env(REPAIR_RESULTS)
set spef $::env(REPAIR_RESULTS)/repair_before.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# worst slack and total negative slack at either side; a report that fails is logged, not fatal
proc repair_report {label} {
  foreach side {max min} {
    if {[catch {
      sta::redirect_string_begin
      report_worst_slack -$side -digits 1
      report_tns -$side -digits 1
      set text [string map {"\n" "; "} [string trim [sta::redirect_string_end]]]
    } message]} {
      catch {sta::redirect_string_end}
      set text "report failed: $message"
    }
    repair_log $label $side $text
  }
}
repair_report before

# instances and their place before the edits, fillers aside
remove_fillers
array set before {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set before([$inst getName]) [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
}

global_route -start_incremental

# clock gates in front of the SRAMs, resized after the tree already (post_cts.tcl); a database
# from before that change gets them here
source $::env(PROJECT_ROOT)/flow/pimc_branch/sram_gates.tcl
::resize_sram_gates

# the repairs: setup at the revised output budget, hold at the revised input budgets
repair_timing_helper -setup
repair_timing_helper -hold
repair_report repaired

# only new and resized cells move: the rest are locked while legalising
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} continue
  lassign $before($name) master x y status
  if {[[$inst getMaster] getName] ne $master} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The count of new, resized or moved cells. The detailed router then routes every net again from
# its guide: it reroutes a net that has a guide whether or not it has a wire, and an old wire left
# beside the new route shorted with it (2.2 million violations in the first pass of a trial that
# kept the wires of untouched nets). Every signal wire is therefore destroyed, and the guides of
# untouched nets are kept.
set new 0
set changed 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[info exists before($name)]} {
    incr kept
    lassign $before($name) master bx by status
    if {[[$inst getMaster] getName] ne $master || $x != $bx || $y != $by} {
      incr changed
    }
  } else {
    incr new
  }
}
set removed [expr {[array size before] - $kept}]
repair_log "cells: $new new, $changed resized or moved, $removed removed"

# with nothing changed the base run's wires stand as routed, with their patches
if {$new + $changed + $removed > 0} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  repair_log "wires destroyed on $destroyed nets"

  global_route -end_incremental -congestion_report_file $::env(REPAIR_RESULTS)/repair_congestion.rpt

  set drc $::env(REPAIR_RESULTS)/repair_route_drc.rpt
  set args [list -output_drc $drc -output_maze $::env(REPAIR_RESULTS)/repair_maze.log -verbose 1]
  append_env_var args dbProcessNode -db_process_node 1
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route {*}$args

  # the router's verdict: violations left in its report
  set violations 0
  if {[file exists $drc]} {
    set stream [open $drc r]
    while {[gets $stream line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $stream
  }
  repair_log "detailed route: $violations violations left"
  if {$violations > 0} {
    error "route repair: $violations routing violations left, see $drc"
  }
} else {
  global_route -end_incremental
  repair_log "no cell changed, routing kept"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "route repair: unrouted nets after the detailed route"
}
check_antennas -report_file $::env(REPAIR_RESULTS)/repair_antennas.log

# The database is written before the last extraction: extract_parasitics drops the router's
# patch shapes from the wires (a run that wrote after it had no patch left, and sign-off's routing
# check found 21,793 minimum-area misses on M2).
write_db $::env(REPAIR_RESULTS)/5_route.odb
write_sdc -no_timestamp $::env(REPAIR_RESULTS)/5_route.sdc

# timing on the new extraction, for the log only
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPAIR_RESULTS)/repair_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REPAIR_RESULTS)/repair_after.spef
}
repair_report after
repair_log done
