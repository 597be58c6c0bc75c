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

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/pimc_branch.lef
}
