# ============================================================================
# qrr_chan.func.sdc : channel partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk   -period 2000 [get_ports rx_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks rx_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk rx_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk rx_clk}]
}

# ----------------------------------------------------------------------------
# mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable low, so every scan flop takes D and
# the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# drivers, loads and derates
# ----------------------------------------------------------------------------

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The timing views are written without a driver on the clock ports, because
# write_timing_model would add its delay to every arc of the model.
if {![info exists ::env(QRR_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rx_clk}]
}

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# link, against rx_clk at the pin
# ----------------------------------------------------------------------------

# Every lane is valid from 320 ps before to 320 ps after each forwarded edge.
# Data is launched one UI (1000 ps) before its capturing edge, so against the
# opposite edge it changes between 320 ps and 680 ps. The delays count from
# the clock pin, not from the tree, because the sender centres data on the
# clock as it arrives at the pins.
set link_lanes [get_ports {rx_data[*] rx_frame}]
set_input_delay -clock rx_clk -max 680 $link_lanes
set_input_delay -clock rx_clk -min 320 $link_lanes
set_input_delay -clock rx_clk -clock_fall -max 680 -add_delay $link_lanes
set_input_delay -clock rx_clk -clock_fall -min 320 -add_delay $link_lanes

# ----------------------------------------------------------------------------
# update port, core_clk
# ----------------------------------------------------------------------------

# The update path runs from the output register here over up to 450 um of
# top wiring to the skid-buffer register of the top. The buffered wire takes
# about 250 ps at SS and the skid register's setup and the skew between the
# levels most of the rest, so the top keeps 650 ps and the partition 350 ps,
# which covers clock-to-output and the short run from the flush queue to the
# north edge. upd_ready comes back over the same distance from a register of
# the top and leaves 570 ps for the pop logic of the flush queue.
set core_ref [at_mean_arrival core_clk]

set_output_delay {*}$core_ref -max 650 [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$core_ref -min 0   [get_ports {upd_valid upd_data[*]}]

set_input_delay {*}$core_ref -max 400 [get_ports upd_ready]
set_input_delay {*}$core_ref -min 0   [get_ports upd_ready]

# ----------------------------------------------------------------------------
# status, core_clk
# ----------------------------------------------------------------------------

# The sticky flags are registered here and again in the top, so the period is
# shared evenly.
set_output_delay {*}$core_ref -max 500 [get_ports {status_seq_error status_overflow}]
set_output_delay {*}$core_ref -min 0   [get_ports {status_seq_error status_overflow}]

# ----------------------------------------------------------------------------
# resets
# ----------------------------------------------------------------------------

set_input_delay {*}$core_ref 0 [get_ports core_rst_n]
set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]

# The raw resets assert asynchronously into the reset synchronizers and, for
# rx_rst_n, into a plain synchronizer of the core domain. Release is taken
# through two flops, so each input is bounded to one core cycle from the pin.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
# The first synchronizer flop may take the asserting edge in either cycle,
# so the reset inputs have no hold check.
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]

# ----------------------------------------------------------------------------
# crossings between core_clk and rx_clk
# ----------------------------------------------------------------------------

# rx to core: Gray write pointer, clear acknowledge, overflow report and the
# FIFO entries read behind the synchronized pointer. A bound of one core
# cycle keeps the skew between pointer bits below the synchronizer's settling
# time.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a hold check between them has no edge pair
# to judge.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

# core to rx: Gray read pointer and clear request, bounded for the same
# reason as the other direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
# No hold check between the asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# ----------------------------------------------------------------------------
# scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 2 shift on core_clk and chain 3 on rx_clk. In this mode the
# ports are timed against the clock of their chain.
set_input_delay {*}$core_ref -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_ref -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core_ref -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_ref -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

set rx_ref [at_mean_arrival rx_clk]
set_input_delay {*}$rx_ref -max 500 [get_ports {scan_in[3]}]
set_input_delay {*}$rx_ref -min 0   [get_ports {scan_in[3]}]
set_output_delay {*}$rx_ref -max 500 [get_ports {scan_out[3]}]
set_output_delay {*}$rx_ref -min 0   [get_ports {scan_out[3]}]
