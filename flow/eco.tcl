# ============================================================================
# eco.tcl : timing repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/report.tcl

set ::clock_tree_built 1
read_physical
# A round reads the routed database or the last round's, and names its
# files after its output.
set eco_input  [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "route"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
# A round named in ECO_SHIFT_ROUNDS mends shift-mode hold only, on the
# shift constraints: the functional ones time the scan inputs against
# another reference register, so their repair does not see those misses
# (the partition after the RX FIFO change: -0.5 ps at scan_in[0] in shift
# at FF, +12.4 ps in function).
set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_shift [expr {[info exists ::env(ECO_SHIFT_ROUNDS)] && $eco_round in $::env(ECO_SHIFT_ROUNDS)}]
# A round named in ECO_VT_ROUNDS mends setup by threshold voltage swaps
# alone, which keep every wire, and hold as in the other rounds. Without
# hold buffers it writes the swapped database without routing (below).
# Each routed round moved the top's slack by more than it gained (a third
# full round on T27: +0.9 ps in its session, -47.7 ps routed), while this
# session, on the extracted parasitics of the database that it reads,
# reads sign-off's slack to the picosecond (T28: -25.5 ps setup, -5.1 ps
# hold).
set eco_vt [expr {[info exists ::env(ECO_VT_ROUNDS)] && $eco_round in $::env(ECO_VT_ROUNDS)}]
# A round named in ECO_PORT_ROUNDS clocks early port registers later
# (flow/port_skew.tcl), and one named in ECO_FLOP_VT_ROUNDS swaps the
# threshold voltage of flops that launch setup misses (below).
set eco_port [expr {[info exists ::env(ECO_PORT_ROUNDS)] && $eco_round in $::env(ECO_PORT_ROUNDS)}]
set eco_flop_vt [expr {[info exists ::env(ECO_FLOP_VT_ROUNDS)] && $eco_round in $::env(ECO_FLOP_VT_ROUNDS)}]
# A round named in ECO_FIFO_HOLD_ROUNDS mends the shift hold of the RX
# FIFO's read registers (flow/fifo_read_hold.tcl).
set eco_fifo_hold [expr {[info exists ::env(ECO_FIFO_HOLD_ROUNDS)] && $eco_round in $::env(ECO_FIFO_HOLD_ROUNDS)}]
# A round named in ECO_MEMORY_RAIL_ROUNDS moves memory clock buffers that
# share a supply rail apart (flow/memory_rails.tcl).
set eco_rails [expr {[info exists ::env(ECO_MEMORY_RAIL_ROUNDS)] && $eco_round in $::env(ECO_MEMORY_RAIL_ROUNDS)}]
# The repair step reads the extracted parasitics ahead of the constraints,
# as sign-off does, so that the registers that the constraints take as the
# clock's mean arrival (at_mean_arrival) are those of sign-off. Read after
# them, the shift round picked another register and read +22.8 ps of shift
# hold where sign-off read -0.5 ps.
read_timing_corners
read_db $out_dir/$eco_input.odb
set_wire_models
if {$::env(ECO_STEP) ne "extract"} {
  read_spef -corner SS $out_dir/${eco_output}_before.spef
  read_spef -corner FF $out_dir/${eco_output}_before.spef
}
read_sdc [expr {$eco_shift ? $::env(SDC_SHIFT) : $::env(SDC_FUNC)}]
apply_dont_use
# With scan_en held at 1, OpenSTA passes no clock through the clock gates,
# so shift mode would leave every gated register untimed here (sign-off
# times them). The enable is left free in both kinds of round.
unset_case_analysis [get_ports scan_en]

# A shift round mends the scan inputs' paths alone. They are timed against
# the register that sign-off takes as the clock's mean arrival, which can
# differ from the tree stage's, while every other shift path keeps the tree
# stage's margin of 30 ps. Open to all paths, the round put a hold buffer
# on a FIFO read data input that the shift constraints time, and function
# setup there fell to -64.4 ps (P16).
if {$eco_shift} {
  set_false_path -hold -from [all_registers]
  set other_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_in* [get_name $port]]} {
      lappend other_inputs $port
    }
  }
  set_false_path -hold -from $other_inputs
}

