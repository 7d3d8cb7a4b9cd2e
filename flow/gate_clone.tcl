# ============================================================================
# gate_clone.tcl : one clock gate for each group of nearby registers
# ============================================================================

# A gate with 128 to 162 registers heads a tree of its own four or five
# buffers deep, so the tree builder clocks it about 300 ps ahead of the
# registers (T18: 250 ps against 550 ps at the input buffers' gates), and
# its enable path loses that much of the cycle. Each such gate is split here
# into copies with at most CLOCK_GATE_GROUP registers each, grouped by
# halving the longer side of their spread, so that every copy stands among
# its registers at the leaf level of the tree.

proc gate_clone_groups {iterms limit} {
  if {[llength $iterms] < 2} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]

  # A group is cut at a gap of 15 um or more in either direction whatever
  # its size, since such a gap holds a macro, which its clock net would have
  # to go round (T29: 40 gate copies drove registers on both sides of an
  # SRAM). Otherwise a group over the limit is halved along its longer side.
  set widest 0
  foreach axis {0 1} {
    set sorted_axis [lsort -integer -index $axis $points]
    for {set index 1} {$index < [llength $sorted_axis]} {incr index} {
      set gap [expr {[lindex $sorted_axis $index $axis] - [lindex $sorted_axis [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set half $index
        set sorted $sorted_axis
      }
    }
  }
  if {$widest < 15 * [[ord::get_db_block] getDbUnitsPerMicron]} {
    if {[llength $iterms] <= $limit} {
      return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
  }
  set first  [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 2}]
  set second [lmap point [lrange $sorted $half end] {lindex $point 2}]
  return [concat [gate_clone_groups $first $limit] [gate_clone_groups $second $limit]]
}

set gate_limit $::env(CLOCK_GATE_GROUP)
set gate_copies 0
set gates_split 0
# CLOCK_GATE_ONLY, where it is set, names the gates that are split; the
# others keep the trees that the tree builder gives them.
set gate_only [expr {[info exists ::env(CLOCK_GATE_ONLY)] ? $::env(CLOCK_GATE_ONLY) : "*"}]
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gate_named 0
  foreach pattern $gate_only {
    if {[string match $pattern [$gate getName]]} {
      set gate_named 1
    }
  }
  if {!$gate_named} {
    continue
  }
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [gate_clone_groups $loads $gate_limit]
  if {[llength $groups] < 2} {
    continue
  }

  # the first group stays on the gate, each other group gets a copy
  set inputs {}
  foreach pin {CLK ENA SE} {
    lappend inputs $pin [[$gate findITerm $pin] getNet]
  }
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name [$gate getName]_copy$index
    set copy [odb::dbInst_create $block $master $name]
    foreach {pin net} $inputs {
      if {$net ne "NULL"} {
        [$copy findITerm $pin] connect $net
      }
    }
    set copy_net [odb::dbNet_create $block ${name}_gclk]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    set x 0
    set y 0
    foreach iterm $group {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }

  # the gate itself moves to its own group
  set x 0
  set y 0
  foreach iterm [lindex $groups 0] {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength [lindex $groups 0]]
  $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
  incr gates_split
}
puts "cts: $gates_split clock gates split into $gate_copies more copies"
detailed_placement
