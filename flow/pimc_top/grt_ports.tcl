# Procedures of the top's last global-route step (flow/pimc_top/grt_balance.tcl): the clock of the
# core's port registers and the hold buffers that the tree's later balance left surplus. Hooks are
# sourced inside a procedure, so what these share is global.

# Registers on the top's port paths, as sign-off's clock check takes them in function: every
# register that a port other than a clock or a scan port reaches or that reaches a port, through
# any logic. It holds each of them
# within 5% of the period of its clock's mean arrival over all registers (the mean of the SDC's port
# budgets), at the midpoint of early and late latency. Rebuild 3's flow had taken only the tx, rx
# and clean registers and their own mean: the AHB read data registers, 32 of the 428, were then
# 49.3 ps from the mean at SS where the limit is 45.2 ps, behind a clock gate that no step moved.
proc ports_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni {core_clk fabric_clk} && ![string match scan_* $name]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to $outputs -startpoints_only -flat]]
  set names [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst isBlock] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    dict set names [$inst getName] $inst
  }
  return [dict values $names]
}

# Latencies (ps) of core_clk at the slowest loaded corner, as the SDC's helper measures them:
# midway between early and late, at each register's clock pin. Sets ::ports_latency (database
# terminal to ps) and returns the mean over every register of the clock.
proc ports_latencies {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  if {![dict size $means]} {
    utl::error FLW 957 "clock: core_clk has no measured latency"
  }
  set corner ""
  dict for {key value} $means {
    if {$corner eq "" || $value > [dict get $means $corner]} {
      set corner $key
    }
  }
  set ::ports_corner $corner
  set ::ports_latency [dict create]
  dict for {pin corners} $pins {
    dict set ::ports_latency [sta::sta_to_db_pin $pin] [expr {[dict get $corners $corner] * 1e12}]
  }
  return [expr {[dict get $means $corner] * 1e12}]
}

# the timer's pin of a database terminal
proc ports_sta_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 961 "clock: no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# latency (ps) at a pin of the clock tree at the corner of ports_latencies, midway as above
proc ports_pin_latency {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk $::ports_corner]} {
    return ""
  }
  return [expr {[dict get $times core_clk $::ports_corner] * 1e12}]
}

proc ports_arrival {inst} {
  set iterm [$inst findITerm CLK]
  if {![dict exists $::ports_latency $iterm]} {
    utl::error FLW 950 "clock: no latency at [$inst getName]/CLK"
  }
  return [dict get $::ports_latency $iterm]
}

# the first cell above a clock net that is not a buffer: a clock gate, or the port (its name)
proc ports_clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  utl::error FLW 951 "clock: no source found above [$net getName]"
}

