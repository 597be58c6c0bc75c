source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
set ::eco_stage_dir [file dirname [file normalize [info script]]]
source $::eco_stage_dir/eco_procs.tcl

eco_load $::env(ECO_FROZEN)/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)

proc eco_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_create {block name master_name pins touched_name} {
  upvar $touched_name touched
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: $name exists already"
  }
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    $iterm connect [eco_net $block $net_name]
    dict set touched $net_name 1
  }
  return $inst
}

# ECO_ROUTE_FULL=1: every wire is destroyed after the edit, and every net is routed again, globally
# and in detail (eco_route_all). The route of the changed nets alone around the others' held wiring
# had 62,961 violations at 90% of its first pass after 27 minutes on 8 threads (22 GB), on a change
# of 7,798 cells and 9,293 nets. No incremental global route is started: ended after every wire was
# destroyed, it routed all 93,066 nets one by one and had not finished after 65 minutes.
set ::eco_full_route [expr {[env_var_exists_and_non_empty ECO_ROUTE_FULL] && $::env(ECO_ROUTE_FULL)}]

# cells before the change, fillers aside
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

source $::env(ECO_PLAN)
set touched [dict create]

# the copied cones
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name origin pins
  lappend new_insts [eco_create $block $name $master_name $pins touched]
}

# new registers, as the scan twins that the flow swaps in
set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master_name pins clock_kind clock_root
  set inst [eco_create $block $name $master_name $pins touched]
  lappend new_insts $inst
  lappend new_flops [list $inst $clock_kind $clock_root]
}

# new clock gates
set new_gates {}
foreach gate $eco_gates {
  lassign $gate name master_name pins clock_kind clock_root
  set inst [eco_create $block $name $master_name $pins touched]
  [[$inst findITerm GCLK] getNet] setSigType CLOCK
  lappend new_insts $inst
  lappend new_gates [list $inst $clock_kind $clock_root]
}

# changed next states onto the copies
set dropped {}
foreach rewire $eco_rewires {
  lassign $rewire inst_name pin net_name
  if {$inst_name eq "port"} {
    set term [$block findBTerm $pin]
  } else {
    set term [[$block findInst $inst_name] findITerm $pin]
  }
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
    lappend dropped [$old getName]
    dict set touched [$old getName] 1
  }
  if {$net_name ne ""} {
    $term connect [eco_net $block $net_name]
    dict set touched $net_name 1
  }
}
eco_log "[llength $eco_cells] cells copied, [llength $eco_flops] registers and [llength $eco_gates] clock gates added, [llength $eco_rewires] inputs moved to new cones"

