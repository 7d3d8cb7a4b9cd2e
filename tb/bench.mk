# ============================================================================
# bench.mk : top-level testbench build and runs
# ============================================================================

BENCH_DIR     := build/bench
BENCH_THREADS := 4
BENCH_MODELS  := sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_R.sv
BENCH_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FLAGS   := --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps \
                 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --top-module qrr_tb

# the period of core_clk, as the sign-off runs append it
BENCH_PERIOD  := +period_ns=1

.PHONY: cases bench bench-build workload-depths

# ----------------------------------------------------------------------------
# stimulus and expected readouts
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

# ----------------------------------------------------------------------------
# every run of design.json
# ----------------------------------------------------------------------------

bench-build:
	mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj $(BENCH_MODELS) $(BENCH_RTL) tb/qrr_tb.sv -o qrr_tb

# A run passes when its last line is BENCH PASS, not counting the lines of
# Verilator's own that start with a dash. The loop keeps going after a
# failure, so one make call reports every run.
bench: bench-build
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/qrr_tb $$args $(BENCH_PERIOD) +verilator+quiet > "$(BENCH_DIR)/$$name.log" 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' "$(BENCH_DIR)/$$name.log" | tail -n 1); \
	  printf '%-60s %6.2f s  %s\n' "$$name" "$$(echo "$$end - $$start" | bc)" "$$last"; \
	  if [ "$$last" != "BENCH PASS" ]; then failed=1; fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# ----------------------------------------------------------------------------
# sustained workload at the ends of the FLUSH_DEPTH range
# ----------------------------------------------------------------------------

# FLUSH_DEPTH is the default of qrr_chan, which qrr_top instantiates with
# no override. Verilator's -G reaches only its top module, the bench, so each
# depth builds a copy of qrr_chan with that default changed.
BENCH_CHAN := rtl/chan/qrr_chan.sv

workload-depths:
	@for depth in 4 16; do \
	  dir=$(BENCH_DIR)/depth$$depth; \
	  mkdir -p $$dir; \
	  sed 's/^\(  parameter int FLUSH_DEPTH = \)[0-9]*/\1'$$depth'/' $(BENCH_CHAN) > $$dir/qrr_chan.sv; \
	  grep -q "parameter int FLUSH_DEPTH = $$depth\b" $$dir/qrr_chan.sv || { echo "no FLUSH_DEPTH default to set"; exit 1; }; \
	  rtl=$$(echo "$(BENCH_RTL)" | sed "s|$(BENCH_CHAN)|$$dir/qrr_chan.sv|"); \
	  verilator $(BENCH_FLAGS) -Mdir $$dir/obj $(BENCH_MODELS) $$rtl tb/qrr_tb.sv -o qrr_tb \
	    > $$dir/build.log 2>&1 || { tail -n 20 $$dir/build.log; exit 1; }; \
	  $$dir/obj/qrr_tb +test=workload $(BENCH_PERIOD) +verilator+quiet > $$dir/workload.log 2>&1; \
	  last=$$(grep -v '^- ' $$dir/workload.log | tail -n 1); \
	  echo "FLUSH_DEPTH $$depth: $$(grep FIGURE $$dir/workload.log) $$last"; \
	  [ "$$last" = "BENCH PASS" ] || exit 1; \
	done

# ----------------------------------------------------------------------------
# formal checks of mutation survivors
# ----------------------------------------------------------------------------

# Each mutant is written from the RTL by sed, and the make stops if the
# edit matched nothing, since an unchanged copy would pass for the wrong
# reason. Tasks named stuck and broken must fail.
FORMAL_DIR := $(BENCH_DIR)/formal

.PHONY: formal

formal:
	mkdir -p $(FORMAL_DIR)/mutants
	sed -e "s/stage2 <= stage1;/stage2 <= 1'b1;/" \
	  rtl/common/qrr_reset_sync.sv > $(FORMAL_DIR)/mutants/qrr_reset_sync_stuck.sv
	sed -e "s/^module qrr_parser$$/module qrr_parser_lag/" \
	  -e "s/^        case (opcode)$$/        lag_next = 6'd0;\n        case (opcode)/" \
	  rtl/chan/qrr_parser.sv > $(FORMAL_DIR)/mutants/qrr_parser_lag.sv
	sed -e "s/lag_next = 6'd0;$$/lag_next = 6'd1;/" \
	  $(FORMAL_DIR)/mutants/qrr_parser_lag.sv > $(FORMAL_DIR)/mutants/qrr_parser_lag_one.sv
	sed -e "s/assign finish = (start && operation == CTL_BATCH_START)/assign finish = start/" \
	  rtl/top/qrr_batch_control.sv > $(FORMAL_DIR)/mutants/qrr_batch_control_early.sv
	sed -e "s/^                          && !(head_marker\[p\] && phase == PHASE_RUN);$$/                          ;/" \
	  rtl/top/qrr_batch_control.sv > $(FORMAL_DIR)/mutants/qrr_batch_control_open.sv
	! cmp -s rtl/common/qrr_reset_sync.sv $(FORMAL_DIR)/mutants/qrr_reset_sync_stuck.sv
	test $$(diff rtl/chan/qrr_parser.sv $(FORMAL_DIR)/mutants/qrr_parser_lag.sv | grep -c '^>') -eq 2
	test $$(grep -c "lag_next = 6'd1;" $(FORMAL_DIR)/mutants/qrr_parser_lag_one.sv) -eq 1
	! cmp -s rtl/top/qrr_batch_control.sv $(FORMAL_DIR)/mutants/qrr_batch_control_early.sv
	! cmp -s rtl/top/qrr_batch_control.sv $(FORMAL_DIR)/mutants/qrr_batch_control_open.sv
	for proof in reset_release parser_lag control_phase rejoin_start; do \
	  FORMAL_MUTANTS=$(abspath $(FORMAL_DIR))/mutants \
	    sby -f -j $(BENCH_THREADS) --prefix $(FORMAL_DIR)/$$proof tests/formal/$$proof.sby || exit 1; \
	done

