# port budgets against the built tree, then the repair that the stage skipped
set ::clock_tree_built 1
read_sdc $::env(BRANCH_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
