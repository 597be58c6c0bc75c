# Route repair of a routed database, at either level: setup and hold repaired against the port
# budgets on the extracted routing, and the new or resized cells placed with the rest locked. Their
# nets are routed again around the wiring of the others. The partition's stage (flow/flow.mk) first
# resizes the SRAM clock gates and writes 5_route.odb and 5_route.sdc of its repair variant, whose
# finish stage gives 6_final and the GDS; the top's (flow/top.mk) first takes out surplus hold
# buffers and writes its detailed route's database again.
#
# Inputs: REPAIR_INPUT (the routed database), REPAIR_SDC, REPAIR_RESULTS (the folder of the stage's
# reports), REPAIR_OUTPUT (the database written), optionally REPAIR_OUTPUT_SDC, REPAIR_HOOK (a
# script sourced ahead of the repairs), REPAIR_PORT_HOLD_MARGIN (the partition SDC's input-port hold
# margin).
set ::repair_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

proc repair_log {args} {
  puts "route repair: [join $args { }]"
}

# design: the SDC is read once the extracted parasitics are, since the port budgets count from the
# register nearest the mean clock arrival as the parasitics at reading time place it
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPAIR_INPUT)
set ::clock_tree_built 1
if {[env_var_exists_and_non_empty REPAIR_PORT_HOLD_MARGIN]} {
  set ::port_hold_margin $::env(REPAIR_PORT_HOLD_MARGIN)
}
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# extracted parasitics of the routed database, at both corners
# The kit's technology LEF gives the cuts no resistance, so the extractor would take them as ideal.
# Sign-off's extraction sets each cut to the platform's via figure first, and so does this one.
set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The base run is extracted in a session of its own: extract_parasitics drops the router's patch
# shapes from the wires that it reads, and the nets that keep their routing here keep their patches.
file mkdir $::env(REPAIR_RESULTS)
set spef $::env(REPAIR_RESULTS)/repair_before.spef
set script $::env(REPAIR_RESULTS)/repair_extract.tcl
set stream [open $script w]
puts $stream "read_db $::env(REPAIR_INPUT)"
puts $stream "foreach {layer ohms} {$cuts} { \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms }"
puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $stream "write_spef $spef"
close $stream
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
read_sdc $::env(REPAIR_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
set_propagated_clock [all_clocks]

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

# instances, their place and their nets before the edits, fillers aside
remove_fillers
array set before {}
array set before_nets {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set before([$inst getName]) [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  set before_nets([$inst getName]) $nets
}

# ROUTE_REPAIR_FULL=1 routes every net again, as the fallback below does. The resizer takes the
# parasitics of the nets that it changes from the incremental global route, and without one it
# crashed on its first setup move.
set ::full_route [expr {[env_var_exists_and_non_empty ROUTE_REPAIR_FULL] && $::env(ROUTE_REPAIR_FULL)}]

# The level's own step ahead of the repairs, before the incremental global route: a buffer that the
# top's step took out with it open stopped the router (GRT-0703, no segment at a pin), since the
# merged net's guides did not reach its new pins.
if {[env_var_exists_and_non_empty REPAIR_HOOK]} {
  source $::env(REPAIR_HOOK)
}
global_route -start_incremental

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

# new, resized or moved cells, and the nets on them and on removed cells
set new 0
set changed 0
set kept 0
set own [dict create]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[info exists before($name)]} {
    incr kept
    lassign $before($name) master bx by status
    if {[[$inst getMaster] getName] eq $master && $x == $bx && $y == $by} {
      continue
    }
    incr changed
  } else {
    incr new
  }
  dict set own $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set removed 0
foreach name [array names before] {
  if {[$block findInst $name] ne "NULL"} continue
  incr removed
  foreach net $before_nets($name) {
    if {[$block findNet $net] ne "NULL"} {
      dict set touched $net 1
    }
  }
}
repair_log "cells: $new new, $changed resized or moved, $removed removed; [dict size $touched] nets on them"
# nets that the level's hook changed without changing a cell (the top's clock pins moved to another
# net of the tree)
set hook_nets 0
if {[info exists ::repair_hook_nets]} {
  foreach name $::repair_hook_nets {
    if {[$block findNet $name] ne "NULL"} {
      dict set touched $name 1
      incr hook_nets
    }
  }
  repair_log "$hook_nets nets changed by the hook"
}

# Every signal wire destroyed and routed again from the guides, for ROUTE_REPAIR_FULL, which make
# sets when the routing of the changed nets alone fails. The detailed router reroutes a net that has a guide
# whether or not it has a wire, and an old wire left beside the new route shorted with it (2.2
# million violations in the first pass of a trial that kept the wires of untouched nets), so the
# guides of untouched nets are cleared or kept with their wires destroyed.
proc repair_route_all {block label} {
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
  # Every net is routed globally again once the incremental route has ended: the nets that the
  # level's hook changed before that route started had their guides cleared and were not in it, and
  # top trial 3's full route left them unrouted.
  # The platform's layer adjustments are set for it, as in the flow's global-route stage.
  if {$::full_route} {
    global_route -end_incremental
  }
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  }
  global_route -congestion_report_file $::env(REPAIR_RESULTS)/repair_congestion.rpt

  set drc $::env(REPAIR_RESULTS)/repair_${label}_drc.rpt
  set args [list -output_drc $drc -output_maze $::env(REPAIR_RESULTS)/repair_${label}_maze.log -verbose 1]
  append_env_var args dbProcessNode -db_process_node 1
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route {*}$args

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
}

# With cells changed, their nets are routed again around the others' wiring, which is held as
# special wires (flow/pimc_branch/held_route/held_route.tcl). The full route of every net took 81
# min on 12 threads for 238 new cells.
if {$new + $changed + $removed + $hook_nets == 0} {
  global_route -end_incremental
  repair_log "no cell changed, routing kept"
} elseif {$::full_route} {
  repair_route_all $block all
} else {
  global_route -end_incremental
  set ::held_prefix repair
  set ::held_results $::env(REPAIR_RESULTS)
  set ::held_own_cells $own
  source $::repair_dir/held_route/held_route.tcl
  repair_log "wires destroyed on [held_destroy_wires $block [dict keys $touched]] of [dict size $touched] changed nets"
  set patches [held_patches]
  held_release $block touched [dict keys $own] $patches
  set held [held_hold $block $touched $patches]
  global_route -congestion_iterations 5 -allow_congestion \
    -congestion_report_file $::env(REPAIR_RESULTS)/repair_held_congestion.rpt
  # What the router leaves, and what its checker finds beside held wires, is mended in sessions
  # of their own (held_route/route_mend.tcl, run by make). A route that stops ends the stage, and
  # make runs it again with ROUTE_REPAIR_FULL=1.
  held_route $block held touched $held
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
write_db $::env(REPAIR_OUTPUT)
if {[env_var_exists_and_non_empty REPAIR_OUTPUT_SDC]} {
  write_sdc -no_timestamp $::env(REPAIR_OUTPUT_SDC)
}

# timing on the new extraction, for the log only
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPAIR_RESULTS)/repair_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(REPAIR_RESULTS)/repair_after.spef
}
repair_report after
repair_log done
