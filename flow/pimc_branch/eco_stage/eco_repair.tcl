source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
set ::eco_stage_dir [file dirname [file normalize [info script]]]
source $::eco_stage_dir/eco_procs.tcl

# timing and hold repair on the routed cones' extraction, confined to the new cells and nets
set results $::env(RESULTS_DIR)
eco_load $results/eco_routed.odb
set block [ord::get_db_block]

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
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# A new net that also drives frozen cells (the scan link into the frozen chain) reaches them
# through a buffer of its own, since the design repair cannot move a held cell's pin to a buffer
# it inserts (RSZ-3006 on the last new register's output, placement estimate of ECO run 11).
set isolated 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set new_driver 0
  set frozen_loads {}
  set new_loads 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal]} {
      set new_driver [expr {![dict exists $before $inst_name]}]
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
      if {[dict exists $before $inst_name]} {
        lappend frozen_loads $iterm
      } else {
        incr new_loads
      }
    }
  }
  if {!$new_driver || [llength $frozen_loads] == 0 || $new_loads == 0} continue
  set master [[ord::get_db] findMaster $::env(ECO_ISOLATION_BUFFER)]
  set buffer [odb::dbInst_create $block $master "eco_iso_out[incr isolated]"]
  set output [odb::dbNet_create $block "eco_iso_out${isolated}_y"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set sx 0
  set sy 0
  foreach iterm $frozen_loads {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {$sx / [llength $frozen_loads]}] [expr {$sy / [llength $frozen_loads]}]
  $buffer setPlacementStatus PLACED
  dict set touched [$net getName] 1
  dict set touched [$output getName] 1
}

# A frozen net that new cells read beside the scan input of a frozen register, which the stage's
# own isolation does not count, gets its buffer here: setup repair cloned a new cell onto such a
# held net (ODB-0373, placement estimate of ECO run 11).
set late 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set frozen_driver [expr {[llength [$net getBTerms]] > 0}]
  set frozen_loads 0
  set new_loads {}
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      set frozen_driver [dict exists $before $inst_name]
    } elseif {[$iterm isInputSignal] && $pin ne "CLK"} {
      if {[dict exists $before $inst_name]} {
        incr frozen_loads
      } elseif {![regexp {^eco_iso[0-9]+$} $inst_name] && ![string match *eco_clone* $inst_name]} {
        lappend new_loads $iterm
      }
    }
  }
  if {!$frozen_driver || $frozen_loads == 0 || [llength $new_loads] == 0} continue
  set master [[ord::get_db] findMaster $::env(ECO_ISOLATION_BUFFER)]
  set name "eco_iso[expr {100000 + [incr late]}]"
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_y"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set sx 0
  set sy 0
  foreach iterm $new_loads {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {$sx / [llength $new_loads]}] [expr {$sy / [llength $new_loads]}]
  $buffer setPlacementStatus PLACED
  dict set touched [$net getName] 1
  dict set touched [$output getName] 1
}
global_connect
eco_log "$isolated new nets drive their frozen loads through a buffer, and $late more frozen nets reach new cells through one"

# The buffers in front of the frozen nets are held too, since setup repair otherwise removes one
# and joins its loads to the held frozen net (ODB-0373, placement estimate of ECO runs 7 and 11).
# Held, they keep the size they get here from their fanout.
set sizes {4 BUFx2_ASAP7_75t_R 12 BUFx4_ASAP7_75t_R 32 BUFx8_ASAP7_75t_R 100000 BUFx12_ASAP7_75t_R}
set isolation {}
foreach inst [$block getInsts] {
  if {![regexp {^eco_iso[0-9]+$} [$inst getName]]} continue
  lappend isolation $inst
  set fanout [llength [[[$inst findITerm Y] getNet] getITerms]]
  foreach {limit master_name} $sizes {
    if {$fanout - 1 <= $limit} break
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
  }
}

# the extraction, read after those edits (reading it before left the estimator inconsistent for
# the repair, EST-0104); it has no entry for the new buffers' output nets
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/eco_routed.spef
}
eco_report routed

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach inst $isolation {
  $inst setDoNotTouch 1
}
set nets [dict create]
foreach net [$block getNets] {
  dict set nets [$net getName] 1
  if {[$net getSigType] in {POWER GROUND}} continue
  # A frozen net whose frozen loads were all in the removed cones feeds new cells alone, and the
  # repair may buffer it behind its frozen driver: held, it stopped setup repair with ODB-0373
  # (placement estimate of ECO run 11).
  set new_driver 0
  set frozen_load [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    set frozen [dict exists $before [[$iterm getInst] getName]]
    if {[$iterm isOutputSignal] && !$frozen} {
      set new_driver 1
    } elseif {[$iterm isInputSignal] && $frozen} {
      set frozen_load 1
    }
  }
  if {!$new_driver && $frozen_load} {
    $net setDoNotTouch 1
  }
}

# The copied cones come from synthesis unbuffered, so slew, load and fanout are repaired first.
# Setup repair then only sizes and swaps: its buffering and load splitting joined new buffers to a
# held frozen net on the path (ODB-0373 on u_frame/_116_, placement estimate of ECO run 11).
repair_design_helper
repair_timing_helper -setup -skip_buffering -skip_gate_cloning

# Hold buffers go in front of the endpoints, frozen registers among them (the frozen register
# after the chain's last new one), so the hold repair runs with the frozen cells and nets free;
# held, the first insertion stopped it (RSZ-3009, frozen extraction of ECO trial 12). The
# isolation buffers stay held.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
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
