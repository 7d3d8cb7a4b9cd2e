// ============================================================================
// parser_lag.sv : parser against its lag reload at every header
// ============================================================================

module parser_lag
  import qrr_pkg::*;
  import qrr_chan_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        word_valid,
  input logic [3:0]  word_opcode,
  input logic [21:0] word_fields,
  input logic [1:0]  word_code,
  input logic        word_loss,
  input logic        overflow,
  input logic [5:0]  map_ring,
  input logic        drain_busy
);

  localparam logic [1:0] MODE_IDLE    = 2'd0;
  localparam logic [1:0] MODE_DISCARD = 2'd2;
  localparam logic [1:0] PACKET_LAGS  = 2'd2;

  typedef struct packed {
    logic        word_take;
    logic        map_read;
    logic [12:0] map_read_pixel;
    logic        map_load;
    logic [1:0]  map_load_part;
    logic [8:0]  map_load_row;
    logic        op_valid;
    logic        op_set;
    logic        op_first;
    logic        close_valid;
    logic [1:0]  close_kind;
    logic        close_set;
    logic [4:0]  close_ring;
    logic [13:0] close_count;
    logic [3:0]  close_marker;
    logic [7:0]  close_operation;
    logic        status_seq_error;
    logic        status_overflow;
  } ports_t;

  ports_t     original;
  ports_t     mutant;
  logic [5:0] original_lag;
  logic [5:0] mutant_lag;
  logic       started = 1'b0;

  qrr_parser u_original (
    .clk              (clk),
    .rst_n            (rst_n),
    .word_valid       (word_valid),
    .word_opcode      (word_opcode),
    .word_fields      (word_fields),
    .word_code        (word_code),
    .word_loss        (word_loss),
    .overflow         (overflow),
    .word_take        (original.word_take),
    .map_read         (original.map_read),
    .map_read_pixel   (original.map_read_pixel),
    .map_load         (original.map_load),
    .map_load_part    (original.map_load_part),
    .map_load_row     (original.map_load_row),
    .map_ring         (map_ring),
    .op_valid         (original.op_valid),
    .op_set           (original.op_set),
    .op_lag           (original_lag),
    .op_first         (original.op_first),
    .close_valid      (original.close_valid),
    .close_kind       (original.close_kind),
    .close_set        (original.close_set),
    .close_ring       (original.close_ring),
    .close_count      (original.close_count),
    .close_marker     (original.close_marker),
    .close_operation  (original.close_operation),
    .drain_busy       (drain_busy),
    .status_seq_error (original.status_seq_error),
    .status_overflow  (original.status_overflow)
  );

  qrr_parser_lag u_mutant (
    .clk              (clk),
    .rst_n            (rst_n),
    .word_valid       (word_valid),
    .word_opcode      (word_opcode),
    .word_fields      (word_fields),
    .word_code        (word_code),
    .word_loss        (word_loss),
    .overflow         (overflow),
    .word_take        (mutant.word_take),
    .map_read         (mutant.map_read),
    .map_read_pixel   (mutant.map_read_pixel),
    .map_load         (mutant.map_load),
    .map_load_part    (mutant.map_load_part),
    .map_load_row     (mutant.map_load_row),
    .map_ring         (map_ring),
    .op_valid         (mutant.op_valid),
    .op_set           (mutant.op_set),
    .op_lag           (mutant_lag),
    .op_first         (mutant.op_first),
    .close_valid      (mutant.close_valid),
    .close_kind       (mutant.close_kind),
    .close_set        (mutant.close_set),
    .close_ring       (mutant.close_ring),
    .close_count      (mutant.close_count),
    .close_marker     (mutant.close_marker),
    .close_operation  (mutant.close_operation),
    .drain_busy       (drain_busy),
    .status_seq_error (mutant.status_seq_error),
    .status_overflow  (mutant.status_overflow)
  );

  // both copies start from one state, with reset in the first step
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_original.mode == u_mutant.mode);
      assume (u_original.packet == u_mutant.packet);
      assume (u_original.in_pixel == u_mutant.in_pixel);
      assume (u_original.pixel_masked == u_mutant.pixel_masked);
      assume (u_original.pixel_first == u_mutant.pixel_first);
      assume (u_original.lag == u_mutant.lag);
      assume (u_original.pixel_index == u_mutant.pixel_index);
      assume (u_original.pixel_last == u_mutant.pixel_last);
      assume (u_original.map_row == u_mutant.map_row);
      assume (u_original.map_rows_left == u_mutant.map_rows_left);
      assume (u_original.map_part == u_mutant.map_part);
      assume (u_original.operation == u_mutant.operation);
      assume (u_original.run_open == u_mutant.run_open);
      assume (u_original.run_ring == u_mutant.run_ring);
      assume (u_original.run_count == u_mutant.run_count);
      assume (u_original.active == u_mutant.active);
      assume (u_original.status_seq_error == u_mutant.status_seq_error);
      assume (u_original.status_overflow == u_mutant.status_overflow);
    end
  end

  // Every state register agrees, except the lag count while the parser
  // discards. Outside a pixel and a lag packet the lag count is 0.
  always_comb begin
    if (started) begin
      assert (u_original.mode == u_mutant.mode);
      assert (u_original.packet == u_mutant.packet);
      assert (u_original.in_pixel == u_mutant.in_pixel);
      assert (u_original.pixel_masked == u_mutant.pixel_masked);
      assert (u_original.pixel_first == u_mutant.pixel_first);
      assert (u_original.pixel_index == u_mutant.pixel_index);
      assert (u_original.pixel_last == u_mutant.pixel_last);
      assert (u_original.map_row == u_mutant.map_row);
      assert (u_original.map_rows_left == u_mutant.map_rows_left);
      assert (u_original.map_part == u_mutant.map_part);
      assert (u_original.operation == u_mutant.operation);
      assert (u_original.run_open == u_mutant.run_open);
      assert (u_original.run_ring == u_mutant.run_ring);
      assert (u_original.run_count == u_mutant.run_count);
      assert (u_original.active == u_mutant.active);
      assert (u_original.lag == u_mutant.lag || u_original.mode == MODE_DISCARD);
      if (u_original.mode != MODE_DISCARD && !u_original.in_pixel
          && u_original.packet != PACKET_LAGS) begin
        assert (u_original.lag == 6'd0);
      end
      if (u_original.packet == PACKET_LAGS) begin
        assert (u_original.mode == MODE_IDLE);
      end
    end
  end

  // every output agrees, and the lag wherever an operation is issued
  always_comb begin
    if (started) begin
      assert (original == mutant);
      if (original.op_valid) begin
        assert (original_lag == mutant_lag);
      end
    end
  end

endmodule
