# register stages beside each partition's configuration pins
# The placer leaves u_cfg_stageK between cfg_bus at the north end and the partition, so part of the
# spine's length would stay on the partition side of the stage. Each stage's cells move to the
# spine's edge of its partition, at the mean height of that partition's cfg pins, and detailed
# placement legalises them there.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
for {set index 0} {$index < 4} {incr index} {
  set partition [$block findInst u_branch$index]
  set sum 0
  set count 0
  foreach iterm [$partition getITerms] {
    if {![string match cfg_* [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum [expr {$sum + $y}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 950 "cfg stage: no cfg pins on u_branch$index"
  }
  set y [expr {round($sum / $count)}]
  set box [$partition getBBox]
  if {[$partition getOrient] eq "R0"} {
    set x [expr {[$box xMax] + 3 * $unit}]
  } else {
    set x [expr {[$box xMin] - 3 * $unit}]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match "u_cfg_stage$index/*" [$inst getName]]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  if {$moved == 0} {
    utl::error FLW 951 "cfg stage: no cells of u_cfg_stage$index"
  }
  utl::info FLW 952 [format "cfg stage %d: %d cells moved beside u_branch%d, y %.1f um" $index $moved $index [expr {double($y) / $unit}]]
}

source $::env(TOP_ROOT)/flow/common/scan.tcl

# two core chains and one fabric chain, so that no chain mixes clocks
scan_stitch [list \
  [list core_clk "scan_in\[0\]" "scan_out\[0\]"] \
  [list core_clk "scan_in\[1\]" "scan_out\[1\]"] \
  [list fabric_clk "scan_in\[2\]" "scan_out\[2\]"]] 5.0 BUFx4_ASAP7_75t_R
