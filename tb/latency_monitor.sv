// ============================================================================
// latency_monitor.sv : marker latency probe bound into the bench
// ============================================================================

// The probe reads the top's partition ports, so it is built only for the
// marker latency search and never for the sign-off runs of the bench.
module qrr_latency_monitor;

  // With +latency, every marker that enters the top's input stage is reported
  // if its packet was stamped. The packet of operation k carries stamp k + 1
  // on its last word. The falling edge sees upd_valid and upd_ready as the
  // next rising edge takes them.
  initial begin : latency_monitor
    logic [139:0] update;
    int           stamp;

    wait (qrr_tb.options_ready);
    if ($test$plusargs("latency")) begin
      forever begin
        @(negedge qrr_tb.core_clk);
        for (int n = 0; n < 4; n++) begin
          update = qrr_tb.dut.upd_data[n];
          stamp = int'(update[7:0]) + 1;
          if (qrr_tb.dut.upd_valid[n] && qrr_tb.dut.upd_ready[n] && update[139]
              && update[127:124] >= 4'd2 && update[127:124] <= 4'd4
              && stamp < 256 && qrr_tb.stamp_seen[n][stamp]) begin
            $display("LATENCY link %0d operation %0d type %0d capture %0.3f L %0.2f",
                     n, stamp - 1, update[127:124], qrr_tb.stamp_time[n][stamp],
                     ($realtime + qrr_tb.core_period / 2.0 - qrr_tb.stamp_time[n][stamp]) / qrr_tb.core_period);
          end
        end
      end
    end
  end

endmodule

bind qrr_tb qrr_latency_monitor u_latency_monitor ();
