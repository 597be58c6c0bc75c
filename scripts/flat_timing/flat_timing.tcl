# session
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set path_count $::env(FLAT_PATHS)
file mkdir $out
set result [open $out/result.txt w]

proc emit {args} {
  puts $::result [join $args " "]
  flush $::result
}

proc stop {message} {
  emit error $message
  close $::result
  puts stderr "flat_timing: $message"
  exit 1
}

# inputs
set inputs [concat $::env(FLAT_LIBS) [list $::env(FLAT_BRANCH_NETLIST) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SDC)]]
set parasitics [expr {$::env(FLAT_TOP_SPEF) ne ""}]
if {$parasitics} {
  lappend inputs $::env(FLAT_TOP_SPEF) $::env(FLAT_BRANCH_SPEF)
}
foreach file $inputs {
  if {![file isfile $file]} { stop "missing input $file" }
}
emit session $mode $corner
set started [clock seconds]

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_BRANCH_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design pimc_top]} { stop "pimc_top does not link" }

set branches {}
foreach instance [get_cells u_branch*] {
  if {[get_property $instance ref_name] eq "pimc_branch"} { lappend branches [get_full_name $instance] }
}
if {[lsort $branches] ne {u_branch0 u_branch1 u_branch2 u_branch3}} {
  stop "expected u_branch0..u_branch3 of pimc_branch, found [lsort $branches]"
}

# load pins (cell inputs and output ports) on the net of a driver pin or input port
proc flat_loads {name} {
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    stop "unannotated driver $name is neither a pin nor a port"
  }
  if {![llength $net]} {
    return 0
  }
  set count 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      incr count
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      incr count
    }
  }
  return $count
}

# parasitics
# The partition's SPEF is read once for each copy, below its instance path.
if {$parasitics} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach branch $branches {
    read_spef -path $branch $::env(FLAT_BRANCH_SPEF)
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "report_parasitic_annotation not parsed: $annotation"
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  # A driver whose net reaches no load has no wire to annotate: the tree builder's dummy loads
  # (clkload*, an inverter with its output left open) and an unread input port. Those are counted
  # apart; every other unannotated driver counts against the limit.
  set loadless {}
  set counted [dict create unannotated 0 partial 0]
  set section ""
  set listed 0
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {[string match "Found * partially unannotated drivers*" $name]} {
      set section partial
      continue
    } elseif {[string match "Found * unannotated drivers*" $name]} {
      set section unannotated
      continue
    } elseif {$name eq ""} {
      continue
    } elseif {$section eq ""} {
      stop "unannotated listing not parsed: $line"
    }
    incr listed
    if {[flat_loads $name] == 0} {
      lappend loadless $name
    } else {
      dict incr counted $section
    }
  }
  if {$listed != $unannotated + $partial} {
    stop "unannotated listing has $listed drivers, the summary [expr {$unannotated + $partial}]"
  }
  emit unannotated [dict get $counted unannotated] [dict get $counted partial]
  set report [open $out/unannotated.rpt w]
  puts $report $listing
  puts $report "[llength $loadless] of these drive no load and are not counted: [join $loadless { }]"
  close $report
} else {
  emit parasitics none
}

# constraints
# The top SDC covers the whole flat design, and with the tree built it takes the propagated arrival
# instead of its placement estimate.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
# the SDC takes its corner figures (the neighbours' radio latency) as in sign-off
set ::env(SIGNOFF_CORNER) [dict get {slow SS fast FF} $corner]
read_sdc $::env(FLAT_SDC)

# scan enable in shift
# OpenSTA disables CLK to GCLK of an ICG whose SE is held at 1, which would leave every gated flop
# and every SRAM unclocked. The constant is therefore moved from the port to the loads of its buffer
# tree, and only the ICG SE pins are left free.
proc scan_enable_loads {port value} {
  set loads {}
  set root [get_nets -quiet $port]
  if {![llength $root]} { stop "no net on the port $port" }
  set nets [list [list $root $value]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net level
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![$pin is_leaf] || ![$pin is_load]} continue
      set instance [$pin instance]
      set cell [get_lib_cells -of_objects $instance]
      set buffer [get_property $cell is_buffer]
      set inverter [get_property $cell is_inverter]
      if {$buffer || $inverter} {
        set next [expr {$inverter ? 1 - $level : $level}]
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
          lappend nets [list [$output net] $next]
        }
      } else {
        lappend loads [list $pin $level [get_property $instance ref_name]]
      }
    }
    $pins finish
  }
  return $loads
}

