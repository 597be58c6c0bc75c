# Leaf clock nets split where the clock-pin slew is over the limit.
#
# The tree's leaf clusters hold up to CTS_CLUSTER_SIZE sinks across CTS_CLUSTER_DIAMETER um. A few
# clusters at the edge of a band come out long and heavily loaded: with clusters of 40 across
# 80 um, the routed partition had leaf buffers that gave 63 clock pins a transition over 60 ps at
# the typical corner (91.8 ps at worst), the sign-off limit of the clock-pin slew.
#
# Each round estimates placement parasitics and, for every clock net whose driver is a buffer of
# the tree builder (named clkbuf_*, so that an own trunk is left as built), reads the worst slew at
# its sinks (the slow corner, which is the largest). A net over the limit has its sinks cut in two
# at the median of the longer side of their bounding box; a copy of the driving buffer, driven by
# the same net, takes the far half, and each buffer moves to the centre of its own half.
# detailed_placement afterwards legalises both.
#
# Used at both levels. Sourced from the flow's post-tree hook, so the procedures live in the global
# scope.

proc ::leaf_sink_slew {iterm} {
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock_leaf_split: no timing pin $name"
  }
  return [get_property $pin slew_max]
}

proc ::leaf_centre {iterms} {
  set sx 0.0
  set sy 0.0
  foreach it $iterms {
    set box [[$it getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set n [llength $iterms]
  return [list [expr {int($sx / $n)}] [expr {int($sy / $n)}]]
}

# nets driven by a buffer's output that carry the clock, with their sinks
proc ::leaf_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} {
        set driver $it
      } elseif {[$it isInputSignal]} {
        lappend sinks $it
      }
    }
    if {$driver eq "" || [llength $sinks] < 2} {
      continue
    }
    if {![string match "BUF*" [[[$driver getInst] getMaster] getName]]
        || ![string match "clkbuf_*" [[$driver getInst] getName]]} {
      continue
    }
    lappend nets [list $net $driver $sinks]
  }
  return $nets
}

proc ::split_leaf {block net driver sinks index} {
  # cut at the median of the longer side of the sinks' bounding box
  set xs {}
  set ys {}
  foreach it $sinks {
    set box [[$it getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs_sorted [lsort -integer $xs]
  set ys_sorted [lsort -integer $ys]
  set width [expr {[lindex $xs_sorted end] - [lindex $xs_sorted 0]}]
  set height [expr {[lindex $ys_sorted end] - [lindex $ys_sorted 0]}]
  set keyed {}
  foreach it $sinks x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $it]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set near {}
  set far {}
  set i 0
  foreach pair $keyed {
    if {$i < $half} {
      lappend near [lindex $pair 1]
    } else {
      lappend far [lindex $pair 1]
    }
    incr i
  }

  set inst [$driver getInst]
  set master [$inst getMaster]
  set input ""
  foreach it [$inst getITerms] {
    if {[$it isInputSignal] && [$it getNet] ne "NULL"} {
      set input $it
    }
  }
  if {$input eq ""} {
    error "clock_leaf_split: [$inst getName] has no driven input"
  }
  set copy_name "[$inst getName]_split$index"
  set copy [odb::dbInst_create $block $master $copy_name]
  if {$copy eq "NULL"} {
    error "clock_leaf_split: cannot create $copy_name"
  }
  set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
  $copy_net setSigType CLOCK
  [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  foreach it $far {
    $it disconnect
    $it connect $copy_net
  }
  lassign [::leaf_centre $near] x y
  $inst setLocation $x $y
  lassign [::leaf_centre $far] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  return [list [llength $near] [llength $far]]
}

proc ::clock_leaf_split {limit_ps rounds} {
  set block [ord::get_db_block]
  set index 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # the splits were made in the database, so the timer's slews are dropped before they are read
    estimate_parasitics -placement
    sta::delays_invalid
    set over {}
    set worst 0.0
    set leaf_count 0
    foreach entry [::leaf_nets $block] {
      lassign $entry net driver sinks
      incr leaf_count
      set slew 0.0
      foreach it $sinks {
        set s [::leaf_sink_slew $it]
        if {$s > $slew} {
          set slew $s
        }
      }
      if {$slew > $worst} {
        set worst $slew
      }
      if {$slew > $limit_ps} {
        lappend over [list $net $driver $sinks $slew]
      }
    }
    if {$leaf_count == 0} {
      error "clock_leaf_split: no buffered clock net found"
    }
    puts [format "clock_leaf_split round %d: %d buffered clock nets, worst sink slew %.1f ps, %d over %.1f ps" \
      $round $leaf_count $worst [llength $over] $limit_ps]
    if {[llength $over] == 0} {
      return
    }
    foreach entry $over {
      lassign $entry net driver sinks slew
      incr index
      lassign [::split_leaf $block $net $driver $sinks $index] near far
      puts [format "clock_leaf_split: %s (%.1f ps, %d sinks) split %d + %d" \
        [$net getName] $slew [llength $sinks] $near $far]
    }
  }
  estimate_parasitics -placement
  set left 0
  foreach entry [::leaf_nets $block] {
    lassign $entry net driver sinks
    foreach it $sinks {
      if {[::leaf_sink_slew $it] > $limit_ps} {
        incr left
        break
      }
    }
  }
  if {$left > 0} {
    puts "clock_leaf_split: $left clock nets still over $limit_ps ps after $rounds rounds"
  }
}
