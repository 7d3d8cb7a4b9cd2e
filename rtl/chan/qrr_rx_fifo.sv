// ============================================================================
// qrr_rx_fifo.sv : link word FIFO into the core clock
// ============================================================================

module qrr_rx_fifo (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_reset_seen_n,
  input  logic        scan_en,
  input  logic [39:0] wr_word,
  input  logic [1:0]  wr_code,
  output logic        rd_valid,
  output logic [39:0] rd_word,
  output logic [1:0]  rd_code,
  output logic        rd_loss,
  input  logic        rd_take,
  output logic        overflow
);

  localparam int ENTRIES    = 16;
  localparam int ENTRY_BITS = 43;
  localparam int CLEAR_HOLD = 7;

  logic [ENTRY_BITS-1:0] entry [ENTRIES];
  logic [ENTRIES-1:0]    entry_clk;

  logic       clear_request;
  logic       clear_wait;
  logic       clear_ack;
  logic       request_seen;
  logic       ack_seen;
  logic [2:0] hold_count;
  logic       hold_done;

  logic [4:0] wr_bin;
  logic [4:0] wr_bin_next;
  logic [4:0] wr_gray;
  logic [4:0] wr_gray_seen;
  logic       loss_pending;
  logic       drop_pending;
  logic       overflow_report;
  logic       wr_valid;
  logic       full;
  logic       write;

  logic [4:0] rd_bin;
  logic [4:0] rd_bin_next;
  logic [4:0] rd_gray;
  logic [4:0] rd_gray_seen;
  logic       overflow_seen;
  logic       report_mask;
  logic       running;
  logic       empty;
  logic       load;
  logic [ENTRY_BITS-1:0] head;

  // ===========================================================================
  // write side, rx_clk
  // ===========================================================================

  qrr_sync #(.WIDTH(1)) u_request_sync (
    .clk (rx_clk),
    .d   (clear_request),
    .q   (request_seen)
  );

  qrr_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk (rx_clk),
    .d   (rd_gray),
    .q   (rd_gray_seen)
  );

  assign wr_valid    = wr_code != qrr_pkg::FRAME_IDLE;
  assign full        = wr_gray == {~rd_gray_seen[4:3], rd_gray_seen[2:0]};
  assign write       = wr_valid && !full && !request_seen;
  assign wr_bin_next = wr_bin + 5'd1;

  // write pointer
  // An RX reset keeps the pointer: the capture register reports idle words
  // from the first rx_clk edge of the reset, so the writes stop. Only the
  // clear request sets the pointer to 0, and the core side raises the request
  // in the cycle in which it stops reading, so the pointer never jumps under
  // a running read side, whatever the delays of the two paths of rx_rst_n.
  always_ff @(posedge rx_clk) begin
    if (request_seen) begin
      wr_bin  <= 5'd0;
      wr_gray <= 5'd0;
    end else if (write) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // loss mark and clear acknowledge
  // The acknowledge waits for the RX domain to leave reset.
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      clear_ack    <= 1'b0;
      loss_pending <= 1'b1;
    end else if (request_seen) begin
      clear_ack    <= 1'b1;
      loss_pending <= 1'b1;
    end else begin
      clear_ack <= 1'b0;
      if (write) begin
        loss_pending <= 1'b0;
      end else if (wr_valid) begin
        loss_pending <= 1'b1;
      end
    end
  end

  // overflow report
  // A drop is reported by the next write, or by a link reset that comes
  // first. Only the clear acknowledge drops the report, and it waits for the
  // RX domain to leave reset, so the core side always sees the report first.
  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      drop_pending    <= 1'b0;
      overflow_report <= overflow_report || drop_pending;
    end else if (request_seen) begin
      drop_pending    <= 1'b0;
      overflow_report <= 1'b0;
    end else if (write) begin
      drop_pending    <= 1'b0;
      overflow_report <= overflow_report || drop_pending;
    end else if (wr_valid) begin
      drop_pending    <= 1'b1;
    end
  end

  // entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    qrr_clock_gate u_gate (
      .clk       (rx_clk),
      .enable    (write && (wr_bin[3:0] == 4'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [ENTRY_BITS-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= {loss_pending, wr_code, wr_word};
    end

    assign entry[i] = value;
  end

  // ===========================================================================
  // read side, core_clk
  // ===========================================================================

  qrr_sync #(.WIDTH(1)) u_ack_sync (
    .clk (core_clk),
    .d   (clear_ack),
    .q   (ack_seen)
  );

  qrr_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk (core_clk),
    .d   (wr_gray),
    .q   (wr_gray_seen)
  );

  qrr_sync #(.WIDTH(1)) u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_report),
    .q   (overflow_seen)
  );

  // hold after a core reset
  // The request stays up for CLEAR_HOLD cycles after the core release even
  // when the acknowledge came back during a long reset. Without the hold the
  // first link word after the release races the falling request.
  assign hold_done = hold_count == 3'(CLEAR_HOLD);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      hold_count <= 3'd0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 3'd1;
    end
  end

  // clear handshake
  // The request rises on a core reset and whenever rx_rst_n is seen low.
  // The read side stays empty until the acknowledge has risen and fallen
  // again, so a stopped rx_clk keeps stale words from ever being read.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_request <= 1'b1;
      clear_wait    <= 1'b1;
    end else if (!rx_reset_seen_n) begin
      clear_request <= 1'b1;
      clear_wait    <= 1'b1;
    end else if (clear_request && ack_seen && hold_done) begin
      clear_request <= 1'b0;
    end else if (clear_wait && !clear_request && !ack_seen) begin
      clear_wait <= 1'b0;
    end
  end

  assign running     = !clear_wait && rx_reset_seen_n;
  assign empty       = rd_gray == wr_gray_seen;
  assign load        = running && !empty && (!rd_valid || rd_take);
  assign rd_bin_next = rd_bin + 5'd1;
  assign head        = entry[rd_bin[3:0]];

  // read pointer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear_wait) begin
      rd_bin  <= 5'd0;
      rd_gray <= 5'd0;
    end else if (load) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // report mask after a core reset
  // A report from before the reset is ignored until the clear that the
  // reset started has dropped it.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      report_mask <= 1'b1;
    end else if (!clear_wait) begin
      report_mask <= 1'b0;
    end
  end

  assign overflow = overflow_seen && !report_mask;

  // output register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= running && (load || (rd_valid && !rd_take));
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      rd_loss <= head[42];
      rd_code <= head[41:40];
      rd_word <= head[39:0];
    end
  end

endmodule
