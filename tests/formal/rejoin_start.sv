// ============================================================================
// rejoin_start.sv : ports left open during an operation's run phase
// ============================================================================

module rejoin_start
  import qrr_pkg::*;
(
  input logic                           clk,
  input logic                           rst_n,
  input logic [PARTITIONS-1:0]          head_valid,
  input logic [PARTITIONS*UPD_BITS-1:0] head_bits,
  input logic [PARTITIONS-1:0]          head_marker,
  input logic [PARTITIONS-1:0]          bin_pop,
  input logic                           pipelines_busy,
  input logic                           sweep_done
);

  update_t                head [PARTITIONS];
  logic [PARTITIONS-1:0]  port_enable;
  logic [PARTITIONS-1:0]  port_pop;
  logic                   count_valid;
  logic [4:0]             count_ring;
  logic [13:0]            count_pixels;
  logic                   lag_write;
  logic [5:0]             lag_write_lag;
  logic [15:0]            lag_write_pairs;
  logic                   counts_clear;
  logic                   start_clear;
  logic                   start_readout;
  logic [PARTITIONS-1:0]  status_timeout;
  logic                   status_marker_error;
  logic [PARTITIONS-1:0]  rejoined;
  logic                   started = 1'b0;

  localparam logic [1:0] PHASE_RUN = 2'd2;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_head
    assign head[p] = head_bits[p*UPD_BITS +: UPD_BITS];
  end

  qrr_batch_control u_batch_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .head_valid          (head_valid),
    .head                (head),
    .head_marker         (head_marker),
    .bin_pop             (bin_pop),
    .port_enable         (port_enable),
    .port_pop            (port_pop),
    .pipelines_busy      (pipelines_busy),
    .count_valid         (count_valid),
    .count_ring          (count_ring),
    .count_pixels        (count_pixels),
    .lag_write           (lag_write),
    .lag_write_lag       (lag_write_lag),
    .lag_write_pairs     (lag_write_pairs),
    .counts_clear        (counts_clear),
    .start_clear         (start_clear),
    .start_readout       (start_readout),
    .sweep_done          (sweep_done),
    .status_timeout      (status_timeout),
    .status_marker_error (status_marker_error)
  );

  // reset in the first step
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ports whose marker with the last number was taken in the start cycle
  always_ff @(posedge clk) begin
    if (!rst_n || u_batch_control.finish) begin
      rejoined <= '0;
    end else if (u_batch_control.start) begin
      rejoined <= u_batch_control.grant & u_batch_control.head_last;
    end
  end

  // In the run phase the only ports in step that have not joined are those
  // that rejoined in the start cycle, and only they can add a count or M.
  always_comb begin
    if (started && rst_n) begin
      if (u_batch_control.phase == PHASE_RUN) begin
        assert ((u_batch_control.in_step & ~u_batch_control.arrived) == rejoined);
        if (u_batch_control.granted && u_batch_control.chosen_in_step) begin
          assert ((u_batch_control.grant & rejoined) != '0);
        end
        if (lag_write || count_valid) begin
          assert (rejoined != '0);
        end
      end else begin
        assert (rejoined == '0);
      end
    end
  end

  // a lag write in the run phase
  always_comb begin
    if (started && rst_n) begin
      cover (u_batch_control.phase == PHASE_RUN && lag_write);
    end
  end

endmodule