# distance from a pin to the nearest pin of a net: an upper net of the tree is joined near one of
# its own sinks, wherever the centre of its box lies
proc ports_distance {iterm net} {
  lassign [balance_pin_centre $iterm] x y
  set nearest ""
  foreach other [$net getITerms] {
    lassign [balance_pin_centre $other] ox oy
    set distance [expr {abs($x - $ox) + abs($y - $oy)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return [expr {$nearest eq "" ? inf : $nearest}]
}

# A buffer whose output drives nothing is taken out, and so on up the tree.
proc ports_prune {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
    set above [[$inst findITerm A] getNet]
    utl::info FLW 958 "clock: [$inst getName] drove nothing after the move and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $above
  }
}

# The clock input of a gate or a leaf buffer moves to the clock net within reach of it that brings
# the mean of its port registers' offsets closest to the clock's mean: a net of the same source
# (the port, or the gate above), driven by a buffer, off the partitions' trunk and not below the
# cell itself. Returns 1 when the cell moved.
proc ports_move_cell {cell pin_name offsets limit margin reach kind} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  set clock [$cell findITerm $pin_name]
  set here [ports_pin_latency [ports_sta_pin $clock]]
  set shift [balance_mean $offsets]
  set above [ports_clock_source [$clock getNet]]
  set output ""
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set best ""
  set best_error 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq [$clock getNet] || $net eq $output} {
      continue
    }
    set driver ""
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {$load eq "" && ![[$iterm getInst] isBlock]} {
        set load $iterm
      }
    }
    if {$driver eq "" || $load eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
        || [string match partition_clk* [$net getName]]
        || [ports_distance $clock $net] > $reach * $units
        || [ports_clock_source $net] ne $above || [ports_below $net $cell]} {
      continue
    }
    set there [ports_pin_latency [ports_sta_pin $load]]
    if {$there eq ""} {
      continue
    }
    set error [expr {abs($shift + $there - $here)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq "" || $best_error > $limit - 2 * $margin} {
    utl::warn FLW 959 [format "clock: no net within %.0f um of %s %s brings its %d port registers (%.1f to %.1f ps off the mean) near the mean" \
      $reach $kind [$cell getName] [llength $offsets] $low $high]
    return 0
  }
  set old [$clock getNet]
  lappend ::ports_changed_nets [$old getName] [$best getName]
  if {$output ne ""} {
    lappend ::ports_moved_leaves [$output getName]
  }
  $clock disconnect
  $clock connect $best
  ports_prune $old
  utl::info FLW 960 [format "clock: %s %s with %d port registers %.1f to %.1f ps off the mean moved to %s, %.1f ps off after the move" \
    $kind [$cell getName] [llength $offsets] $low $high [$best getName] $best_error]
  return 1
}

# whether a net lies below a cell in the tree, through buffers
proc ports_below {net cell} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {$driver eq $cell} {
      return 1
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# With the extracted parasitics kept, a clock net that lost or gained a pin keeps its extracted
# network, in which a moved pin has no wire: on top trial 2's extraction, the registers that the
# route repair's step moves read 23.2 ps earlier on average than sign-off read them on the trial's
# routed result, and hold repair, which read the same, left 26 FF misses on them (-10.1 ps). Before the repairs,
# the changed nets take a placement estimate instead: every net is estimated, and the extraction
# (::ports_spef, read for each of ::ports_spef_corners, or once with none named) is read again
# without the changed nets. On the same moves the estimate read the moved registers 2.1 ps early
# on average (26 ps rms), but it reads a changed trunk net late: with it the step's own choices read
# 125 port registers beyond the limit where the kept extraction read 27, so the step chooses on the
# kept extraction and the estimate serves the repairs only. The route repair's hook no longer calls
# it: it leaves the estimator on placement parasitics, and hold after routing fell to -33.5 ps at FF
# in top trial 4 (flow/pimc_top/route_repair_hook.tcl).
proc ports_estimate_changed {} {
  set skip [dict create]
  foreach name $::ports_changed_nets {
    dict set skip $name 1
  }
  set filtered [file rootname $::ports_spef]_unchanged.spef
  set in [open $::ports_spef r]
  set out [open $filtered w]
  set in_map 0
  set map [dict create]
  set drop 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {[string match "*NAME_MAP*" $line]} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
      dict set map $key $name
    }
    if {[string match "*D_NET *" $line]} {
      set in_map 0
      set key [lindex [split $line] 1]
      set name [expr {[dict exists $map $key] ? [dict get $map $key] : $key}]
      set drop [expr {[dict exists $skip $name] || [dict exists $skip [string map {\\ ""} $name]]}]
      incr dropped $drop
    }
    if {!$drop} {
      puts $out $line
    } elseif {[string trim $line] eq "*END"} {
      set drop 0
    }
  }
  close $in
  close $out
  estimate_parasitics -placement
  if {[llength $::ports_spef_corners] == 0} {
    read_spef $filtered
  } else {
    foreach corner $::ports_spef_corners {
      read_spef -corner $corner $filtered
    }
  }
  utl::info FLW 966 "clock: $dropped changed clock nets take a placement estimate, the rest their extraction"
}

