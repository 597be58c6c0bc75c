# Top clock tree, second part: the partitions' trunk and the spine's delay.
# Hooks are sourced inside a procedure, so what the procedures below share is global.
#
# The tree builder has clocked the spine alone (flow/pimc_top/cts_detach.tcl). Here:
# 1. A trunk of buffers runs from core_clk up the spine to the die centre and splits there, down to
#    the lower partition pair and up to the upper pair, so that all four clock pins see the same
#    wire and the same four buffers.
# 2. A chain of buffers at the root of the spine's tree delays every spine register to the trunk's
#    arrival plus the partition's mean internal arrival, which the partition's slow view records
#    (pimc_branch_slow.clock). Registers that exchange data with a partition then see its registers
#    at about their own clock time, so boundary hold closes without hold buffers standing in for it.
# Arrivals are read at the slow corner with placement parasitics, before timing repair, and again
# with global-routing parasitics by flow/pimc_top/grt_balance.tcl.

source $::env(TOP_ROOT)/flow/pimc_top/clock_balance_procs.tcl
set ::balance_parasitics -placement
set balance_block [ord::get_db_block]
set balance_unit [$balance_block getDbUnitsPerMicron]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# 1. trunk
set port [$balance_block findBTerm core_clk]
set root_net [$port getNet]
set port_box [$port getBBox]
set spine_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core [$balance_block getCoreArea]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set lower {}
set upper {}
foreach name $::top_partition_clock_pins {
  set iterm [[$balance_block findInst $name] findITerm core_clk]
  lassign [balance_pin_centre $iterm] x y
  if {$y < $centre_y} {
    lappend lower [list $iterm $y]
  } else {
    lappend upper [list $iterm $y]
  }
}
if {[llength $lower] != 2 || [llength $upper] != 2} {
  utl::error FLW 935 "clock: partition clock pins not in two pairs across the centre"
}
set lower_y [expr {([lindex $lower 0 1] + [lindex $lower 1 1]) / 2}]
set upper_y [expr {([lindex $upper 0 1] + [lindex $upper 1 1]) / 2}]

set trunk_root_net [balance_net partition_clk_root]
set trunk_rise_net [balance_net partition_clk_rise]
set trunk_centre_net [balance_net partition_clk_centre]
set trunk_lower_net [balance_net partition_clk_lower]
set trunk_upper_net [balance_net partition_clk_upper]
balance_buffer partition_clkbuf_root $spine_x [expr {[$core yMin] + $balance_unit}] $root_net $trunk_root_net \
  $::balance_trunk_master
balance_buffer partition_clkbuf_rise $spine_x [expr {([$core yMin] + $centre_y) / 2}] $trunk_root_net $trunk_rise_net \
  $::balance_trunk_master
balance_buffer partition_clkbuf_centre $spine_x $centre_y $trunk_rise_net $trunk_centre_net $::balance_trunk_master
balance_buffer partition_clkbuf_lower $spine_x $lower_y $trunk_centre_net $trunk_lower_net $::balance_trunk_master
balance_buffer partition_clkbuf_upper $spine_x $upper_y $trunk_centre_net $trunk_upper_net $::balance_trunk_master
foreach pair $lower {
  [lindex $pair 0] connect $trunk_lower_net
}
foreach pair $upper {
  [lindex $pair 0] connect $trunk_upper_net
}

# 2. spine delay
set clock_file [file join $::env(BRANCH_RESULTS) pimc_branch_slow.clock]
set partition_clock [balance_read_clock_file $clock_file]
set partition_mean [dict get $partition_clock mean]

# every load of the port's net but the trunk moves behind the chain
set spine_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "partition_clkbuf_root"} {
    lappend spine_loads $iterm
  }
}
if {[llength $spine_loads] == 0} {
  utl::error FLW 936 "clock: core_clk drives no spine tree"
}
set chain_net [balance_net spine_clk_delayed]
foreach iterm $spine_loads {
  $iterm disconnect
  $iterm connect $chain_net
}

# Each side starts at one buffer on the port's net: the trunk's root, and the first stage of the
# spine's chain. Stages of the spine's master go in ahead of the side that arrives early, until the
# spine's mean lies within half a stage of the trunk's arrival plus the partition's mean.
set ::balance_count 0
set ::balance_head(spine) [balance_buffer spine_clkbuf_delay_0 $spine_x [expr {[$core yMin] + 2 * $balance_unit}] \
  $root_net $chain_net]
set ::balance_head(trunk) [$balance_block findInst partition_clkbuf_root]
set ::balance_stages(spine) 1
set ::balance_stages(trunk) 0
proc balance_add_stage {side root_net x y} {
  set index [incr ::balance_count]
  set net [balance_net ${side}_clk_delay_$index]
  set head_input [$::balance_head($side) findITerm A]
  $head_input disconnect
  $head_input connect $net
  set ::balance_head($side) [balance_buffer ${side}_clkbuf_delay_$index $x $y $root_net $net]
  incr ::balance_stages($side)
}


lassign [balance_state $partition_mean] spine_mean target arrivals spine_count
utl::info FLW 937 [format "clock: trunk %s ps, partition mean %.1f ps, spine mean %.1f ps over %d registers, target %.1f ps" \
  [join [lmap a $arrivals {format %.1f $a}] /] $partition_mean $spine_mean $spine_count $target]
set stage_ps 24.0
set chain_y [expr {[$core yMin] + 2 * $balance_unit}]
for {set round 0} {$round < 8} {incr round} {
  set change [expr {round(($target - $spine_mean) / $stage_ps)}]
  if {$change == 0} {
    break
  }
  set side [expr {$change > 0 ? "spine" : "trunk"}]
  for {set i 0} {$i < abs($change)} {incr i} {
    balance_add_stage $side $root_net $spine_x $chain_y
  }
  set previous [expr {$target - $spine_mean}]
  lassign [balance_state $partition_mean] spine_mean target arrivals
  set moved [expr {abs($previous - ($target - $spine_mean))}]
  if {$moved > 1.0} {
    set stage_ps [expr {$moved / abs($change)}]
  }
  utl::info FLW 938 [format "clock: %d spine and %d trunk delay stages, spine mean %.1f ps, target %.1f ps, %.1f ps a stage" \
    $::balance_stages(spine) $::balance_stages(trunk) $spine_mean $target $stage_ps]
}
utl::info FLW 939 [format "clock: balanced with %d spine and %d trunk delay stages: spine mean %.1f ps, partition pins %s ps, partition mean behind them %.1f ps" \
  $::balance_stages(spine) $::balance_stages(trunk) $spine_mean [join [lmap a $arrivals {format %.1f $a}] /] $partition_mean]