# dead cells of the old cones
set removed {}
while {[llength $dropped] > 0} {
  set net [$block findNet [lindex $dropped end]]
  set dropped [lrange $dropped 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set driver NULL
  set live 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set live 1
    }
  }
  if {$live} continue
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $master_name] || ![dict exists $before [$inst getName]]} continue
    set live_output 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set live_output 1
      }
    }
    if {$live_output} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
        lappend dropped [$input getName]
        dict set touched [$input getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
eco_log "[llength $removed] dead cells removed"

# first place of each new cell: among its neighbours, and the weight update's new cells inside the
# band of its registers
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match "u_adapt/g_tap*weight_*" [$inst getName]] && [dict exists $before [$inst getName]]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
set margin [expr {10 * $unit}]
set band [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
eco_log "weight update band: [lmap value $band {expr {$value / double($unit)}}] um"

set place [dict create]
foreach inst $new_insts {
  dict set place [$inst getName] {}
}
set core [$block getCoreArea]
foreach pass {1 2 3 4 5 6} {
  foreach entry $eco_neighbours {
    lassign $entry name neighbours
    set sx 0
    set sy 0
    set count 0
    foreach other $neighbours {
      if {[dict exists $place $other]} {
        if {[dict get $place $other] eq ""} continue
        lassign [dict get $place $other] x y
      } else {
        set found [$block findInst $other]
        if {$found eq "NULL"} continue
        lassign [eco_centre $found] x y
      }
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
    if {$count == 0} {
      set x [expr {([lindex $band 0] + [lindex $band 2]) / 2}]
      set y [expr {([lindex $band 1] + [lindex $band 3]) / 2}]
    } else {
      set x [expr {$sx / $count}]
      set y [expr {$sy / $count}]
    }
    if {[string match "u_adapt/*" $name]} {
      set x [expr {min(max($x, [lindex $band 0]), [lindex $band 2])}]
      set y [expr {min(max($y, [lindex $band 1]), [lindex $band 3])}]
    }
    dict set place $name [list $x $y]
  }
}
# Each new cell goes to the nearest bin of 2 um that has room under 75% of its area, counting the
# cells already there. A first run that placed the cones' 8,000 cells at their targets alone packed
# the band, and the global route had not settled its overflow after 40 minutes. A limit of 60%
# spread them 18.7 um from their targets, against 11.4 um, and left more overflow after five global
# route rounds (8,557 gcells against 5,354; runs/eco_stage_trials.rst).
set step [expr {2 * $unit}]
set limit [expr {0.75 * $step * $step}]
set columns [expr {([$core xMax] - [$core xMin]) / $step}]
set rows [expr {([$core yMax] - [$core yMin]) / $step}]
array set occupied {}
foreach inst [$block getInsts] {
  if {[dict exists $place [$inst getName]]} continue
  set box [$inst getBBox]
  for {set column [expr {max(0, ([$box xMin] - [$core xMin]) / $step)}]} \
      {$column <= min($columns - 1, ([$box xMax] - [$core xMin]) / $step)} {incr column} {
    for {set row [expr {max(0, ([$box yMin] - [$core yMin]) / $step)}]} \
        {$row <= min($rows - 1, ([$box yMax] - [$core yMin]) / $step)} {incr row} {
      set left [expr {max([$box xMin], [$core xMin] + $column * $step)}]
      set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $step)}]
      set bottom [expr {max([$box yMin], [$core yMin] + $row * $step)}]
      set top [expr {min([$box yMax], [$core yMin] + ($row + 1) * $step)}]
      if {$right > $left && $top > $bottom} {
        set occupied($column,$row) [expr {[info exists occupied($column,$row)] ? $occupied($column,$row) : 0}]
        set occupied($column,$row) [expr {$occupied($column,$row) + double($right - $left) * ($top - $bottom)}]
      }
    }
  }
}

set moved 0.0
foreach inst $new_insts {
  lassign [dict get $place [$inst getName]] x y
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set home_column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $step)))}]
  set home_row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $step)))}]
  set found ""
  for {set ring 0} {$found eq "" && $ring < max($columns, $rows)} {incr ring} {
    set best inf
    set bins {}
    for {set offset [expr {-$ring}]} {$offset <= $ring} {incr offset} {
      lappend bins [expr {$home_column + $offset}] [expr {$home_row - $ring}] [expr {$home_column + $offset}] [expr {$home_row + $ring}]
      if {abs($offset) < $ring} {
        lappend bins [expr {$home_column - $ring}] [expr {$home_row + $offset}] [expr {$home_column + $ring}] [expr {$home_row + $offset}]
      }
    }
    foreach {column row} $bins {
      if {$column < 0 || $row < 0 || $column >= $columns || $row >= $rows} continue
      set taken [expr {[info exists occupied($column,$row)] ? $occupied($column,$row) : 0}]
      if {$taken + $area > $limit} continue
      set distance [expr {hypot($column - $home_column, $row - $home_row)}]
      if {$distance < $best} {
        set best $distance
        set found [list $column $row]
      }
    }
  }
  if {$found eq ""} {
    error "eco: no room for [$inst getName]"
  }
  lassign $found column row
  set occupied($column,$row) [expr {([info exists occupied($column,$row)] ? $occupied($column,$row) : 0) + $area}]
  set moved [expr {$moved + $best * $step}]
  set x [expr {[$core xMin] + $column * $step + $step / 2 - [$master getWidth] / 2}]
  set y [expr {[$core yMin] + $row * $step + $step / 2}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
eco_log "new cells spread by [format %.1f [expr {$moved / $unit / max(1, [llength $new_insts])}]] um on average from their targets"

# ECO_PLACE_DENSITY: from there, the global placer moves the new cells alone, every other cell
# locked, weighing their nets against the density of the free area: at a density d a bin takes new
# cells up to d of the area that its frozen cells leave free. The bins alone packed the band and the
# room between the SRAMs to three quarters, and their overflow lay there (runs/eco_stage_trials.rst).
if {[env_var_exists_and_non_empty ECO_PLACE_DENSITY]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $place [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before_place [dict create]
  foreach inst $new_insts {
    dict set before_place [$inst getName] [eco_centre $inst]
  }
  global_placement -skip_initial_place -routability_driven -density $::env(ECO_PLACE_DENSITY)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0.0
  foreach inst $new_insts {
    lassign [dict get $before_place [$inst getName]] x0 y0
    lassign [eco_centre $inst] x1 y1
    set moved [expr {$moved + hypot($x1 - $x0, $y1 - $y0)}]
  }
  eco_log "global placement at density $::env(ECO_PLACE_DENSITY): new cells moved by [format %.1f [expr {$moved / $unit / max(1, [llength $new_insts])}]] um on average from their bins"
}
global_connect
set free [dict create]
foreach inst $new_insts {
  dict set free [$inst getName] 1
}
eco_legalise $block $free

# New registers: the clock from the nearest leaf of their root's tree, with even inversion, and a
# place in the scan chain after the nearest register of a chain's inside, so that every register
# stays in a chain.
proc eco_clock_leaves {block kind root} {
  if {$kind eq "port"} {
    set net [[$block findBTerm $root] getNet]
  } else {
    set net [[[$block findInst $root] findITerm GCLK] getNet]
  }
  set leaves {}
  set work [list [list $net 0]]
  while {[llength $work] > 0} {
    lassign [lindex $work 0] net parity
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|HB)} $master_name] || [regexp {^(INV|CKINV)} $master_name]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend work [list $next [expr {$parity ^ [regexp {^(INV|CKINV)} $master_name]}]]
        }
      } elseif {[regexp {^SDF} $master_name] && [[$iterm getMTerm] getName] eq "CLK" && $parity == 0} {
        lappend leaves $net
      }
    }
  }
  return [lsort -unique $leaves]
}

