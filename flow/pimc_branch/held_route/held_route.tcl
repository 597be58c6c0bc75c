# Routing of changed nets around the wiring of the others, which is kept. Shared by the partition's
# route repair and its ECO stage, which set the prefix of their logs and reports and name their own
# cells.
set ::held_route_dir [file dirname [file normalize [info script]]]
if {![info exists ::held_prefix]} {
  set ::held_prefix route
}
if {![info exists ::held_own_pattern]} {
  set ::held_own_pattern ""
}
if {![info exists ::held_own_cells]} {
  set ::held_own_cells [dict create]
}
if {![info exists ::held_results]} {
  set ::held_results $::env(RESULTS_DIR)
}

proc held_log {args} {
  puts "$::held_prefix: [join $args { }]"
}

# a cell that the stage itself added or changed
proc held_own {name} {
  return [expr {[dict exists $::held_own_cells $name] || ($::held_own_pattern ne "" && [string match $::held_own_pattern $name])}]
}

# The other nets' wiring as special wires of their net, for the route. The detailed router loads
# every routed net into its workers, and on this partition that took 15 GB at a tenth of its first
# pass (FIXED wiring alike); special wires it only steps around. Boxes are written whole, with a
# shape type that the router reads without adding end extensions. Returns the shapes on M1 and M2
# and the cuts below and above M2 (with every, on all layers), each as its layer (V1, V2 or V for a
# cut) and box, and with create 0 makes no special wire. The router's patches (RECT) come from the DEF, since the decoder's
# getRect takes no arguments that Tcl can pass.
proc held_special_wire {net wire create {every 0}} {
  set low {}
  if {$create} {
    set swire [odb::dbSWire_create $net ROUTED]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set rule_width 0
  set point {}
  # decoder codes: 0 to 3 begin a path, 4 and 5 a point, 6 and 7 a via, 11 a rule, 12 the end
  while {[set code [$decoder next]] != 12} {
    switch $code {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set rule_width 0
        set point {}
      }
      11 {
        set rule_width [[$decoder getRule] getWidth]
      }
      4 - 5 {
        if {$code == 4} {
          lassign [$decoder getPoint] x y
          set ext -1
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {[llength $point] > 0} {
          lassign $point last_x last_y last_ext
          set horizontal [expr {$last_y == $y}]
          set width $rule_width
          if {$width == 0} {
            set width [expr {$horizontal == ([$layer getDirection] eq "HORIZONTAL") ? [$layer getWidth] : [$layer getWrongWayWidth]}]
          }
          set half [expr {$width / 2}]
          set start [expr {$last_ext < 0 ? $half : $last_ext}]
          set stop [expr {$ext < 0 ? $half : $ext}]
          if {$horizontal} {
            lassign [expr {$last_x < $x ? [list $last_x $start $x $stop] : [list $x $stop $last_x $start]}] from from_ext to to_ext
            set box [list [expr {$from - $from_ext}] [expr {$y - $half}] [expr {$to + $to_ext}] [expr {$y + $width - $half}]]
            set direction $::odb::dbSBox_HORIZONTAL
          } else {
            lassign [expr {$last_y < $y ? [list $last_y $start $y $stop] : [list $y $stop $last_y $start]}] from from_ext to to_ext
            set box [list [expr {$x - $half}] [expr {$from - $from_ext}] [expr {$x + $width - $half}] [expr {$to + $to_ext}]]
            set direction $::odb::dbSBox_VERTICAL
          }
          if {$create} {
            odb::dbSBox_create $swire $layer {*}$box COREWIRE $direction
          }
          if {$every || [$layer getName] in {M1 M2}} {
            lappend low [list [$layer getName] {*}$box]
          }
        }
        set point [list $x $y $ext]
      }
      6 - 7 {
        set via [expr {$code == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $point x y
        if {$create} {
          odb::dbSBox_create $swire $via $x $y COREWIRE
        }
        if {$every || [[$via getBottomLayer] getName] in {M1 M2}} {
          set cut [expr {[[$via getBottomLayer] getName] eq "M1" ? "V1" : ([[$via getBottomLayer] getName] eq "M2" ? "V2" : "V")}]
          lappend low [list $cut [expr {$x - 40}] [expr {$y - 40}] [expr {$x + 40}] [expr {$y + 40}]]
        }
        set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
      }
    }
  }
  return $low
}

# The router's patches (RECT) of every net, from the DEF, as a dict of net to boxes.
proc held_patches {} {
  set def $::held_results/${::held_prefix}_patches.def
  write_def $def
  exec python3 $::held_route_dir/patches.py $def $::held_results/${::held_prefix}_patches.txt
  file delete $def
  set patches [dict create]
  set stream [open $::held_results/${::held_prefix}_patches.txt r]
  while {[gets $stream line] >= 0} {
    dict lappend patches [lindex $line 0] [lrange $line 1 end]
  }
  close $stream
  return $patches
}

# Held wires on M1 or M2 over a new or resized cell are routed again: such a wire crossed a filler's
# place, where the cell now stands, and would short its pins or close their access. Each such net
# loses its wire and is routed again with the changed nets. A clock net is released only where its
# M1 wiring or an M1 to M2 via lies over the cell itself: in rebuild 2, 54 of 507 clock nets were
# routed again for M2 wires near new cells, mostly longer, and the worst clock-pin slew at TT
# (61.9 ps) was on one of them. An M2 wire over a cell shorts nothing, since the cells' pins are on
# M1.
proc held_clock_net {net} {
  return [expr {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]}]
}

proc held_release {block touched_name free patches} {
  upvar $touched_name touched
  set unit [$block getDbUnitsPerMicron]
  set step [expr {2 * $unit}]
  set margin [expr {$unit / 10}]
  set bins [dict create]
  foreach name $free {
    set box [[$block findInst $name] getBBox]
    set cell [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set column [expr {[lindex $cell 0] / $step}]} {$column <= [lindex $cell 2] / $step} {incr column} {
      for {set row [expr {[lindex $cell 1] / $step}]} {$row <= [lindex $cell 3] / $step} {incr row} {
        dict lappend bins "$column $row" $cell
      }
    }
  }

  set released 0
  set clocks 0
  foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set clock [held_clock_net $net]
    set boxes [held_special_wire $net $wire 0]
    if {[dict exists $patches [$net getName]]} {
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x1 y1 x2 y2
        if {$layer in {M1 M2}} {
          lappend boxes [list $layer $x1 $y1 $x2 $y2]
        }
      }
    }
    set crossing 0
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      # a clock net's shape must lie over the cell itself, without the margin
      if {$clock && $layer ni {M1 V1}} continue
      set inset [expr {$clock ? $margin : 0}]
      for {set column [expr {$x1 / $step}]} {$column <= $x2 / $step} {incr column} {
        for {set row [expr {$y1 / $step}]} {$row <= $y2 / $step} {incr row} {
          if {![dict exists $bins "$column $row"]} continue
          foreach cell [dict get $bins "$column $row"] {
            lassign $cell left bottom right top
            if {$x1 < $right - $inset && $x2 > $left + $inset && $y1 < $top - $inset && $y2 > $bottom + $inset} {
              set crossing 1
            }
          }
        }
      }
    }
    if {$crossing} {
      odb::dbWire_destroy $wire
      dict set touched [$net getName] 1
      incr released
      incr clocks $clock
    }
  }
  held_log "$released held nets crossing new cells routed again, $clocks of them clock nets"
}