if {$mode eq "shift"} {
  set held {0 {} 1 {}}
  set freed 0
  foreach load [scan_enable_loads scan_en 1] {
    lassign $load pin level cell
    if {[string match ICG* $cell] && [get_property $pin lib_pin_name] eq "SE"} {
      incr freed
    } else {
      dict lappend held $level $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  foreach level {0 1} {
    if {[llength [dict get $held $level]]} { set_case_analysis $level [dict get $held $level] }
  }
  emit scan_enable $freed [llength [dict get $held 1]] [llength [dict get $held 0]]
}

foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# fakeram_256x64 has a typical view only. The partition SDC derates it by 10% each way, and the
# top SDC never sees it, so the same derate is set here.
set sram [get_lib_cells -quiet */fakeram_256x64]
if {![llength $sram]} { stop "no Liberty cell fakeram_256x64" }
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# slack
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { stop "no $check path was found" }
  set ranked {}
  foreach end $ends {
    lappend ranked [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  set ranked [lsort -real -index 0 $ranked]
  emit worst $check [lindex $ranked 0 0]
  emit violators $check [sta::endpoint_violation_count $side]
  foreach entry [lrange $ranked 0 [expr {$path_count - 1}]] {
    emit path $check {*}$entry
  }
  report_checks -path_delay $side -group_path_count $path_count -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > $out/$check.rpt
}

# insertion
# late arrival at each flop and SRAM clock pin, less the time of its source edge
set sinks [open $out/insertion.txt w]
array set seen {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  switch -glob $cell {
    fakeram_256x64 { set kind sram }
    ICG* { set kind gate }
    DFF* - SDF* { set kind flop }
    DHL* - DLL* { set kind latch }
    default { set kind other }
  }
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \^max (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark how]} continue
    if {$how ne "prop"} { stop "[get_full_name $pin]: $clock is not propagated" }
    set source [sta::find_clock $clock]
    if {[$source is_virtual]} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {1e12 * ([$path arrival] - [$source time $edge])}]
    if {![dict exists $found $clock] || $latency > [dict get $found $clock]} { dict set found $clock $latency }
  }
  $paths finish
  set name [get_full_name $pin]
  if {![dict size $found]} {
    incr seen(unclocked,$kind)
    puts $sinks "- $kind $cell - $name"
    continue
  }
  dict for {clock latency} $found {
    puts $sinks [format "%s %s %s %.1f %s" $clock $kind $cell $latency $name]
    set key $clock,$kind
    incr seen(count,$key)
    if {![info exists seen(max,$key)] || $latency > $seen(max,$key)} { set seen(max,$key) $latency; set seen(maxpin,$key) $name }
    if {![info exists seen(min,$key)] || $latency < $seen(min,$key)} { set seen(min,$key) $latency; set seen(minpin,$key) $name }
  }
}
close $sinks
foreach key [lsort [array names seen count,*]] {
  set key [string range $key 6 end]
  lassign [split $key ,] clock kind
  emit insertion $clock $kind $seen(count,$key) [format %.1f $seen(max,$key)] $seen(maxpin,$key) \
    [format %.1f $seen(min,$key)] $seen(minpin,$key)
}
foreach key [lsort [array names seen unclocked,*]] {
  emit unclocked [string range $key 10 end] $seen($key)
}

emit seconds [expr {[clock seconds] - $started}]
emit done
close $result

# outside delays at the partition ports (scripts/port_budget), on request
if {[info exists ::env(FLAT_BOUNDARY)] && $::env(FLAT_BOUNDARY) ne ""} {
  source $::env(FLAT_BOUNDARY)
}
