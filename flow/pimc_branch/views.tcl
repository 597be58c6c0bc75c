# timing model of the routed partition at one corner, and its abstract
# One corner a session, because with several loaded the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
switch $corner {
  slow {
    set libs $::env(WC_NLDM_LIB_FILES)
  }
  typical {
    set libs $::env(TC_NLDM_LIB_FILES)
  }
  fast {
    set libs $::env(BC_NLDM_LIB_FILES)
  }
  default {
    error "views.tcl: unknown corner $corner"
  }
}
foreach lib [concat $libs $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::env(SIGNOFF_MODE) view
read_sdc $::env(BRANCH_SDC)
set_propagated_clock [all_clocks]

# the model carries the tree's insertion, not a source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name pimc_branch_$corner $::env(RESULTS_DIR)/pimc_branch_$corner.lib

# Clock arrival at every register and SRAM clock pin, for the top's tree: it delays the spine's
# registers to the partition's mean arrival. The model itself gives only the earliest and latest.
# The top's trunk ends in a BUFx24 that drives two partition pins over 26 um, which gives the pin a
# transition of about 45 ps at SS (placement estimate of the top). At an ideal edge the mean was
# 305.9 ps, 37 ps under the 342.8 ps that flat timing of the first routed top showed behind the
# trunk. Read after the model is written, so that the model keeps the ideal edge.
set_input_transition 45 [get_ports core_clk]
set arrivals {}
foreach pin [all_registers -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $arrivals] == 0} {
  error "views.tcl: no register clock pins found"
}
set total 0.0
foreach arrival $arrivals {
  set total [expr {$total + $arrival}]
}
set arrivals [lsort -real $arrivals]
set clock_file [open $::env(RESULTS_DIR)/pimc_branch_$corner.clock w]
puts $clock_file "# core_clk arrival at the register and SRAM clock pins, ps, $corner, view mode, 45 ps pin transition"
puts $clock_file [format "count %d\nmean %.2f\nmin %.2f\nmax %.2f" [llength $arrivals] \
  [expr {$total / [llength $arrivals]}] [lindex $arrivals 0] [lindex $arrivals end]]
close $clock_file

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/pimc_branch.lef
}
