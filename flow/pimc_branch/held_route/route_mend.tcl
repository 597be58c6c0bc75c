# One round of mending of a held route's markers (held_mend_round in held_route.tcl), in an
# OpenROAD session of its own. It writes the database again only when it routed something.
#
# Inputs: MEND_DB (read and written), MEND_RESULTS (reports), MEND_PREFIX (of the logs and reports),
# MEND_LABEL, MEND_CHECK_ONLY (1: the last round, which only counts the markers that stand),
# MEND_STRICT (1: markers that stand in the last round fail it).
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(MEND_DB)
set ::held_prefix $::env(MEND_PREFIX)
set ::held_results $::env(MEND_RESULTS)
source [file dirname [file normalize [info script]]]/held_route.tcl
set block [ord::get_db_block]
set check_only [expr {[env_var_exists_and_non_empty MEND_CHECK_ONLY] && $::env(MEND_CHECK_ONLY)}]
set found [held_mend_round $block $::env(MEND_LABEL) $check_only]
if {$found > 0 && !$check_only} {
  write_db $::env(MEND_DB)
}
# a file that tells make the routing is clean
set clean $::env(MEND_RESULTS)/$::env(MEND_PREFIX)_mend_clean
file delete $clean
if {$found == 0} {
  close [open $clean w]
}
set label $::env(MEND_LABEL)
if {$check_only} {
  puts "mend: $found markers stand at round $label, which only counts them"
} else {
  puts "mend: $found markers before round $label"
}
if {$check_only && $found > 0 && [env_var_exists_and_non_empty MEND_STRICT] && $::env(MEND_STRICT)} {
  error "mend: $found routing markers stand"
}