# The nets that keep their wiring become special nets for the route, their wires detached; returns
# them with their wires. The tree's nets that are routed again lose their non-default rule: the
# global router drops such rules one net at a time, each after five more rounds, and on the ECO
# had dropped seven in 25 minutes.
proc held_hold {block touched patches} {
  set tech [ord::get_db_tech]
  set held [dict create]
  set rules 0
  foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr rules
    }
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    held_special_wire $net $wire 1
    if {[dict exists $patches [$net getName]]} {
      set swire [lindex [$net getSWires] 0]
      foreach patch [dict get $patches [$net getName]] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE $::odb::dbSBox_HORIZONTAL
      }
    }
    $wire detach
    $net setSpecial
    dict set held $net $wire
  }
  held_log "[dict size $held] nets held as special wires, $rules routed nets without their non-default rule"
  return $held
}

# Routes the changed nets around the held ones, and gives the held ones their wiring back. A pin
# without an access point (DRT-1231) stops the router on a net that was not changed: that net is
# given a guide by a new global route and routed again with the changed ones.
proc held_route {block label touched_name held} {
  upvar $touched_name touched
  set results $::held_results

  # The router reads the access points that the database keeps, finds none for the pins of
  # special nets, and on writing its own it crashed on those old ones (dbITerm::setAccessPoint):
  # they go, and it finds them all again.
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }

  # a net that the global router left without a wire is routed too: a repair's hold buffer took a
  # load off a net that no repaired cell touches
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $touched [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set touched [$net getName] 1
    }
  }

  set drc $results/${::held_prefix}_${label}_drc.rpt
  set args [list -output_drc $drc -output_maze $results/${::held_prefix}_${label}_maze.log -verbose 1]
  append_env_var args dbProcessNode -db_process_node 1
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
      $net clearGuides
    }
  }
  set log $results/${::held_prefix}_${label}_route.log
  if {[catch {tee -file $log [list detailed_route {*}$args]} message]} {
    # The router works once a session: a second detailed_route after a stop, or after a first
    # route, found no guides for most nets (DRT-0218) or lost a net (DRT-0053). A stop (DRT-1231,
    # a pin without an access point) gives the held nets their wiring back and ends the stage, which
    # make runs again with every net routed.
    dict for {net wire} $held {
      $net destroySWires
      $net clearSpecial
      $wire attach $net
    }
    error "$::held_prefix: detailed route stopped: $message"
  }

  dict for {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }

  # the router's verdict on the changed nets; violations among held nets alone stood before
  set violations 0
  set standing 0
  if {[file exists $drc]} {
    set stream [open $drc r]
    set text [read $stream]
    close $stream
    foreach entry [lrange [regexp -all -inline -indices {violation type:} $text] 0 end] {
      set from [lindex $entry 1]
      set next [string first "violation type:" $text $from]
      set body [string range $text $from [expr {$next < 0 ? "end" : $next - 1}]]
      set ours 0
      foreach {match kind name} [regexp -all -inline {(net|inst|iterm):(\S+)} $body] {
        if {$kind eq "iterm"} {
          set iterm [$block findITerm $name]
          set name [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
          set kind net
        }
        if {$kind eq "net" && [dict exists $touched $name] || $kind eq "inst" && [held_own $name]} {
          set ours 1
        }
      }
      if {$ours} {
        incr violations
      } else {
        incr standing
      }
    }
  }
  # violations are left to the mending rounds (route_mend.tcl), whose check finds them too
  held_log "detailed route $label: $violations violations on changed nets, $standing among held nets alone"
  return $violations
}

