# ============================================================================
# shift_hold.tcl : hold repair in scan shift mode
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl

# The tree stage repairs hold in the functional mode. In shift mode the
# tester clock reaches every domain, so the synchronizers' first stages,
# which are left out of the chains, see hold paths from the other domain's
# tree. They are repaired here from the shift constraints.
set ::clock_tree_built 1
read_physical
load_checkpoint_corners $out_dir/cts.odb $::env(SDC_SHIFT)

# Buffers left driving nothing when the chains were stitched again.
set block [ord::get_db_block]
set swept 1
set unloaded_buffers 0
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr unloaded_buffers
    set swept 1
  }
}
puts "shift_hold: $unloaded_buffers unloaded buffers removed"
apply_dont_use
allow_hold_buffers
estimate_parasitics -placement

# Shift paths between the trees of different domains can lose more hold
# from here to the routed database than function paths (P13: an RX FIFO
# read lost 16.5 ps and ended at -1.5 ps at FF), so they are repaired to a
# larger margin.
# A scan input's path is timed against the register that the constraints
# take as the clock's mean arrival, and both that register's arrival and
# the wire to the chain's first flop change from here to the routed
# database: P15's path from scan_in[0] (66 um to its first flop) had the
# margin of 30 ps here and missed by 0.5 ps at sign-off. The scan inputs
# are therefore repaired as if their data came earlier by
# SCAN_IN_HOLD_EXTRA_PS.
set_input_delay {*}[at_mean_arrival scan_clk] -min -$::env(SCAN_IN_HOLD_EXTRA_PS) \
  [get_ports {scan_in[*]}]

report_worst_slack -min -digits 1
set ::env(HOLD_MARGIN_PS) $::env(SHIFT_HOLD_MARGIN_PS)

# ----------------------------------------------------------------------------
# link lanes
# ----------------------------------------------------------------------------

# The link lanes are quiet in shift, but they keep a hold check against the
# tester clock, which the repair met with delay cells on some lanes only
# (P16: 16 of 21, a lane spread of 144.8 ps at SS in function). Every lane
# takes the same delay cells instead, one more on all lanes until each
# meets the margin, so that the repair leaves them alone.
if {$level eq "qrr_chan"} {
  set lane_ports [get_ports {rx_data[*] rx_frame}]
  set lane_tails {}
  foreach port $lane_ports {
    set net [[$block findBTerm [get_name $port]] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    lappend lane_tails $net
  }

  set lane_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
  set lane_cells 0
  for {set stage 0} {1} {incr stage} {
    estimate_parasitics -placement
    set lane_worst 1e9
    foreach port $lane_ports {
      foreach path [find_timing_paths -path_delay min -from $port] {
        set lane_worst [expr {min($lane_worst, [get_property $path slack])}]
      }
    }
    puts [format "shift_hold: %d delay cells on every lane, worst lane hold %.1f ps" $stage $lane_worst]
    if {$lane_worst >= $::env(HOLD_MARGIN_PS) + 5} {
      break
    }
    if {$stage == 4} {
      utl::error FLW 31 "shift_hold: the link lanes miss hold with four delay cells each"
    }

    set next_tails {}
    set lane 0
    foreach net $lane_tails {
      if {[$net getFirstOutput] ne "NULL"} {
        lassign [[[$net getFirstOutput] getInst] getLocation] x y
      } else {
        set box [[lindex [$net getBTerms] 0] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      set name lane_delay_${lane}_$stage
      set inst [odb::dbInst_create $block $lane_master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${name}_out]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $output
        }
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      lappend next_tails $output
      incr lane
      incr lane_cells
    }
    set lane_tails $next_tails
    detailed_placement
  }
  puts "shift_hold: $lane_cells lane delay cells"
}

repair_hold 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $out_dir/cts.odb