# ----------------------------------------------------------------------------
# RX FIFO against skewed link reset paths
# ----------------------------------------------------------------------------

# FIFO_RESET_RTL selects the FIFO source, so an earlier copy can be run
# against the same grid.
FIFO_RESET_DIR   := $(BENCH_DIR)/fifo_reset
FIFO_RESET_RTL   ?= rtl/chan/qrr_rx_fifo.sv
FIFO_RESET_FILES  = rtl/common/qrr_pkg.sv rtl/common/qrr_sync.sv rtl/common/qrr_reset_sync.sv \
                    rtl/common/qrr_clock_gate.sv rtl/chan/qrr_rx_capture.sv $(FIFO_RESET_RTL) \
                    sim/ICGx1_ASAP7_75t_R.sv tb/fifo_reset_tb.sv

.PHONY: fifo-reset

# A run passes only on the bench's own FIFO RESET PASS and a zero exit.
fifo-reset:
	@mkdir -p $(FIFO_RESET_DIR)
	@echo "fifo_reset: $(FIFO_RESET_RTL)"
	@iverilog -g2012 -o $(FIFO_RESET_DIR)/fifo_reset_tb.vvp -s fifo_reset_tb $(FIFO_RESET_FILES) \
	  > $(FIFO_RESET_DIR)/build.log 2>&1 || { tail -n 20 $(FIFO_RESET_DIR)/build.log; echo "FIFO RESET FAIL"; exit 1; }
	@vvp -n $(FIFO_RESET_DIR)/fifo_reset_tb.vvp > $(FIFO_RESET_DIR)/fifo_reset.log 2>&1; status=$$?; \
	grep -E '^(fifo_reset:|FIFO RESET)' $(FIFO_RESET_DIR)/fifo_reset.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'FIFO RESET PASS' $(FIFO_RESET_DIR)/fifo_reset.log; then \
	  grep -qx 'FIFO RESET FAIL' $(FIFO_RESET_DIR)/fifo_reset.log || { tail -n 5 $(FIFO_RESET_DIR)/fifo_reset.log; echo "FIFO RESET FAIL"; }; \
	  exit 1; \
	fi

# ----------------------------------------------------------------------------
# marker latency against the bounds of the specification
# ----------------------------------------------------------------------------

# Bounds of the partition latency L in core_clk cycles, lowest and highest.
# Each depth builds its own copy of qrr_chan, as for workload-depths.
LATENCY_DIR    := $(BENCH_DIR)/latency
LATENCY_DEPTHS := 4 8 16
LATENCY_BATCH  := 75 272
LATENCY_OTHER  := 11 96

.PHONY: marker-latency

marker-latency:
	@rm -rf $(LATENCY_DIR)/tests $(LATENCY_DIR)/logs $(LATENCY_DIR)/runs.txt
	@mkdir -p $(LATENCY_DIR)
	@python3 model/gen_latency.py $(LATENCY_DIR)
	@for depth in $(LATENCY_DEPTHS); do \
	  dir=$(LATENCY_DIR)/depth$$depth; \
	  mkdir -p $$dir; \
	  sed 's/^\(  parameter int FLUSH_DEPTH = \)[0-9]*/\1'$$depth'/' $(BENCH_CHAN) > $$dir/qrr_chan.sv; \
	  grep -q "parameter int FLUSH_DEPTH = $$depth\b" $$dir/qrr_chan.sv || { echo "no FLUSH_DEPTH default to set"; exit 1; }; \
	  rtl=$$(echo "$(BENCH_RTL)" | sed "s|$(BENCH_CHAN)|$$dir/qrr_chan.sv|"); \
	  echo "building FLUSH_DEPTH $$depth"; \
	  verilator $(BENCH_FLAGS) -Mdir $$dir/obj $(BENCH_MODELS) $$rtl tb/qrr_tb.sv tb/latency_monitor.sv -o qrr_tb \
	    > $$dir/build.log 2>&1 || { tail -n 20 $$dir/build.log; exit 1; }; \
	done
	@python3 scripts/marker_latency.py --dir $(LATENCY_DIR) --depths $(LATENCY_DEPTHS) \
	  --batch $(LATENCY_BATCH) --other $(LATENCY_OTHER) --jobs $(BENCH_THREADS) \
	  --plusargs "$(BENCH_PERIOD)"