# the latencies read again after moves on the tree (see ports_balance), into the caller's arrivals
proc ports_reread {arrivals_name} {
  upvar 1 $arrivals_name arrivals
  if {$::balance_parasitics in {-placement -global_routing}} {
    estimate_parasitics -placement
  }
  if {$::balance_parasitics eq "-global_routing"} {
    grt_route
    estimate_parasitics -global_routing
  }
  set mean [ports_latencies]
  dict for {inst arrival} $arrivals {
    dict set arrivals $inst [ports_arrival $inst]
  }
  return $mean
}

# A leaf buffer of their own for port registers of one clock net that no leaf near the mean reaches
# (ports_balance). Returns 1 when the buffer was added.
proc ports_new_leaf {net insts mean limit margin reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    utl::warn FLW 963 "clock: [$net getName] has no leaf buffer, no new leaf for its port registers"
    return 0
  }
  # the leaf buffer's delay, from its input to the registers
  set clocks [lmap inst $insts {$inst findITerm CLK}]
  set arrival [balance_mean [lmap clock $clocks {dict get $::ports_latency $clock}]]
  set delay [expr {$arrival - [ports_pin_latency [ports_sta_pin [$driver findITerm A]]]}]
  set sx 0
  set sy 0
  foreach clock $clocks {
    lassign [balance_pin_centre $clock] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set x [expr {$sx / [llength $clocks]}]
  set y [expr {$sy / [llength $clocks]}]
  set above [ports_clock_source $net]
  set best ""
  set best_error 0
  foreach candidate [$block getNets] {
    if {[$candidate getSigType] ne "CLOCK" || $candidate eq $net} {
      continue
    }
    set source ""
    set load ""
    set nearest inf
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      } elseif {$load eq "" && ![[$iterm getInst] isBlock]} {
        set load $iterm
      }
      lassign [balance_pin_centre $iterm] ox oy
      set nearest [expr {min($nearest, abs($x - $ox) + abs($y - $oy))}]
    }
    if {$source eq "" || $load eq "" || ![string match BUF* [[[$source getInst] getMaster] getName]]
        || [string match partition_clk* [$candidate getName]] || $nearest > $reach * $units
        || [ports_clock_source $candidate] ne $above} {
      continue
    }
    set there [ports_pin_latency [ports_sta_pin $load]]
    if {$there eq ""} {
      continue
    }
    set error [expr {abs($there + $delay - $mean)}]
    if {$best eq "" || $error < $best_error} {
      set best $candidate
      set best_error $error
    }
  }
  if {$best eq "" || $best_error > $limit - 2 * $margin} {
    utl::warn FLW 964 [format "clock: no net within %.0f um of %d port registers of %s gives a new leaf near the mean" \
      $reach [llength $insts] [$net getName]]
    return 0
  }
  set index [incr ::ports_leaf_count]
  set output [balance_net port_clk_leaf_$index]
  $output setSigType CLOCK
  balance_buffer port_clkbuf_leaf_$index $x $y $best $output [[$driver getMaster] getName]
  foreach clock $clocks {
    $clock disconnect
    $clock connect $output
  }
  lappend ::ports_changed_nets [$net getName] [$best getName] [$output getName]
  utl::info FLW 965 [format "clock: port_clkbuf_leaf_%d on %s drives %d port registers of %s, %.1f ps off the mean after the move" \
    $index [$best getName] [llength $insts] [$net getName] $best_error]
  return 1
}

