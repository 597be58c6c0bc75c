source $::env(LAYER_PARASITICS_FILE)

# the tree runs on M5, not at the platform's 51 ohm/um clock estimate
set_wire_rc -clock -layer M5

# port budgets against the built tree, then the repair that the stage skipped
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
# leaf nets of the spine's tree over 55 ps of slew at SS split in two, as in the partition, before
# the spine's arrivals are balanced. Only nets that drive registers and gates split here: a split
# of an upper net of the tree moves half of its subtree behind a copy at the centre of that half,
# which left the south edge's receive registers 71 ps late (see CTS_BUF_DISTANCE in config.mk).
set_propagated_clock [all_clocks]
source $::env(TOP_ROOT)/flow/common/clock_leaf_split.tcl
rename ::leaf_nets ::leaf_nets_every
proc ::leaf_nets {block} {
  set nets {}
  foreach entry [::leaf_nets_every $block] {
    set upper 0
    foreach iterm [lindex $entry 2] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set upper 1
        break
      }
    }
    if {!$upper} {
      lappend nets $entry
    }
  }
  return $nets
}
::clock_leaf_split 55.0 3
source $::env(TOP_ROOT)/flow/pimc_top/clock_balance.tcl
# the port budgets count from the mean arrival, which the spine's delay moved
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
