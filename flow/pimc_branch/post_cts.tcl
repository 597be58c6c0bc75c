# port budgets against the built tree, then the repair that the stage skipped
set ::clock_tree_built 1
read_sdc $::env(BRANCH_SDC)
# read_sdc defines the clock again, ideal: the built tree is timed from here on
set_propagated_clock [all_clocks]

# leaf nets whose clock-pin slew at SS is over 55 ps (placement estimate) are split in two, so that
# the extracted slew at the typical corner stays under the sign-off limit of 60 ps
source $::env(PROJECT_ROOT)/flow/common/clock_leaf_split.tcl
::clock_leaf_split 55.0 3

source $::env(PROJECT_ROOT)/flow/pimc_branch/sram_gates.tcl
::resize_sram_gates

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
