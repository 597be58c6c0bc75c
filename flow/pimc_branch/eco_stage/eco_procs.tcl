proc eco_log {args} {
  puts "eco: [join $args { }]"
}

set ::held_prefix eco
set ::held_own_pattern *eco_*
source [file join [file dirname $::eco_stage_dir] held_route held_route.tcl]

# a database and the constraints, read as the route repair reads them; the kit's LEF gives the cuts
# no resistance, so each cut takes the platform's via figure in ohms, as sign-off's extraction does
# (V9 has none there and takes V8's)
proc eco_load {odb} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $odb
  set ::clock_tree_built 1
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
  source $::env(FASTROUTE_TCL)

  set cuts {}
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl r]
  while {[gets $stream line] >= 0} {
    if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
      dict set cuts $layer [expr {$kohms * 1000.0}]
    }
  }
  close $stream
  dict set cuts V9 [dict get $cuts V8]
  dict for {layer ohms} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  file mkdir $::env(RESULTS_DIR)
}

# only the named cells move: the rest are locked while legalising
proc eco_legalise {block free} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]]} continue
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
}

# worst slack at each corner and side, and the total negative slack
proc eco_report {label} {
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -corner $corner -sort_by_slack -group_path_count 1]
      if {[llength $paths] == 0} {
        error "eco: no timing path at the $corner corner"
      }
      set slack [get_property [lindex $paths 0] slack]
      eco_log "$label $corner [dict get {max setup min hold} $side] worst slack [format %.1f $slack] ps"
    }
  }
  foreach side {max min} {
    sta::redirect_string_begin
    report_tns -$side -digits 1
    eco_log $label [string trim [sta::redirect_string_end]]
  }
}

# Every signal wire destroyed and every net routed again, globally with the platform's layers and
# adjustments (as the flow's global-route stage sets them) and then in detail. An old wire left
# beside a new route shorts with it, since the detailed router routes every net that has a guide
# (flow/pimc_branch/route_repair.tcl).
proc eco_route_all {block results} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  eco_log "wires destroyed on $destroyed nets, every net routed again"
  # The placed database goes out first, for a look at the congestion. The platform's layers and
  # adjustments were set by eco_load. Overflow left after 30 rounds stops the stage: a detailed
  # route of the whole partition (90 min on 14 threads in closing run 2) is not started on it
  # (runs/eco_stage_trials.rst).
  write_db $results/eco_placed.odb
  global_route -congestion_report_file $results/eco_congestion.rpt -congestion_iterations 30 \
    -congestion_report_iter_step 5 -verbose
  # ECO_GRT_ONLY=1 ends a trial of the placement here, with its global route judged
  if {[env_var_exists_and_non_empty ECO_GRT_ONLY] && $::env(ECO_GRT_ONLY)} {
    write_guides $results/eco_trial.guide
    error "eco: stopped after the global route (ECO_GRT_ONLY=1)"
  }
  set drc $results/eco_full_drc.rpt
  set args [list -output_drc $drc -output_maze $results/eco_full_maze.log -verbose 1]
  append_env_var args dbProcessNode -db_process_node 1
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route {*}$args
  set violations 0
  if {[file exists $drc]} {
    set stream [open $drc r]
    while {[gets $stream line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $stream
  }
  # markers that stand go to the mending sessions that make runs next
  eco_log "detailed route: $violations violations left"
}
