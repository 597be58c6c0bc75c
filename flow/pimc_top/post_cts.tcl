source $::env(LAYER_PARASITICS_FILE)

# the tree runs on M5, not at the platform's 51 ohm/um clock estimate
set_wire_rc -clock -layer M5

# port budgets against the built tree, then the repair that the stage skipped
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(TOP_ROOT)/flow/pimc_top/clock_balance.tcl
# the port budgets count from the mean arrival, which the spine's delay moved
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
