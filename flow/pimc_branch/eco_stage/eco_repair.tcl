source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
set ::eco_stage_dir [file dirname [file normalize [info script]]]
source $::eco_stage_dir/eco_procs.tcl

# timing and hold repair on the routed cones' extraction, confined to the new cells and nets
set results $::env(RESULTS_DIR)
eco_load $results/eco_routed.odb
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/eco_routed.spef
}
eco_report routed

set before [dict create]
set stream [open $results/eco_before.txt r]
while {[gets $stream line] >= 0} {
  dict set before [lindex $line 0] 1
}
close $stream

set touched [dict create]
set stream [open $results/eco_touched.txt r]
while {[gets $stream line] >= 0} {
  dict set touched $line 1
}
close $stream

# Old cells and nets are held with dont_touch, so that the repair sizes and buffers only what the
# ECO added. The stage reads every frozen net into the new cells through a buffer of its own
# (eco.tcl), so no frozen net needs to be freed: the nets behind those buffers, the scan links into
# the new registers among them, are new. The flags go again before the database is written.
# The buffers in front of the frozen nets are held too: setup repair removed one to join its loads
# to the frozen net (ODB-0373 on a held net, placement estimate of ECO run 7).
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[dict exists $before [$inst getName]] || [string match eco_iso* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [$net getName] 1
  if {[$net getSigType] in {POWER GROUND}} continue
  set held 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $before [[$iterm getInst] getName]]} {
      set held 0
    }
  }
  if {$held} {
    $net setDoNotTouch 1
  }
}

# The copied cones come from synthesis unbuffered, so slew, load and fanout are repaired first.
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
eco_report repaired

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Every net on a new or resized cell, a threshold swap too, is placed and routed again.
set repaired [dict create]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    set name "eco_repair[incr count]"
    $inst rename $name
    dict set repaired $name 1
  } elseif {[[$inst getMaster] getName] ne [dict get $masters $name]} {
    dict set repaired $name 1
  }
}
set count 0
foreach net [$block getNets] {
  if {![dict exists $nets [$net getName]]} {
    $net rename "eco_repair_net[incr count]"
  }
}
eco_log "repair: [dict size $repaired] cells added or resized"

if {[dict size $repaired] > 0} {
  eco_legalise $block $repaired
  set touched [dict create]
  foreach name [dict keys $repaired] {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  eco_log "wires destroyed on [held_destroy_wires $block [dict keys $touched]] nets of the repair"

  set patches [held_patches]
  held_release $block touched [dict keys $repaired] $patches
  set held [held_hold $block $touched $patches]
  global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $results/eco_repair_congestion.rpt -verbose
  # what the router leaves, and its checker finds beside held wires, is mended by make in sessions
  # of their own (held_route/route_mend.tcl)
  held_route $block repair touched $held
}

write_db $results/eco_repaired.odb
eco_log done
