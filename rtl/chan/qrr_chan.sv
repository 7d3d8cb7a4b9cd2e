// ============================================================================
// qrr_chan.sv : channel partition
// ============================================================================

module qrr_chan
  import qrr_pkg::*;
  import qrr_chan_pkg::*;
#(
  parameter int FLUSH_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [19:0]  rx_data,
  input  logic         rx_frame,
  output logic         upd_valid,
  input  logic         upd_ready,
  output logic [139:0] upd_data,
  output logic         status_seq_error,
  output logic         status_overflow,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------------------

  logic core_reset_n;
  logic rx_reset_n;
  logic rx_reset_seen_n;

  qrr_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_raw (core_rst_n),
    .rst_n     (core_reset_n)
  );

  qrr_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_raw (rx_rst_n),
    .rst_n     (rx_reset_n)
  );

  // The core side samples the raw link reset through a plain synchronizer,
  // so a link reset reaches the FIFO clear with synchronous timing.
  qrr_sync #(.WIDTH(1)) u_rx_reset_seen (
    .clk (core_clk),
    .d   (rx_rst_n),
    .q   (rx_reset_seen_n)
  );

  // ---------------------------------------------------------------------------
  // link capture and FIFO
  // ---------------------------------------------------------------------------

  logic [39:0] capture_word;
  logic [1:0]  capture_code;
  logic        fifo_valid;
  logic [39:0] fifo_word;
  logic [1:0]  fifo_code;
  logic        fifo_loss;
  logic        fifo_overflow;
  logic        fifo_take;

  qrr_rx_capture u_capture (
    .clk      (rx_clk),
    .rst_n    (rx_reset_n),
    .rx_data  (rx_data),
    .rx_frame (rx_frame),
    .word     (capture_word),
    .code     (capture_code)
  );

  qrr_rx_fifo u_fifo (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_reset_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .rx_reset_seen_n (rx_reset_seen_n),
    .scan_en         (scan_en),
    .wr_word         (capture_word),
    .wr_code         (capture_code),
    .rd_valid        (fifo_valid),
    .rd_word         (fifo_word),
    .rd_code         (fifo_code),
    .rd_loss         (fifo_loss),
    .rd_take         (fifo_take),
    .overflow        (fifo_overflow)
  );

  // ---------------------------------------------------------------------------
  // parser and ring map
  // ---------------------------------------------------------------------------

  logic        map_read;
  logic [12:0] map_read_pixel;
  logic        map_load;
  logic [1:0]  map_load_part;
  logic [8:0]  map_load_row;
  logic [5:0]  map_ring;
  logic        op_valid;
  logic        op_set;
  logic [5:0]  op_lag;
  logic        op_first;
  logic        close_valid;
  logic [1:0]  close_kind;
  logic        close_set;
  logic [4:0]  close_ring;
  logic [13:0] close_count;
  logic [3:0]  close_marker;
  logic [7:0]  close_operation;
  logic        drain_busy;

  qrr_parser u_parser (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .word_valid       (fifo_valid),
    .word_opcode      (fifo_word[39:36]),
    .word_fields      (fifo_word[21:0]),
    .word_code        (fifo_code),
    .word_loss        (fifo_loss),
    .word_take        (fifo_take),
    .overflow         (fifo_overflow),
    .map_read         (map_read),
    .map_read_pixel   (map_read_pixel),
    .map_load         (map_load),
    .map_load_part    (map_load_part),
    .map_load_row     (map_load_row),
    .map_ring         (map_ring),
    .op_valid         (op_valid),
    .op_set           (op_set),
    .op_lag           (op_lag),
    .op_first         (op_first),
    .close_valid      (close_valid),
    .close_kind       (close_kind),
    .close_set        (close_set),
    .close_ring       (close_ring),
    .close_count      (close_count),
    .close_marker     (close_marker),
    .close_operation  (close_operation),
    .drain_busy       (drain_busy),
    .status_seq_error (status_seq_error),
    .status_overflow  (status_overflow)
  );

  qrr_ring_map u_ring_map (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .read       (map_read),
    .read_pixel (map_read_pixel),
    .load       (map_load),
    .load_part  (map_load_part),
    .load_row   (map_load_row),
    .load_data  (fifo_word[31:0]),
    .ring       (map_ring)
  );

  // ---------------------------------------------------------------------------
  // accumulator, drain and flush queue
  // ---------------------------------------------------------------------------

  logic         drain_read;
  logic         drain_set;
  logic [5:0]   drain_lag;
  logic [1:0]   rmw_reading;
  logic [127:0] set_word [2];
  logic         push;
  update_t      push_data;
  logic         pop;
  update_t      port_data;

  qrr_run_accum u_accum (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .op_valid    (op_valid),
    .op_set      (op_set),
    .op_lag      (op_lag),
    .op_first    (op_first),
    .op_word     (fifo_word),
    .drain_read  (drain_read),
    .drain_set   (drain_set),
    .drain_lag   (drain_lag),
    .rmw_reading (rmw_reading),
    .set_word    (set_word)
  );

  qrr_run_drain #(.DEPTH(FLUSH_DEPTH)) u_drain (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .close_valid     (close_valid),
    .close_kind      (close_kind),
    .close_set       (close_set),
    .close_ring      (close_ring),
    .close_count     (close_count),
    .close_marker    (close_marker),
    .close_operation (close_operation),
    .busy            (drain_busy),
    .rmw_reading     (rmw_reading),
    .read            (drain_read),
    .read_set        (drain_set),
    .read_lag        (drain_lag),
    .set_word        (set_word),
    .push            (push),
    .push_data       (push_data),
    .pop             (pop)
  );

  qrr_flush_queue #(.DEPTH(FLUSH_DEPTH)) u_queue (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .upd_valid (upd_valid),
    .upd_ready (upd_ready),
    .upd_data  (port_data),
    .pop       (pop)
  );

  assign upd_data = port_data;

  // ---------------------------------------------------------------------------
  // scan
  // ---------------------------------------------------------------------------

  // The flow stitches the chains and drives scan_out.
  assign scan_out = 4'd0;

endmodule
