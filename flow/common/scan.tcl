# scan insertion by odb
# scan_replace crashes on asap7 and execute_dft_plan adds no lockup latches, so flops are swapped and
# chains stitched here. SDFH has only QN, so each chain inverts at every stage.

proc scan_twin {master_name} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    return ""
  }
  return "SDFHx${drive}_ASAP7_75t_$flavour"
}

proc scan_port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

proc scan_is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# swap every flop that has a scan twin, with its enable on enable_port
proc scan_swap_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $block $enable_port]
  set swapped 0
  set left {}

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![scan_is_flop $master_name] || [string match SDF* $master_name]} {
      continue
    }
    set twin [scan_twin $master_name]
    if {$twin eq ""} {
      lappend left "[$inst getName] ($master_name)"
      continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    if {$placed} {
      $scan setOrient $orient
      $scan setLocation {*}$location
      $scan setPlacementStatus PLACED
    }
    incr swapped
  }

  utl::info FLW 901 "scan: $swapped flops swapped, [llength $left] without a scan twin"
  foreach name $left {
    utl::warn FLW 902 "scan: $name stays out of the chains"
  }
  return $swapped
}

# clock gates and clock buffers on flavour, same size
proc scan_clock_cells_flavour {flavour patterns} {
  set db [ord::get_db]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    foreach pattern $patterns {
      if {[string match $pattern $master_name]} {
        set target [regsub {_[A-Z]+$} $master_name "_$flavour"]
        if {$target ne $master_name} {
          $inst swapMaster [$db findMaster $target]
          incr count
        }
        break
      }
    }
  }
  utl::info FLW 903 "scan: $count clock cells on $flavour"
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the port that clocks a register, through clock gates, buffers and inverters
proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine through columns: west along the upper half, back east along the lower half
proc scan_order {flops column} {
  set flops [lsort -real -decreasing -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] westward {1 0} {
    set columns [dict create]
    foreach flop $part {
      dict lappend columns [expr {int([lindex $flop 1] / $column)}] $flop
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$westward} {
      set keys [lreverse $keys]
    }
    set down 1
    foreach key $keys {
      set members [lsort -real -index 2 [dict get $columns $key]]
      if {$down} {
        set members [lreverse $members]
      }
      lappend order {*}$members
      set down [expr {!$down}]
    }
  }
  return $order
}

# remove buffers and ties left driving nothing on a port's old net
proc scan_prune {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      return
    }
    set driver [scan_driver $net]
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    set input [$inst findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    set net $next
  }
}

# a buffer between a chain's last flop and its output port, or between its input port and the first
# flop, next to the port inside the core. The port buffers of the global placement stage are gone
# with the tie that the RTL left on an output port, and an input port that the RTL left unread had
# none. The port keeps its own net and the cells move to a new one, because the Verilog writer names
# a port's net after the port: a port moved onto a new net is written joined to its old net.
proc scan_port_buffer {block bterm master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan: no cell $master_name"
  }
  set net [$bterm getNet]
  set name "[regsub -all {[][]} [$bterm getName] {}]_buffer"
  set inst [odb::dbInst_create $block $master $name]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set inner [odb::dbNet_create $block [expr {$input ? "${name}_out" : "${name}_in"}]]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {$input} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }

  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  global_connect
  return $inst
}

# chains: {clock_port scan_in_port scan_out_port} each; the chains of one clock share its flops in
# stripes from north to south, of equal length. Each scan port gets a buffer of out_buffer, if named.
proc scan_stitch {chains {column 5.0} {out_buffer ""}} {
  set block [ord::get_db_block]
  set column [expr {int($column * [$block getDbUnitsPerMicron])}]

  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan: [$inst getName] is not placed"
    }
    set root [scan_clock_root [$inst findITerm CLK]]
    dict lappend flops $root [list $inst {*}[scan_centre $inst]]
  }

  set clocks [dict create]
  foreach chain $chains {
    dict lappend clocks [lindex $chain 0] $chain
  }
  foreach root [dict keys $flops] {
    if {![dict exists $clocks $root]} {
      error "scan: [llength [dict get $flops $root]] scan flops on clock '$root', which has no chain"
    }
  }

  dict for {root members} $clocks {
    set all [lsort -real -decreasing -index 2 [dict get $flops $root]]
    set count [llength $members]
    set total [llength $all]
    set index 0
    foreach chain $members {
      lassign $chain clock in_port out_port
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      set order [scan_order [lrange $all $first $last] $column]

      set net [scan_port_net $block $in_port]
      foreach flop $order {
        set inst [lindex $flop 0]
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
          [$inst findITerm QN] connect $net
        }
      }

      set bterm [$block findBTerm $out_port]
      set old [$bterm getNet]
      if {$old ne $net} {
        if {$old ne "NULL"} {
          $bterm disconnect
          scan_prune $old
        }
        $bterm connect $net
      }
      if {$out_buffer ne ""} {
        scan_port_buffer $block $bterm $out_buffer
        scan_port_buffer $block [$block findBTerm $in_port] $out_buffer
      }
      utl::info FLW 904 "scan: chain $in_port to $out_port, [llength $order] flops on $clock"
      incr index
    }
  }
}