proc eco_nearest {insts point} {
  lassign $point x y
  set best ""
  set distance inf
  foreach inst $insts {
    lassign [eco_centre $inst] ix iy
    set here [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$here < $distance} {
      set distance $here
      set best $inst
    }
  }
  return $best
}

set chain_links {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || ![dict exists $before [$inst getName]]} continue
  set qn [[$inst findITerm QN] getNet]
  if {$qn eq "NULL"} continue
  foreach iterm [$qn getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend chain_links $inst
      break
    }
  }
}

# registers on the frozen tree, and the new gates, from its nearest leaf
set pending {}
set leaf_cache [dict create]
foreach entry [concat $new_flops $new_gates] {
  lassign $entry inst kind root
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend pending $inst
  }
  if {$kind eq "gate"} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    # A new gate sits beside its twin, the frozen gate of ECO_GATE_TWIN, and takes the twin's clock
    # net, which the tree balanced for the twin's subtree; the new subtree (below) is built so that
    # its registers' clock arrives with the twin's registers'.
    set nearest [$block findInst $::env(ECO_GATE_TWIN)]
    if {$nearest eq "NULL" || ![string match ICG* [[$nearest getMaster] getName]]} {
      error "eco: no frozen clock gate $::env(ECO_GATE_TWIN)"
    }
    # and the twin's size: the synthesised ICGx1 drove the wire to its root buffer in 88 ps, the
    # twin its own in 26 ps (placement estimate, ECO run 7)
    if {[[$inst getMaster] getName] ne [[$nearest getMaster] getName]} {
      $inst swapMaster [$nearest getMaster]
    }
    lassign [$nearest getLocation] x y
    $inst setLocation [expr {$x + [[$nearest getMaster] getWidth]}] $y
    dict set free [$inst getName] 1
    set leaf [[$nearest findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    dict set touched [$leaf getName] 1
    eco_log "[$inst getName] clocked from [$leaf getName], the clock of its twin [$nearest getName]"
    continue
  }
  if {![dict exists $leaf_cache "$kind $root"]} {
    dict set leaf_cache "$kind $root" [eco_clock_leaves $block $kind $root]
  }
  set leaves [dict get $leaf_cache "$kind $root"]
  if {[llength $leaves] == 0} {
    error "eco: no clock leaf under $root for [$inst getName]"
  }
  set drivers [dict create]
  foreach leaf $leaves {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [$iterm getInst] $leaf
      }
    }
  }
  set nearest [eco_nearest [dict keys $drivers] [eco_centre $inst]]
  set leaf [expr {$nearest eq "" ? [lindex $leaves 0] : [dict get $drivers $nearest]}]
  [$inst findITerm CLK] connect $leaf
  dict set touched [$leaf getName] 1
  eco_log "[$inst getName] clocked from [$leaf getName]"
}

