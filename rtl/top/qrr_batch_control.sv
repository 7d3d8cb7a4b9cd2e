// ============================================================================
// qrr_batch_control.sv : control updates, barrier and operations
// ============================================================================

module qrr_batch_control
  import qrr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PARTITIONS-1:0] head_valid,
  input  update_t               head [PARTITIONS],
  input  logic [PARTITIONS-1:0] head_marker,
  input  logic [PARTITIONS-1:0] bin_pop,
  output logic [PARTITIONS-1:0] port_enable,
  output logic [PARTITIONS-1:0] port_pop,
  input  logic                  pipelines_busy,
  output logic                  count_valid,
  output logic [4:0]            count_ring,
  output logic [13:0]           count_pixels,
  output logic                  lag_write,
  output logic [5:0]            lag_write_lag,
  output logic [15:0]           lag_write_pairs,
  output logic                  counts_clear,
  output logic                  start_clear,
  output logic                  start_readout,
  input  logic                  sweep_done,
  output logic [PARTITIONS-1:0] status_timeout,
  output logic                  status_marker_error
);

  // The timeout covers the packet skew S and the spread of partition
  // latencies, and ends every operation that starts at it before the quiet
  // time of the first sender runs out (specification, Section 3.4).
  localparam int TIMEOUT_CYCLES = 4400;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_BARRIER,
    PHASE_RUN
  } phase_t;

  phase_t                phase;
  logic [PARTITIONS-1:0] in_step;
  logic [PARTITIONS-1:0] arrived;
  logic [3:0]            operation;
  logic [7:0]            last_number;
  logic [12:0]           timer;

  logic [PARTITIONS-1:0] control_head;
  logic [PARTITIONS-1:0] request;
  logic [PARTITIONS-1:0] grant;
  logic                  granted;
  update_t               chosen;
  logic                  chosen_in_step;
  logic                  chosen_marker;
  logic [3:0]            chosen_type;
  logic [7:0]            next_number;
  logic [PARTITIONS-1:0] head_next;
  logic [PARTITIONS-1:0] head_last;
  logic [PARTITIONS-1:0] head_ahead;
  logic                  leap_open;
  logic                  rejoin;
  logic                  joins;
  logic                  leaps;
  logic                  drop;
  logic                  wrong_number;
  logic                  wrong_type;
  logic [PARTITIONS-1:0] in_step_marker;
  logic [PARTITIONS-1:0] missing;
  logic [PARTITIONS-1:0] joined;
  logic [PARTITIONS-1:0] control_pop;
  logic [PARTITIONS-1:0] discard_pop;
  logic [PARTITIONS-1:0] release_pop;
  logic [PARTITIONS-1:0] arrived_next;
  logic                  barrier_met;
  logic                  timed_out;
  logic                  start;
  logic                  finish;

  // ---------------------------------------------------------------------------
  // control arbiter
  // ---------------------------------------------------------------------------

  // A marker that has joined stays at the head of its port, which keeps the
  // port closed. Markers wait while an operation runs, so a late marker is
  // judged against the finished operation's number.
  assign next_number = last_number + 8'd1;

  // The head is copied out of the port array before its fields are read,
  // because Icarus cannot elaborate a field of an unpacked array element.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_request
    update_t port_head;
    assign port_head       = head[p];
    assign head_next[p]    = head_marker[p] && port_head.data[7:0] == next_number;
    assign head_last[p]    = head_marker[p] && port_head.data[7:0] == last_number;
    assign head_ahead[p]   = head_marker[p]
                          && port_head.data[7:0] - last_number >= 8'd2
                          && port_head.data[7:0] - last_number <= 8'd128;
    assign control_head[p] = head_valid[p] && port_head.kind == KIND_CONTROL;
    assign request[p]      = control_head[p]
                          && !arrived[p]
                          && !(head_marker[p] && phase == PHASE_RUN);
    assign discard_pop[p]  = head_valid[p] && port_head.kind == KIND_BIN && !in_step[p];
  end

  qrr_rr_arbiter #(
    .WIDTH (PARTITIONS)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .grant   (grant)
  );

  assign granted = grant != '0;

  always_comb begin
    chosen         = '0;
    chosen_in_step = 1'b0;
    chosen_marker  = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      chosen         = chosen | ({UPD_BITS{grant[p]}} & head[p]);
      chosen_in_step = chosen_in_step | (grant[p] & in_step[p]);
      chosen_marker  = chosen_marker | (grant[p] & head_marker[p]);
    end
  end

  assign chosen_type   = chosen.data[127:124];

  // ---------------------------------------------------------------------------
  // marker decisions
  // ---------------------------------------------------------------------------

  // Only the next operation number joins the barrier, from a port in step
  // or not. The number of the last finished operation is discarded and puts
  // the port in step. Any other number is discarded and takes the port out
  // of step, because its sender has missed an operation and its following
  // updates belong to another period. A port in step that sends anything but
  // the next number also raises the marker error.
  //
  // While no port is in step, the senders' numbers cannot be followed any
  // more, for example after RX resets removed every marker of an operation.
  // A marker 2 to 128 ahead of the last finished operation then opens the
  // barrier, and the last number becomes its number minus one. A late marker
  // is never ahead, so it is never paired with the next operation.
  assign leap_open    = phase == PHASE_IDLE && in_step == '0;
  assign joins        = (grant & head_next) != '0;
  assign leaps        = leap_open && (grant & head_ahead) != '0;
  assign rejoin       = (grant & head_last) != '0;
  assign drop         = chosen_marker && !joins && !rejoin && !leaps;
  assign wrong_number = chosen_marker && chosen_in_step && !joins;
  assign wrong_type   = joins && phase == PHASE_BARRIER && chosen_type != operation;
  assign joined       = grant & (head_next | (head_ahead & {PARTITIONS{leap_open}}));
  assign control_pop  = grant & ~joined;

  assign arrived_next = arrived | joined;
  assign barrier_met  = (in_step & ~arrived) == '0;
  assign missing      = in_step & ~arrived_next;
  assign timed_out    = phase == PHASE_BARRIER
                     && timer == 13'(TIMEOUT_CYCLES - 1)
                     && missing != '0;

  assign start = phase == PHASE_BARRIER
              && barrier_met
              && !pipelines_busy
              && !count_valid;

  assign finish = (start && operation == CTL_BATCH_START)
               || (phase == PHASE_RUN && sweep_done);

  // A marker that joins in the cycle in which the operation ends, which a
  // batch start allows, is released with the others.
  assign release_pop = finish ? arrived_next : '0;

  // ---------------------------------------------------------------------------
  // port state
  // ---------------------------------------------------------------------------

  assign in_step_marker = (joins || leaps || rejoin) ? (in_step | grant)
                        : drop              ? (in_step & ~grant)
                        : in_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_step        <= '1;
      arrived        <= '0;
      status_timeout <= '0;
    end else begin
      if (finish) begin
        arrived <= '0;
      end else begin
        arrived <= arrived_next;
      end
      if (timed_out) begin
        in_step        <= in_step_marker & ~missing;
        status_timeout <= status_timeout | missing;
      end else begin
        in_step <= in_step_marker;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // operation sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase               <= PHASE_IDLE;
      operation           <= '0;
      last_number         <= 8'd255;
      timer               <= '0;
      status_marker_error <= 1'b0;
    end else begin
      if (wrong_number || wrong_type) begin
        status_marker_error <= 1'b1;
      end
      case (phase)
        PHASE_IDLE: begin
          timer <= '0;
          if (joins || leaps) begin
            phase     <= PHASE_BARRIER;
            operation <= chosen_type;
          end
          if (leaps) begin
            last_number <= chosen.data[7:0] - 8'd1;
          end
        end
        PHASE_BARRIER: begin
          if (!barrier_met && !timed_out) begin
            timer <= timer + 13'd1;
          end
          if (start) begin
            phase <= PHASE_RUN;
          end
        end
        default: begin
        end
      endcase
      if (finish) begin
        phase       <= PHASE_IDLE;
        last_number <= next_number;
      end
    end
  end

  assign start_clear   = start && operation == CTL_BIN_CLEAR;
  assign start_readout = start && operation == CTL_READOUT;
  assign counts_clear  = start_clear || (phase == PHASE_RUN && sweep_done && operation == CTL_READOUT);

  // ---------------------------------------------------------------------------
  // count and lag writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
      lag_write   <= 1'b0;
    end else begin
      count_valid <= granted && chosen_in_step && chosen_type == CTL_COUNT;
      lag_write   <= granted && chosen_in_step && chosen_type == CTL_LAG_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      count_ring      <= chosen.ring;
      count_pixels    <= chosen.data[13:0];
      lag_write_lag   <= chosen.lag;
      lag_write_pairs <= chosen.data[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // ports
  // ---------------------------------------------------------------------------

  assign port_enable = phase == PHASE_RUN ? '0 : in_step;
  assign port_pop    = bin_pop | discard_pop | control_pop | release_pop;

endmodule
