source $::env(PROJECT_ROOT)/flow/common/scan.tcl

set chains {}
foreach chain {0 1 2 3} {
  lappend chains [list core_clk "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
scan_stitch $chains
