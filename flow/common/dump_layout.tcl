# layout facts for check_floorplan.py and place_image.py, one record a line, in um
source [file join [file dirname [info script]] scan.tcl]

read_db $::env(DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

proc um {value} {
  return [format %.4f [ord::dbu_to_microns $value]]
}

proc box {rect} {
  return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}

# the register or port behind a scan input, through buffers and inverters
proc scan_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "-"
    }
    foreach bterm [$net getBTerms] {
      return "port:[$bterm getName]"
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return "-"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return "inst:[$inst getName]"
    }
    set iterm [$inst findITerm A]
  }
  return "-"
}

puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "inst [$inst getName] [$master getName] [$master getType] [box [$inst getBBox]]\
    [$inst getOrient] [$inst getPlacementStatus]"
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      puts $out "mpin [$inst getName] [$mterm getName] [box [$iterm getBBox]]"
    }
  }
  if {[string match SDF* [$master getName]]} {
    puts $out "scan [$inst getName] [scan_clock_root [$inst findITerm CLK]]\
      [scan_source [$inst findITerm SI]]"
  } elseif {[scan_is_flop [$master getName]]} {
    puts $out "flop [$inst getName] [scan_clock_root [$inst findITerm CLK]]"
  }
}

foreach bterm [$block getBTerms] {
  set source "-"
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    set driver [scan_driver [$bterm getNet]]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set source [scan_source [$inst findITerm A]]
      } else {
        set source "inst:[$inst getName]"
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $out "port [$bterm getName] [$bterm getIoType] [$bterm getSigType]\
        [[$shape getTechLayer] getName] [box $shape] $source"
    }
  }
}

foreach blockage [$block getBlockages] {
  puts $out "blockage [box [$blockage getBBox]] [expr {[$blockage isSoft] ? "soft" : "hard"}]\
    [format %.1f [$blockage getMaxDensity]]"
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict incr layers [[$wire getTechLayer] getName]
      }
    }
  }
  dict for {layer count} $layers {
    puts $out "swire [$net getName] $layer $count"
  }
}

close $out