# The tree below each new gate: a root buffer, and a leaf buffer for each group of up to
# CTS_CLUSTER_SIZE registers, all of the tree's buffer (CTS_BUF_LIST), each at the centre of what it
# drives. The registers are split in halves along x and each half in groups along y. Groups by
# k-means alone had up to 82 registers on one buffer, and the gate drove its 8 buffers itself: its
# output came 365 ps after its clock input, against 26 ps at the weight gate (placement estimate,
# ECO run 5). With the twin's three levels (root, two branches, leaves) the leak registers, which
# the placer spreads wider than the weight registers, were clocked 29 ps after the twin's (mean
# 390.3 ps against 361.1 ps, ECO run 8); one level less saves about a buffer's delay.
proc eco_split {insts axis parts} {
  set index [expr {$axis eq "x" ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap inst $insts {list $inst [lindex [eco_centre $inst] $index]}]]
  set groups {}
  set count [llength $sorted]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    if {$last >= $first} {
      lappend groups [lmap pair [lrange $sorted $first $last] {lindex $pair 0}]
    }
  }
  return $groups
}

proc eco_centroid {insts} {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [eco_centre $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

set buffer_master $::env(CTS_BUF_LIST)
set cluster $::env(CTS_CLUSTER_SIZE)
set buffers [dict create]
proc eco_clock_buffer {block prefix input loads buffer_master buffers_name touched_name} {
  upvar $buffers_name buffers
  upvar $touched_name touched
  set name "${prefix}eco_clkbuf[dict size $buffers]"
  set buffer [eco_create $block $name $buffer_master [list A [$input getName] Y "${name}_y"] touched]
  set output [[$buffer findITerm Y] getNet]
  $output setSigType CLOCK
  lassign [eco_centroid $loads] x y
  $buffer setLocation [expr {int($x - [[$buffer getMaster] getWidth] / 2)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  dict set buffers $name 1
  return $buffer
}
foreach entry $new_gates {
  lassign $entry gate kind root
  set sinks {}
  foreach flop $new_flops {
    lassign $flop inst flop_kind flop_root
    if {$flop_kind eq "gate" && $flop_root eq [$gate getName]} {
      lappend sinks $inst
    }
  }
  if {[llength $sinks] == 0} {
    error "eco: clock gate [$gate getName] clocks no register"
  }
  set gclk [[$gate findITerm GCLK] getNet]
  set prefix [regsub {[^/]*$} [$gate getName] ""]
  set top [eco_clock_buffer $block $prefix $gclk $sinks $buffer_master buffers touched]
  set halves [eco_split $sinks x [expr {[llength $sinks] > $cluster ? 2 : 1}]]
  foreach half $halves {
    foreach group [eco_split $half y [expr {([llength $half] + $cluster - 1) / $cluster}]] {
      set leaf [eco_clock_buffer $block $prefix [[$top findITerm Y] getNet] $group $buffer_master buffers touched]
      foreach inst $group {
        [$inst findITerm CLK] connect [[$leaf findITerm Y] getNet]
      }
      eco_log "[$gate getName]: [$leaf getName] drives [llength $group] registers"
    }
  }
}
dict for {name unused} $buffers {
  dict set free $name 1
  lappend new_insts [$block findInst $name]
}
# the new gates beside their twins and the tree's buffers, legalised among the locked cells
set legal $buffers
foreach entry $new_gates {
  dict set legal [[lindex $entry 0] getName] 1
}
if {[dict size $legal] > 0} {
  global_connect
  eco_legalise $block $legal
}

# the clock arrival at the new gates' registers against their twin's (placement estimate, slow)
proc eco_gate_clock {block gate} {
  set pins {}
  set work [list [[$gate findITerm GCLK] getNet]]
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        lappend work [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [get_pins "[$load getName]/CLK"]
      }
    }
  }
  set values [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  if {[llength $values] == 0} {
    error "eco: no register below [$gate getName]"
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set input [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]
  return [list $input [expr {$total / [llength $values]}] [lindex $values 0] [lindex $values end] [llength $values]]
}

proc eco_report_gate {block label gate} {
  lassign [eco_gate_clock $block $gate] input mean low high count
  eco_log [format "clock of %s %s: gate %.1f ps, %d registers, %.1f to %.1f ps, mean %.1f ps" \
    $label [$gate getName] $input $count $low $high $mean]
  return $mean
}

# A new gate whose registers are clocked later than the twin's takes the clock net up the twin's
# path (through the delay and tree buffers ahead of the twin) whose arrival is earlier by that
# much. The registers' wider spread made the new trees 17 to 22 ps later than the twin's
# (placement estimate, ECO runs 9 and 10).
estimate_parasitics -placement
set twin [$block findInst $::env(ECO_GATE_TWIN)]
set twin_mean [eco_report_gate $block "twin" $twin]
set path {}
set net [[$twin findITerm CLK] getNet]
while {$net ne "NULL"} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
  set net [[$driver findITerm A] getNet]
  lappend path [list $net [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]]
}
foreach entry $new_gates {
  set gate [lindex $entry 0]
  lassign [eco_gate_clock $block $gate] input mean
  set late [expr {$mean - $twin_mean}]
  set best ""
  set best_miss [expr {abs($late)}]
  foreach candidate $path {
    lassign $candidate net arrival
    set miss [expr {abs($input - $arrival - $late)}]
    if {$miss < $best_miss} {
      set best $net
      set best_miss $miss
    }
  }
  if {$best ne ""} {
    set clock [$gate findITerm CLK]
    $clock disconnect
    $clock connect $best
    dict set touched [$best getName] 1
    eco_log "[$gate getName]: [format %.1f $late] ps later than its twin, clocked from [$best getName] instead"
  }
}
estimate_parasitics -placement
foreach entry $new_gates {
  eco_report_gate $block "new gate" [lindex $entry 0]
}


if {[llength $pending] > 0} {
  set first [eco_nearest $chain_links [eco_centre [lindex $pending 0]]]
  set qn [[$first findITerm QN] getNet]
  set next ""
  foreach iterm [$qn getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set next $iterm
    }
  }
  set enable [[$first findITerm SE] getNet]
  $next disconnect
  set net $qn
  set here $first
  while {[llength $pending] > 0} {
    set inst [eco_nearest $pending [eco_centre $here]]
    set pending [lsearch -all -inline -not -exact $pending $inst]
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $enable
    dict set touched [$net getName] 1
    set net [[$inst findITerm QN] getNet]
    set here $inst
  }
  $next connect $net
  dict set touched [$net getName] 1
  dict set touched [$enable getName] 1
  eco_log "scan: new registers after [$first getName], before [[$next getInst] getName]"
}

# removed registers leave their chain: the next register's scan input takes their own
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set qn [[$inst findITerm QN] getNet]
  set si [[$inst findITerm SI] getNet]
  foreach iterm [expr {$qn eq "NULL" ? {} : [$qn getITerms]}] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      error "eco: register $name, missing from the new netlist, still drives [[$iterm getInst] getName]"
    }
  }
  if {$qn ne "NULL"} {
    foreach iterm [$qn getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $si
        dict set touched [$si getName] 1
      }
    }
  }
  set d [[$inst findITerm D] getNet]
  lappend removed $name
  odb::dbInst_destroy $inst
  if {$qn ne "NULL"} {
    odb::dbNet_destroy $qn
  }
  if {$d ne "NULL"} {
    dict set touched [$d getName] 1
  }
}

