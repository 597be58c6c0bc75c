source $::env(PROJECT_ROOT)/flow/common/scan.tcl

set chains {}
foreach chain {0 1 2 3} {
  lappend chains [list core_clk "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
# each output port gets a buffer, as a port that switches must have
scan_stitch $chains 5.0 BUFx4_ASAP7_75t_R
