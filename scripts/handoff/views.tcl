# one corner and one task a session: the SDC of a mode, or the timing model and abstract
set corner $::env(HANDOFF_CORNER)
set task $::env(HANDOFF_TASK)
set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_OUT)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# The extraction names flat instances whose names hold a slash (the tree's buffers behind a
# hierarchical net) with its own divider, so the SPEF is read with that divider.
set spef [open $::env(HANDOFF_SPEF)]
set divider /
while {[gets $spef line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $spef
sta::set_path_divider $divider
read_spef $::env(HANDOFF_SPEF)
sta::set_path_divider /

# A timing model counts an input's driving cell into every arc, so the model is written without
# the SDC's drivers. The integrator's own drivers then add their delay once.
if {$task eq "model"} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  set mode func
} else {
  set mode $task
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

if {$task eq "model"} {
  # the model carries the tree's insertion, not a source latency
  set_clock_latency -source 0 [get_clocks -quiet {core_clk fabric_clk}]
  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
  }
} else {
  write_sdc -no_timestamp $out/${design}_${mode}_$corner.sdc
}
