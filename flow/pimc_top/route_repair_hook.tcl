# The top's step of the route repair (flow/pimc_branch/route_repair.tcl) ahead of its timing
# repairs, on the extracted routing: hold buffers on paths within 50 ps of a setup miss are taken
# out where 25 ps of hold stays through them at the fast corner (flow/pimc_top/grt_ports.tcl).
# Global-routing parasitics had placed rx_valid's capture register's clock 64.5 ps later than the
# extracted routing does (510.4 ps against 445.9 ps at SS, on closing run 1's top), and the input
# is timed against the neighbours' fixed 595 ps, so the global-route step kept the seven hold
# buffers whose 250 ps then missed setup by 43.6 ps at sign-off.
# The nets that merged lose their wires and guides, and are routed again with the repair's nets.
source $::env(TOP_ROOT)/flow/pimc_top/grt_ports.tcl
if {[ports_surplus_hold 50 25 surplus_hold_routed.rpt] > 0} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $::ports_surplus_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
