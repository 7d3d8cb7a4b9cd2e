// ============================================================================
// qrr_readout.sv : bin clear and readout sweeps, stream port
// ============================================================================

module qrr_readout
  import qrr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start_clear,
  input  logic               start_readout,
  output logic               done,
  output logic [BANKS-1:0]   bank_read,
  output logic [BANKS-1:0]   bank_zero,
  output logic [7:0]         bank_row,
  input  logic [127:0]       bank_rdata [BANKS],
  output logic [4:0]         ring,
  output logic [5:0]         lag,
  input  logic [15:0]        ring_count,
  input  logic               ring_flag,
  input  logic [15:0]        lag_pairs,
  output logic [63:0]        rdo_tdata,
  output logic               rdo_tvalid,
  input  logic               rdo_tready,
  output logic               rdo_tlast
);

  typedef enum logic [2:0] {
    SWEEP_IDLE,
    SWEEP_CLEAR,
    SWEEP_READ,
    SWEEP_ZERO,
    SWEEP_CAPTURE,
    SWEEP_FEED,
    SWEEP_DRAIN
  } sweep_t;

  sweep_t         state;
  logic [10:0]    bin;
  logic [2:0]     bank;
  logic [BANKS-1:0] bank_select;
  logic           last_bin;

  logic           feed_valid;
  logic           feed_taken;
  logic           normalizer_ready;
  logic [127:0]   feed_bin;
  logic [15:0]    feed_count;
  logic           feed_flag;
  logic [15:0]    feed_pairs;
  logic           feed_last;
  logic           feed_load;
  logic           feed_clk;
  logic [127:0]   selected_word;

  logic           result_valid;
  logic           result_ready;
  logic [31:0]    result_g2;
  logic [31:0]    result_variance;
  logic           result_last;
  logic [64:0]    stream_data;
  logic           last_beat;

  // ---------------------------------------------------------------------------
  // bin position
  // ---------------------------------------------------------------------------

  assign ring     = bin[10:6];
  assign lag      = bin[5:0];
  assign bank     = ring[2:0] + lag[2:0];
  assign last_bin = bin == 11'(BINS - 1);

  always_comb begin
    bank_select       = '0;
    bank_select[bank] = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // sweep sequencer
  // ---------------------------------------------------------------------------

  // A readout visits one bin at a time: read its row, write zero back in
  // the next cycle, then take the registered word into the feed register.
  // A bin clear writes row by row in all eight banks at once.
  assign last_beat = rdo_tvalid && rdo_tready && rdo_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SWEEP_IDLE;
      bin   <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        SWEEP_IDLE: begin
          bin <= '0;
          if (start_clear) begin
            state <= SWEEP_CLEAR;
          end else if (start_readout) begin
            state <= SWEEP_READ;
          end
        end
        SWEEP_CLEAR: begin
          bin <= bin + 11'd1;
          if (bin[7:0] == 8'hFF) begin
            state <= SWEEP_IDLE;
            done  <= 1'b1;
          end
        end
        SWEEP_READ: begin
          state <= SWEEP_ZERO;
        end
        SWEEP_ZERO: begin
          state <= SWEEP_CAPTURE;
        end
        SWEEP_CAPTURE: begin
          state <= SWEEP_FEED;
        end
        SWEEP_FEED: begin
          if (feed_taken) begin
            bin <= bin + 11'd1;
            if (last_bin) begin
              state <= SWEEP_DRAIN;
            end else begin
              state <= SWEEP_READ;
            end
          end
        end
        SWEEP_DRAIN: begin
          if (last_beat) begin
            state <= SWEEP_IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= SWEEP_IDLE;
        end
      endcase
    end
  end

  assign bank_read = (state == SWEEP_READ) ? bank_select : '0;
  assign bank_zero = (state == SWEEP_CLEAR) ? '1
                   : (state == SWEEP_ZERO) ? bank_select
                   : '0;
  assign bank_row  = (state == SWEEP_CLEAR) ? bin[7:0] : {ring, lag[5:3]};

  // ---------------------------------------------------------------------------
  // feed register
  // ---------------------------------------------------------------------------

  assign selected_word = bank_rdata[bank];
  assign feed_load     = state == SWEEP_CAPTURE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
    end else if (feed_load) begin
      feed_valid <= 1'b1;
    end else if (feed_taken) begin
      feed_valid <= 1'b0;
    end
  end

  qrr_clock_gate u_feed_gate (
    .clk       (clk),
    .enable    (feed_load),
    .scan_en   (scan_en),
    .gated_clk (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    feed_bin   <= selected_word;
    feed_count <= ring_count;
    feed_flag  <= ring_flag;
    feed_pairs <= lag_pairs;
    feed_last  <= last_bin;
  end

  // ---------------------------------------------------------------------------
  // normalizer
  // ---------------------------------------------------------------------------

  assign feed_taken = feed_valid && normalizer_ready;

  qrr_normalizer u_normalizer (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (feed_valid),
    .in_ready     (normalizer_ready),
    .in_bin       (feed_bin),
    .in_count     (feed_count),
    .in_flag      (feed_flag),
    .in_m         (feed_pairs),
    .in_last      (feed_last),
    .out_valid    (result_valid),
    .out_ready    (result_ready),
    .out_g2       (result_g2),
    .out_variance (result_variance),
    .out_last     (result_last)
  );

  // ---------------------------------------------------------------------------
  // stream port
  // ---------------------------------------------------------------------------

  qrr_skid_buffer #(
    .WIDTH (65)
  ) u_stream (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .block     (1'b0),
    .in_valid  (result_valid),
    .in_ready  (result_ready),
    .in_data   ({result_last, result_variance, result_g2}),
    .out_valid (rdo_tvalid),
    .out_ready (rdo_tready),
    .out_data  (stream_data)
  );

  assign rdo_tlast = rdo_tvalid && stream_data[64];
  assign rdo_tdata = stream_data[63:0];

endmodule