# Shift mode times the link chains' scan outputs against the core
# registers, and the functional constraints time them against their link
# clocks only, so the core reference is added for hold here (T25: -4.4 ps
# at scan_out[15] in shift at FF, which no functional repair saw).
if {$level eq "qrr_top" && !$eco_shift} {
  set link_scan_outputs [get_ports {scan_out[3] scan_out[7] scan_out[11] scan_out[15]}]
  set_output_delay {*}[at_mean_arrival core_clk] -min 0 -add_delay $link_scan_outputs
}

# Flops are kept out of repair (SDF* is in DONT_USE_CELLS, for the scan
# swap), so no swap round can make a launching flop faster: T31 and T32
# ended 0.95 ps short at one endpoint whose path was SLVT from the flop's
# output on, launched by an LVT flop. A flop that launches a path short of
# the swap margin is swapped to the SLVT flavour of its master, which has
# the same footprint and pins, where the hold slack of every path that it
# launches, at the fast corner, keeps ECO_FLOP_VT_HOLD_PS.
proc flop_vt_swaps {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  # The misses are read before any swap: a swap updates the timing graph,
  # and path ends found before it are no longer valid (reading one crashed
  # the session).
  set misses {}
  foreach end [find_timing_paths -path_delay max -slack_max 5 -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} {
      continue
    }
    lappend misses [list [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName] \
      [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
  set swapped {}
  set kept 0
  foreach miss $misses {
    lassign $miss name setup endpoint
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $swapped $name] >= 0 || ![regexp {^(SDF|DFF)\S*_ASAP7_75t_(L|R)$} $master]} {
      continue
    }
    regsub {_(L|R)$} $master {_SL} faster
    set faster_master [$db findMaster $faster]
    if {$faster_master eq "NULL"} {
      continue
    }
    set hold 1e9
    foreach launched [find_timing_paths -path_delay min -from [get_cells $name] -group_path_count 1] {
      set hold [get_property $launched slack]
    }
    if {$hold < $::env(ECO_FLOP_VT_HOLD_PS)} {
      puts [format "eco: flop %s kept at %s, launched hold %.1f ps" $name $master $hold]
      incr kept
      continue
    }
    $inst swapMaster $faster_master
    lappend swapped $name
    puts [format "eco: flop %s %s -> %s, setup %.1f ps at %s, launched hold %.1f ps" \
      $name $master $faster $setup $endpoint $hold]
  }
  puts [format "eco: %d flops swapped, %d kept, setup now %.1f ps" [llength $swapped] $kept [sta::worst_slack -max]]
}

# Loads over the slew limit on the extracted parasitics get a buffer of
# their own, placed among them. repair_design times each net on the ECO's
# global route, which for a net that the router drew round its loads is
# shorter than the wire: T33's fourth round read no miss on net8889, whose
# 16 scan enable loads span 33 um and read up to 343 ps at SS once
# extracted (114.8 ps at its driver, a BUFx5), and it was left as it was.
# Only the loads over the limit move; the net's driver keeps the others
# and the new buffer's input.
proc split_slew_loads {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ECO_SLEW_SPLIT_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 24 "eco: no master $::env(ECO_SLEW_SPLIT_BUFFER)"
  }
  set file $::out_dir/$::eco_output.slew.rpt
  report_check_types -max_slew -violators -digits 1 > $file
  set stream [open $file]
  set report [read $stream]
  close $stream
  set loads [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $name]]]
    if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict lappend loads [$net getName] $iterm
  }
  set index 0
  dict for {name iterms} $loads {
    set x 0
    set y 0
    foreach iterm $iterms {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    while {[$block findInst slew_split_$index] ne "NULL" || [$block findNet slew_split_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master slew_split_$index]
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block slew_split_net_$index]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm Y] connect $net
    puts "eco: [llength $iterms] loads of $name over the slew limit moved to [$buffer getName]"
  }
  puts "eco: [dict size $loads] nets split for slew"
}

