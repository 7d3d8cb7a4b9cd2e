# ============================================================================
# tree_sides.tcl : clock nets kept on one side of each macro
# ============================================================================

# The tree builder places a buffer where its sinks' centre falls, and a
# centre inside an SRAM is legalized to the nearest edge, which may face
# away from the sinks. The router then takes the net round the SRAM, since
# M6 over it is full: on T29, clknet_5_24_0_core_clk ran 210 um round bank
# 4's SRAM to 12 leaf buffers 30 um away across it, and reached them
# 116 to 164 ps late at FF (a hold miss of 89 ps between two copies of one
# clock gate, routed and extracted). 83 clock nets of that tree had a load
# behind an SRAM.
#
# Leaf nets and the nets that drive leaf buffers are taken from the leaves
# upwards. Loads that the driver reaches only by a way more than 30 um
# longer than the straight one get a copy of the driver on their side, fed
# from the driver's input, or the driver itself moves there when all its
# loads lie behind. The crossing so moves up one net, to a branch with a
# single load. On T29's tree, unrepaired at global route, hold went from
# -149.2 to -71.4 ps and setup's total from -95.9 to -74.5 ns. Let climb
# to the root, the copies chained six deep and setup fell to -630 ps.

set sides_block [ord::get_db_block]
set sides_limit [expr {30 * [$sides_block getDbUnitsPerMicron]}]

set sides_macros {}
foreach inst [$sides_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend sides_macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Extra wire, in database units, that an axis-parallel segment needs to go
# round the macros that it crosses: twice the shorter way past each one.
proc sides_segment_detour {x0 y0 x1 y1} {
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  set detour 0
  foreach macro $::sides_macros {
    lassign $macro name macro_x0 macro_y0 macro_x1 macro_y1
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

# The shorter detour of the two L-shaped paths between the points.
proc sides_detour {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set first [expr {[sides_segment_detour $x0 $y0 $x1 $y0] + [sides_segment_detour $x1 $y0 $x1 $y1]}]
  set second [expr {[sides_segment_detour $x0 $y0 $x0 $y1] + [sides_segment_detour $x0 $y1 $x1 $y1]}]
  return [expr {min($first, $second)}]
}

proc sides_behind {from to} {
  return [expr {[sides_detour $from $to] > $::sides_limit}]
}

proc sides_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc sides_driver {net} {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return ""
  }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return ""
  }
  return $driver
}

# height of each buffered clock net above the leaves
set sides_height [dict create]
proc sides_net_height {net} {
  set name [$net getName]
  if {[dict exists $::sides_height $name]} {
    return [dict get $::sides_height $name]
  }
  dict set ::sides_height $name 0
  set height 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {[sides_driver [$output getNet]] ne ""} {
      set height [expr {max($height, 1 + [sides_net_height [$output getNet]])}]
    }
  }
  dict set ::sides_height $name $height
  return $height
}

set sides_nets {}
foreach net [$sides_block getNets] {
  if {[sides_driver $net] ne ""} {
    lappend sides_nets [list [sides_net_height $net] $net]
  }
}
set sides_nets [lsort -integer -index 0 $sides_nets]

# A buffer that was moved or copied stays where it is.
set sides_settled [dict create]
set sides_moved 0
set sides_copies 0
foreach entry $sides_nets {
  lassign $entry height net
  if {$height > 1} {
    break
  }
  set driver [sides_driver $net]
  if {$driver eq ""} {
    continue
  }
  set source [sides_point $driver]
  set behind {}
  set front 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock] || [dict exists $sides_settled [[$iterm getInst] getName]]} {
      incr front
      continue
    }
    set point [sides_point $iterm]
    if {[sides_behind $source $point]} {
      lappend behind [list {*}$point $iterm]
    } else {
      incr front
    }
  }
  if {![llength $behind]} {
    continue
  }

  # loads behind, grouped by the side that they share
  set groups {}
  while {[llength $behind]} {
    set seed [lindex $behind 0]
    set group [list $seed]
    set rest {}
    foreach load [lrange $behind 1 end] {
      if {[sides_behind [lrange $seed 0 1] [lrange $load 0 1]]} {
        lappend rest $load
      } else {
        lappend group $load
      }
    }
    lappend groups $group
    set behind $rest
  }

  set inst [$driver getInst]
  set master [$inst getMaster]
  set input_net [[$inst findITerm A] getNet]
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      set sum_x [expr {$sum_x + [lindex $load 0]}]
      set sum_y [expr {$sum_y + [lindex $load 1]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {$front == 0} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set sides_settled [$inst getName] 1
      incr sides_moved
      set front [llength $group]
      continue
    }
    set copy [add_buffer "tree_side_[incr sides_copies]" $master $x $y $input_net]
    dict set sides_settled [$copy getName] 1
    set output [[$copy findITerm Y] getNet]
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
  }
}
detailed_placement
puts "cts: $sides_moved clock buffers moved and $sides_copies copied to the far side of a macro"
