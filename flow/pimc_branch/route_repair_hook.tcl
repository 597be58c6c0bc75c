# The partition's step of the route repair (flow/pimc_branch/route_repair.tcl) ahead of its timing
# repairs: the clock gates in front of the SRAMs, resized after the tree already (post_cts.tcl); a
# database from before that change gets them here.
source $::env(PROJECT_ROOT)/flow/pimc_branch/sram_gates.tcl
::resize_sram_gates
