# ============================================================================
# cts.tcl : clock trees, then timing repair on propagated clocks
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/report.tcl

read_physical
load_checkpoint_corners $out_dir/place.odb $::env(SDC_FUNC)
apply_dont_use
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# memory clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocked SRAMs
# up to 150 ps before the flops that talk to them. Their clock pins are
# taken off the net here and hung on the register tree afterwards.
set memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match fake* [$master getName]]} {
    continue
  }
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend memory_clock_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $memory_clock_pins] memory clock pins held off the tree"

# The partitions get a trunk of their own after the register tree is
# built, so their clock ports are held off the tree as well.
set partition_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qrr_chan"} {
    continue
  }
  set iterm [$inst findITerm core_clk]
  lappend partition_clock_pins $iterm
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# trees
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is less than half of
# the platform's default clock wire.
set_wire_rc -clock -layer M5

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# memory clock pins onto the register tree
# ----------------------------------------------------------------------------

# Each pin joins the clock net of the sink nearest to it, a flop or a clock
# gate, so that the memory is clocked with the registers on both sides of
# it. Most registers around a memory sit behind a clock gate, whose input
# net is then the one taken.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
    return 0
  }
  return [expr {[$master isSequential] || [string match ICG* [$master getName]]}]
}

proc leaf_nets_of {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_sink $iterm]} {
        set has_sink 1
      } elseif {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]] || [string match BUF* [$master getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaf_cache [dict create]
foreach entry $memory_clock_pins {
  lassign $entry iterm root_net
  set root_name [$root_net getName]
  if {![dict exists $leaf_cache $root_name]} {
    dict set leaf_cache $root_name [leaf_nets_of $root_net]
  }
  lassign [pin_center $iterm] px py
  set best ""
  set best_distance 1e18
  foreach net [dict get $leaf_cache $root_name] {
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal] || ![is_clock_sink $sink]} {
        continue
      }
      lassign [pin_center $sink] sx sy
      set distance [expr {abs($sx - $px) + abs($sy - $py)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  if {$best eq ""} {
    puts "cts: no leaf net for [[$iterm getInst] getName]/[[$iterm getMTerm] getName], left on $root_name"
    $iterm connect $root_net
    continue
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its nearest sink" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}

# ----------------------------------------------------------------------------
# partition trunk
# ----------------------------------------------------------------------------

if {[llength $partition_clock_pins]} {
  source $::env(FLOW_DIR)/trunk.tcl
}

# ----------------------------------------------------------------------------
# constraints on the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, so the SDC
# is read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

report_clock_skew > $out_dir/cts_skew_before.rpt

# ----------------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------------

repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -max_passes 8
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 30

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
write_reports cts

write_db $out_dir/cts.odb
