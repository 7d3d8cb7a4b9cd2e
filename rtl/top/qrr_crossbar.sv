// ============================================================================
// qrr_crossbar.sv : port to bank crossbar with issue rules
// ============================================================================

module qrr_crossbar
  import qrr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [PARTITIONS-1:0]       head_valid,
  input  update_t                     head [PARTITIONS],
  input  logic [7:0]                  head_bank [PARTITIONS],
  input  logic [PARTITIONS-1:0]       port_enable,
  output logic [PARTITIONS-1:0]       port_pop,
  output logic [BANKS-1:0]            issue_valid,
  output logic [BANKS-1:0]            issue_chain,
  output logic [7:0]                  issue_row [BANKS],
  output logic [127:0]                issue_data [BANKS],
  output logic                        busy
);

  logic [7:0]            head_row [PARTITIONS];
  logic [PARTITIONS-1:0] request [BANKS];
  logic [PARTITIONS-1:0] grant [BANKS];
  logic [PARTITIONS-1:0] same_row [BANKS];
  logic [BANKS-1:0]      issue;
  logic [BANKS-1:0]      issue_chain_next;
  logic [7:0]            issue_row_next [BANKS];
  logic [127:0]          issue_data_next [BANKS];
  logic [BANKS-1:0]      issued_2;
  logic [BANKS-1:0]      issued_3;
  logic [7:0]            last_row [BANKS];
  logic [BANKS-1:0]      issue_clk;

  // Each head is copied out of the port array before its fields are read,
  // because Icarus cannot elaborate a field of an unpacked array element.
  logic [127:0] head_data [PARTITIONS];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_row
    update_t port_head;
    assign port_head    = head[p];
    assign head_row[p]  = {port_head.ring, port_head.lag[5:3]};
    assign head_data[p] = port_head.data;
  end

  // ---------------------------------------------------------------------------
  // bank arbiters
  // ---------------------------------------------------------------------------

  // A bank reads its SRAM two cycles after the issue and writes it five
  // cycles after. An update that follows one of the same row in the previous
  // cycle takes the sum from the bypass and does not read. Every other update
  // reads, so it waits for a cycle with no issue before it and none three
  // cycles before, whose write would take the same SRAM cycle.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar p = 0; p < PARTITIONS; p++) begin : g_port
      assign same_row[b][p] = issue_valid[b] && last_row[b] == head_row[p];
      assign request[b][p]  = head_valid[p]
                           && head_bank[p][b]
                           && port_enable[p]
                           && (same_row[b][p] || (!issue_valid[b] && !issued_3[b]));
    end

    qrr_rr_arbiter #(
      .WIDTH (PARTITIONS)
    ) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[b]),
      .grant   (grant[b])
    );

    assign issue[b] = grant[b] != '0;

    always_comb begin
      issue_chain_next[b] = 1'b0;
      issue_row_next[b]   = '0;
      issue_data_next[b]  = '0;
      for (int p = 0; p < PARTITIONS; p++) begin
        issue_chain_next[b] = issue_chain_next[b] | (grant[b][p] & same_row[b][p]);
        issue_row_next[b]   = issue_row_next[b] | ({8{grant[b][p]}} & head_row[p]);
        issue_data_next[b]  = issue_data_next[b] | ({128{grant[b][p]}} & head_data[p]);
      end
    end

    // -------------------------------------------------------------------------
    // south register
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_valid[b] <= 1'b0;
        issued_2[b]    <= 1'b0;
        issued_3[b]    <= 1'b0;
      end else begin
        issue_valid[b] <= issue[b];
        issued_2[b]    <= issue_valid[b];
        issued_3[b]    <= issued_2[b];
      end
    end

    qrr_clock_gate u_issue_gate (
      .clk       (clk),
      .enable    (issue[b]),
      .scan_en   (scan_en),
      .gated_clk (issue_clk[b])
    );

    logic         chain;
    logic [7:0]   row;
    logic [127:0] data;

    always_ff @(posedge issue_clk[b]) begin
      chain <= issue_chain_next[b];
      row   <= issue_row_next[b];
      data  <= issue_data_next[b];
    end

    assign issue_chain[b] = chain;
    assign issue_row[b]   = row;
    assign issue_data[b]  = data;

    assign last_row[b] = issue_row[b];
  end

  // ---------------------------------------------------------------------------
  // port pops
  // ---------------------------------------------------------------------------

  always_comb begin
    port_pop = '0;
    for (int b = 0; b < BANKS; b++) begin
      port_pop = port_pop | grant[b];
    end
  end

  assign busy = issue_valid != '0 || issued_2 != '0 || issued_3 != '0;

endmodule
