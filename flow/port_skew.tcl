# ============================================================================
# port_skew.tcl : port registers clocked near the mean arrival, on the
#                 routed database
# ============================================================================

# The ports' budgets count from the clock's mean arrival at the registers,
# and the requirements hold the registers on port paths within 5% of the
# period of that mean (run T32: eight status and readout state registers of
# the batch control and readout, on the four earliest leaves of the
# register tree, 74 to 79 ps before the mean at SS). An early register is
# given a clock of its own: a chain of buffers from its leaf net, placed
# among the registers that it clocks, one more buffer at a time until the
# register's arrival is within the margin of the mean. Registers within
# PORT_SKEW_GROUP_UM of each other on one leaf net share the chain. A late
# register is reported, not mended: the tree has no later point to move it
# from, and none was late on T32.
#
# Arrivals are the late arrivals of this session at the slow corner, for
# the register clock pins and their mean alike, over every flop of the
# block (clock gates and macros are not registers here). The session's
# late arrivals include the 5% late derate, so the offsets are read against
# the bar scaled by the same factor.

set port_block   [ord::get_db_block]
set port_master  [[ord::get_db] findMaster $::env(PORT_SKEW_BUFFER)]
set port_bar     [expr {0.05 * [get_property [get_clocks core_clk] period] * 1.05}]
set port_margin  $::env(PORT_SKEW_MARGIN_PS)
set port_group   [expr {int($::env(PORT_SKEW_GROUP_UM) * [$port_block getDbUnitsPerMicron])}]
set port_steps   4
if {$port_master eq "NULL"} {
  utl::error FLW 21 "port_skew: no master $::env(PORT_SKEW_BUFFER)"
}

proc port_is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc port_arrival {inst} {
  set value [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {![string is double -strict $value]} {
    utl::error FLW 22 "port_skew: no clock arrival at [$inst getName]/CLK"
  }
  return $value
}

# mean over every flop's clock pin that the clock reaches
proc port_mean {} {
  set sum 0.0
  set count 0
  foreach inst [$::port_block getInsts] {
    if {![port_is_flop $inst]} {
      continue
    }
    set value [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {[string is double -strict $value]} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 23 "port_skew: no register clock arrival"
  }
  return [expr {$sum / $count}]
}

# port registers as skew.tcl finds them: the scan, reset and clock ports
# are left out, since their cones reach every register
set port_cells {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} {
    lappend port_cells {*}[get_fanin -to $port -startpoints_only -only_cells -flat]
  }
}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {![string match scan_* $name] && ![string match *rst_n $name] && ![string match *clk $name]} {
    lappend port_cells {*}[get_fanout -from $port -endpoints_only -only_cells -flat]
  }
}
set port_registers [dict create]
foreach cell $port_cells {
  # a port that reaches a port directly gives the top cell, which has no
  # instance in the block
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && [port_is_flop $inst]} {
    dict set port_registers [$inst getName] $inst
  }
}

set port_mean_ps [port_mean]
set port_early {}
set port_late 0
foreach {name inst} $port_registers {
  set offset [expr {[port_arrival $inst] - $port_mean_ps}]
  if {$offset < -($port_bar - $port_margin)} {
    lappend port_early $inst
  } elseif {$offset > $port_bar - $port_margin} {
    incr port_late
    puts [format "port_skew: late register %s, %+.1f ps from the mean, left alone" $name $offset]
  }
}
puts [format "port_skew: %d port registers, mean arrival %.1f ps, bar %.1f ps, margin %.1f ps, %d early, %d late" \
  [dict size $port_registers] $port_mean_ps $port_bar $port_margin [llength $port_early] $port_late]

# groups: early registers within the grouping distance of the group's
# first register, on one leaf net, or on leaves of the ungated register
# tree (clknet_leaf_*_core_clk_regs), which carry the same clock; the chain
# is fed from the first register's leaf net
proc port_tree {net} {
  set name [$net getName]
  return [expr {[string match clknet_leaf_*_core_clk_regs $name] ? "regs" : $name}]
}
set port_groups {}
foreach inst $port_early {
  set net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set placed 0
  for {set index 0} {$index < [llength $port_groups]} {incr index} {
    lassign [lindex $port_groups $index] group_net group_x group_y members
    if {[port_tree $group_net] eq [port_tree $net] && abs($group_x - $x) <= $port_group && abs($group_y - $y) <= $port_group} {
      lappend members $inst
      lset port_groups $index [list $group_net $group_x $group_y $members]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend port_groups [list $net $x $y [list $inst]]
  }
}

set port_index 0
set port_buffers 0
foreach group $port_groups {
  lassign $group source_net - - members
  set x 0
  set y 0
  foreach inst $members {
    set box [[$inst findITerm CLK] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $members]}]
  set y [expr {$y / [llength $members]}]

  # Each step puts one more buffer between the net that clocks the group
  # and its registers: leaf net -> first buffer -> ... -> registers.
  set feed $source_net
  for {set step 1} {$step <= $port_steps} {incr step} {
    set worst 1e9
    foreach inst $members {
      set worst [expr {min($worst, [port_arrival $inst] - $port_mean_ps)}]
    }
    if {$worst >= -($port_bar - $port_margin)} {
      break
    }
    while {[$port_block findInst port_clock_$port_index] ne "NULL"
           || [$port_block findNet port_clock_net_$port_index] ne "NULL"} {
      incr port_index
    }
    set buffer [odb::dbInst_create $port_block $port_master port_clock_$port_index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $port_block port_clock_net_$port_index]
    $net setSigType CLOCK
    foreach inst $members {
      set clock [$inst findITerm CLK]
      $clock disconnect
      $clock connect $net
    }
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set feed $net
    incr port_buffers
    puts [format "port_skew: step %d, %d registers at %.1f ps from the mean, buffer %s" \
      $step [llength $members] $worst [$buffer getName]]
  }
  set worst 1e9
  foreach inst $members {
    set worst [expr {min($worst, [port_arrival $inst] - $port_mean_ps)}]
  }
  puts [format "port_skew: group of %d on %s now %.1f ps from the mean" [llength $members] [$source_net getName] $worst]
}
puts "port_skew: $port_buffers buffers ahead of [llength $port_groups] register groups"
