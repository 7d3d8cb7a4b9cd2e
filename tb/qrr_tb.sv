// ============================================================================
// qrr_tb.sv : self-checking top-level testbench
// ============================================================================

module qrr_tb;

  // ---------------------------------------------------------------------------
  // command encoding, as written by model/gen_cases.py
  // ---------------------------------------------------------------------------

  localparam int LINK_DEPTH   = 32768;
  localparam int CORE_DEPTH   = 4096;
  localparam int EXPECT_DEPTH = 32768;
  localparam int BEATS        = 2048;

  localparam logic [3:0] LINK_END     = 4'd0;
  localparam logic [3:0] LINK_WORD    = 4'd1;
  localparam logic [3:0] LINK_IDLE    = 4'd2;
  localparam logic [3:0] LINK_SYNC    = 4'd3;
  localparam logic [3:0] LINK_RESET   = 4'd4;
  localparam logic [3:0] LINK_LOOP    = 4'd5;
  localparam logic [3:0] LINK_AFTER   = 4'd6;
  localparam logic [3:0] LINK_READOUT = 4'd7;

  localparam logic [3:0] CORE_END       = 4'd0;
  localparam logic [3:0] CORE_WAIT      = 4'd1;
  localparam logic [3:0] CORE_SYNC      = 4'd2;
  localparam logic [3:0] CORE_RESET     = 4'd3;
  localparam logic [3:0] CORE_ALL_RESET = 4'd4;
  localparam logic [3:0] CORE_CLOCK     = 4'd5;
  localparam logic [3:0] CORE_TREADY    = 4'd6;
  localparam logic [3:0] CORE_STATUS    = 4'd7;
  localparam logic [3:0] CORE_READOUT   = 4'd8;
  localparam logic [3:0] CORE_BEATS     = 4'd9;
  localparam logic [3:0] CORE_ABORT     = 4'd10;
  localparam logic [3:0] CORE_FIGURE    = 4'd11;
  localparam logic [3:0] CORE_WATCHDOG  = 4'd12;
  localparam logic [3:0] CORE_ALLOW     = 4'd13;

  localparam logic [1:0] TREADY_ALWAYS    = 2'd0;
  localparam logic [1:0] TREADY_ONE_IN_16 = 2'd1;
  localparam logic [1:0] TREADY_RANDOM    = 2'd2;
  localparam logic [1:0] TREADY_STALL     = 2'd3;

  // ---------------------------------------------------------------------------
  // run options
  // ---------------------------------------------------------------------------

  string test_name = "workload";
  int    seed = 1;
  real   core_period = 1.0;
  real   rx_period [4];
  bit    rx_locked = 1'b0;
  bit    options_ready = 1'b0;

  // RX clocks within 1% of twice the core period, all different
  function automatic real rx_scale(int link);
    case (link)
      0:       return 1.000;
      1:       return 0.996;
      2:       return 1.004;
      default: return 0.998;
    endcase
  endfunction

  // +rx_offsetN=ns delays the first edge of locked link N. Whole core
  // periods keep its edges on falling core edges.
  function automatic real rx_offset(int link);
    real delay = 0.0;
    case (link)
      0:       void'($value$plusargs("rx_offset0=%f", delay));
      1:       void'($value$plusargs("rx_offset1=%f", delay));
      2:       void'($value$plusargs("rx_offset2=%f", delay));
      default: void'($value$plusargs("rx_offset3=%f", delay));
    endcase
    return delay;
  endfunction

  // ---------------------------------------------------------------------------
  // design under test
  // ---------------------------------------------------------------------------

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        rx_clk [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic        rx_rst_n [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [19:0] rx_data [4] = '{20'd0, 20'd0, 20'd0, 20'd0};
  logic        rx_frame [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  logic [63:0] rdo_tdata;
  logic        rdo_tvalid;
  logic        rdo_tready = 1'b0;
  logic        rdo_tlast;

  logic [3:0]  status_seq_error;
  logic [3:0]  status_overflow;
  logic [3:0]  status_timeout;
  logic        status_marker_error;

  logic        scan_en = 1'b0;
  logic [19:0] scan_in = 20'd0;
  logic [19:0] scan_out;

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

  wire [12:0] status = {status_marker_error, status_timeout, status_overflow, status_seq_error};

  // ---------------------------------------------------------------------------
  // failure reporting
  // ---------------------------------------------------------------------------

  int errors = 0;
  int error_limit = 25;
  bit trace = 1'b0;
  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(string what);
    errors++;
    if (errors <= error_limit) begin
      $display("BENCH FAIL at %0.3f ns, test %s: %s", $realtime, test_name, what);
    end
    if (errors >= 100) begin
      finish_run();
    end
  endtask

  // ---------------------------------------------------------------------------
  // shared state between the link drivers and the core sequencer
  // ---------------------------------------------------------------------------

  int          arrived [5] = '{0, 0, 0, 0, 0};
  realtime     sync_time = 0.0;
  event        synced;

  realtime     stamp_time [4][256];
  bit          stamp_seen [4][256];
  event        stamped;

  bit          rx_run [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  bit          abort_request [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit          probe_pending [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [39:0] probe_word [4];

  // readout monitor
  logic [63:0] expect_beats [0:EXPECT_DEPTH-1];
  event        beat_taken;
  int          beat_position = 0;
  int          beats_allowed = 0;
  realtime     readout_start [0:15];
  longint      cycle = 0;
  longint      readout_first_cycle = 0;
  bit          readout_ready_always = 1'b1;
  logic [1:0]  tready_mode = TREADY_ALWAYS;
  int          edges_in_reset = 0;
  int          edges_since_release = 0;
  logic [12:0] last_status = 13'd0;
  bit          last_pending = 1'b0;
  logic [63:0] last_data = 64'd0;
  logic        last_last = 1'b0;

  // link reset requests, served by one process per link
  bit          reset_request [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  realtime     reset_at [4];
  int          reset_edges [4];
  real         reset_release [4];
  bit          reset_probe [4];
  logic [7:0]  reset_number [4];
  bit          reset_counted [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit          hold_release = 1'b0;

  function automatic void arrive(int who, int id);
    int lowest;
    arrived[who] = id;
    lowest = arrived[0];
    for (int k = 1; k < 5; k++) begin
      if (arrived[k] < lowest) begin
        lowest = arrived[k];
      end
    end
    if (lowest >= id) begin
      sync_time = $realtime;
      -> synced;
    end
  endfunction

  function automatic bit released(int id);
    for (int k = 0; k < 5; k++) begin
      if (arrived[k] < id) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [39:0] readout_header(logic [7:0] number);
    return {4'd4, 28'd0, number};
  endfunction

  // ---------------------------------------------------------------------------
  // clocks
  // ---------------------------------------------------------------------------

  // The readout monitor runs at each falling edge, inside the clock process
  // to save one scheduler wakeup per cycle. Outputs are stable there, and
  // rdo_tready is set there for the next rising edge.
  initial begin : core_clock
    wait (options_ready);
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      monitor();
    end
  end

  // ---------------------------------------------------------------------------
  // links
  // ---------------------------------------------------------------------------

  // Lanes change inside the valid window of the link, 32% to 68% of the
  // half period after an edge. Where a core clock edge falls in that window
  // the change is moved onto it, which saves the simulator one time step;
  // otherwise it is at the centre.
  function automatic real lane_change_delay(realtime edge_time, real half);
    real step = core_period / 2.0;
    real toggle = $ceil((edge_time + 0.32 * half) / step) * step;
    if (toggle <= edge_time + 0.68 * half) begin
      return toggle - edge_time;
    end
    return half / 2.0;
  endfunction

  for (genvar n = 0; n < 4; n++) begin : link

    logic [63:0] stream [0:LINK_DEPTH-1];

    // reset pulses of a given number of rising edges
    initial begin : reset_pulse
      wait (options_ready);
      forever begin
        wait (reset_request[n]);
        if (reset_at[n] > $realtime) begin
          #(reset_at[n] - $realtime);
        end
        rx_rst_n[n] = 1'b0;
        repeat (reset_edges[n]) @(posedge rx_clk[n]);
        reset_counted[n] = 1'b1;
        #(reset_release[n]);
        wait (!hold_release);
        rx_rst_n[n] = 1'b1;
        if (reset_probe[n]) begin
          probe_word[n] = readout_header(reset_number[n]);
          probe_pending[n] = 1'b1;
        end
        reset_counted[n] = 1'b0;
        reset_request[n] = 1'b0;
      end
    end

    // forwarded clock and center-aligned DDR data, one word per RX cycle
    initial begin : driver
      string       path;
      int          file;
      int unsigned pc;
      int unsigned idle_left;
      int unsigned loop_left;
      int unsigned loop_start;
      int unsigned loop_end;
      int          sync_id;
      bit          sync_wait;
      bit          after_wait;
      realtime     after_time;
      int          readout_wait;
      realtime     capture_time;
      bit          decided;
      logic [63:0] entry;
      logic [1:0]  code;
      logic [39:0] word;
      logic [7:0]  stamp;
      real         quarter;
      real         settle;

      wait (options_ready);
      path = $sformatf("tests/cases/%s.link%0d.hex", test_name, n);
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("cannot open %s", path));
        finish_run();
      end
      $fclose(file);
      for (int k = 0; k < LINK_DEPTH; k++) begin
        stream[k] = 64'd0;
      end
      $readmemh(path, stream);

      quarter = rx_period[n] / 4.0;
      pc = 0;
      idle_left = 0;
      loop_left = 0;
      loop_start = 0;
      loop_end = 0;
      sync_id = 0;
      sync_wait = 1'b0;
      after_wait = 1'b0;
      after_time = 0.0;
      readout_wait = 0;
      capture_time = 0.0;
      code = 2'd0;
      word = 40'd0;
      stamp = 8'd0;
      // A locked link puts both of its edges on falling core edges, so the
      // long count runs share the simulator's time steps with the core.
      if (rx_locked) begin
        #(core_period + rx_offset(n));
      end else begin
        #($urandom_range(1999, 0) / 1000.0);
      end

      forever begin

        // rising edge captures the first half
        rx_clk[n] = 1'b1;
        capture_time = $realtime;
        if (stamp != 8'd0) begin
          stamp_time[n][stamp] = capture_time;
          stamp_seen[n][stamp] = 1'b1;
          -> stamped;
        end

        // a link reset is timed from the capture edge of the word before it
        while (stream[pc][63:60] == LINK_RESET) begin
          entry = stream[pc];
          pc++;
          if (reset_request[n]) begin
            fail($sformatf("link %0d: reset requested while one is running", n));
          end
          reset_at[n] = capture_time + entry[55:40] / 1000.0;
          reset_edges[n] = entry[15:0] != 16'd0 ? int'(entry[15:0]) : int'(entry[59:56]);
          reset_release[n] = entry[39:28] / 1000.0;
          reset_probe[n] = entry[27];
          reset_number[n] = entry[23:16];
          reset_request[n] = 1'b1;
        end

        // second half, changed only when it differs, to keep idle links cheap
        if (rx_data[n] != word[39:20] || rx_frame[n] != code[1]) begin
          settle = lane_change_delay($realtime, 2.0 * quarter);
          #(settle);
          rx_data[n] = word[39:20];
          rx_frame[n] = code[1];
          #(2.0 * quarter - settle);
        end else begin
          #(2.0 * quarter);
        end

        // falling edge captures the second half; a stopped clock stays low
        rx_clk[n] = 1'b0;
        if (!rx_run[n]) begin
          wait (rx_run[n]);
          #($urandom_range(1999, 0) / 1000.0);
        end

        // a reset sends the link back to its next synchronization point
        if (abort_request[n]) begin
          abort_request[n] = 1'b0;
          idle_left = 0;
          loop_left = 0;
          after_wait = 1'b0;
          readout_wait = 0;
          if (!sync_wait) begin
            while (stream[pc][63:60] != LINK_SYNC && stream[pc][63:60] != LINK_END) begin
              pc++;
            end
          end
        end

        // word of the next cycle
        code = 2'd0;
        word = 40'd0;
        stamp = 8'd0;
        decided = 1'b0;
        if (probe_pending[n]) begin
          probe_pending[n] = 1'b0;
          code = 2'd1;
          word = probe_word[n];
          decided = 1'b1;
        end
        while (!decided) begin
          if (idle_left != 0) begin
            idle_left--;
            decided = 1'b1;
          end else if (sync_wait) begin
            if (released(sync_id)) begin
              sync_wait = 1'b0;
            end else begin
              decided = 1'b1;
            end
          end else if (after_wait) begin
            if ($realtime >= after_time) begin
              after_wait = 1'b0;
            end else begin
              decided = 1'b1;
            end
          end else if (readout_wait != 0) begin
            if (beat_position >= readout_wait * BEATS) begin
              readout_wait = 0;
            end else begin
              decided = 1'b1;
            end
          end else begin
            entry = stream[pc];
            if (entry[63:60] != LINK_END) begin
              pc++;
              if (loop_left != 0 && pc == loop_end) begin
                loop_left--;
                if (loop_left != 0) begin
                  pc = loop_start;
                end
              end
            end
            case (entry[63:60])
              LINK_END: begin
                decided = 1'b1;
              end
              LINK_WORD: begin
                code = entry[41:40];
                word = entry[39:0];
                stamp = entry[59:52];
                decided = 1'b1;
              end
              LINK_IDLE: begin
                idle_left = entry[31:0];
              end
              LINK_SYNC: begin
                sync_id = int'(entry[31:0]);
                arrive(n, sync_id);
                sync_wait = 1'b1;
              end
              LINK_LOOP: begin
                loop_start = pc;
                loop_end = pc + int'(entry[47:32]);
                loop_left = entry[31:0];
              end
              LINK_AFTER: begin
                after_time = sync_time + entry[39:0] / 1000.0;
                after_wait = 1'b1;
              end
              LINK_READOUT: begin
                readout_wait = int'(entry[31:0]);
              end
              default: begin
                fail($sformatf("link %0d: bad command %h at entry %0d", n, entry, pc - 1));
                decided = 1'b1;
              end
            endcase
          end
        end

        // first half
        if (rx_data[n] != word[19:0] || rx_frame[n] != code[0]) begin
          settle = lane_change_delay($realtime, 2.0 * quarter);
          #(settle);
          rx_data[n] = word[19:0];
          rx_frame[n] = code[0];
          #(2.0 * quarter - settle);
        end else begin
          #(2.0 * quarter);
        end
      end
    end

  end

  // ---------------------------------------------------------------------------
  // readout port
  // ---------------------------------------------------------------------------

  task automatic monitor();
    logic handshake;

    cycle++;
    if (!core_rst_n) begin
      edges_in_reset++;
      edges_since_release = 0;
    end else begin
      edges_in_reset = 0;
      edges_since_release++;
    end

    // The stall mode holds rdo_tready low for 112 of every 128 cycles, past
    // the host's lowest duty, so finished results wait inside the normalizer.
    case (tready_mode)
      TREADY_ALWAYS:    rdo_tready = 1'b1;
      TREADY_ONE_IN_16: rdo_tready = (cycle % 16) == 0;
      TREADY_RANDOM:    rdo_tready = $urandom_range(1, 0) == 1;
      TREADY_STALL:     rdo_tready = (cycle % 128) >= 112;
      default:          rdo_tready = 1'b0;
    endcase
    handshake = rdo_tvalid && rdo_tready;

    // during a core reset
    if (!core_rst_n && edges_in_reset >= 3) begin
      if (rdo_tvalid !== 1'b0) begin
        fail("rdo_tvalid is not 0 during a core reset");
      end
      if (status !== 13'd0) begin
        fail($sformatf("status %h is not 0 during a core reset", status));
      end
    end

    // sticky flags and stream stability
    if (core_rst_n && edges_since_release >= 2) begin
      if ((last_status & ~status) != 13'd0) begin
        fail($sformatf("status fell from %h to %h without a core reset", last_status, status));
      end
      if (last_pending) begin
        if (rdo_tvalid !== 1'b1 || rdo_tdata !== last_data || rdo_tlast !== last_last) begin
          fail("rdo_tvalid fell or rdo_tdata changed before the transfer");
        end
      end
    end
    last_status = status;
    last_pending = rdo_tvalid && !rdo_tready && core_rst_n;
    last_data = rdo_tdata;
    last_last = rdo_tlast;

    // beats against the model
    if (handshake && core_rst_n) begin
      if (beat_position >= beats_allowed) begin
        fail($sformatf("readout beat %h with no readout due", rdo_tdata));
      end else begin
        if (beat_position % BEATS == 0) begin
          readout_start[beat_position / BEATS] = $realtime;
          readout_first_cycle = cycle;
          readout_ready_always = tready_mode == TREADY_ALWAYS;
        end
        if (tready_mode != TREADY_ALWAYS) begin
          readout_ready_always = 1'b0;
        end
        if (rdo_tdata !== expect_beats[beat_position]) begin
          fail($sformatf("readout %0d bin %0d: variance %h g2 %h, expected %h %h",
                         beat_position / BEATS + 1, beat_position % BEATS,
                         rdo_tdata[63:32], rdo_tdata[31:0],
                         expect_beats[beat_position][63:32], expect_beats[beat_position][31:0]));
        end
        if (rdo_tlast !== (beat_position % BEATS == BEATS - 1)) begin
          fail($sformatf("rdo_tlast is %b on bin %0d", rdo_tlast, beat_position % BEATS));
        end
        if (beat_position % BEATS == BEATS - 1 && readout_ready_always
            && cycle - readout_first_cycle > 16 * BEATS) begin
          fail($sformatf("readout took %0d cycles with rdo_tready held high",
                         cycle - readout_first_cycle));
        end
        beat_position++;
        -> beat_taken;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // watchdog
  // ---------------------------------------------------------------------------

  real watchdog_limit = 100000.0;

  initial begin : watchdog
    wait (options_ready);
    forever begin
      #1000.0;
      if ($realtime > watchdog_limit) begin
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_limit));
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------------------
  // core sequencer
  // ---------------------------------------------------------------------------

  logic [63:0] core_stream [0:CORE_DEPTH-1];

  task automatic wait_until(realtime at);
    if (at > $realtime) begin
      #(at - $realtime);
    end
  endtask

  task automatic wait_stamp(int link, int id);
    while (!stamp_seen[link][id]) begin
      @(stamped);
    end
  endtask

  task automatic wait_beats(int target);
    while (beat_position < target) begin
      @(beat_taken);
    end
  endtask

  function automatic real earliest_stamp(int id);
    real earliest = stamp_time[0][id];
    for (int k = 1; k < 4; k++) begin
      if (stamp_time[k][id] < earliest) begin
        earliest = stamp_time[k][id];
      end
    end
    return earliest;
  endfunction

  initial begin : sequencer
    string       path;
    int          file;
    int          pc;
    logic [63:0] entry;
    realtime     at;
    int          link;
    int          id;
    logic [7:0]  number;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("error_limit=%d", error_limit));
    trace = $test$plusargs("trace");
    rx_locked = $test$plusargs("rx_locked");
    void'($urandom(seed));
    for (int k = 0; k < 4; k++) begin
      rx_period[k] = 2.0 * core_period * (rx_locked ? 1.0 : rx_scale(k));
      probe_word[k] = 40'd0;
      reset_at[k] = 0.0;
      reset_edges[k] = 4;
      reset_release[k] = 0.0;
      reset_probe[k] = 1'b0;
      reset_number[k] = 8'd0;
      for (int s = 0; s < 256; s++) begin
        stamp_time[k][s] = 0.0;
        stamp_seen[k][s] = 1'b0;
      end
    end
    for (int k = 0; k < 16; k++) begin
      readout_start[k] = 0.0;
    end

    path = $sformatf("tests/cases/%s.core.hex", test_name);
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end
    $fclose(file);
    for (int k = 0; k < CORE_DEPTH; k++) begin
      core_stream[k] = 64'd0;
    end
    $readmemh(path, core_stream);
    for (int k = 0; k < EXPECT_DEPTH; k++) begin
      expect_beats[k] = 64'd0;
    end
    $readmemh($sformatf("tests/cases/%s.expect.hex", test_name), expect_beats);
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    options_ready = 1'b1;

    // power-up: every reset held for well over four edges of its clock
    #(20.0 + $urandom_range(999, 0) / 1000.0);
    for (int k = 0; k < 4; k++) begin
      #($urandom_range(999, 0) / 1000.0);
      rx_rst_n[k] = 1'b1;
    end
    #($urandom_range(999, 0) / 1000.0);
    core_rst_n = 1'b1;

    pc = 0;
    forever begin
      entry = core_stream[pc];
      pc++;
      if (trace) begin
        $display("%0.3f ns: core command %0d %h", $realtime, pc - 1, entry);
      end
      case (entry[63:60])

        CORE_END: begin
          if (beat_position != beats_allowed) begin
            fail($sformatf("run ended at beat %0d of %0d", beat_position, beats_allowed));
          end
          finish_run();
          pc--;
          @(synced);
        end

        CORE_WAIT: begin
          #(entry[31:0] * core_period);
        end

        CORE_SYNC: begin
          id = int'(entry[31:0]);
          arrive(4, id);
          while (!released(id)) begin
            @(synced);
          end
        end

        CORE_RESET: begin
          link = int'(entry[1:0]);
          id = int'(entry[15:8]);
          if (id != 0) begin
            wait_stamp(link, id);
            at = stamp_time[link][id] + entry[55:40] / 1000.0;
          end else begin
            at = $realtime + entry[55:40] / 1000.0;
          end
          if (at < $realtime) begin
            fail("core reset scheduled in the past");
          end
          wait_until(at);
          core_rst_n = 1'b0;
          if (entry[26]) begin
            for (int k = 0; k < 4; k++) begin
              abort_request[k] = 1'b1;
            end
          end
          repeat (int'(entry[59:56])) @(posedge core_clk);
          #(entry[39:28] / 1000.0);
          core_rst_n = 1'b1;
          if (entry[27]) begin
            for (int k = 0; k < 4; k++) begin
              probe_word[k] = readout_header(entry[23:16]);
              probe_pending[k] = 1'b1;
            end
          end
        end

        CORE_ALL_RESET: begin
          wait_until($realtime + entry[55:32] / 1000.0);
          hold_release = entry[8];
          for (int k = 0; k < 4; k++) begin
            reset_at[k] = $realtime;
            reset_edges[k] = int'(entry[59:56]);
            reset_release[k] = 0.2 * rx_period[k];
            reset_probe[k] = entry[27];
            reset_number[k] = entry[23:16];
            reset_request[k] = 1'b1;
          end
          core_rst_n = 1'b0;
          if (entry[26]) begin
            for (int k = 0; k < 4; k++) begin
              abort_request[k] = 1'b1;
            end
          end
          repeat (int'(entry[59:56])) @(posedge core_clk);
          if (entry[8]) begin
            wait (reset_counted[0] && reset_counted[1] && reset_counted[2] && reset_counted[3]);
            #(0.3 * core_period);
            core_rst_n = 1'b1;
            hold_release = 1'b0;
          end else begin
            #(0.3 * core_period);
            core_rst_n = 1'b1;
          end
          wait (!reset_request[0] && !reset_request[1] && !reset_request[2] && !reset_request[3]);
        end

        CORE_CLOCK: begin
          link = int'(entry[1:0]);
          id = int'(entry[15:8]);
          if (id != 0) begin
            wait_stamp(link, id);
            wait_until(stamp_time[link][id] + entry[55:40] / 1000.0);
          end else begin
            wait_until($realtime + entry[55:40] / 1000.0);
          end
          rx_run[entry[5:4]] = entry[6];
        end

        CORE_TREADY: begin
          tready_mode = entry[1:0];
        end

        CORE_STATUS: begin
          if (status !== entry[12:0]) begin
            fail($sformatf("status: marker_error %b timeout %b overflow %b seq_error %b, expected %b %b %b %b",
                           status[12], status[11:8], status[7:4], status[3:0],
                           entry[12], entry[11:8], entry[7:4], entry[3:0]));
          end
        end

        CORE_READOUT: begin
          wait_beats(int'(entry[31:0]) * BEATS);
        end

        CORE_BEATS: begin
          wait_beats((beat_position / BEATS) * BEATS + int'(entry[15:0]));
        end

        CORE_ABORT: begin
          if (beat_position % BEATS != 0) begin
            beat_position = (beat_position / BEATS + 1) * BEATS;
          end
        end

        // The rate is the number of bin and count updates that the longer
        // batch adds over the shorter one, divided by the core cycles that
        // it adds between its first pixel at the pins and its first readout
        // beat. The readout cannot start before every update has been
        // written back, and the difference removes the fixed latency of
        // capture, drain and normalizer.
        CORE_FIGURE: begin
          real first_span;
          real second_span;
          real cycles;
          first_span = readout_start[entry[7:0] - 1] - earliest_stamp(int'(entry[23:16]));
          second_span = readout_start[entry[15:8] - 1] - earliest_stamp(int'(entry[31:24]));
          cycles = (second_span - first_span) / core_period;
          $display("batch spans %0.1f ns and %0.1f ns, %0d more updates in %0.1f more cycles",
                   first_span, second_span, entry[55:32], cycles);
          if (cycles <= 0.0) begin
            fail("batch spans give no rate");
          end else begin
            $display("FIGURE updates_per_cycle %0.3f", entry[55:32] / cycles);
          end
        end

        CORE_WATCHDOG: begin
          watchdog_limit = entry[39:0];
        end

        CORE_ALLOW: begin
          beats_allowed = int'(entry[31:0]) * BEATS;
        end

        default: begin
          fail($sformatf("core: bad command %h at entry %0d", entry, pc - 1));
        end

      endcase
    end
  end

endmodule
