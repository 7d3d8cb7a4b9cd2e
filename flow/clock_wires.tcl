# ============================================================================
# clock_wires.tcl : long nets of the built clock tree buffered near their loads
# ============================================================================

# The tree builder connects the last buffer of each region to the cluster
# buffers of that region, wherever in the region they stand, and joins the
# levels of its tree without repeaters. The placement estimate of the tree
# stage shows those nets as short, but routed they are not: on T40,
# clknet_4_15__leaf_core_clk ran 248 um on M4 and M5 to 14 leaf buffers in
# a column along an SRAM, 6.2 kOhm and 46 fF, and reached them 170 ps after
# its driver with 420 ps of slew (sign-off's clock slew bar failed there,
# and its copies of one bank's clock gates were clocked 200 ps apart).
# Global routing showed the same at 1,255 slew misses, and the stage's hold
# repair stopped with 3,823 endpoints short.
#
# The cause is the SRAMs. They stand in columns 84 um tall, and clock nets
# run on M4 to M7, so a net can cross a column east to west on M6 alone,
# which the SRAMs' own nets fill. clkbuf_4_15__f stood 2 um west of bank 4's
# SRAM and every load but one stood east of it, so the router took the net
# round the SRAM's foot.
#
# Here, right after the tree builder, each of its nets that drives clock
# buffers alone is taken apart where either holds:
# - Loads that the driver reaches only by a way more than 30 um longer than
#   the straight one (the test of tree_sides.tcl) are grouped by the side
#   that they share, and each group of three or more gets a buffer at its
#   centre, fed from the driver. Only that one wire then goes round the
#   macro. A buffer beside one or two loads would add a stage and save no
#   wire, so those are judged with the loads on the driver's side.
# - Where the driver and the other loads span more than
#   CLOCK_WIRE_UM of rectilinear spanning tree, those loads are grouped as
#   the leaves are (split at a gap of 10 um, or halved over 30 um). A group
#   of two or more loads whose centre lies more than 30 um from the driver
#   gets a buffer at its centre, and a single load more than 80 um away a
#   repeater half-way. Loads near the driver stay on it.
# The new buffers' nets are judged in the same way, for up to three rounds.
# A part of a net then runs under about 100 um, where the wire's own delay
# at SS stays under 25 ps.
#
# Leaf nets, which drive registers and clock gates, are left to
# leaf_split.tcl and tree_sides.tcl, which split them without a second
# extra stage. Taken apart here as well, a leaf's registers behind an SRAM
# got two stages more than their neighbours (a scratch run on this
# placement: the latest register clock at 707 ps at global route, against
# 668 ps with leaves left out, and 95% of registers by 606 ps against
# 549 ps).

set cw_block  [ord::get_db_block]
set cw_dbu    [$cw_block getDbUnitsPerMicron]
set cw_limit  [expr {$::env(CLOCK_WIRE_UM) * $cw_dbu}]
set cw_near   [expr {30.0 * $cw_dbu}]
set cw_far    [expr {80.0 * $cw_dbu}]
set cw_gap    [expr {10.0 * $cw_dbu}]
set cw_span   [expr {30.0 * $cw_dbu}]
set cw_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Rectilinear minimum spanning tree length of a list of {x y} points.
proc cw_spanning_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0
  }
  set in_tree [lrepeat $count 0]
  set best [lrepeat $count 1e18]
  lset best 0 0
  set total 0
  for {set step 0} {$step < $count} {incr step} {
    set pick -1
    set pick_cost 1e18
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $in_tree $index] && [lindex $best $index] < $pick_cost} {
        set pick $index
        set pick_cost [lindex $best $index]
      }
    }
    lset in_tree $pick 1
    set total [expr {$total + $pick_cost}]
    lassign [lindex $points $pick] px py
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $in_tree $index]} {
        continue
      }
      lassign [lindex $points $index] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < [lindex $best $index]} {
        lset best $index $distance
      }
    }
  }
  return $total
}