set block [ord::get_db_block]
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

set start_time [clock seconds]
proc elapsed_minutes {} {
  return [format "%.1f" [expr {([clock seconds] - $::start_time) / 60.0}]]
}

# ----------------------------------------------------------------------------
# extracted parasitics
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own, and this one reads its SPEF.
if {$::env(ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $out_dir/${eco_output}_before.spef

  # The repair session needs a global route of every net, made from the
  # pins as they stand now. global_route skips nets with wires, so the
  # wires are removed here, in this session only.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -allow_congestion
  grt::write_segments $out_dir/${eco_output}_routes.txt
  exit
}

set worst_setup [sta::worst_slack -max]
set worst_hold  [sta::worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]

set rail_moves {}
if {$eco_rails} {
  source $::env(FLOW_DIR)/memory_rails.tcl
  set rail_moves [memory_rail_moves [ord::get_db_block]]
}

# A clean database is passed on as it is, and so is one of a level whose
# ECO is switched off.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]
# A shift round counts hold below its margin as a miss.
# A threshold voltage round also works on setup within its margin.
set hold_floor [expr {$eco_shift ? $::env(ECO_SHIFT_HOLD_MARGIN_PS) : 0}]
set setup_floor [expr {$eco_vt ? 5.0 : 0.0}]
set eco_split [expr {[info exists ::env(ECO_SLEW_SPLIT_ROUNDS)] && $eco_round in $::env(ECO_SLEW_SPLIT_ROUNDS)}]
if {($worst_setup >= $setup_floor && $worst_hold >= $hold_floor && !$eco_port && !$eco_split && !$eco_fifo_hold
     && [llength $rail_moves] == 0) || !$repair} {
  puts "eco: nothing repaired"
  write_db $out_dir/$eco_output.odb
  exit
}

# ----------------------------------------------------------------------------
# global routes
# ----------------------------------------------------------------------------

# On a routed database repair_timing takes detailed routing as its
# parasitics source and builds each net that it buffers from the global
# router's route of that net. A session that reads the routed database holds
# no such routes, and global_route leaves nets with wires alone, so the
# first buffer move stopped with RSZ-0074. The guides stored in the database
# do not serve either. The global router now puts each pin in the gcell of
# the detailed router's access point, which for a pin across a gcell edge is
# not the gcell that its guides reach. The routes made in the extraction
# session are read instead.
grt::read_segments $out_dir/${eco_output}_routes.txt

# Over capacity, the incremental router would remove the wires of every net
# through the crowded gcells, so it is let run over and the detailed router
# settles the rest.
global_route -start_incremental -allow_congestion

# repair_design sets no parasitics source of its own, and without one it
# neither buffers nor sees which nets it changed.
est::set_parasitics_src detailed_routing

# ----------------------------------------------------------------------------
# repair
# ----------------------------------------------------------------------------

# Each cell's master and place are kept, so that the nets of new, resized
# or moved cells can be found afterwards.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
foreach move $rail_moves {
  lassign $move name x y
  [$block findInst $name] setLocation $x $y
  puts [format "eco: %s moved to (%.3f, %.3f), onto a supply rail of its own" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
if {$eco_shift || $eco_vt} {
  set ::env(ECO_SKEW) 0
}
if {[info exists ::env(ECO_SKEW)] && $::env(ECO_SKEW)} {
  source $::env(FLOW_DIR)/skew.tcl
}
if {$eco_port} {
  source $::env(FLOW_DIR)/port_skew.tcl
}
# The hold buffers are let in for the hold repair only. Open to the slew
# repair of the second round, they drove long nets with 255 ps of slew
# (HB1xp67 at g_bank[4].u_bank.rdata[48]) and that path missed by 43.7 ps
# once routed.
# The partition's ECO repairs setup only (ECO_SLEW and ECO_HOLD 0): on the
# partition after the RX FIFO change, whose routed hold was +12.4 ps, the
# hold repair to its 15 ps margin added 46 buffers on scan inputs, and the
# router then ended with 207 violations.
set eco_slew [expr {![info exists ::env(ECO_SLEW)] || $::env(ECO_SLEW)}]
set eco_hold [expr {![info exists ::env(ECO_HOLD)] || $::env(ECO_HOLD)}]
if {$eco_shift} {
  set eco_slew 0
  set eco_hold 1
  set ::env(HOLD_MARGIN_PS) $::env(ECO_SHIFT_HOLD_MARGIN_PS)
}
# A swap round repairs slew as well when it is named in ECO_VT_SLEW_ROUNDS.
# T31's scan enable net to 19 bank and crossbar flops ran round an SRAM
# from a slew buffer of its first round (461 ps at SS against 320 ps).
if {$eco_vt && !([info exists ::env(ECO_VT_SLEW_ROUNDS)] && $eco_round in $::env(ECO_VT_SLEW_ROUNDS))} {
  set eco_slew 0
}
if {$eco_slew} {
  repair_design -slew_margin 15
  if {$eco_split} {
    split_slew_loads
  }
}

# In the second round, on nine endpoints at most 26.5 ps short, the repair
# removed two buffers and cloned a gate on the clock gate enables of the
# input buffers and ended at -64.0 ps over 235 endpoints (T27), so that
# round keeps to sizing, swaps and new buffers.
if {$eco_shift} {
} elseif {$eco_vt} {
  # The session times a swapped cell's nets on their global routes rather
  # than on the extracted parasitics, so the swaps keep a margin (P16: one
  # swap, +3.1 ps here, -1.9 ps once extracted).
  repair_timing -setup -sequence vt_swap -setup_margin 5 -repair_tns 100 -max_passes 8
  if {$eco_flop_vt} {
    flop_vt_swaps
  }
} elseif {$eco_input eq "route" && !([info exists ::env(ECO_ROUTE_KEEP_BUFFERS)] && $::env(ECO_ROUTE_KEEP_BUFFERS))} {
  repair_timing -setup -repair_tns 100 -max_passes 8
} elseif {$eco_input eq "route"} {
  # The round again, after a repair that stopped with GRT-0013 (below).
  repair_timing -setup -repair_tns 100 -max_passes 8 -skip_buffer_removal
} else {
  repair_timing -setup -repair_tns 100 -max_passes 8 -skip_buffer_removal -skip_gate_cloning
}
allow_hold_buffers
if {$eco_fifo_hold} {
  source $::env(FLOW_DIR)/fifo_read_hold.tcl
}

# Hold from the partitions' outputs read 14 to 22 ps better in this session
# than once routed (T25: +14.0 ps here, -7.8 ps at sign-off, into the input
# buffers), so the partitions' early arcs are derated to 0.90 for the hold
# repair, which takes about 18 ps from those paths. Twice the margin on
# every path instead took 7,900 hold buffers.
# The partition has no such instances, and an empty list would derate
# every cell.
if {$level eq "qrr_top"} {
  set_timing_derate -early -cell_delay 0.90 [get_cells {u_chan0 u_chan1 u_chan2 u_chan3}]
}
if {$eco_hold} {
  repair_hold 10
}

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: $added cells added, $resized resized, [elapsed_minutes] min"

# A repair that only swapped threshold voltages keeps every footprint and
# pin, so the routed wires stay valid. The swaps are then made on a fresh
# copy of the input database, whose wires and filler cells are untouched
# (this session has already removed the wires of the swapped cells' nets),
# and that copy is written without routing. (The partition after the RX
# FIFO change: one swap, and each rerouting of it ended with 207 spacing
# violations at clock gate outputs or stopped with DRT-1231.)
proc vt_family {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} family
  return $family
}
set only_swaps [expr {$added == 0 && $resized > 0 && [llength $rail_moves] == 0}]
set swaps {}
foreach inst [$block getInsts] {
  if {!$only_swaps} {
    break
  }
  lassign [dict get $before [$inst getName]] master location orient
  set now [[$inst getMaster] getName]
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]
      || [vt_family $master] ne [vt_family $now]} {
    set only_swaps 0
  } elseif {$now ne $master} {
    lappend swaps [$inst getName] $now
  }
}
if {$only_swaps} {
  set fresh [odb::dbDatabase_create]
  odb::read_db $fresh $out_dir/$eco_input.odb
  set fresh_block [[$fresh getChip] getBlock]
  foreach {name master} $swaps {
    set inst [$fresh_block findInst $name]
    if {$inst eq "NULL" || ![$inst swapMaster [$fresh findMaster $master]]} {
      utl::error FLW 4 "eco: could not swap $name to $master in $eco_input.odb"
    }
  }
  odb::write_db $fresh $out_dir/$eco_output.odb
  puts "eco: [expr {[llength $swaps] / 2}] threshold voltage swaps only, made on $eco_input.odb with its routing"
  exit
}

