# ============================================================================
# pull_in.tcl : core_clk latency that no path needs, taken out of the routed
# top after its ECO rounds
# ============================================================================

# Two delay chains stand at the root of the top's core_clk tree. The tree
# stage delays the top's register tree behind trunk_root (register_delay_N,
# flow/trunk.tcl) until the top's registers meet the partitions' registers
# on placement parasitics. The global route stage's balance
# (flow/tree_balance.tcl) then delays every early branch to its node's
# latest, which moved the top's registers about 100 ps later (T43), and
# matches the partitions to them again by a chain ahead of trunk_top
# (trunk_balance_N). Each chain is shared by every sink on its side, so the
# two together only delay every core_clk sink of both levels by about the
# same amount: T43's registers stood 810.2 ps after the pin at the latest,
# against 647.8 ps on T36. Both chains are taken out here, which moves the
# top's registers and the partitions' ports earlier by their own chain's
# delay and leaves each level's paths as they were.
#
# The ECO's clock delays (flow/skew.tcl) then make the latest sinks. A sink
# group whose latest clock pin stands over PULL_IN_LIMIT_PS after the pin
# loses the last buffers of its delay chain, one at a time, while the setup
# slack of its inputs keeps PULL_IN_SETUP_FLOOR_PS.
#
# Output ports are timed against the mean clock arrival of the registers.
# The flat hierarchy takes that mean over the partitions' registers too,
# which stand earlier than the top's, so an output port whose slack at the
# top is under PULL_IN_OUTPUT_MARGIN_PS has the cells of its worst path
# swapped to the SLVT flavour of their masters (same footprint and pins),
# where the hold slack through them at the fast corner keeps HOLD_MARGIN_PS.
#
# A port register that stands late against the mean has its clock driver
# swapped to SLVT, for the port register skew, and each link clock's port
# buffer is swapped to the RVT flavour of its master, for the flat shift
# hold of the partitions' RX FIFO paths (below).
#
# The step reads the database of the last ECO round with the parasitics and
# global routes of an extraction session (flow/eco.tcl, ECO_STEP=extract),
# routes the changed nets again and writes $ECO_OUTPUT.odb; an ECO round on
# that database follows (flow/flow.mk).

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/clock_procs.tcl

set ::clock_tree_built 1
read_physical
set pull_input  $::env(ECO_INPUT)
set pull_output $::env(ECO_OUTPUT)
read_timing_corners
read_db $out_dir/$pull_input.odb
set_wire_models
read_spef -corner SS $out_dir/${pull_output}_before.spef
read_spef -corner FF $out_dir/${pull_output}_before.spef
read_sdc $::env(SDC_FUNC)
apply_dont_use
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
grt::read_segments $out_dir/${pull_output}_routes.txt
global_route -start_incremental -allow_congestion

set pull_limit   $::env(PULL_IN_LIMIT_PS)
set pull_floor   $::env(PULL_IN_SETUP_FLOOR_PS)
set pull_margin  $::env(PULL_IN_OUTPUT_MARGIN_PS)
set pull_removed {}

# A buffer is taken out: its loads move to its input net, and that net is
# routed again.
proc pull_remove {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {[llength [$out_net getBTerms]]} {
    utl::error FLW 30 "pull_in: [$inst getName] drives a port"
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  lappend ::pull_removed [$inst getName]
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  foreach iterm $loads {
    $iterm connect $in_net
  }
  if {[$in_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$in_net getWire]
  }
}

# The single load of a net, or "" when it has none or several.
proc pull_single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 1} {
    return ""
  }
  return [lindex $loads 0]
}

# ----------------------------------------------------------------------------
# the chains at the root
# ----------------------------------------------------------------------------

# The register tree's chain: register_delay_N from trunk_root on, each the
# single load of the net before it.
set pull_top_chain {}
set inst [$block findInst trunk_root]
if {$inst eq "NULL"} {
  utl::error FLW 31 "pull_in: no trunk_root"
}
while {1} {
  set next [pull_single_load [[$inst findITerm Y] getNet]]
  if {$next eq "" || ![regexp {^register_delay_[0-9]+$} [$next getName]]} {
    break
  }
  lappend pull_top_chain $next
  set inst $next
}

