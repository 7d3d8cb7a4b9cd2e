# ============================================================================
# rx_tree.tcl : shallow clock tree of the link domain
# ============================================================================

# The tree builder hangs the RX FIFO's 16 clock gates on a macro tree three
# buffers deep, gives each gate a tree two buffers deep, and then delays
# the ungated registers by four buffers to match. In P18 that put the
# capture flops 212 ps after the rx_clk port (170 ps planned), and the
# seven stages gave 38.9 ps between the rising edge at the rise flops and
# the falling edge at the fall flops (30 ps planned).
#
# Here the gates and the root of the ungated tree are fed from one buffer
# beside them, each gate drives the leaves of its own tree directly and is
# upsized for that load, and the buffers and dummy loads left without sinks
# are removed.

set rx_block [ord::get_db_block]
set rx_root_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc rx_output {inst} {
  foreach pin {Y GCLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc rx_is_dummy {iterm} {
  set output [rx_output [$iterm getInst]]
  return [expr {$output ne "NULL" && [$output getNet] eq "NULL"}]
}

proc rx_kind {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  if {[rx_is_dummy $iterm]} {
    return dummy
  } elseif {[regexp {^BUF} $master]} {
    return buffer
  } elseif {[regexp {^ICG} $master]} {
    return gate
  }
  return sink
}

proc rx_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Buffers, gate clock pins and sink count of the tree below a buffer,
# stopping at the gates.
proc rx_subtree {inst} {
  set buffers [list $inst]
  set gates {}
  set sinks 0
  set pending [list [[rx_output $inst] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [rx_loads $net] {
      switch [rx_kind $iterm] {
        buffer {
          set load [$iterm getInst]
          lappend buffers $load
          lappend pending [[rx_output $load] getNet]
        }
        gate {
          lappend gates $iterm
        }
        sink {
          incr sinks
        }
      }
    }
  }
  return [list $buffers $gates $sinks]
}

# Buffers with their output nets and the dummy loads on those nets, each
# after the buffers that it drives.
proc rx_remove {buffers} {
  set removed 0
  foreach inst $buffers {
    set net [[rx_output $inst] getNet]
    if {$net ne "NULL"} {
      foreach iterm [rx_loads $net] {
        if {[rx_kind $iterm] ne "dummy"} {
          utl::error FLW 31 "rx_tree: [$inst getName] still drives [[$iterm getInst] getName]"
        }
        odb::dbInst_destroy [$iterm getInst]
        incr removed
      }
    }
    foreach iterm [$inst getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  return $removed
}

set rx_port_net [[$rx_block findBTerm rx_clk] getNet]

# ----------------------------------------------------------------------------
# the tree builder's branches at the port
# ----------------------------------------------------------------------------

set rx_gates {}
set rx_dead {}
set rx_register_root ""
foreach iterm [rx_loads $rx_port_net] {
  if {[rx_kind $iterm] ne "buffer"} {
    utl::error FLW 32 "rx_tree: the rx_clk port drives [[$iterm getInst] getName], not a tree buffer"
  }
  lassign [rx_subtree [$iterm getInst]] buffers gates sinks
  if {[llength $gates] && $sinks == 0} {
    set rx_gates [concat $rx_gates $gates]
    set rx_dead [concat $rx_dead $buffers]
  } elseif {[llength $gates] == 0 && $sinks > 0 && $rx_register_root eq ""} {
    # The root of the ungated tree is the first buffer below the delay
    # chain that drives more than one load.
    set inst [$iterm getInst]
    while {1} {
      set loads {}
      foreach load [rx_loads [[rx_output $inst] getNet]] {
        if {[rx_kind $load] ne "dummy"} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1 || [rx_kind [lindex $loads 0]] ne "buffer"} {
        break
      }
      lappend rx_dead $inst
      set inst [[lindex $loads 0] getInst]
    }
    set rx_register_root $inst
  } else {
    utl::error FLW 33 "rx_tree: branch [[$iterm getInst] getName] holds [llength $gates] gates and $sinks sinks"
  }
}
if {$rx_register_root eq "" || ![llength $rx_gates]} {
  utl::error FLW 34 "rx_tree: expected gated and ungated branches at the rx_clk port"
}

# ----------------------------------------------------------------------------
# one root buffer for the gates and the ungated tree
# ----------------------------------------------------------------------------

# A buffer of its own for the ungated tree took its registers 35 ps
# earlier than this, and the domain's skew to 84 ps (limit 80 ps), since
# the gated branches keep the clock gate and a leaf stage more.
set rx_pins [concat $rx_gates [list [$rx_register_root findITerm A]]]
set sum_x 0
set sum_y 0
foreach iterm $rx_pins {
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set rx_root [odb::dbInst_create $rx_block $rx_root_cell rx_clock_root]
$rx_root setLocation [expr {$sum_x / [llength $rx_pins]}] [expr {$sum_y / [llength $rx_pins]}]
$rx_root setPlacementStatus PLACED
set rx_root_net [odb::dbNet_create $rx_block rx_clock_root_out]
$rx_root_net setSigType CLOCK
foreach iterm $rx_pins {
  $iterm disconnect
  $iterm connect $rx_root_net
}
foreach iterm [rx_loads $rx_port_net] {
  $iterm disconnect
}
[$rx_root findITerm A] connect $rx_port_net
[$rx_root findITerm Y] connect $rx_root_net
set rx_removed [rx_remove [lreverse $rx_dead]]

# ----------------------------------------------------------------------------
# gates onto their leaves
# ----------------------------------------------------------------------------

# A gate whose output drives one buffer, which fans out to the leaves,
# takes the leaves itself. The gate's output then spans the whole FIFO
# (48 um in P18), so it is upsized.
set rx_collapsed 0
foreach gate_pin $rx_gates {
  set gate [$gate_pin getInst]
  set gate_net [[rx_output $gate] getNet]
  set heads {}
  foreach iterm [rx_loads $gate_net] {
    if {[rx_kind $iterm] eq "dummy"} {
      odb::dbInst_destroy [$iterm getInst]
      incr rx_removed
    } else {
      lappend heads $iterm
    }
  }
  if {[llength $heads] == 1 && [rx_kind [lindex $heads 0]] eq "buffer"} {
    set head [[lindex $heads 0] getInst]
    foreach iterm [rx_loads [[rx_output $head] getNet]] {
      if {[rx_kind $iterm] ne "dummy"} {
        $iterm disconnect
        $iterm connect $gate_net
      }
    }
    set rx_removed [expr {$rx_removed + [rx_remove [list $head]]}]
    incr rx_collapsed
  }
  if {[regexp {^ICGx[0-9p]+_ASAP7_75t_(R|L|SL)$} [[$gate getMaster] getName] -> vt]} {
    set master [[ord::get_db] findMaster ICGx4_ASAP7_75t_$vt]
    if {$master eq "NULL" || ![$gate swapMaster $master]} {
      utl::error FLW 35 "rx_tree: could not upsize [$gate getName]"
    }
  }
}

puts [format "cts: rx_clk tree on %s, %d gates (%d onto their leaves), ungated tree from %s, %d cells removed" \
  [$rx_root getName] [llength $rx_gates] $rx_collapsed [$rx_register_root getName] $rx_removed]
