// ============================================================================
// scan_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif

  // pattern: zeros, ones, alternating tail, then bits of a per-chain LFSR
  localparam int ZEROS       = 48;
  localparam int ONES        = 48;
  localparam int ALTERNATING = 32;
  localparam int SCRAMBLED   = 48;
  localparam int PATTERN     = ZEROS + ONES + ALTERNATING + SCRAMBLED;

  // lengths tried when a chain fails, to name the length it really has
  localparam int SEARCH = 64;

  localparam int MAX_CYCLES = 8192;

  localparam real PERIOD = 10.0;

  // ---------------------------------------------------------------------------
  // shift mode stimulus
  // ---------------------------------------------------------------------------

  logic              scan_clk = 1'b0;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // ---------------------------------------------------------------------------
  // design
  // ---------------------------------------------------------------------------

`ifdef SCAN_TOP
  wire [63:0] rdo_tdata;
  wire        rdo_tvalid;
  wire        rdo_tlast;
  wire [3:0]  status_seq_error;
  wire [3:0]  status_overflow;
  wire [3:0]  status_timeout;
  wire        status_marker_error;

  qrr_top dut (
    .core_clk            (scan_clk),
    .core_rst_n          (1'b1),
    .rx0_clk             (scan_clk),
    .rx0_rst_n           (1'b1),
    .rx0_data            (20'd0),
    .rx0_frame           (1'b0),
    .rx1_clk             (scan_clk),
    .rx1_rst_n           (1'b1),
    .rx1_data            (20'd0),
    .rx1_frame           (1'b0),
    .rx2_clk             (scan_clk),
    .rx2_rst_n           (1'b1),
    .rx2_data            (20'd0),
    .rx2_frame           (1'b0),
    .rx3_clk             (scan_clk),
    .rx3_rst_n           (1'b1),
    .rx3_data            (20'd0),
    .rx3_frame           (1'b0),
    .rdo_tdata           (rdo_tdata),
    .rdo_tvalid          (rdo_tvalid),
    .rdo_tready          (1'b0),
    .rdo_tlast           (rdo_tlast),
    .status_seq_error    (status_seq_error),
    .status_overflow     (status_overflow),
    .status_timeout      (status_timeout),
    .status_marker_error (status_marker_error),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );
`else
  wire         upd_valid;
  wire [139:0] upd_data;
  wire         status_seq_error;
  wire         status_overflow;

  qrr_chan dut (
    .core_clk         (scan_clk),
    .core_rst_n       (1'b1),
    .rx_clk           (scan_clk),
    .rx_rst_n         (1'b1),
    .rx_data          (20'd0),
    .rx_frame         (1'b0),
    .upd_valid        (upd_valid),
    .upd_ready        (1'b0),
    .upd_data         (upd_data),
    .status_seq_error (status_seq_error),
    .status_overflow  (status_overflow),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`endif

  // ---------------------------------------------------------------------------
  // chain lengths from the stitching reports
  // ---------------------------------------------------------------------------

  int length [CHAINS];
  int listed [20];
  bit fatal = 1'b0;

  // Reads "chain clock flops first last" lines into listed[] and fails on
  // any other line, a repeated chain or a chain out of range.
  task automatic read_report(input string path, input int first_chain, input int count);
    int    file;
    int    chain;
    int    flops;
    int    fields;
    int    found;
    string line;
    string clock;
    string first_flop;
    string last_flop;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: cannot open chain report %s", path);
      fatal = 1'b1;
      return;
    end
    found = 0;
    void'($fgets(line, file));
    while ($fgets(line, file)) begin
      if (line == "\n") begin
        continue;
      end
      fields = $sscanf(line, "%d %s %d %s %s", chain, clock, flops, first_flop, last_flop);
      if (fields != 5 || chain < first_chain || chain >= first_chain + count || flops < 1) begin
        $display("scan: unparsed line in %s: %s", path, line);
        fatal = 1'b1;
      end else if (listed[chain] != 0) begin
        $display("scan: chain %0d listed twice in %s", chain, path);
        fatal = 1'b1;
      end else begin
        listed[chain] = flops;
        found++;
      end
    end
    $fclose(file);
    if (found != count) begin
      $display("scan: %s lists %0d chains, %0d expected", path, found, count);
      fatal = 1'b1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // pattern
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0] observed [MAX_CYCLES];
  bit                stimulus [CHAINS][MAX_CYCLES];

  task automatic fill_pattern(input int chain, input int count);
    logic [15:0] lfsr;
    lfsr = 16'hACE1 ^ 16'(chain * 16'h9E37);
    for (int index = 0; index < count; index++) begin
      if (index < ZEROS) begin
        stimulus[chain][index] = 1'b0;
      end else if (index < ZEROS + ONES) begin
        stimulus[chain][index] = 1'b1;
      end else if (index < ZEROS + ONES + ALTERNATING) begin
        stimulus[chain][index] = index[0];
      end else begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        stimulus[chain][index] = lfsr[0];
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // shift and strobe
  // ---------------------------------------------------------------------------

  int cycles;
  int longest;

  string chan_report;
  string top_report;

  // scan_in changes after the falling edge, so that a chain led by
  // falling-edge flops and one of rising-edge flops both delay a bit by
  // exactly their length. scan_out is strobed just before the rising edge.
  initial begin
    for (int chain = 0; chain < 20; chain++) begin
      listed[chain] = 0;
    end
    if (!$value$plusargs("chan_chains=%s", chan_report)) begin
      $display("scan: +chan_chains=<report> missing");
      fatal = 1'b1;
    end else begin
      read_report(chan_report, 0, 4);
    end
`ifdef SCAN_TOP
    if (!$value$plusargs("top_chains=%s", top_report)) begin
      $display("scan: +top_chains=<report> missing");
      fatal = 1'b1;
    end else begin
      read_report(top_report, 16, 4);
    end

    // chain 4N+k of the top is chain k of u_chanN, passed through
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain < 16 ? listed[chain % 4] : listed[chain];
    end
`else
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = listed[chain];
    end
`endif

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("scan: no length for chain %0d", chain);
        fatal = 1'b1;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + PATTERN + SEARCH;
    if (cycles > MAX_CYCLES) begin
      $display("scan: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      fatal = 1'b1;
    end
    if (fatal) begin
      $display("SCAN FAIL");
      $fatal(1);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      fill_pattern(chain, cycles);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus[chain][cycle];
      end
      #(PERIOD / 2 - 2);
      observed[cycle] = scan_out;
    end

    check_chains();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // comparison
  // ---------------------------------------------------------------------------

  // The bit shifted in at cycle c leaves at cycle c + length. Every stage
  // drives QN, so a chain of odd length inverts.
  task automatic compare(input int chain, input int delay, input bit invert,
                         output int count, output int unknown, output int first_bad);
    logic value;
    count = 0;
    unknown = 0;
    first_bad = -1;
    for (int cycle = delay; cycle < delay + PATTERN; cycle++) begin
      value = observed[cycle][chain];
      if (value !== 1'b0 && value !== 1'b1) begin
        unknown++;
        count++;
      end else if (value != (stimulus[chain][cycle - delay] ^ invert)) begin
        count++;
      end
      if (count == 1 && first_bad < 0) begin
        first_bad = cycle;
      end
    end
  endtask

  task automatic check_chains();
    int failed;
    int bad;
    int unknown;
    int first_bad;
    int other;
    int ignored;
    int ignored_first;
    string note;
    string polarity;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compare(chain, length[chain], length[chain][0], bad, unknown, first_bad);
      if (bad == 0) begin
        polarity = length[chain][0] ? "inverting" : "non-inverting";
        $display("chain %2d  %5d flops  %-13s  PASS", chain, length[chain], polarity);
        continue;
      end
      failed++;
      note = "matches no nearby length";
      for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
        if (delay < 1 || delay + PATTERN > cycles) begin
          continue;
        end
        for (int invert = 0; invert < 2; invert++) begin
          compare(chain, delay, invert[0], other, ignored, ignored_first);
          if (other == 0) begin
            polarity = invert ? "inverting" : "non-inverting";
            note = $sformatf("behaves as %0d stages, %s", delay, polarity);
          end
        end
      end
      $display("chain %2d  %5d flops  %0d of %0d bits wrong, %0d unknown, first at cycle %0d, %s  FAIL",
               chain, length[chain], bad, PATTERN, unknown, first_bad, note);
    end

    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
      $fatal(1);
    end
  endtask

endmodule