# The trunk's chain: trunk_balance_N (and trunk_delay_N) ahead of trunk_top.
set pull_trunk_chain {}
set trunk_top [$block findInst trunk_top]
if {$trunk_top eq "NULL"} {
  utl::error FLW 32 "pull_in: no trunk_top"
}
set inst $trunk_top
while {1} {
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    break
  }
  set previous [$driver getInst]
  if {![regexp {^trunk_(balance|delay)_[0-9]+$} [$previous getName]]
      || [pull_single_load [[$previous findITerm Y] getNet]] ne $inst} {
    break
  }
  set pull_trunk_chain [linsert $pull_trunk_chain 0 $previous]
  set inst $previous
}

set register_pins [get_pins -of_objects [concat [get_cells -filter "ref_name =~ SDF*"] \
  [get_cells -filter "ref_name =~ DFF*"]] -filter "lib_pin_name == CLK"]
set partition_pins [get_pins u_chan*/core_clk]
set values [lmap pin $register_pins {get_property $pin arrival_max_rise}]
set ports [lmap pin $partition_pins {get_property $pin arrival_max_rise}]
puts [format "pull_in: before, top registers %.1f to %.1f ps (mean %.1f), partition ports %.1f to %.1f ps, setup %.1f ps" \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
  [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] [sta::worst_slack -max]]

# Every figure below is read once, on the extracted parasitics of the ECO's
# database, and the edits are planned from it: a net that an edit changes
# has no extracted parasitics left, so timing read after an edit is not
# sign-off's. The routed result is read by the ECO round that follows.
# The slow corner's delay of a chain is its late arrival's, the fast
# corner's its early arrival's.
proc pull_chain_delay {chain side} {
  if {![llength $chain]} {
    return 0.0
  }
  set end [get_pins [[lindex $chain end] getName]/Y]
  set start [get_pins [[lindex $chain 0] getName]/A]
  return [expr {[get_property $end arrival_${side}_rise] - [get_property $start arrival_${side}_rise]}]
}
set top_delay [pull_chain_delay $pull_top_chain max]
set top_fast  [pull_chain_delay $pull_top_chain min]
set trunk_delay [pull_chain_delay $pull_trunk_chain max]
puts [format "pull_in: register tree chain %d buffers, %.1f ps (fast corner %.1f ps); trunk chain %d buffers, %.1f ps" \
  [llength $pull_top_chain] $top_delay $top_fast [llength $pull_trunk_chain] $trunk_delay]

# ----------------------------------------------------------------------------
# the ECO's clock delays over the limit
# ----------------------------------------------------------------------------

proc pull_is_tree_cell {master} {
  return [regexp {^(BUF|INV|ICG|HB)} $master]
}

# Register and memory instances below a clock net.
proc pull_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|fake)} $master]} {
      lappend found $inst
    } elseif {[pull_is_tree_cell $master] && ([[$iterm getMTerm] getName] in {A CLK})} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend found {*}[pull_sinks [$pin getNet]]
        }
      }
    }
  }
  return $found
}

# The latest clock arrival over the sinks' clock pins, and the worst setup
# slack over their other inputs.
proc pull_sink_figures {sinks} {
  set latest 0.0
  set worst 1e9
  foreach inst $sinks {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$iterm getNet] eq "NULL" || [$mterm getIoType] ne "INPUT"
          || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [get_pins [$inst getName]/[$mterm getName]]
      if {[get_property $pin is_clock]} {
        set value [get_property $pin arrival_max_rise]
        if {[string is double -strict $value] && $value > $latest} {
          set latest $value
        }
      } else {
        set value [get_property $pin slack_max]
        if {[string is double -strict $value] && $value < $worst} {
          set worst $value
        }
      }
    }
  }
  return [list $latest $worst]
}

# Chain ends: skew buffers whose output feeds no other skew buffer.
set pull_ends {}
foreach inst [$block getInsts] {
  if {![string match skew_* [$inst getName]]} {
    continue
  }
  set end 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [string match skew_* [[$iterm getInst] getName]]} {
      set end 0
    }
  }
  if {$end} {
    lappend pull_ends $inst
  }
}

