source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

# the floorplan stage drops dead logic before anything is placed, so the frozen netlist has none
eliminate_dead_logic
write_verilog $::env(FLAT_NETLIST)