# wires of the nets whose pins changed
proc held_destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# The router steps round special wires without their corner and end-of-line rules, so a changed
# net can end too near a held one: rebuild 2's route repair left 6 such markers, which only
# sign-off's check found. This check runs the router's checker on the written database in a session
# of its own, in three overlapping strips (the whole block at once took over 48 GB) and at two tile
# sizes; a bare check also marks false violations at its tiles' edges, so a marker counts only if
# both tile sizes find it. Returns the markers, each as its type, layer, box and sources.
proc held_check {block label} {
  set results $::held_results
  set odb $results/${::held_prefix}_${label}_check.odb
  write_db $odb
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [$die dx]
  set overlap [expr {2 * $unit}]
  set strips {}
  for {set i 0} {$i < 3} {incr i} {
    set x1 [expr {$i == 0 ? [$die xMin] - $overlap : [$die xMin] + $i * $width / 3 - $overlap}]
    set x2 [expr {$i == 2 ? [$die xMax] + $overlap : [$die xMin] + ($i + 1) * $width / 3 + $overlap}]
    lappend strips [list $x1 [expr {[$die yMin] - $overlap}] $x2 [expr {[$die yMax] + $overlap}]]
  }
  set script $results/${::held_prefix}_${label}_check.tcl
  set stream [open $script w]
  puts $stream "read_db $odb"
  puts $stream "set block \[ord::get_db_block\]"
  puts $stream "set die \[\$block getDieArea\]"
  puts $stream "set grid \[\$block getGCellGrid\]"
  foreach tile {13.1 17.0} {
    set step [expr {int($tile * $unit / 7)}]
    puts $stream "\$grid resetGrid"
    puts $stream "\$grid addGridPatternX \[\$die xMin\] \[expr {\[\$die dx\] / $step}\] $step"
    puts $stream "\$grid addGridPatternY \[\$die yMin\] \[expr {\[\$die dy\] / $step}\] $step"
    set index 0
    foreach strip $strips {
      incr index
      puts $stream "drt::check_drc -box {$strip} -output_file $results/${::held_prefix}_${label}_check_${tile}_$index.rpt -marker_name check_${tile}_$index"
    }
  }
  close $stream
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script \
    > $results/${::held_prefix}_${label}_check.log 2>@ stderr
  file delete $odb

  set found [dict create]
  foreach tile {13.1 17.0} {
    for {set index 1} {$index <= 3} {incr index} {
      set report $results/${::held_prefix}_${label}_check_${tile}_$index.rpt
      if {![file exists $report]} {
        error "$::held_prefix: no routing check report $report"
      }
      foreach marker [held_markers $report] {
        dict set found $marker $tile 1
      }
    }
  }
  set markers {}
  dict for {marker tiles} $found {
    if {[dict size $tiles] == 2} {
      lappend markers $marker
    }
  }
  held_log "routing check $label: [llength $markers] markers at both tile sizes, [dict size $found] at either"
  return $markers
}