# Each group's sinks move earlier with the register tree's chain, and then
# by the delay of each buffer taken from its own chain, the last one first.
set pull_trims {}
foreach end $pull_ends {
  set sinks [pull_sinks [[$end findITerm Y] getNet]]
  lassign [pull_sink_figures $sinks] latest setup
  set latest [expr {$latest - $top_delay}]
  set name [$end getName]
  set count 0
  while {$latest > $pull_limit && [string match skew_* [$end getName]]} {
    set stage [expr {[get_property [get_pins [$end getName]/Y] arrival_max_rise]
                     - [get_property [get_pins [$end getName]/A] arrival_max_rise]}]
    if {$setup - $stage < $pull_floor} {
      puts [format "pull_in: %s kept, inputs' setup %.1f ps, stage %.1f ps" [$end getName] $setup $stage]
      break
    }
    lappend pull_trims $end
    incr count
    set latest [expr {$latest - $stage}]
    set setup [expr {$setup - $stage}]
    set driver [[[$end findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set end [$driver getInst]
  }
  if {$count} {
    puts [format "pull_in: %d delay buffers out of the chain ending %s (%d sinks), latest about %.1f ps, inputs' setup about %.1f ps" \
      $count $name [llength $sinks] $latest $setup]
  }
}

# ----------------------------------------------------------------------------
# output ports
# ----------------------------------------------------------------------------

# Hold through an output path's cells is read against the readout
# neighbour's fixed latency, so each such path loses the register tree
# chain's fast corner delay; a cell is swapped where its hold slack keeps
# HOLD_MARGIN_PS after that.
proc pull_faster {master} {
  if {![regexp {^(\S+_ASAP7_75t_)(L|R)$} $master -> stem]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${stem}SL]
  return [expr {$faster eq "NULL" ? "" : $faster}]
}

set pull_swaps {}
foreach port [all_outputs] {
  set paths [find_timing_paths -path_delay max -to $port -group_path_count 1]
  if {![llength $paths]} {
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack] || $slack >= $pull_margin} {
    continue
  }
  set cells {}
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [lsearch -exact $pull_swaps $inst] >= 0} {
      continue
    }
    set faster [pull_faster [[$inst getMaster] getName]]
    set hold [get_property $pin slack_min]
    if {$faster eq "" || ![string is double -strict $hold]
        || $hold - $top_fast < $::env(HOLD_MARGIN_PS)} {
      continue
    }
    lappend pull_swaps $inst $faster
    lappend cells "[$inst getName] ([[$inst getMaster] getName], hold [format %.1f $hold] ps)"
  }
  puts [format "pull_in: output %s setup %.1f ps, %d cells to SLVT: %s" \
    [get_full_name $port] $slack [llength $cells] [join $cells ", "]]
}

# ----------------------------------------------------------------------------
# late port registers
# ----------------------------------------------------------------------------

