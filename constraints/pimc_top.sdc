# units: ps and fF
source /opt/signoff/sdc.tcl

# mode
# func and shift come from the sign-off run or from a preset top_mode. Without either, the flow
# times the func clocks with scan_mode and scan_en left free, so that shift paths get hold repair too.
if {![info exists top_mode]} {
  set top_mode flow
  if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set top_mode $::env(SIGNOFF_MODE)
  }
}
if {$top_mode ni {func shift flow}} {
  error "pimc_top.sdc: unknown mode $top_mode"
}

# clocks
if {$top_mode eq "shift"} {
  set core_period 10000.0
  set fabric_period 10000.0
} else {
  set core_period 904.2
  set fabric_period 2034.5
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

# radio front end
# The front-end neighbours launch tx and rx and capture clean from their own tree, balanced at
# 595 ps at SS. Their trees are built of the same cells, so at another corner their insertion scales
# as this block's own: 374 ps at FF and 446 ps at TT. This virtual clock carries that insertion, so
# the second input and output checks below compare it with the propagated arrival at the port
# registers: a tree shorter than the neighbours' shows as lost setup budget at the inputs and as
# lost hold margin at the outputs. The flow loads both corners in one session with one SDC, so it
# times the radio launch at the SS figure; sign-off and flat timing set SIGNOFF_CORNER and take each
# corner's own.
set radio_latency {SS 595 TT 446 FF 374 flow 595}
set radio_corner flow
if {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) ne ""} {
  set radio_corner $::env(SIGNOFF_CORNER)
}
if {![dict exists $radio_latency $radio_corner]} {
  error "pimc_top.sdc: no radio latency for corner $radio_corner"
}
if {$top_mode ne "shift"} {
  create_clock -name radio_clk -period $core_period
  set_clock_latency -source [dict get $radio_latency $radio_corner] [get_clocks radio_clk]
}
# The flow's one session needs the FF figure for the hold of clean_* and the SS figure for its setup,
# while radio_clk's launch of tx and rx keeps the SS figure. The flow therefore captures clean_* on a
# clock of its own: OpenSTA takes the early source latency for a setup capture and the late one for
# a hold capture. At SS the flow's hold check is then 221 ps short of sign-off's; the delay it adds
# for FF grows at SS, and sign-off and flat timing judge each corner at its own figure.
set radio_capture_clock radio_clk
if {$top_mode ne "shift" && $radio_corner eq "flow"} {
  set radio_capture_clock radio_capture_clk
  create_clock -name radio_capture_clk -period $core_period
  set_clock_latency -source -early [dict get $radio_latency SS] [get_clocks radio_capture_clk]
  set_clock_latency -source -late [dict get $radio_latency FF] [get_clocks radio_capture_clk]
}

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# tree estimate
# Before the tree is built, core_clk carries the insertion planned for it (the partitions' own tree
# behind the spine's), so the radio check is not judged against a zero tree in placement.
set core_tree_estimate 350
if {!([info exists ::clock_tree_built] && $::clock_tree_built) && $top_mode ne "shift"} {
  set_clock_latency $core_tree_estimate [get_clocks core_clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan controls
if {$top_mode eq "func"} {
  # scan_mode and scan_en are held low in function, so shift paths and test enables drop out
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$top_mode eq "shift"} {
  # scan_mode and scan_en are held high while shifting, so capture paths through D drop out
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# port electrical
# Every neighbour drives through a mid-size buffer. Each output sees the neighbour's BUFx4 input
# (0.51 fF at SS) behind 40 um of M5 at 0.172 fF/um across the channel to its pin row, so 7.4 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 7.4 [all_outputs]

# port groups
set core_inputs [get_ports {tx_valid tx_data[*] rx_valid rx_data[*]}]
set core_outputs [get_ports {clean_valid clean_data[*]}]
set fabric_inputs [get_ports {fabric_rst_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# chain 2 is the spine's fabric chain, every other chain is clocked by core_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  if {$chain != 2} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
  }
}
set fabric_scan_inputs [get_ports {scan_in[2]}]
set fabric_scan_outputs [get_ports {scan_out[2]}]

# port budgets
# Budgets count from the mean clock arrival at the registers, at every corner once the tree is built.
proc budget_ports {outside budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set shift_budget 3000.0

# fabric_rst_n is released on a fabric_clk edge, as AHB-Lite HRESETn, so its release shares the bus budget
if {$top_mode eq "shift"} {
  set fabric_budget $shift_budget
  budget_ports $core_outside $shift_budget $core_inputs $core_outputs
  budget_ports $fabric_outside $fabric_budget $fabric_inputs $fabric_outputs
} else {
  set fabric_budget 1015
  set_input_delay {*}$core_outside -max 360 $core_inputs
  set_input_delay {*}$core_outside -min 0 $core_inputs
  set_output_delay {*}$core_outside -max 450 $core_outputs
  set_output_delay {*}$core_outside -min 0 $core_outputs
  budget_ports $fabric_outside $fabric_budget $fabric_inputs $fabric_outputs

  # second tx and rx check, from the neighbours' launch, kept beside the budget above
  set_input_delay -clock radio_clk -max 360 -add_delay $core_inputs
  set_input_delay -clock radio_clk -min 0 -add_delay $core_inputs
  # second clean check, at the neighbours' capture, kept beside the budget above
  set_output_delay -clock $radio_capture_clock -max 450 -add_delay $core_outputs
  set_output_delay -clock $radio_capture_clock -min 0 -add_delay $core_outputs
}

# scan chains
budget_ports $core_outside $shift_budget $core_scan_inputs $core_scan_outputs
budget_ports $fabric_outside $shift_budget $fabric_scan_inputs $fabric_scan_outputs
if {$top_mode ne "shift"} {
  # chains carry data only while scan_en is high, which the shift mode times, so setup is cut here and hold kept
  set_false_path -setup -from [concat $core_scan_inputs $fabric_scan_inputs]
  # scan outputs matter only while shifting, which the shift mode times at its own period
  set_false_path -setup -to [concat $core_scan_outputs $fabric_scan_outputs]
}

# core reset
# core_rst_n asserts asynchronously into the reset synchronizer, so no clock edge times it. Its
# paths are bounded to one core period and hold is cut, in shift too, where it bypasses the synchronizer.
set_max_delay 904.2 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# fabric reset assertion
# AHB-Lite lets HRESETn fall at any instant, so its falling edge is bounded to one fabric period
# instead of the bus budget, and hold is cut. A bridge flop that sees it inside its setup window may
# take either value, and the next edge resets it for certain. The bridge never loads the held words
# and raises the request at one edge, which its unit test shows with each flop taking either value
# at the assertion edge (tests/unit/bridge).
set_max_delay $fabric_period -ignore_clock_latency -fall_from [get_ports fabric_rst_n]
set_false_path -hold -fall_from [get_ports fabric_rst_n]

# clock crossings
# core_clk and fabric_clk are asynchronous and meet only in the AHB bridge. Request, acknowledge and
# the core's reset state cross through sync_2ff, and the address, write data and read data are held
# stable behind them. Every crossing is bounded to one core period, so the held words settle before
# the second synchronizer edge.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# no hold relation exists between the two asynchronous clocks
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# read data leaves through the read_done gate, which opens two fabric edges after the acknowledge,
# and is held from the acknowledging core edge. Its path to the pins is bounded to one core period
# beyond the bus budget, which the bound above would otherwise take out of it.
set_max_delay [expr {$fabric_budget + 904.2}] -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports {ahb_hrdata[*]}]