# markers of a checker's report, each as its type, layer, box and list of sources
proc held_markers {report} {
  set stream [open $report r]
  set text [read $stream]
  close $stream
  set markers {}
  foreach {match kind sources box layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = ([^\n]*) on Layer (\S+)} $text] {
    # names keep the report's escapes, as the database spells them
    lappend markers [list [string trim $kind] $layer [string trim $box] [lsort [regexp -all -inline {\S+} $sources]]]
  }
  if {[llength $markers] != [regexp -all {violation type:} $text]} {
    error "$::held_prefix: unparsed markers in $report"
  }
  return $markers
}

# One round of mending, in a session of its own (route_mend.tcl), since the router works once a
# session: the router's checker finds the markers (held_check), which include the router's own
# violations left on changed nets. A marker's signal nets (or its clock nets, where it has no other)
# lose their wiring and are routed again; the signal nets with wiring within 3 um of it keep theirs
# as ordinary routed nets without guides, which the router checks with every rule and leaves in
# place; the rest is held. Routing the neighbours again too left one or two new corner-spacing
# markers beside held wires in each of two rounds on the partition; keeping them as ordinary nets
# left none after one round (4 nets routed, 332 kept). Returns the number of markers found before
# the round; with check_only, nothing is routed.
proc held_mend_round {block label check_only} {
  set unit [$block getDbUnitsPerMicron]
  set markers [held_check $block $label]
  if {[llength $markers] == 0 || $check_only} {
    foreach marker $markers {
      held_log "marker stands: $marker"
    }
    return [llength $markers]
  }
  set touched [dict create]
  set boxes {}
  foreach marker $markers {
    lassign $marker kind layer box sources
    set signal {}
    set clock {}
    foreach source $sources {
      lassign [split $source :] type name
      if {$type eq "iterm"} {
        set iterm [$block findITerm $name]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      } elseif {$type eq "net"} {
        set net [$block findNet $name]
      } else {
        continue
      }
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[held_clock_net $net]} {
        lappend clock $net
      } else {
        lappend signal $net
      }
    }
    foreach net [expr {[llength $signal] > 0 ? $signal : $clock}] {
      dict set touched [$net getName] 1
    }
    if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $box match x1 y1 x2 y2]} {
      error "$::held_prefix: no box in marker $marker"
    }
    lappend boxes [list [expr {round(($x1 - 3) * $unit)}] [expr {round(($y1 - 3) * $unit)}] \
      [expr {round(($x2 + 3) * $unit)}] [expr {round(($y2 + 3) * $unit)}]]
    held_log "marker $kind on $layer at $box: [join $sources { }]"
  }
  # signal nets with wiring beside a marker, kept as ordinary routed nets
  set kept [dict create]
  foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial] || [held_clock_net $net]
        || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach shape [held_special_wire $net [$net getWire] 0 1] {
      lassign $shape layer x1 y1 x2 y2
      foreach box $boxes {
        lassign $box left bottom right top
        if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
          dict set kept [$net getName] 1
          break
        }
      }
      if {[dict exists $kept [$net getName]]} break
    }
  }
  set patches [held_patches]
  held_log "$label: [held_destroy_wires $block [dict keys $touched]] nets of [llength $markers] markers routed again, [dict size $kept] beside them kept as ordinary nets"
  set unheld [dict merge $touched $kept]
  set held [held_hold $block $unheld $patches]
  global_route -congestion_iterations 5 -allow_congestion
  foreach name [dict keys $kept] {
    [$block findNet $name] clearGuides
  }
  held_route $block $label touched $held
  return [llength $markers]
}