# Sign-off holds each port register's clock within 50 ps of the mean
# arrival of the top's registers (port register skew). On T43 the readout
# stream's in_ready_reg and out_valid_reg stood 49.6 and 49.4 ps after it,
# below one leaf split of a branch whose wire runs round an SRAM, and on the
# trial of this step, with the chains out, 52.8 ps. A port register more
# than PULL_IN_PORT_LATE_PS after the mean, read here on the late arrivals,
# has the buffer that drives its clock pin swapped to the SLVT flavour of
# its master (same footprint and pins; 7.4 ps earlier on that trial).
set pull_port_cells {}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
  lappend pull_port_cells $cell
}
# The scan enable, free in this session, reaches every scan flop and is no
# port path of the function mode.
set pull_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne "scan_en"} {
    lappend pull_inputs $port
  }
}
foreach cell [get_fanout -from $pull_inputs -endpoints_only -only_cells -flat] {
  lappend pull_port_cells $cell
}
set values [lmap pin $register_pins {get_property $pin arrival_max_rise}]
set pull_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
set pull_late_drivers {}
set pull_port_count 0
foreach cell [lsort -unique $pull_port_cells] {
  if {![string match {[SD]DF*} [get_property $cell ref_name]]} {
    continue
  }
  incr pull_port_count
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set late [expr {[get_property $pin arrival_max_rise] - $pull_mean}]
  if {$late <= $::env(PULL_IN_PORT_LATE_PS)} {
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set faster [pull_faster [[$inst getMaster] getName]]
  puts [format "pull_in: port register %s %.1f ps after the mean, its clock driver %s (%s)" \
    [get_full_name $cell] $late [$inst getName] [[$inst getMaster] getName]]
  if {$faster ne "" && [lsearch -exact $pull_late_drivers $inst] < 0} {
    lappend pull_swaps $inst $faster
    lappend pull_late_drivers $inst
  }
}

puts "pull_in: $pull_port_count port registers, [llength $pull_late_drivers] late clock drivers swapped"

# ----------------------------------------------------------------------------
# link clock port buffers
# ----------------------------------------------------------------------------

# In shift the tester clock reaches every clock port, and each partition's
# RX FIFO paths from its link-side entries to its core-side registers are
# timed from the rx_clk port to the core_clk port (flat timing, an own
# check; shift captures none of those pins). With the trunk's chain out,
# the core_clk port of u_chan2 stood 141 ps too late for them at FF on the
# trial of this step (T36: 140 ps). The link clock's only top cell, its
# port buffer, is swapped to the RVT flavour of its master (same footprint
# and pins), which delays the link clock by about 2.4 ps at FF and 7.5 ps
# at SS (on the trial, RX insertion 186.4 to 197.1 ps against 200 ps, and
# shift hold -141 to -139 ps).
set pull_link_swaps {}
foreach link {0 1 2 3} {
  set inst [$block findInst port_buffer_rx${link}_clk]
  if {$inst eq "NULL"} {
    utl::error FLW 34 "pull_in: no port_buffer_rx${link}_clk"
  }
  if {[regexp {^(\S+_ASAP7_75t_)(L|SL)$} [[$inst getMaster] getName] -> stem]} {
    lappend pull_swaps $inst [[ord::get_db] findMaster ${stem}R]
    lappend pull_link_swaps [$inst getName]
  }
}
puts "pull_in: link clock port buffers to RVT: [join $pull_link_swaps { }]"

# ----------------------------------------------------------------------------
# edits
# ----------------------------------------------------------------------------

foreach inst [concat $pull_top_chain $pull_trunk_chain $pull_trims] {
  pull_remove $inst
}
foreach {inst master} $pull_swaps {
  $inst swapMaster $master
}
puts "pull_in: [llength $pull_removed] buffers removed: [join $pull_removed { }]"
puts "pull_in: [expr {[llength $pull_swaps] / 2}] cells swapped"

# ----------------------------------------------------------------------------
# routing
# ----------------------------------------------------------------------------

global_route -end_incremental -allow_congestion \
  -congestion_report_file $out_dir/${pull_output}_congestion.rpt

# The removed buffers' sites are filled as at global routing.
set fillers {}
foreach vt $::env(VT_FLAVOURS) {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "pull_in: $unrouted nets to route again"

# A DRT-1231 (a pin without an access point in its worker's box) stops
# the pass; that pin's net is then routed again from its guides, as in the
# ECO rounds (flow/eco.tcl), at most five passes in all.
set last_iteration [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
for {set pass 1} {1} {incr pass} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $out_dir/${pull_output}_drc.rpt -droute_end_iter $last_iteration -verbose 1
  } message options]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {![llength $pins] || $pass == 5} {
    return -options $options $message
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
    set net [$iterm getNet]
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 33 "pull_in: DRT-1231 on $pin, whose net [$net getName] has no wire left to remove"
    }
    odb::dbWire_destroy [$net getWire]
    puts "pull_in: pass $pass stopped with DRT-1231 on $pin, net [$net getName] routed again"
  }
}
puts "pull_in: routed, $pass routing passes, [drt::detailed_route_num_drvs] violations"

check_placement -verbose
write_db $out_dir/$pull_output.odb
