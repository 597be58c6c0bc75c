source $::env(TOP_ROOT)/flow/common/scan.tcl

# two core chains and one fabric chain, so that no chain mixes clocks
scan_stitch [list \
  [list core_clk "scan_in\[0\]" "scan_out\[0\]"] \
  [list core_clk "scan_in\[1\]" "scan_out\[1\]"] \
  [list fabric_clk "scan_in\[2\]" "scan_out\[2\]"]] 5.0 BUFx4_ASAP7_75t_R