# Each frozen data net that new cells read beside frozen ones (ports included) gets one buffer for
# all its new loads, so that the frozen net keeps its frozen loads and one more, and the repair can
# size and buffer the new side without touching a frozen net. Without it, the repair's buffering of
# a frozen net whose loads the cones had joined stopped with RSZ-3006 (placement estimate of ECO
# run 6). Clock pins stay on their leaves.
set isolation_master $::env(ECO_ISOLATION_BUFFER)
set isolated 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set frozen_driver [expr {[llength [$net getBTerms]] > 0}]
  set new_loads {}
  set frozen_loads 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {[dict exists $before $inst_name]} {
        set frozen_driver 1
      } else {
        set frozen_driver 0
        break
      }
    } elseif {[$iterm isInputSignal] && ![dict exists $before $inst_name] && $pin ne "CLK"} {
      lappend new_loads $iterm
    } elseif {[$iterm isInputSignal] && $pin ni {CLK SI}} {
      incr frozen_loads
    }
  }
  # a net that the dead cones alone read before (the increments' registers) feeds new cells only
  if {!$frozen_driver || [llength $new_loads] == 0 || ($frozen_loads == 0 && [llength [$net getBTerms]] == 0)} continue
  set buffer_name "eco_iso[incr isolated]"
  set output_name "${buffer_name}_y"
  set buffer [eco_create $block $buffer_name $isolation_master [list A $name Y $output_name] touched]
  set output [$block findNet $output_name]
  set sx 0
  set sy 0
  foreach iterm $new_loads {
    lassign [eco_centre [$iterm getInst]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    $iterm disconnect
    $iterm connect $output
  }
  set x [expr {$sx / [llength $new_loads] - [[$buffer getMaster] getWidth] / 2}]
  $buffer setLocation [expr {int($x)}] [expr {int($sy / [llength $new_loads])}]
  $buffer setPlacementStatus PLACED
  dict set free $buffer_name 1
  lappend new_insts $buffer
}
if {$isolated > 0} {
  global_connect
  set isolation [dict create]
  foreach inst $new_insts {
    if {[string match eco_iso* [$inst getName]]} {
      dict set isolation [$inst getName] 1
    }
  }
  eco_legalise $block $isolation
}
eco_log "$isolated frozen nets read by new cells through a buffer of their own"

