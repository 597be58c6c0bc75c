# Clock gates in front of the SRAMs: an ICGx1 drove a 25 fF SRAM clock pin alone (333.8 ps of slew
# at SS, against the limit of 320 ps). ICG cells are barred from repair, so each is resized here to
# the LVT ICGx3 of the rest of the tree.
proc ::resize_sram_gates {} {
  set block [ord::get_db_block]
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set drives_sram 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x64"} {
        set drives_sram 1
      }
    }
    if {!$drives_sram} continue
    incr gates
    if {[[$inst getMaster] getName] eq "ICGx3_ASAP7_75t_L"} continue
    replace_cell [$inst getName] ICGx3_ASAP7_75t_L
    puts "sram gate [$inst getName] now ICGx3_ASAP7_75t_L"
  }
  if {$gates != 2} {
    error "resize_sram_gates: expected the 2 clock gates in front of the SRAMs, found $gates"
  }
}
