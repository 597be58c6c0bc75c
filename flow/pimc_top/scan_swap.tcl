source $::env(TOP_ROOT)/flow/common/scan.tcl

scan_swap_flops scan_en

# synchronizers stay plain flops
# No chain may end on a first stage, and scan leaves the synchronizers out. Flat synthesis maps
# the bridge synchronizers to plain flops, which the swap above turns into scan flops: they are put
# back. Kept as modules, they carry the unused clear and have no scan twin.
set block [ord::get_db_block]
set synchronizers 0
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^u_(bridge[./]u_[a-z_]+_sync|reset[./]u_sync)[./]} $name] || ![regexp {^(DFF|SDF)} $master_name]} {
    continue
  }
  incr synchronizers
  if {![regexp {^SDFHx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create $block [[ord::get_db] findMaster "DFFHQNx${drive}_ASAP7_75t_$flavour"] $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$plain findITerm $pin] connect $net
    }
  }
  incr restored
}
utl::info FLW 911 "scan: $synchronizers synchronizer flops, $restored of them put back to plain flops"
if {$synchronizers == 0 || $synchronizers % 2} {
  utl::error FLW 912 "scan: $synchronizers synchronizer flops found, two for each sync_2ff expected"
}

# clock gates on LVT, like the tree's buffers
scan_clock_cells_flavour L {ICG*}