# Port registers further than the limit less a margin from the clock's mean latency, read with the
# parasitics named in ::balance_parasitics (-placement, -global_routing, or keep: those loaded).
# A clock gate whose port registers all lie off the mean moves first (rebuild 3's AHB read data gate
# hung behind two delay buffers of the spine's balance), then a leaf buffer whose registers are
# mostly port registers and lie off it (ports_move_cell). A register still off the mean then moves
# to the nearest leaf of the same gate or root whose registers arrive close to the mean, if one
# lies within reach. A register moved 34 um to another leaf made that leaf's registers late in the
# stage (rx_valid's hold slack read 21.4 ps there, 54.2 ps once the net was routed again).
proc ports_balance {limit margin reach {gate_reach 30}} {
  # the clock nets that lost or gained a pin, for a caller that routes them again
  set ::ports_changed_nets {}
  # the output nets of the gates and leaf buffers moved here
  set ::ports_moved_leaves {}
  set mean [ports_latencies]
  set registers [ports_registers]
  if {[llength $registers] < 100} {
    utl::error FLW 952 "clock: only [llength $registers] port registers found"
  }
  set arrivals [dict create]
  foreach inst $registers {
    if {[dict exists $::ports_latency [$inst findITerm CLK]]} {
      dict set arrivals $inst [ports_arrival $inst]
    }
  }
  set worst 0.0
  dict for {inst arrival} $arrivals {
    set worst [expr {max($worst, abs($arrival - $mean))}]
  }
  utl::info FLW 953 [format "clock: %d port registers of core_clk, clock mean %.1f ps at %s, widest %.1f ps from it" \
    [dict size $arrivals] $mean $::ports_corner $worst]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0

  # clock gates whose port registers all lie beyond the limit less the margin on one side
  set groups [dict create]
  dict for {inst arrival} $arrivals {
    set source [ports_clock_source [[$inst findITerm CLK] getNet]]
    set gate [[ord::get_db_block] findInst $source]
    if {$gate ne "NULL"} {
      dict lappend groups $source [expr {$arrival - $mean}]
    }
  }
  dict for {source offsets} $groups {
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    if {$low > $limit - $margin || $high < -($limit - $margin)} {
      incr moved [ports_move_cell [[ord::get_db_block] findInst $source] CLK $offsets $limit $margin $gate_reach gate]
    }
  }
  if {$moved > 0} {
    set mean [ports_reread arrivals]
  }

  # Leaf buffers whose port registers lie off the mean: in a trial on rebuild 3's partition the
  # 128 receive-stage registers on the root tree stood 41 to 58 ps after the mean, with no leaf near
  # the mean within 10 um. A leaf whose registers are mostly port registers takes its input from an
  # earlier net of the tree.
  set groups [dict create]
  dict for {inst arrival} $arrivals {
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [$net getName] [expr {$arrival - $mean}]
  }
  set leaf_moves 0
  dict for {name offsets} $groups {
    set net [[ord::get_db_block] findNet $name]
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[dict exists $::ports_latency $iterm]} {
        incr sinks
      }
    }
    set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $worst <= $limit - $margin
        || 2 * [llength $offsets] < $sinks} {
      continue
    }
    incr leaf_moves [ports_move_cell $driver A $offsets $limit $margin $gate_reach leaf]
  }
  if {$leaf_moves > 0} {
    incr moved $leaf_moves
    set mean [ports_reread arrivals]
  }

  # leaves: clock nets that reach registers, with their registers' mean latency and source
  set leaves {}
  set load [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[dict exists $::ports_latency $iterm] && ![[$iterm getInst] isBlock]} {
        lappend sinks [dict get $::ports_latency $iterm]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    lappend leaves [list $net [balance_mean $sinks] [ports_clock_source $net]]
    dict set load [$net getName] [llength $sinks]
  }
  # A leaf takes registers only up to the largest load that the tree builder gave a leaf, and a
  # leaf whose input moved above takes none, since its latency is only estimated: in top trial 2
  # a leaf moved to an earlier net then took further registers, 68 sinks over 12 x 41 um, and its
  # clock pins read 104.3 ps of slew at TT against 60 ps.
  set most [tcl::mathfunc::max 0 {*}[dict values $load]]

  set stranded [dict create]
  dict for {inst arrival} $arrivals {
    if {abs($arrival - $mean) <= $limit - $margin} {
      continue
    }
    set clock [$inst findITerm CLK]
    set source [ports_clock_source [$clock getNet]]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_mean leaf_source
      if {$leaf_source ne $source || abs($leaf_mean - $mean) > $limit - 2 * $margin
          || [dict get $load [$net getName]] >= $most || [$net getName] in $::ports_moved_leaves} {
        continue
      }
      set distance [ports_distance $clock $net]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $reach * $units} {
      utl::warn FLW 954 [format "clock: no leaf near the mean within %.0f um of %s (%.1f ps)" $reach [$inst getName] $arrival]
      dict lappend stranded [[$clock getNet] getName] $inst
      continue
    }
    lappend ::ports_changed_nets [[$clock getNet] getName] [$best getName]
    dict incr load [$best getName]
    $clock disconnect
    $clock connect $best
    incr moved
    utl::info FLW 955 [format "clock: %s at %.1f ps moved to %s, %.1f um away" [$inst getName] $arrival \
      [$best getName] [expr {$best_distance / double($units)}]]
  }
  # registers left with no leaf near the mean get a leaf buffer of their own, one for those of each
  # net, fed from the tree net within reach whose latency, with the delay of their present leaf
  # buffer, brings them nearest the mean
  dict for {name insts} $stranded {
    incr moved [ports_new_leaf [[ord::get_db_block] findNet $name] $insts $mean $limit $margin $gate_reach]
  }
  if {$moved > 0} {
    set mean [ports_reread arrivals]
    set worst 0.0
    set worst_name ""
    set over 0
    dict for {inst arrival} $arrivals {
      set offset [expr {abs($arrival - $mean)}]
      if {$offset > $worst} {
        set worst $offset
        set worst_name [$inst getName]
      }
      if {$offset > $limit - $margin} {
        incr over
      }
    }
    utl::info FLW 962 [format "clock: %d moves; port registers read again up to %.1f ps from the clock mean (%s), %d beyond %.1f ps (a moved pin's net as loaded before the move)" \
      $moved $worst $worst_name $over [expr {$limit - $margin}]]
  }
  return $moved
}

