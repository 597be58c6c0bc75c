# The top's step of the route repair (flow/pimc_branch/route_repair.tcl) ahead of its timing
# repairs, on the extracted routing: hold buffers on paths within 50 ps of a setup miss are taken
# out where 25 ps of hold stays through them at the fast corner (flow/pimc_top/grt_ports.tcl).
# Global-routing parasitics had placed rx_valid's capture register's clock 64.5 ps later than the
# extracted routing does (510.4 ps against 445.9 ps at SS, on closing run 1's top), and the input
# is timed against the neighbours' fixed 595 ps, so the global-route step kept the seven hold
# buffers whose 250 ps then missed setup by 43.6 ps at sign-off.
# The nets that merged lose their wires and guides, and are routed again with the repair's nets.
# On paths that miss setup on the extracted routing, a buffer also goes where 15 ps of hold (the
# repair's margin) stays: rebuild 3's top kept rx_valid's four trunk buffers, whose paths read
# 30.9 ps of hold at the fast corner here (38.6 ps at sign-off) with about 14 ps a buffer, and
# missed setup by 7.9 ps at sign-off. The slack is read again after each removal: on that routed
# top the rule took out u_accept/hold9173 alone (the other three then read 14.6 ps), and the flow's
# setup went from -9.3 to +11.4 ps before routing, hold staying at +13.7 ps.
#
# First the port registers' clock, on the same extracted routing: a clock gate whose port registers
# all lie off the clock's mean moves to a nearer tree net, and a register still off it to a leaf
# within 10 um, and registers that no leaf near the mean reaches get a leaf buffer of their own fed
# from a net within 60 um (flow/pimc_top/grt_ports.tcl; at 30 um, eight groups of top trial 2 found
# none, among them 14 receive registers 57 ps late whose leaf hung 40 um from an earlier net of the
# tree). The clock nets that lose or gain a pin are routed again with the repair's nets
# (::repair_hook_nets).
# On rebuild 3's top, whose read-data gate hung behind two delay buffers, sign-off read its 32
# registers up to 49.3 ps from the mean (limit 45.2 ps); the move here put them 6.9 ps from it.
source $::env(TOP_ROOT)/flow/pimc_top/clock_balance_procs.tcl
source $::env(TOP_ROOT)/flow/pimc_top/grt_ports.tcl
set ::balance_parasitics keep
set ::ports_spef $::env(REPAIR_RESULTS)/repair_before.spef
set ::ports_spef_corners $::env(CORNERS)
set ::repair_hook_nets {}
if {[ports_balance 45.2 8 10 60] > 0} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $::ports_changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend ::repair_hook_nets $name
  }
  # ports_estimate_changed is not called: with it, the repairs ran on placement parasitics for
  # every net that they changed, and hold after routing came out at -23.5, -32.3 and -33.5 ps at
  # FF (flow's extraction) in top trials 3 and 4, with the full route and with the held route
  # alike, against -10.1 ps without it in trial 2
}
set merged {}
if {[ports_surplus_hold 50 25 surplus_hold_routed.rpt] > 0} {
  set merged $::ports_surplus_nets
}
if {[ports_surplus_hold 0 15 surplus_hold_missed.rpt] > 0} {
  lappend merged {*}$::ports_surplus_nets
}
if {[llength $merged] > 0} {
  set block [ord::get_db_block]
  foreach name [lsort -unique $merged] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
