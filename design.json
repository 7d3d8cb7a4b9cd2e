{
  "top": "qrr_top",
  "files": [
    "rtl/common/qrr_pkg.sv",
    "rtl/chan/qrr_chan_pkg.sv",
    "rtl/common/qrr_sync.sv",
    "rtl/common/qrr_reset_sync.sv",
    "rtl/common/qrr_clock_gate.sv",
    "rtl/common/qrr_sram_256x128.sv",
    "rtl/common/qrr_regfile_64x64.sv",
    "rtl/chan/qrr_chan.sv",
    "rtl/chan/qrr_flush_queue.sv",
    "rtl/chan/qrr_parser.sv",
    "rtl/chan/qrr_ring_map.sv",
    "rtl/chan/qrr_run_accum.sv",
    "rtl/chan/qrr_run_drain.sv",
    "rtl/chan/qrr_rx_capture.sv",
    "rtl/chan/qrr_rx_fifo.sv",
    "rtl/chan/qrr_squarer.sv",
    "rtl/top/qrr_bank.sv",
    "rtl/top/qrr_batch_control.sv",
    "rtl/top/qrr_crossbar.sv",
    "rtl/top/qrr_input_stage.sv",
    "rtl/top/qrr_lag_table.sv",
    "rtl/top/qrr_norm_accumulator.sv",
    "rtl/top/qrr_norm_divider.sv",
    "rtl/top/qrr_norm_lzc.sv",
    "rtl/top/qrr_norm_round.sv",
    "rtl/top/qrr_normalizer.sv",
    "rtl/top/qrr_readout.sv",
    "rtl/top/qrr_ring_counts.sv",
    "rtl/top/qrr_rr_arbiter.sv",
    "rtl/top/qrr_skid_buffer.sv",
    "rtl/top/qrr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx0_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx1_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx2_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rx3_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qrr_tb",
    "files": [
      "tb/qrr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=results +seed=2",
      "+test=edges +seed=3",
      "+test=link_reset +seed=4",
      "+test=core_reset +seed=5",
      "+test=all_resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=barrier +seed=7",
      "+test=ring_limit +seed=8 +rx_locked",
      "+test=overflow_reset +seed=9",
      "+test=overflow_early +seed=10",
      "+test=overflow_core +seed=11",
      "+test=rejoin_start +seed=14 +rx_locked"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/qrr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "qrr_chan"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/qrr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and FPGA implementation of a non-recursive improved CIC filter without multipliers, University of Zagreb, 2019"
    ]
  }
}