# Hold buffers on paths that miss setup, taken out while every path through them keeps the hold
# margin at every corner. The tree's hold repair inserted them before the spine's balance after
# global routing moved its clocks; the rx_valid path kept seven (about 250 ps at SS) and then missed
# setup by 42.4 ps with 174 ps of hold slack left at SS and 68 ps at FF.
proc ports_surplus_hold {setup_margin hold_margin {report_name surplus_hold.rpt}} {
  # the pins' hold slack is read only once a hold search has set the required times; without it
  # the flow removed 12 buffers where the same database read after one removed 88
  report_worst_slack -min -digits 1
  set removed {}
  # the nets on the buffers taken out, for a caller that routes them again
  set ::ports_surplus_nets {}
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  set candidates [dict create]
  foreach path $paths {
    set pins [[$path path] pins]
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
      set output [lindex $pins $index]
      if {[get_property $output direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $output]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[string match hold* [file tail $name]] && [string match BUF* [[$inst getMaster] getName]]} {
        dict set candidates $name [list $output [lindex $pins [expr {$index + 1}]]]
      }
    }
  }
  # A buffer goes where the worst hold slack through it, over both corners, keeps the margin after
  # its delay at the fast corner (the earliest arrivals are the fast corner's). Where the slow
  # corner binds instead, the hold repair that follows puts buffers back; a search through the
  # buffer at each corner took over 25 minutes for 110 candidates.
  set report [open $::env(REPORTS_DIR)/$report_name w]
  puts $report "buffer worst_hold_slack_ps fast_delay_ps removed"
  dict for {name pins} $candidates {
    lassign $pins output input
    set fast [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
      [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    set worst [get_property $output slack_min]
    set remove [expr {[string is double -strict $worst] && $worst - $fast >= $hold_margin}]
    puts $report [format "%s %s %.1f %d" $name $worst $fast $remove]
    if {$remove} {
      foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend ::ports_surplus_nets [[$iterm getNet] getName]
        }
      }
      remove_buffers $name
      lappend removed $name
    }
  }
  close $report
  utl::info FLW 956 "hold: [llength $removed] of [dict size $candidates] hold buffers on [llength $paths] setup paths within $setup_margin ps removed"
  return [llength $removed]
}
