# Procedures of the top's clock balance, shared by flow/pimc_top/clock_balance.tcl (after the tree)
# and flow/pimc_top/grt_balance.tcl (after global routing). Hooks are sourced inside a procedure, so
# what these share is global.

# parasitics of each arrival reading: -placement after the tree, -global_routing after routing
if {![info exists ::balance_parasitics]} {
  set ::balance_parasitics -placement
}

set ::balance_master BUFx12_ASAP7_75t_L
# the trunk's long wires take the strongest buffer
set ::balance_trunk_master BUFx24_ASAP7_75t_L

proc balance_buffer {name x y in_net out_net {master_name ""}} {
  set block [ord::get_db_block]
  if {$master_name eq ""} {
    set master_name $::balance_master
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 930 "clock: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  set core [$block getCoreArea]
  set x [expr {min(max(round($x), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc balance_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc balance_pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc balance_read_clock_file {path} {
  if {![file exists $path]} {
    utl::error FLW 931 "clock: $path is missing; the partition's views write it"
  }
  set fields [dict create]
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {![regexp {^(\w+) ([0-9.]+)$} $line -> key value]} {
      utl::error FLW 932 "clock: unparsed line in $path: $line"
    }
    dict set fields $key $value
  }
  close $handle
  foreach key {count mean min max} {
    if {![dict exists $fields $key]} {
      utl::error FLW 933 "clock: $path has no $key"
    }
  }
  return $fields
}

# mean latest arrival (ps) at the spine's core_clk register clock pins, and their count
proc balance_spine_mean {} {
  estimate_parasitics $::balance_parasitics
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[lsearch -exact $::top_partition_clock_pins [file dirname [get_full_name $pin]]] >= 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      utl::error FLW 940 "clock: no arrival at [get_full_name $pin] ($arrival)"
    }
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 934 "clock: no spine register on core_clk"
  }
  return [list [expr {$total / $count}] $count]
}

proc balance_partition_arrivals {} {
  set arrivals {}
  foreach name $::top_partition_clock_pins {
    lappend arrivals [get_property [get_pins $name/core_clk] arrival_max_rise]
  }
  return $arrivals
}


# names of the partitions, from their master
proc balance_partitions {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pimc_branch"} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != 4} {
    utl::error FLW 941 "clock: [llength $names] partitions found, 4 expected"
  }
  return $names
}

# mean of a list
proc balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# spine mean, target (trunk mean plus partition mean), trunk arrivals, spine register count
proc balance_state {partition_mean} {
  lassign [balance_spine_mean] spine_mean spine_count
  set arrivals [balance_partition_arrivals]
  set trunk_mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  return [list $spine_mean [expr {$trunk_mean + $partition_mean}] $arrivals $spine_count]
}
