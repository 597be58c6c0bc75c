# The partitions' clock pins leave core_clk before the tree builder runs. It would put them on one
# macro tree with the clock gates and balance them without the partitions' own tree behind them.
# flow/pimc_top/clock_balance.tcl builds their trunk after the tree and joins them again.
set block [ord::get_db_block]
set ::top_partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pimc_branch"} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 920 "clock: [$inst getName] has no connected core_clk pin"
  }
  $iterm disconnect
  lappend ::top_partition_clock_pins [$inst getName]
}
if {[llength $::top_partition_clock_pins] != 4} {
  utl::error FLW 921 "clock: [llength $::top_partition_clock_pins] partitions found, 4 expected"
}
utl::info FLW 922 "clock: core_clk detached from $::top_partition_clock_pins for the tree builder"
