# units: ps and fF
source /opt/signoff/sdc.tcl

# mode
# func and shift come from the sign-off run or from a preset branch_mode. Without either, the flow
# times the func clock with scan_en left free, so that shift paths get hold repair too.
if {![info exists branch_mode]} {
  set branch_mode flow
  if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set branch_mode $::env(SIGNOFF_MODE)
  }
}
# view is the flow mode without input drivers and without the scan_en multicycle, for the timing
# models of the routed partition, because a model counts an input's driver into every arc
if {$branch_mode ni {func shift flow view}} {
  error "pimc_branch.sdc: unknown mode $branch_mode"
}

# core_clk
if {$branch_mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 904.2
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fakeram_256x64 has a typical view only, so its delays carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# scan enable
if {$branch_mode eq "func"} {
  # scan_en is held low in function, so shift paths and clock-gate test enables are out of func timing
  set_case_analysis 0 [get_ports scan_en]
} elseif {$branch_mode eq "shift"} {
  # scan_en is held high while shifting, so capture paths through D are out of shift timing
  set_case_analysis 1 [get_ports scan_en]
}

# port electrical
# the load is one spine register or buffer input (about 0.6 fF) behind up to 20 um of M4 or M6
# at 0.19 fF/um, so 4.5 fF
set_load 4.5 [all_outputs]
if {$branch_mode ne "view"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# port budgets
# every port is registered at the pin edge on both sides, so each side gets 40% of the period
# (3 ns while shifting) from the mean clock arrival, and none of it for hold.
if {$branch_mode eq "shift"} {
  set port_budget 3000.0
} else {
  set port_budget [expr {0.4 * $core_period}]
}
set outside [at_mean_arrival core_clk]

# Revised once from flat timing of both levels (scripts/port_budget, on the full-run databases):
# where the top spends more than that on a port's path at SS, or brings a port's data earlier than
# the mean arrival at FF, the port's budget is the top's measured figure with 10 ps to spare,
# rounded out to 5 ps. Measured: setup into cfg_addr 445.9, cfg_wdata 481.6 and cfg_write 409.7 ps,
# out of cfg_rdata 652.1 ps; hold earliest at basis_data -46.9, rx_data -38.7, basis_valid -14.9,
# core_rst_n -10.5, scan_in -7.2 and rx_valid -0.6 ps.
set revised_max {cfg_addr 460 cfg_wdata 495 cfg_write 420 cfg_rdata 665}
set revised_min {basis_data -60 rx_data -50 basis_valid -25 core_rst_n -25 scan_in -20 rx_valid -15}

# The route repair routes its cells again after repairing hold, which moved the input ports' hold
# by 6.6 ps on the routed partition. It sets port_hold_margin to cover that; sign-off, the views and
# the other stages leave it at 0.
if {![info exists ::port_hold_margin]} {
  set ::port_hold_margin 0
}

proc port_group {name} {
  regsub {\[.*$} $name {} group
  return $group
}

# each port by its group: the 40% budget, or the revised figure when the mode has the func period
proc budget_ports {outside budget inputs outputs} {
  foreach {direction names} [list input $inputs output $outputs] {
    foreach name $names {
      set group [port_group $name]
      set max $budget
      if {$::branch_mode ne "shift" && [dict exists $::revised_max $group]} {
        set max [dict get $::revised_max $group]
      }
      set min 0
      if {[dict exists $::revised_min $group]} {
        set min [dict get $::revised_min $group]
      }
      if {$direction eq "input"} {
        set min [expr {$min - $::port_hold_margin}]
      }
      set ports [get_ports $name]
      if {$direction eq "input"} {
        set_input_delay {*}$outside -max $max $ports
        set_input_delay {*}$outside -min $min $ports
      } else {
        set_output_delay {*}$outside -max $max $ports
        set_output_delay {*}$outside -min $min $ports
      }
    }
  }
}

# reset
budget_ports $outside $port_budget {core_rst_n} {}

# basis and rx streams, clean stream
budget_ports $outside $port_budget {basis_valid basis_data[*] rx_valid rx_data[*]} {clean_valid clean_data[*]}

# register access
budget_ports $outside $port_budget {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]} {cfg_rdata[*]}

# scan
budget_ports $outside $port_budget {scan_en scan_in[*]} {scan_out[*]}

if {$branch_mode eq "flow"} {
  # scan_en changes only between shift and capture, with slow shift cycles on either side, so in
  # the flow its fanout tree gets ten func cycles instead of one
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
