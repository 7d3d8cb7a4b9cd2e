// ============================================================================
// xcheck_tb.sv : four-state run, no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 1.0;

  // RX cycles after each link's own release, with the senders' quiet times
  // after the bin clear and the batch start
  localparam int CLEAR_AT   = 40;
  localparam int MAP_AT     = CLEAR_AT + 2500;
  localparam int BATCH_AT   = MAP_AT + 10;
  localparam int DATA_AT    = BATCH_AT + 65 + 2400;
  localparam int PIXELS     = 2;
  localparam int READOUT_AT = DATA_AT + 64 * PIXELS + 100;

  // the whole run, then 1,200 cycles of readout
  localparam int CHECK_CYCLES = 2 * READOUT_AT + 1200;
  localparam int MIN_BEATS    = 16;
  localparam int REPORT_LIMIT = 10;

  // ---------------------------------------------------------------------------
  // ports
  // ---------------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic [3:0]  rx_clk = 4'b0;
  logic [3:0]  rx_rst_n;
  logic [19:0] rx_data [4];
  logic [3:0]  rx_frame;
  logic        rdo_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;

  wire  [63:0] rdo_tdata;
  wire         rdo_tvalid;
  wire         rdo_tlast;
  wire  [3:0]  status_seq_error;
  wire  [3:0]  status_overflow;
  wire  [3:0]  status_timeout;
  wire         status_marker_error;
  wire  [19:0] scan_out;

  qrr_top dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .rx0_clk             (rx_clk[0]),
    .rx0_rst_n           (rx_rst_n[0]),
    .rx0_data            (rx_data[0]),
    .rx0_frame           (rx_frame[0]),
    .rx1_clk             (rx_clk[1]),
    .rx1_rst_n           (rx_rst_n[1]),
    .rx1_data            (rx_data[1]),
    .rx1_frame           (rx_frame[1]),
    .rx2_clk             (rx_clk[2]),
    .rx2_rst_n           (rx_rst_n[2]),
    .rx2_data            (rx_data[2]),
    .rx2_frame           (rx_frame[2]),
    .rx3_clk             (rx_clk[3]),
    .rx3_rst_n           (rx_rst_n[3]),
    .rx3_data            (rx_data[3]),
    .rx3_frame           (rx_frame[3]),
    .rdo_tdata           (rdo_tdata),
    .rdo_tvalid          (rdo_tvalid),
    .rdo_tready          (rdo_tready),
    .rdo_tlast           (rdo_tlast),
    .status_seq_error    (status_seq_error),
    .status_overflow     (status_overflow),
    .status_timeout      (status_timeout),
    .status_marker_error (status_marker_error),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ---------------------------------------------------------------------------
  // core clock and reset
  // ---------------------------------------------------------------------------

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  bit core_released = 1'b0;

  // The resets go from X to 0 shortly after time 0, so that the asynchronous
  // assertion of every reset synchronizer sees an edge.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    rx_rst_n   = 4'b0;
    repeat (4) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    core_rst_n    = 1'b1;
    core_released = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // link words
  // ---------------------------------------------------------------------------

  localparam logic [1:0] CODE_IDLE   = 2'd0;
  localparam logic [1:0] CODE_CONFIG = 2'd1;
  localparam logic [1:0] CODE_DATA   = 2'd2;
  localparam logic [1:0] CODE_PIXEL  = 2'd3;

  // Map row 0 gives pixel 0 ring 3 and pixel 1 ring 9, so the batch closes
  // one run on a ring change and one at its end.
  localparam logic [95:0] MAP_ROW = 96'(3) | (96'(9) << 6);

  // {code, word} of the word that a link sends in a given RX cycle
  function automatic logic [41:0] link_word(int cycle);
    int offset;
    if (cycle == CLEAR_AT) begin
      return {CODE_CONFIG, 4'd3, 28'd0, 8'd0};
    end
    if (cycle == MAP_AT) begin
      return {CODE_CONFIG, 4'd1, 36'd0};
    end
    if (cycle > MAP_AT && cycle <= MAP_AT + 3) begin
      offset = cycle - MAP_AT - 1;
      return {CODE_CONFIG, 8'd0, MAP_ROW[32 * offset +: 32]};
    end
    if (cycle == BATCH_AT) begin
      return {CODE_CONFIG, 4'd2, 14'd0, 14'(PIXELS), 8'd1};
    end
    if (cycle > BATCH_AT && cycle <= BATCH_AT + 64) begin
      offset = cycle - BATCH_AT - 1;
      return {CODE_CONFIG, 24'd0, 16'(offset + 1)};
    end
    if (cycle >= DATA_AT && cycle < DATA_AT + 64 * PIXELS) begin
      offset = cycle - DATA_AT;
      return {offset % 64 == 0 ? CODE_PIXEL : CODE_DATA,
              12'd30 + 12'(offset % 7), 12'd20 + 12'(offset % 5), 16'd100 + 16'(offset)};
    end
    if (cycle == READOUT_AT) begin
      return {CODE_CONFIG, 4'd4, 28'd0, 8'd2};
    end
    return {CODE_IDLE, 40'd0};
  endfunction

  // Each link runs its own clock, 2 ns with a small offset in period and
  // phase, with lanes changed at the centre between edges. Its reset lasts
  // exactly four rising edges of that clock.
  for (genvar n = 0; n < 4; n++) begin : link
    localparam real HALF  = 1.0 + 0.0007 * n;
    localparam real PHASE = 0.13 + 0.37 * n;

    int          cycle = -1;
    logic [41:0] word;

    initial begin
      rx_data[n]  = '0;
      rx_frame[n] = 1'b0;
      #(PHASE);
      forever begin
        if (rx_rst_n[n] === 1'b1) begin
          cycle++;
        end
        word = link_word(cycle);
        rx_data[n]  = word[19:0];
        rx_frame[n] = word[40];
        #(HALF / 2);
        rx_clk[n] = 1'b1;
        #(HALF / 2);
        rx_data[n]  = word[39:20];
        rx_frame[n] = word[41];
        #(HALF / 2);
        rx_clk[n] = 1'b0;
        #(HALF / 2);
      end
    end

    initial begin
      #0.2;
      repeat (4) @(posedge rx_clk[n]);
      #(HALF / 2);
      rx_rst_n[n] = 1'b1;
    end
  end

  // the host takes three beats in four
  always @(negedge core_clk) begin
    rdo_tready <= ($urandom_range(3, 0) != 0);
  end

  // ---------------------------------------------------------------------------
  // checks
  // ---------------------------------------------------------------------------

  initial $timeformat(-9, 1, " ns", 0);

  int checked = 0;
  int unknown = 0;
  int beats   = 0;

  // one name and value per control output, checked in this order
  task automatic check(input string name, input logic [19:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) begin
          $display("xcheck: %s[%0d] is %b at core cycle %0d after reset (%0t)",
                   name, bit_index, value[bit_index], checked, $realtime);
        end
      end
    end
  endtask

  // Outputs are sampled at each rising edge of core_clk, before the edge's
  // own updates, from the release of core_rst_n on.
  always @(posedge core_clk) begin
    if (core_released && checked < CHECK_CYCLES) begin
      check("rdo_tvalid", 20'(rdo_tvalid), 1);
      check("rdo_tlast", 20'(rdo_tlast), 1);
      check("status_seq_error", 20'(status_seq_error), 4);
      check("status_overflow", 20'(status_overflow), 4);
      check("status_timeout", 20'(status_timeout), 4);
      check("status_marker_error", 20'(status_marker_error), 1);
      check("scan_out", scan_out, 20);
      check("u_chan0.upd_valid", 20'(dut.u_chan0.upd_valid), 1);
      check("u_chan1.upd_valid", 20'(dut.u_chan1.upd_valid), 1);
      check("u_chan2.upd_valid", 20'(dut.u_chan2.upd_valid), 1);
      check("u_chan3.upd_valid", 20'(dut.u_chan3.upd_valid), 1);
      check("u_chan0.upd_ready", 20'(dut.u_chan0.upd_ready), 1);
      check("u_chan1.upd_ready", 20'(dut.u_chan1.upd_ready), 1);
      check("u_chan2.upd_ready", 20'(dut.u_chan2.upd_ready), 1);
      check("u_chan3.upd_ready", 20'(dut.u_chan3.upd_ready), 1);
      if (rdo_tvalid === 1'b1 && rdo_tready === 1'b1) begin
        beats++;
      end
      checked++;
      if (checked == CHECK_CYCLES) begin
        finish_run();
      end
    end
  end

  // A run in which the readout never started proves nothing about the
  // readout path, so it fails too.
  task automatic finish_run();
    $display("xcheck: %0d core cycles checked from the core reset release, %0d readout beats",
             checked, beats);
    $display("xcheck: status_seq_error %b  status_overflow %b  status_timeout %b  status_marker_error %b",
             status_seq_error, status_overflow, status_timeout, status_marker_error);
    if (unknown > REPORT_LIMIT) begin
      $display("xcheck: %0d unknown output bits in all", unknown);
    end
    if (beats < MIN_BEATS) begin
      $display("xcheck: fewer than %0d readout beats, so the readout path went unchecked", MIN_BEATS);
    end
    if (unknown == 0 && beats >= MIN_BEATS) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL");
    $fatal(1);
  endtask

endmodule
