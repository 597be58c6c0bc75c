# Procedures of the top's last global-route step (flow/pimc_top/grt_balance.tcl): the clock of the
# core's port registers and the hold buffers that the tree's later balance left surplus. Hooks are
# sourced inside a procedure, so what these share is global.

# core_clk registers at the tx, rx and clean ports, as instances
proc ports_registers {} {
  set inputs [get_ports {tx_valid tx_data[*] rx_valid rx_data[*]}]
  set outputs [get_ports {clean_valid clean_data[*]}]
  set pins {}
  foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [$path pin]
  }
  foreach path [find_timing_paths -path_delay max -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [lindex [[$path path] pins] end]
  }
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

# the timer's clock pin of each register, by its database terminal
proc ports_clock_pins {} {
  set ::ports_clock_pin [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set ::ports_clock_pin [sta::sta_to_db_pin $pin] $pin
  }
}

# latest arrival (ps) at a register's clock pin, over the loaded corners
proc ports_arrival {inst} {
  set arrival [get_property [dict get $::ports_clock_pin [$inst findITerm CLK]] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 950 "clock: no arrival at [$inst getName]/CLK ($arrival)"
  }
  return $arrival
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

# Port registers further than the spread limit less a margin from the group's mean arrival move to
# the nearest leaf of the same gate or root whose registers arrive close to the mean, if one lies
# within reach. A register moved 34 um to another leaf made that leaf's registers late in the stage
# (rx_valid's hold slack read 21.4 ps there, 54.2 ps once the net was routed again). The tree
# builder balances all registers of the spine, and a few of these ended up to 4 ps beyond sign-off's
# limit at SS (49.2 ps against 45.2 ps).
proc ports_balance {limit margin reach} {
  ports_clock_pins
  set registers [ports_registers]
  if {[llength $registers] < 100} {
    utl::error FLW 952 "clock: only [llength $registers] port registers found"
  }
  set arrivals [dict create]
  foreach inst $registers {
    dict set arrivals $inst [ports_arrival $inst]
  }
  set mean [balance_mean [dict values $arrivals]]
  set worst 0.0
  foreach inst $registers {
    set worst [expr {max($worst, abs([dict get $arrivals $inst] - $mean))}]
  }
  utl::info FLW 953 [format "clock: %d port registers, mean %.1f ps, widest %.1f ps from it" \
    [llength $registers] $mean $worst]

  # leaves: clock nets that reach registers, with their registers' mean arrival and source
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[dict exists $::ports_clock_pin $iterm] && ![[$iterm getInst] isBlock]} {
        lappend sinks [get_property [dict get $::ports_clock_pin $iterm] arrival_max_rise]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    lappend leaves [list $net [balance_mean $sinks] [ports_clock_source $net]]
  }

  set moved 0
  foreach inst $registers {
    set arrival [dict get $arrivals $inst]
    if {abs($arrival - $mean) <= $limit - $margin} {
      continue
    }
    set clock [$inst findITerm CLK]
    set source [ports_clock_source [$clock getNet]]
    lassign [balance_pin_centre $clock] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_mean leaf_source
      if {$leaf_source ne $source || abs($leaf_mean - $mean) > $limit - 2 * $margin} {
        continue
      }
      set box [$net getTermBBox]
      set distance [expr {abs(($x - ([$box xMin] + [$box xMax]) / 2)) + abs(($y - ([$box yMin] + [$box yMax]) / 2))}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $reach * [[ord::get_db_block] getDbUnitsPerMicron]} {
      utl::warn FLW 954 [format "clock: no leaf near the mean within %.0f um of %s (%.1f ps)" $reach [$inst getName] $arrival]
      continue
    }
    $clock disconnect
    $clock connect $best
    incr moved
    utl::info FLW 955 [format "clock: %s at %.1f ps moved to %s, %.1f um away" [$inst getName] $arrival \
      [$best getName] [expr {$best_distance / 1000.0}]]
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
