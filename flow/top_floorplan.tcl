# ============================================================================
# top_floorplan.tcl : outline, partitions, banks, pins and port buffers
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_physical
read_timing $corner
read_verilog $out_dir/synth.v
link_design $level
read_sdc $::env(SDC_FUNC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# outline
# ============================================================================

set sync_paths  [synchronizer_paths]
set cell_area   0.0
set scan_growth 0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![is_synchronizer [$inst getName] $sync_paths]} {
    set scan_growth [expr {$scan_growth + [master_area [$db findMaster $twin]] - [master_area $master]}]
  }
}

set utilization $::env(UTILIZATION)
set planned_cells [expr {($cell_area + $scan_growth) * (1.0 + $::env(CELL_GROWTH))}]
set core_area [expr {($planned_cells + $macro_area) / $utilization}]

# A rectangle of 2.5:1, on rows and on the common step of sites and M5
# tracks.
set row_height 0.27
set width_step 0.432
set core_width  [expr {ceil(sqrt($core_area * 2.5) / $width_step) * $width_step}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

set margin_x [expr {10 * 0.054}]
set margin_y [expr {2 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set centre_x [expr {$die_width / 2.0}]

# ============================================================================
# partitions
# ============================================================================

# Four partitions in a row on the south edge, west to east, with channels
# of 10.8 um. A band of 16 rows under them holds the link port buffers.
set partitions [macros_of qrr_chan]
set partition_master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width  [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set channel 10.8
set band [expr {16 * $row_height}]
set row_width [expr {4 * $partition_width + 3 * $channel}]
set partition_y [expr {$core_y0 + $band}]
set x [expr {$centre_x - $row_width / 2.0}]
foreach partition $partitions {
  place_macro -macro_name $partition -location [list $x $partition_y] -orientation R0
  set x [expr {$x + $partition_width + $channel}]
}
set partition_top [expr {$partition_y + $partition_height}]

# ============================================================================
# banks
# ============================================================================

# Eight banks upright in the north strip as four facing pairs. In each pair
# the west SRAM is MY and the east one R0, so both face their pins into the
# channel that holds the two bank pipelines. The SRAMs stand against the
# north edge, so the band between them and the partitions is one piece,
# wide enough for the crossbar's wires that run east and west to the outer
# banks. With the banks lower, about 1,500 nets crossed each inner SRAM
# above its blocked lower layers, where M6 alone has about 900 tracks.
set banks [macros_of fakeram_256x128]
set sram_width  16.72
set sram_height 84.0
set pair_channel 25.92
set bank_y [expr {$core_y0 + floor(($core_y1 - 2.16 - $sram_height - $core_y0) / $row_height) * $row_height}]
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_x [expr {$core_x0 + $core_width * (2 * $pair + 1) / 8.0}]
  set west_x [expr {$pair_x - $pair_channel / 2.0 - $sram_width}]
  set east_x [expr {$pair_x + $pair_channel / 2.0}]
  place_macro -macro_name [lindex $banks [expr {2 * $pair}]] -location [list $west_x $bank_y] -orientation MY
  place_macro -macro_name [lindex $banks [expr {2 * $pair + 1}]] -location [list $east_x $bank_y] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

set report [open $out_dir/floorplan.rpt w]
puts $report [format "%-28s %10.1f um2" "cell area, synthesized" $cell_area]
puts $report [format "%-28s %10.1f um2" "scan swap growth" $scan_growth]
puts $report [format "%-28s %10.1f um2" "cell area, planned" $planned_cells]
puts $report [format "%-28s %10.1f um2" "macro and partition area" $macro_area]
puts $report [format "%-28s %10.2f" "utilization target" $utilization]
puts $report [format "%-28s %10.1f um2" "core area" [expr {$core_width * $core_height}]]
puts $report [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.3f um" "partition channel" $channel]
puts $report [format "%-28s %10.3f um" "port buffer band" $band]
close $report

# ============================================================================
# pins
# ============================================================================

# Each link pin sits straight under the partition pin that it feeds.
proc iterm_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set link_pins {}
foreach partition $partitions {
  set link [string index $partition end]
  set inst [$block findInst $partition]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^rx_(clk|data|frame)} $pin]} {
      continue
    }
    set port [string map [list rx_ rx${link}_] $pin]
    place_pin_row [list $port] 0 [iterm_x $iterm] 0
    lappend link_pins $port
  }
}

# The partition takes its link reset on its north edge, so the top's reset
# pin sits in the channel west of the partition, and its wire runs north
# beside the partition. Under the lanes it had to cross the partition.
foreach partition $partitions {
  set link [string index $partition end]
  set west_x [expr {double([[[$block findInst $partition] getBBox] xMin]) / $dbu}]
  place_pin_row [list rx${link}_rst_n] 0 [expr {$west_x - $channel / 2.0}] 0
}

# The readout and the core clock at the north edge centre, with the status
# and the top's own scan chains beside them.
set own_scan_in  [lsearch -all -inline -regexp [bus_bits scan_in*] {\[1[6-9]\]$}]
set own_scan_out [lsearch -all -inline -regexp [bus_bits scan_out*] {\[1[6-9]\]$}]

set readout_data [bus_bits rdo_tdata*]
set north_pins [concat \
  $own_scan_in \
  [bus_bits status_*] \
  [lrange $readout_data 0 31] \
  rdo_tvalid rdo_tready core_clk rdo_tlast core_rst_n \
  [lrange $readout_data 32 end] \
  scan_en \
  $own_scan_out]
set north_pitch 0.48
set north_x0 [expr {$centre_x - ([llength $north_pins] - 1) * $north_pitch / 2.0}]
set north_x1 [expr {$north_x0 + ([llength $north_pins] - 1) * $north_pitch}]
place_pin_row $north_pins $die_height $north_x0 $north_pitch

# The scan ports of each partition's chains stand on the north edge straight
# above the partition's own scan pins, or just beside the centre row where
# that lies in the way. In run T10, with them in the centre row, the wire
# from the outer partitions' scan outputs took 140 ps.
set gap [expr {4 * $north_pitch}]
foreach partition $partitions {
  set link [string index $partition end]
  set inst [$block findInst $partition]
  foreach side {in out} {
    set ports {}
    set xs {}
    for {set bit 0} {$bit < 4} {incr bit} {
      lappend ports "scan_${side}\[[expr {4 * $link + $bit}]\]"
      lappend xs [iterm_x [$inst findITerm "scan_${side}\[$bit\]"]]
    }
    set first_x [expr {[tcl::mathfunc::min {*}$xs] - 1.5 * $north_pitch}]
    set last_x  [expr {$first_x + 3 * $north_pitch}]
    if {$last_x > $north_x0 - $gap && $first_x < $north_x1 + $gap} {
      if {$first_x + 1.5 * $north_pitch < $centre_x} {
        set first_x [expr {$north_x0 - $gap - 3 * $north_pitch}]
      } else {
        set first_x [expr {$north_x1 + $gap}]
      }
    }
    place_pin_row $ports $die_height $first_x $north_pitch
  }
}

# ============================================================================
# link port buffers
# ============================================================================

# Every link pin, clock and data alike, enters through the same buffer cell,
# kept in an exclusive fence of the band under its partition. The matched
# cells keep the clock-minus-data spread of the lanes small.
set port_buffer BUFx4_ASAP7_75t_L
foreach partition $partitions {
  set link [string index $partition end]
  set buffers {}
  foreach port $link_pins {
    if {![regexp "^rx${link}_(clk|data|frame)" $port]} {
      continue
    }
    set name port_buffer_[string map {[ _ ] {}} $port]
    set net [[$block findBTerm $port] getNet]
    set buffered [odb::dbNet_create $block ${name}_out]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    lappend buffers $buffer
  }
  set lane_x0 [[[$block findBTerm rx${link}_data\[0\]] getBBox] xMin]
  set lane_x1 [[[$block findBTerm rx${link}_frame] getBBox] xMax]
  set fence [list \
    [expr {double($lane_x0) / $dbu - 2.0}] $core_y0 \
    [expr {double($lane_x1) / $dbu + 2.0}] [expr {$core_y0 + $band - 2 * $row_height}]]
  make_fence port_buffers_$link EXCLUSIVE $fence $buffers
}

# ============================================================================
# rows, halos and taps
# ============================================================================

tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 \
  -halo_width_y 2.0

write_db $out_dir/floorplan.odb
