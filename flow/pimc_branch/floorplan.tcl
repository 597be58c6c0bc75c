# outline, SRAM column and pins from the synthesized netlist
# dead logic goes first, as the floorplan step would drop it after sizing the core
eliminate_dead_logic
set ::branch_floorplan_netlist $::env(OBJECTS_DIR)/floorplan_netlist.v
write_verilog $::branch_floorplan_netlist

set ::branch_floorplan_file $::env(OBJECTS_DIR)/floorplan.tcl
puts [exec python3 $::env(BRANCH_DIR)/floorplan.py \
  --netlist $::branch_floorplan_netlist \
  --lef $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --utilization $::env(FLOORPLAN_UTILIZATION) \
  --outline {*}$::env(FLOORPLAN_OUTLINE) \
  --output $::branch_floorplan_file]
source $::branch_floorplan_file
