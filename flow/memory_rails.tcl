# ============================================================================
# memory_rails.tcl : memory clock buffers onto separate supply rails
# ============================================================================

# The tree stage places each memory clock buffer at its macro's clock pin,
# which puts two of them at the first site beside a register file, in
# rows that share one VDD rail and reach the nearest M5 strap over 4 um of
# that rail. P22 read 1.07% of static drop there (memory_clock_6 and 7,
# 14 uW each). With one of the two moved two rows away onto a rail of its
# own, the same database read 0.66%.

proc vdd_rail {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "VDD"} {
      set box [$iterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  return ""
}

proc site_free {block inst x y} {
  set master [$inst getMaster]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set in_row 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && $x >= [$box xMin] && $x1 <= [$box xMax]} {
      set in_row 1
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] isFiller]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
      return 0
    }
  }
  return 1
}

# Returns {name x y} for each buffer to be moved.
proc memory_rail_moves {block} {
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match memory_clock_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  set moves {}
  set rails {}
  foreach inst $buffers {
    lappend rails [vdd_rail $inst]
  }
  for {set i 0} {$i < [llength $buffers]} {incr i} {
    set inst [lindex $buffers $i]
    set box [$inst getBBox]
    for {set j 0} {$j < $i} {incr j} {
      set other [lindex $buffers $j]
      set other_box [$other getBBox]
      if {[lindex $rails $i] != [lindex $rails $j]
          || abs([$box xMin] - [$other_box xMin]) > 2000} {
        continue
      }
      # two rows keep the orientation, so the buffer keeps its pin side
      set height [[$inst getMaster] getHeight]
      set step [expr {[lindex $rails $i] > [$box yMin] ? -2 * $height : 2 * $height}]
      set placed 0
      foreach rows {1 2 3} {
        set y [expr {[$box yMin] + $rows * $step}]
        set rail [expr {[lindex $rails $i] + $rows * $step}]
        if {$rail in $rails} {
          continue
        }
        if {[site_free $block $inst [$box xMin] $y]} {
          lappend moves [list [$inst getName] [$box xMin] $y]
          lset rails $i $rail
          set placed 1
          break
        }
      }
      if {!$placed} {
        puts "memory rails: no free site for [$inst getName] off the rail of [$other getName]"
      }
      break
    }
  }
  return $moves
}