# Cells that repair left alone are locked, so that legalization moves only
# the new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# reroute
# ----------------------------------------------------------------------------

# The wires of every net on a changed cell are removed, and the router
# draws them again from the new guides. The incremental global router has
# already removed those of the nets that repair touched, rejected moves
# included.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The end is let run over as well: a third round on T27 stopped here with
# GRT-0116, and with the overflow let through the detailed router ended
# with no violation.
global_route -end_incremental -allow_congestion -congestion_report_file $out_dir/${eco_output}_congestion.rpt

# ----------------------------------------------------------------------------
# decap and filler
# ----------------------------------------------------------------------------

# remove_fillers took the decap cells with the filler, so both go back in
# before detailed routing, as at global routing, and the router sees them.
set fillers {}
foreach vt $::env(VT_FLAVOURS) {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect

set decaps_before 0
dict for {name state} $before {
  if {[string match DECAP* [lindex $state 0]]} {
    incr decaps_before
  }
}
set decaps 0
foreach inst [$block getInsts] {
  if {[string match DECAP* [[$inst getMaster] getName]]} {
    incr decaps
  }
}
puts "eco: $decaps decap cells, $decaps_before before repair"

# ----------------------------------------------------------------------------
# kept wires against pin access
# ----------------------------------------------------------------------------

# The router hands each pin that a wire end or via touches to the worker
# whose box holds that point, and stops with DRT-1231 when none of the
# pin's access points lies in that box. A kept wire can end on a pin away
# from its access points, for example a stub that the router cut at a
# routing cell edge past the pin's last access point. Worker boxes are made
# of routing cells, so such a net is routed again unless every cell holding
# the end, edges included, also holds an access point of the pin. The
# access points are those that the detailed router stored in the database,
# taken over every pattern of the pin.
set grid [$block getGCellGrid]
if {$grid eq "NULL" || ![llength [$block getAccessPoints]]} {
  utl::error FLW 1 "eco: the database holds no routing cell grid or no access points"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

proc grid_spans {lines value} {
  set index [lsearch -sorted -integer -bisect $lines $value]
  set start [lindex $lines $index]
  set end [expr {$index + 1 < [llength $lines] ? [lindex $lines [expr {$index + 1}]] : 1 << 40}]
  set spans [list [list $start $end]]
  if {$value == $start && $index > 0} {
    lappend spans [list [lindex $lines [expr {$index - 1}]] $start]
  }
  return $spans
}

set pin_points [dict create]
foreach access_point [$block getAccessPoints] {
  set mpin [$access_point getMPin]
  if {$mpin ne "NULL"} {
    dict lappend pin_points $mpin [$access_point getPoint]
  }
}

set decoder [odb::dbWireDecoder]
set off_access [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }

  # wire ends and via landings, each with its layer
  set ends {}
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != 12} {
    switch $op {
      0 - 1 - 2 {
        set layer [[$decoder getLayer] getName]
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        lappend ends [list $point $layer]
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend ends [list $point [[$via getBottomLayer] getName]] \
          [list $point [[$via getTopLayer] getName]]
      }
    }
  }
  set ends [lsort -unique $ends]

  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getOrigin] origin_x origin_y
    set flip_x [expr {[$inst getOrient] in {MY R180} ? -1 : 1}]
    set flip_y [expr {[$inst getOrient] in {MX R180} ? -1 : 1}]
    set access {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      if {[dict exists $pin_points $mpin]} {
        foreach point [dict get $pin_points $mpin] {
          lassign $point x y
          lappend access [expr {$origin_x + $flip_x * $x}] [expr {$origin_y + $flip_y * $y}]
        }
      }
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry shape_layer rect
      foreach end $ends {
        lassign $end point layer
        lassign $point x y
        if {$layer ne [$shape_layer getName] || $x < [$rect xMin] || $x > [$rect xMax]
            || $y < [$rect yMin] || $y > [$rect yMax]} {
          continue
        }
        foreach column [grid_spans $grid_x $x] {
          foreach row [grid_spans $grid_y $y] {
            lassign $column x0 x1
            lassign $row y0 y1
            set covered 0
            foreach {ax ay} $access {
              if {$ax >= $x0 && $ax <= $x1 && $ay >= $y0 && $ay <= $y1} {
                set covered 1
                break
              }
            }
            if {!$covered} {
              dict set off_access [$net getName] "[$inst getName]/[[$iterm getMTerm] getName] at $point"
            }
          }
        }
      }
    }
  }
}
dict for {name reason} $off_access {
  puts "eco: net $name routed again, wire ends on $reason"
  odb::dbWire_destroy [[$block findNet $name] getWire]
}

