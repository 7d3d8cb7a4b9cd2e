# ============================================================================
# qrr_top.func.sdc : top level, functional mode
# ============================================================================

set links {0 1 2 3}

# ----------------------------------------------------------------------------
# clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
foreach link $links {
  create_clock -name rx${link}_clk -period 2000 [get_ports rx${link}_clk]
}
set rx_clocks [get_clocks {rx0_clk rx1_clk rx2_clk rx3_clk}]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 40 $rx_clocks
set_clock_uncertainty -hold  8  [get_clocks core_clk]
set_clock_uncertainty -hold  8  $rx_clocks

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk rx0_clk rx1_clk rx2_clk rx3_clk}]
}

# The readout neighbour abuts and is clocked from the same root 590 ps later
# at SS. This virtual clock carries that latency, so that readout hold is
# judged against the neighbour's registers and not against the mean arrival
# of this block's own. The neighbour's tree is built from the same cells, so
# at the other corners its latency is scaled as this block's own register
# tree scales from SS, 0.67 at FF and 0.79 at TT on the tree of run T9.
# Sessions that load several corners at once take the FF figure, where hold
# binds.
set neighbour_corner FF
foreach name {SIGNOFF_CORNER CHECK_CORNER CORNER} {
  if {[info exists ::env($name)]} {
    set neighbour_corner $::env($name)
    break
  }
}
set neighbour_latency [dict get {SS 590 TT 466 FF 395} $neighbour_corner]
create_clock -name rdo_neighbour_clk -period 1000
set_clock_latency -source $neighbour_latency [get_clocks rdo_neighbour_clk]
set_clock_uncertainty -setup 30 [get_clocks rdo_neighbour_clk]
set_clock_uncertainty -hold  8  [get_clocks rdo_neighbour_clk]

# ----------------------------------------------------------------------------
# mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable low, so every scan flop takes D and
# the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# drivers, loads and derates
# ----------------------------------------------------------------------------

set clock_ports [get_ports {core_clk rx0_clk rx1_clk rx2_clk rx3_clk}]

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The timing views are written without a driver on the clock ports, because
# write_timing_model would add its delay to every arc of the model.
if {![info exists ::env(QRR_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
}

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The bank SRAMs have a typical view only, so they carry twice the cell
# derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

set core_ref [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# links, against rxN_clk at the pin
# ----------------------------------------------------------------------------

# Every lane is valid from 320 ps before to 320 ps after each forwarded edge.
# Data is launched one UI (1000 ps) before its capturing edge, so against the
# opposite edge it changes between 320 ps and 680 ps. The delays count from
# the clock pin, because the sender centres data on the clock as it arrives
# at the pins.
foreach link $links {
  set lanes [get_ports "rx${link}_data\[*\] rx${link}_frame"]
  set_input_delay -clock rx${link}_clk -max 680 $lanes
  set_input_delay -clock rx${link}_clk -min 320 $lanes
  set_input_delay -clock rx${link}_clk -clock_fall -max 680 -add_delay $lanes
  set_input_delay -clock rx${link}_clk -clock_fall -min 320 -add_delay $lanes
}

# ----------------------------------------------------------------------------
# readout, core_clk
# ----------------------------------------------------------------------------

set rdo_outputs [get_ports {rdo_tdata[*] rdo_tvalid rdo_tlast}]

set_input_delay  {*}$core_ref -max 450 [get_ports rdo_tready]
set_input_delay  {*}$core_ref -min 0   [get_ports rdo_tready]
set_output_delay {*}$core_ref -max 450 $rdo_outputs
set_output_delay {*}$core_ref -min 0   $rdo_outputs

# Hold against the neighbour's registers, through the virtual clock above.
set_input_delay  -clock rdo_neighbour_clk -min 0 -add_delay [get_ports rdo_tready]
set_output_delay -clock rdo_neighbour_clk -min 0 -add_delay $rdo_outputs

# ----------------------------------------------------------------------------
# status, core_clk
# ----------------------------------------------------------------------------

set status_ports [get_ports {status_seq_error[*] status_overflow[*] status_timeout[*] status_marker_error}]
set_output_delay {*}$core_ref -max 500 $status_ports
set_output_delay {*}$core_ref -min 0   $status_ports

# ----------------------------------------------------------------------------
# resets
# ----------------------------------------------------------------------------

set_input_delay {*}$core_ref 0 [get_ports core_rst_n]
foreach link $links {
  set_input_delay -clock rx${link}_clk 0 [get_ports rx${link}_rst_n]
}
set reset_ports [get_ports {core_rst_n rx0_rst_n rx1_rst_n rx2_rst_n rx3_rst_n}]

# The raw resets assert asynchronously into the reset synchronizers of both
# levels. Release is taken through two flops, so each input is bounded to
# one core cycle from the pin.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# The first synchronizer flop may take the asserting edge in either cycle,
# so the reset inputs have no hold check.
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------------------
# crossings
# ----------------------------------------------------------------------------

# The crossings between core_clk and the link clocks lie inside the
# partitions, whose own constraints bound them. The partition views carry no
# path from one clock to the other, so this level sets no exception on them.

# ----------------------------------------------------------------------------
# scan ports
# ----------------------------------------------------------------------------

# Partition N holds chains 4N to 4N+3, of which 4N+3 shifts on its link
# clock. Chains 16 to 19 belong to the top. In this mode the ports are timed
# against the clock of their chain.
foreach link $links {
  set rx_ref [at_mean_arrival rx${link}_clk]
  set chain [expr {4 * $link + 3}]
  set_input_delay  {*}$rx_ref -max 500 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$rx_ref -min 0   [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$rx_ref -max 500 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$rx_ref -min 0   [get_ports "scan_out\[$chain\]"]
}

set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain >= 16 || $chain % 4 != 3} {
    lappend core_chains $chain
  }
}
set core_scan_in  [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set_input_delay  {*}$core_ref -max 500 $core_scan_in
set_input_delay  {*}$core_ref -min 0   $core_scan_in
set_output_delay {*}$core_ref -max 500 $core_scan_out
set_output_delay {*}$core_ref -min 0   $core_scan_out