set cw_macros {}
foreach inst [$cw_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend cw_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set cw_detour_limit [expr {30 * $cw_dbu}]

# Extra wire that an axis-parallel segment needs to go round the macros
# that it crosses: twice the shorter way past each one.
proc cw_segment_detour {x0 y0 x1 y1} {
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  set detour 0
  foreach macro $::cw_macros {
    lassign $macro macro_x0 macro_y0 macro_x1 macro_y1
    if {$high_x > $macro_x0 && $low_x < $macro_x1 && $high_y > $macro_y0 && $low_y < $macro_y1} {
      if {$y0 == $y1} {
        set detour [expr {$detour + 2 * min($y0 - $macro_y0, $macro_y1 - $y0)}]
      } else {
        set detour [expr {$detour + 2 * min($x0 - $macro_x0, $macro_x1 - $x0)}]
      }
    }
  }
  return $detour
}

# True when the shorter detour of the two L-shaped paths is over the limit.
proc cw_behind {x0 y0 x1 y1} {
  set first [expr {[cw_segment_detour $x0 $y0 $x1 $y0] + [cw_segment_detour $x1 $y0 $x1 $y1]}]
  set second [expr {[cw_segment_detour $x0 $y0 $x0 $y1] + [cw_segment_detour $x0 $y1 $x1 $y1]}]
  return [expr {min($first, $second) > $::cw_detour_limit}]
}

proc cw_groups {points} {
  if {[llength $points] < 2} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set widest 0
  set cut 0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set gap [expr {[lindex $points $index $axis] - [lindex $points [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set span [expr {[lindex $points end $axis] - [lindex $points 0 $axis]}]
  if {$widest < $::cw_gap && $span >= $::cw_span} {
    set cut [expr {[llength $points] / 2}]
  } elseif {$widest < $::cw_gap} {
    return [list $points]
  }
  return [concat [cw_groups [lrange $points 0 [expr {$cut - 1}]]] \
                 [cw_groups [lrange $points $cut end]]]
}

proc cw_add_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::cw_block $::cw_master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::cw_block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

proc cw_centre {group} {
  set count [llength $group]
  return [list [expr {[::tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double($count)}] \
               [expr {[::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double($count)}]]
}

proc cw_move {group output} {
  foreach point $group {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $output
  }
}

# Takes one net apart. Returns the new buffers' output nets.
proc cw_split_net {net} {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  set front {}
  set behind {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    # The tree builder's dummy loads drive nothing and stay where they are.
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[cw_behind $driver_x $driver_y $x $y]} {
      lappend behind [list $x $y $iterm]
    } else {
      lappend front [list $x $y $iterm]
    }
  }
  set new_nets {}

  # loads behind a macro, by the side that they share
  while {[llength $behind]} {
    set seed [lindex $behind 0]
    set group [list $seed]
    set rest {}
    foreach load [lrange $behind 1 end] {
      if {[cw_behind {*}[lrange $seed 0 1] {*}[lrange $load 0 1]]} {
        lappend rest $load
      } else {
        lappend group $load
      }
    }
    set behind $rest
    if {[llength $group] < 3} {
      lappend front {*}$group
      continue
    }
    lassign [cw_centre $group] x y
    set output [cw_add_buffer clock_wire_[incr ::cw_index] $x $y $net]
    cw_move $group $output
    lappend new_nets $output
    incr ::cw_side_buffers
  }

  # a long net on the driver's side
  set points [list [list $driver_x $driver_y]]
  foreach load $front {
    lappend points [lrange $load 0 1]
  }
  set length [cw_spanning_length $points]
  if {$length > $::cw_limit} {
    foreach group [cw_groups $front] {
      lassign [cw_centre $group] centre_x centre_y
      set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
      if {[llength $group] >= 2 && $distance > $::cw_near} {
        set x $centre_x
        set y $centre_y
      } elseif {[llength $group] == 1 && $distance > $::cw_far} {
        set x [expr {($centre_x + $driver_x) / 2.0}]
        set y [expr {($centre_y + $driver_y) / 2.0}]
      } else {
        continue
      }
      set output [cw_add_buffer clock_wire_[incr ::cw_index] $x $y $net]
      cw_move $group $output
      lappend new_nets $output
      incr ::cw_long_buffers
    }
  }
  if {[llength $new_nets]} {
    puts [format "cts: %s, %d buffers" [$net getName] [llength $new_nets]]
  }
  return $new_nets
}

# The tree builder's nets above the leaves, taken before any is changed.
set cw_nets {}
foreach net [$cw_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
    }
  }
  if {!$leaf} {
    lappend cw_nets $net
  }
}

set cw_index 0
set cw_side_buffers 0
set cw_long_buffers 0
for {set cw_round 0} {$cw_round < 3 && [llength $cw_nets]} {incr cw_round} {
  set cw_next {}
  foreach net $cw_nets {
    lappend cw_next {*}[cw_split_net $net]
  }
  set cw_nets $cw_next
}
detailed_placement
puts "cts: $cw_side_buffers clock buffers behind macros, $cw_long_buffers on long clock nets"
