// ============================================================================
// fifo_reset_tb.sv : RX FIFO under skewed link reset paths
// ============================================================================

`timescale 1ns/1ps

module fifo_reset_tb;

  // ---------------------------------------------------------------------------
  // grid
  // ---------------------------------------------------------------------------

  // The lead is the time from the fall of rx_rst_n at u_rx_reset to the next
  // rx_clk rising edge. The skew is its arrival at u_rx_reset_seen minus its
  // arrival at u_rx_reset.
  localparam int LEAD_STEP  = 20;
  localparam int LEADS      = 100;
  localparam int SKEW_STEP  = 100;
  localparam int SKEW_LIMIT = 1000;

  // Core rising edges sit 13 ps off the 10 ps grid of the reset arrivals, so
  // no arrival meets a core_clk edge in the same time step.
  localparam int CORE_OFFSET = 13;
  localparam int CORE_STEP   = 125;
  localparam int CORE_PHASES = 8;

  // ---------------------------------------------------------------------------
  // run lengths
  // ---------------------------------------------------------------------------

  localparam real RX_HALF      = 1.0;
  localparam real RESET_LENGTH = 8.0;
  localparam int  CORE_RESET   = 8;
  localparam int  CLEAR_CYCLES = 16;
  localparam int  WORDS        = 20;
  localparam int  READ_LIMIT   = 100;
  localparam int  QUIET_CYCLES = 8;

  localparam logic [15:0] PATTERN = 16'hC3A5;

  // ---------------------------------------------------------------------------
  // clocks
  // ---------------------------------------------------------------------------

  logic rx_clk   = 1'b0;
  logic core_clk = 1'b0;
  real  core_phase;

  always #(RX_HALF) rx_clk = ~rx_clk;

  // Two core_clk cycles follow each rx_clk rising edge. The phase is changed
  // only during a core reset.
  always @(posedge rx_clk) begin
    core_clk <= #(core_phase)       1'b1;
    core_clk <= #(core_phase + 0.5) 1'b0;
    core_clk <= #(core_phase + 1.0) 1'b1;
    core_clk <= #(core_phase + 1.5) 1'b0;
  end

  // ---------------------------------------------------------------------------
  // resets and their two paths
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic rx_rst_n;
  logic rx_reset_input;
  logic rx_seen_input;
  real  reset_delay = 0.0;
  real  seen_delay  = 0.0;

  always @(rx_rst_n) begin
    rx_reset_input <= #(reset_delay) rx_rst_n;
  end

  always @(rx_rst_n) begin
    rx_seen_input <= #(seen_delay) rx_rst_n;
  end

  // ---------------------------------------------------------------------------
  // design under test, wired as in qrr_chan
  // ---------------------------------------------------------------------------

  logic [19:0] rx_data  = '0;
  logic        rx_frame = 1'b0;
  logic        rd_take  = 1'b1;
  logic        scan_en  = 1'b0;

  wire         core_reset_n;
  wire         rx_reset_n;
  wire         rx_reset_seen_n;
  wire  [39:0] capture_word;
  wire  [1:0]  capture_code;
  wire         rd_valid;
  wire  [39:0] rd_word;
  wire  [1:0]  rd_code;
  wire         rd_loss;
  wire         overflow;

  qrr_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_raw (core_rst_n),
    .rst_n     (core_reset_n)
  );

  qrr_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_raw (rx_reset_input),
    .rst_n     (rx_reset_n)
  );

  qrr_sync #(.WIDTH(1)) u_rx_reset_seen (
    .clk (core_clk),
    .d   (rx_seen_input),
    .q   (rx_reset_seen_n)
  );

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
    .rd_valid        (rd_valid),
    .rd_word         (rd_word),
    .rd_code         (rd_code),
    .rd_loss         (rd_loss),
    .rd_take         (rd_take),
    .overflow        (overflow)
  );

  // ---------------------------------------------------------------------------
  // link sender
  // ---------------------------------------------------------------------------

  // {code, word} per RX cycle, idle when the queue is empty
  logic [41:0] send_queue [$];
  logic [41:0] line_word;

  // Lanes change at the centre between clock edges, first half before the
  // rising edge.
  always @(negedge rx_clk) begin
    #(RX_HALF / 2);
    if (send_queue.size() != 0) begin
      line_word = send_queue.pop_front();
    end else begin
      line_word = {qrr_pkg::FRAME_IDLE, 40'd0};
    end
    rx_data  = line_word[19:0];
    rx_frame = line_word[40];
    #(RX_HALF);
    rx_data  = line_word[39:20];
    rx_frame = line_word[41];
  end

  // word contents
  int batch       = 0;
  int reset_batch = 0;

  function automatic logic [41:0] batch_word(int batch_number, int index);
    logic [1:0] code;
    code = 2'(1 + index % 3);
    return {code, 16'(batch_number), 8'(index), PATTERN ^ 16'(index)};
  endfunction

  // ---------------------------------------------------------------------------
  // read checks
  // ---------------------------------------------------------------------------

  // {loss, code, word} in read order
  logic [42:0] expect_queue [$];
  logic [42:0] read_value;
  logic [42:0] expect_head;
  bit          checking    = 1'b0;
  int          faults      = 0;
  string       first_fault = "";

  task automatic note_fault(string text);
    faults++;
    if (faults == 1) begin
      first_fault = text;
    end
  endtask

  function automatic string describe(logic [42:0] value);
    int batch_number;
    int index;
    string which;
    if ($isunknown(value)) begin
      return $sformatf("unknown value %h", value);
    end
    batch_number = value[39:24];
    index        = value[23:16];
    if (value[15:0] != (PATTERN ^ 16'(index)) || value[41:40] != 2'(1 + index % 3)) begin
      return $sformatf("false word %h code %0d", value[39:0], value[41:40]);
    end
    if (batch_number == reset_batch) begin
      which = "of the batch before the reset";
    end else if (batch_number == reset_batch + 1) begin
      which = "of the batch after the reset";
    end else begin
      which = $sformatf("of batch %0d", batch_number);
    end
    return $sformatf("word %0d %s (loss mark %0d)", index, which, value[42]);
  endfunction

  // With rd_take held high every cycle of rd_valid is a read.
  always @(posedge core_clk) begin
    if (checking) begin
      if (rd_valid === 1'b1) begin
        read_value = {rd_loss, rd_code, rd_word};
        if (expect_queue.size() != 0 && read_value === expect_queue[0]) begin
          expect_head = expect_queue.pop_front();
        end else if (expect_queue.size() == 0) begin
          note_fault({"read ", describe(read_value), " while empty"});
        end else begin
          expect_head = expect_queue.pop_front();
          note_fault({"read ", describe(read_value), " for ", describe(expect_head)});
        end
      end else if (rd_valid !== 1'b0) begin
        note_fault("rd_valid unknown");
      end
      if (overflow !== 1'b0) begin
        note_fault("overflow raised without a drop");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // sequences
  // ---------------------------------------------------------------------------

  // A new batch starts 16 RX cycles after the later release, so its first
  // half is captured on the sixteenth rising edge, and the batch is read out.
  task automatic send_batch();
    int cycles;
    repeat (CLEAR_CYCLES - 1) @(posedge rx_clk);
    batch++;
    for (int index = 0; index < WORDS; index++) begin
      send_queue.push_back(batch_word(batch, index));
      expect_queue.push_back({index == 0, batch_word(batch, index)});
    end

    cycles = 0;
    while (expect_queue.size() != 0 && cycles < 2 * WORDS + READ_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    repeat (QUIET_CYCLES) @(posedge core_clk);
    if (expect_queue.size() != 0) begin
      note_fault($sformatf("%0d words never read, the next %s", expect_queue.size(),
                           describe(expect_queue[0])));
      expect_queue.delete();
    end
  endtask

  // The outcome goes back to the caller, and the counts start again.
  task automatic close_point(output string outcome);
    if (faults == 0) begin
      outcome = "";
    end else if (faults == 1) begin
      outcome = {"1 fault, ", first_fault};
    end else begin
      outcome = $sformatf("%0d faults, first %s", faults, first_fault);
    end
    faults      = 0;
    first_fault = "";
  endtask

  task automatic core_reset(int phase);
    reset_batch = batch;
    core_rst_n  = 1'b0;
    core_phase  = phase / 1000.0;
    repeat (CORE_RESET) @(posedge rx_clk);
    #(RX_HALF / 2);
    core_rst_n = 1'b1;
    send_batch();
  endtask

  // The reset reaches u_rx_reset LEAD ps before the rising edge two cycles
  // after the start, and the later path has the skew as its delay. A lead of
  // 0 puts the fall in the time step of the edge, and the edge is taken
  // first, so the reset acts as with a lead of one full rx_clk period.
  task automatic link_reset(int lead, int skew);
    reset_batch = batch;
    reset_delay = (skew < 0) ? -skew / 1000.0 : 0.0;
    seen_delay  = (skew > 0) ?  skew / 1000.0 : 0.0;
    @(posedge rx_clk);
    #(4 * RX_HALF - lead / 1000.0 - reset_delay);
    rx_rst_n = 1'b0;
    #(RESET_LENGTH);
    rx_rst_n = 1'b1;
    #(reset_delay + seen_delay);
    send_batch();
  endtask

  // ---------------------------------------------------------------------------
  // sweep
  // ---------------------------------------------------------------------------

  initial $timeformat(-9, 3, " ns", 0);

  int    points        = 0;
  int    failed        = 0;
  int    resets_failed = 0;
  int    run_start;
  string outcome;
  string run_outcome;

  task automatic report_run(int phase, int skew, int first_lead, int last_lead, string text);
    if (text != "") begin
      $display("fifo_reset: fail  core %3d ps  skew %+5d ps  lead %4d to %4d ps  %s",
               phase, skew, first_lead, last_lead, text);
    end
  endtask

  initial begin
    int phase;
    int lead;

    // power-up, both resets from X to 0
    core_phase = CORE_OFFSET / 1000.0;
    #0.1;
    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    repeat (CORE_RESET) @(posedge rx_clk);
    rx_rst_n = 1'b1;
    checking = 1'b1;

    for (int phase_index = 0; phase_index < CORE_PHASES; phase_index++) begin
      phase = CORE_OFFSET + CORE_STEP * phase_index;
      core_reset(phase);
      close_point(outcome);
      if (outcome != "") begin
        $display("fifo_reset: fail  core %3d ps  core reset  %s", phase, outcome);
        resets_failed++;
      end

      for (int skew = -SKEW_LIMIT; skew <= SKEW_LIMIT; skew += SKEW_STEP) begin
        run_outcome = "";
        run_start   = 0;
        for (int lead_index = 0; lead_index < LEADS; lead_index++) begin
          lead = LEAD_STEP * lead_index;
          link_reset(lead, skew);
          close_point(outcome);
          points++;
          if (outcome != "") begin
            failed++;
          end
          if (outcome != run_outcome) begin
            report_run(phase, skew, run_start, lead - LEAD_STEP, run_outcome);
            run_outcome = outcome;
            run_start   = lead;
          end
        end
        report_run(phase, skew, run_start, LEAD_STEP * (LEADS - 1), run_outcome);
      end
    end

    $display("fifo_reset: %0d grid points, %0d failed, %0d of %0d core resets failed, %0d words sent, ended at %t",
             points, failed, resets_failed, CORE_PHASES, batch * WORDS, $realtime);
    if (failed == 0 && resets_failed == 0 && points == CORE_PHASES * LEADS * (2 * SKEW_LIMIT / SKEW_STEP + 1)) begin
      $display("FIFO RESET PASS");
      $finish;
    end
    $display("FIFO RESET FAIL");
    $fatal(1);
  end

endmodule
