source $::env(PROJECT_ROOT)/flow/common/scan.tcl

scan_swap_flops scan_en

# clock gates on LVT, like the tree's buffers
scan_clock_cells_flavour L {ICG*}