# With ECO_FULL_REROUTE the router draws every net again from the new
# guides. Each partition reroute that kept the other wires (P15, 3 and 46
# hold buffers) stood at 207 spacing violations on M1 and M2 at clock gate
# outputs from its second iteration on, which no routing pass removed.
if {[info exists ::env(ECO_FULL_REROUTE)] && $::env(ECO_FULL_REROUTE)} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route again, [dict size $touched] on changed cells, [dict size $off_access] off pin access, [elapsed_minutes] min"

# ----------------------------------------------------------------------------
# detailed routing
# ----------------------------------------------------------------------------

# A DRT-1231 that the check above did not foresee stops the pass. The wire
# of that pin's net is then removed and the router starts again, at most
# five passes in all. Each pass costs the full run of iterations up to the
# stop, about ten minutes an iteration on four threads.
set last_iteration [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
set route_passes 5
for {set pass 1} {1} {incr pass} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $out_dir/${eco_output}_drc.rpt -droute_end_iter $last_iteration -verbose 1
  } message options]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }

  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {![llength $pins]} {
    return -options $options $message
  }
  if {$pass == $route_passes} {
    utl::error FLW 2 "eco: detailed routing stopped with DRT-1231 in each of $route_passes passes"
  }
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {[string last / $pin] + 1}] end]]
    set net [$iterm getNet]
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 3 "eco: DRT-1231 on $pin, whose net [$net getName] has no wire left to remove"
    }
    odb::dbWire_destroy [$net getWire]
    puts "eco: pass $pass stopped with DRT-1231 on $pin, net [$net getName] routed again, [elapsed_minutes] min"
  }
}
puts "eco: routed, $pass routing passes, [drt::detailed_route_num_drvs] violations, [elapsed_minutes] min"

# ----------------------------------------------------------------------------
# database
# ----------------------------------------------------------------------------

check_placement -verbose
write_db $out_dir/$eco_output.odb
