# Top clock balance, read again after global routing.
#
# flow/pimc_top/clock_balance.tcl balanced the spine against the partitions' trunk with placement
# parasitics, which take every clock wire at the M5 estimate. On the first routed top the partition
# pins came 168.9 ps after core_clk (extracted) against 249 ps estimated, so the spine's registers
# stood about 60 ps late. Here the arrivals are read with global-routing parasitics, and delay
# stages are taken from the late side's chain, or added ahead of the early side, until the spine's
# mean lies within half a stage of the trunk's arrival plus the partition's mean. Hold and setup
# are then repaired again.

source $::env(TOP_ROOT)/flow/pimc_top/clock_balance_procs.tcl
set ::balance_parasitics -global_routing
set ::top_partition_clock_pins [balance_partitions]

# The stage reads the tree stage's written SDC, whose port budgets count from the register that
# stood at the mean arrival then. The budgets are read again from the design's SDC, here and after
# each clock change below, as sign-off reads them: against the stale reference the flow read the
# rx_valid path's hold slack as 23.9 ps where a fresh reading gave 54.2 ps.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set ::grt_block [ord::get_db_block]
set ::grt_root_net [[$::grt_block findBTerm core_clk] getNet]
set grt_partition_mean [dict get [balance_read_clock_file \
  [file join $::env(BRANCH_RESULTS) pimc_branch_slow.clock]] mean]

# the first stage of a side on the port's net, and whether a delay stage may be taken from there
proc grt_head {side} {
  set pattern [expr {$side eq "spine" ? "spine_clkbuf_delay_*" : "trunk_clkbuf_delay_*"}]
  set first [expr {$side eq "spine" ? "" : "partition_clkbuf_root"}]
  foreach iterm [$::grt_root_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {[string match $pattern $name] || $name eq $first} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 942 "clock: no $side stage on core_clk's net"
}

proc grt_removable {head} {
  set out [[$head findITerm Y] getNet]
  return [expr {[string match "*_clkbuf_delay_*" [$head getName]] && [$out getName] ne "spine_clk_delayed"}]
}

proc grt_add {side index} {
  set head [grt_head $side]
  set net [balance_net ${side}_clk_grt_delay_$index]
  set input [$head findITerm A]
  $input disconnect
  $input connect $net
  set location [$head getLocation]
  balance_buffer ${side}_clkbuf_delay_grt_$index [lindex $location 0] [lindex $location 1] $::grt_root_net $net
}

proc grt_remove {side} {
  set head [grt_head $side]
  if {![grt_removable $head]} {
    return 0
  }
  set out [[$head findITerm Y] getNet]
  odb::dbInst_destroy $head
  foreach iterm [$out getITerms] {
    $iterm disconnect
    $iterm connect $::grt_root_net
  }
  odb::dbNet_destroy $out
  return 1
}

# The top routes globally in seconds, so every round routes it whole: an incremental round left the
# parasitics in a state that the resizer refused (EST-0104). On 10 threads, top trial 4's route after
# the long-wire repair stopped with GRT-0228 (an edge's usage read 65534 at the first pattern route);
# the same stage on 8 threads routed. A failed route writes the database for a look and stops.
proc grt_route {} {
  if {[catch {global_route {*}$::env(GLOBAL_ROUTE_ARGS)} message]} {
    utl::warn FLW 946 "global route failed: $message; the database is written for a look"
    write_db $::env(RESULTS_DIR)/5_1_grt_failed.odb
    error $message
  }
}

lassign [balance_state $grt_partition_mean] spine_mean target arrivals spine_count
utl::info FLW 943 [format "clock after global route: trunk %s ps, spine mean %.1f ps, target %.1f ps" \
  [join [lmap a $arrivals {format %.1f $a}] /] $spine_mean $target]
set stage_ps 24.0
set changed 0
for {set round 0} {$round < 6} {incr round} {
  set change [expr {round(($target - $spine_mean) / $stage_ps)}]
  if {$change == 0} {
    break
  }
  set done 0
  for {set i 0} {$i < abs($change)} {incr i} {
    # spine early: a trunk delay stage out, else a spine stage in; spine late: the reverse
    set late [expr {$change > 0 ? "trunk" : "spine"}]
    set early [expr {$change > 0 ? "spine" : "trunk"}]
    if {![grt_remove $late]} {
      grt_add $early [incr changed]
    }
    incr done
  }
  detailed_placement
  grt_route
  set previous [expr {$target - $spine_mean}]
  lassign [balance_state $grt_partition_mean] spine_mean target arrivals
  set moved [expr {abs($previous - ($target - $spine_mean))}]
  if {$moved > 1.0} {
    set stage_ps [expr {$moved / $done}]
  }
  utl::info FLW 944 [format "clock after global route: %d stages moved, spine mean %.1f ps, target %.1f ps, %.1f ps a stage" \
    $done $spine_mean $target $stage_ps]
}
utl::info FLW 945 [format "clock after global route: balanced, spine mean %.1f ps, partition pins %s ps, partition mean behind them %.1f ps" \
  $spine_mean [join [lmap a $arrivals {format %.1f $a}] /] $grt_partition_mean]

if {$round > 0} {
  # The stages were moved outside the resizer, and the estimator keeps their nets on its list of
  # changed nets until a placement estimate: repair on global-routing parasitics stops with EST-0104
  # while they stand there.
  read_sdc $::env(TOP_SDC)
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  repair_timing_helper
  detailed_placement
  grt_route
  estimate_parasitics -global_routing
}
# Long spine nets. The receive stage's inverters drove rx_in_data up the spine to the north
# partitions unbuffered: global routing estimated their slew under the repair's target, while the
# extracted wires, beside the parallel basis and receive buses, gave up to 388.4 ps at SS against
# 320 ps. Wires are therefore also cut at 100 um.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design -verbose -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -max_wire_length 100
detailed_placement
grt_route
estimate_parasitics -global_routing

# Surplus hold buffers (flow/pimc_top/grt_ports.tcl). Global-routing parasitics read the worst
# input path's setup as -7.5 ps where sign-off read -42.4 ps, so hold buffers are looked for on
# every path within 50 ps of a miss, and one is taken out where 25 ps of hold (the repair's 15 ps
# and 10 ps for the extraction) stays on the paths through it at the fast corner. The repair that
# follows restores hold wherever the slow corner binds instead.
# The port registers' clock is balanced in the route repair, on the extracted routing: here
# global-routing parasitics read the widest port register 85.1 ps from the clock's mean in a trial
# on rebuild 3's partition, where sign-off's extraction of rebuild 3's top read 49.3 ps.
source $::env(TOP_ROOT)/flow/pimc_top/grt_ports.tcl
estimate_parasitics -placement
estimate_parasitics -global_routing
if {[ports_surplus_hold 50 25] > 0} {
  estimate_parasitics -placement
  grt_route
  estimate_parasitics -global_routing
}
repair_timing_helper
detailed_placement
grt_route
estimate_parasitics -global_routing

write_guides $::env(RESULTS_DIR)/route.guide