# A frozen gate whose net reaches many new cells is copied instead, with its inputs taken ahead of
# the frozen buffers that feed them, and the copy drives the new cells in place of the buffer. The
# reset and clear gate of the frame controller reached the 288 weight registers' new cones at
# 878 ps through the reset tree's last buffers, and the cones missed by 226 ps at SS before repair
# (frozen extraction, ECO run 11).
set cloned 0
foreach inst $new_insts {
  if {![string match eco_iso* [$inst getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getITerms]] - 1 < $::env(ECO_CLONE_FANOUT)} continue
  set input [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [regexp {^(SDF|DFF|ICG|BUF|HB|INV|fakeram)} [[$driver getMaster] getName]]} continue
  set outputs 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {$outputs != 1} continue
  set name "[regsub {[^/]*$} [$driver getName] {}]eco_clone[incr cloned]"
  set clone [odb::dbInst_create $block [$driver getMaster] $name]
  foreach iterm [$driver getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect $output
      continue
    }
    # up through the frozen buffers to the earliest copy of the same signal
    while 1 {
      set upstream ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [regexp {^BUF} [[[$other getInst] getMaster] getName]]} {
          set upstream [[[$other getInst] findITerm A] getNet]
        }
      }
      if {$upstream eq "" || $upstream eq "NULL"} break
      set net $upstream
    }
    [$clone findITerm [[$iterm getMTerm] getName]] connect $net
    dict set touched [$net getName] 1
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  set free [dict remove $free [$inst getName]]
  set new_insts [lsearch -all -inline -not -exact $new_insts $inst]
  lassign [eco_centre $inst] x y
  odb::dbInst_destroy $inst
  $clone setLocation [expr {$x - [[$clone getMaster] getWidth] / 2}] $y
  $clone setPlacementStatus PLACED
  dict set free $name 1
  lappend new_insts $clone
  eco_log "$name copies [$driver getName] for [expr {[llength [$output getITerms]] - 1}] new loads"
}
if {$cloned > 0} {
  set copies [dict create]
  foreach inst $new_insts {
    if {[string match *eco_clone* [$inst getName]]} {
      dict set copies [$inst getName] 1
    }
  }
  global_connect
  eco_legalise $block $copies
}

# the cells before the change, those removed and the nets changed, for the later steps
set stream [open $results/eco_before.txt w]
dict for {name place} $before {
  puts $stream [list $name {*}$place]
}
close $stream
set stream [open $results/eco_removed.txt w]
puts $stream [join $removed "\n"]
close $stream
set stream [open $results/eco_touched.txt w]
puts $stream [join [dict keys $touched] "\n"]
close $stream

if {$::eco_full_route} {
  eco_route_all $block $results
} else {
eco_log "wires destroyed on [held_destroy_wires $block [dict keys $touched]] of [dict size $touched] changed nets"

# A whole global route of the changed nets, around the held wires: the incremental one spent over
# half an hour in its maze stage on this change, and one that also routed the held nets counted
# their wires twice. Overflow left after five rounds is allowed, and the detailed router's verdict on
# the changed nets stands.
set patches [held_patches]
held_release $block touched [dict keys $free] $patches
set held [held_hold $block $touched $patches]
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $results/eco_congestion.rpt -verbose
# what the router leaves, and its checker finds beside held wires, is mended by make in sessions
# of their own (held_route/route_mend.tcl)
held_route $block cones touched $held
# the held route frees more nets around the changed ones
set stream [open $results/eco_touched.txt w]
puts $stream [join [dict keys $touched] "\n"]
close $stream
}

# The database goes out ahead of any extraction, which drops the router's patches; the extraction
# for the repair follows.
write_db $results/eco_routed.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/eco_routed.spef
eco_log done
