# ============================================================================
# scan.mk : scan shift simulation and four-state reset run
# ============================================================================

SCAN_DIR := build/scansim

# ----------------------------------------------------------------------------
# netlists and chain reports
# ----------------------------------------------------------------------------

CHAN_NETLIST     ?= build/qrr_chan/final.v
TOP_NETLIST      ?= build/qrr_top/final.v
CHAN_SCAN_REPORT ?= build/qrr_chan/scan_chains.rpt
TOP_SCAN_REPORT  ?= build/qrr_top/scan_chains.rpt

# The partition runs four-state in Icarus. The top runs in Verilator,
# because Icarus takes about ten minutes for its 3,050 shift cycles.
SCAN_SIM_CHAN ?= icarus
SCAN_SIM_TOP  ?= verilator

# ----------------------------------------------------------------------------
# cell models
# ----------------------------------------------------------------------------

# Models are written from the Liberty functions of every flavour. The
# platform's own Verilog covers the RVT cells only.
SCAN_PLATFORM ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
SCAN_LIB_DIR   = $(SCAN_PLATFORM)/lib/NLDM
SCAN_LIBERTY   = $(foreach vt,LVT RVT SLVT, \
                   $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
                   $(SCAN_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                   $(SCAN_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                   $(SCAN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                   $(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz)
SCAN_LEFS      = $(foreach vt,L R SL,$(SCAN_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SCAN_MODELS    := sim/fakeram_256x128.sv sim/fakeregfile_64x64.sv sim/ICGx1_ASAP7_75t_R.sv \
                  sim/ICGx1_ASAP7_75t_L.sv sim/ICGx4_ASAP7_75t_R.sv
SCAN_PROVIDED  := fakeram_256x128 fakeregfile_64x64 ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L \
                  ICGx4_ASAP7_75t_R

SCAN_VERILATOR_FLAGS := --binary --timing -j 4 --timescale 1ns/1ps \
                        -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module scan_tb

# ----------------------------------------------------------------------------
# recipes
# ----------------------------------------------------------------------------

# $(call scan_require,files)
define scan_require
for file in $1; do \
  [ -f "$$file" ] || { echo "scan: $$file missing"; echo "SCAN FAIL"; exit 1; }; \
done
endef

# $(call scan_models,run dir,netlists)
define scan_models
mkdir -p $1; \
python3 scripts/liberty_models.py --liberty $(SCAN_LIBERTY) --lef $(SCAN_LEFS) \
  --netlist $2 --provided $(SCAN_PROVIDED) --out $1/cells.v || { echo "SCAN FAIL"; exit 1; }
endef

# $(call scan_build_icarus,run dir,netlists,defines)
define scan_build_icarus
iverilog -g2012 $3 -o $1/scan_tb.vvp -s scan_tb tb/scan_tb.sv $2 $1/cells.v $(SCAN_MODELS) \
  > $1/build.log 2>&1 || { tail -n 20 $1/build.log; echo "SCAN FAIL"; exit 1; }
endef

# The Verilator build of the top takes minutes, so it is kept and reused
# while a digest over its sources and flags stays the same.
# $(call scan_build_verilator,run dir,netlists,defines)
define scan_build_verilator
digest=$$({ echo '$(SCAN_VERILATOR_FLAGS) $3'; cat tb/scan_tb.sv $2 $1/cells.v $(SCAN_MODELS); } | sha256sum); \
if [ -x $1/obj/scan_tb ] && [ "$$digest" = "$$(cat $1/build.digest 2>/dev/null)" ]; then \
  echo "scan: sources unchanged, build reused"; \
else \
  rm -f $1/build.digest; \
  verilator $(SCAN_VERILATOR_FLAGS) $3 -Mdir $1/obj -o scan_tb tb/scan_tb.sv $2 $1/cells.v $(SCAN_MODELS) \
    > $1/build.log 2>&1 || { grep -E '^%(Error|Warning)' $1/build.log | head -n 20; echo "SCAN FAIL"; exit 1; }; \
  echo "$$digest" > $1/build.digest; \
fi
endef

scan_exec_icarus    = vvp -n $1/scan_tb.vvp
scan_exec_verilator = $1/obj/scan_tb +verilator+rand+reset+2 +verilator+seed+7

# A run passes only on the bench's own SCAN PASS and a zero exit. A crash
# or a cut-off run gets a SCAN FAIL here.
# $(call scan_exec,run dir,simulator,plusargs)
define scan_exec
$(call scan_exec_$2,$1) $3 > $1/scan.log 2>&1; status=$$?; \
grep -E '^(chain|scan:|SCAN)' $1/scan.log; \
if [ $$status -ne 0 ] || ! grep -qx 'SCAN PASS' $1/scan.log; then \
  grep -qx 'SCAN FAIL' $1/scan.log || { tail -n 5 $1/scan.log; echo "SCAN FAIL"; }; \
  exit 1; \
fi
endef

# ----------------------------------------------------------------------------
# scan shift simulation
# ----------------------------------------------------------------------------

.PHONY: scan-sim scan-sim-chan scan-sim-top xcheck

scan-sim:
	@failed=0; \
	$(MAKE) --no-print-directory scan-sim-chan || failed=1; \
	$(MAKE) --no-print-directory scan-sim-top || failed=1; \
	if [ $$failed -eq 0 ]; then echo "SCAN PASS"; else echo "SCAN FAIL"; exit 1; fi

scan-sim-chan:
	@echo "scan: qrr_chan $(CHAN_NETLIST) ($(SCAN_SIM_CHAN))"
	@$(call scan_require,$(CHAN_NETLIST) $(CHAN_SCAN_REPORT))
	@$(call scan_models,$(SCAN_DIR)/chan,$(CHAN_NETLIST))
	@$(call scan_build_$(SCAN_SIM_CHAN),$(SCAN_DIR)/chan,$(CHAN_NETLIST),)
	@$(call scan_exec,$(SCAN_DIR)/chan,$(SCAN_SIM_CHAN),+chan_chains=$(CHAN_SCAN_REPORT))

# The top netlist holds qrr_chan as a black box, so the partition's netlist
# is read with it.
scan-sim-top:
	@echo "scan: qrr_top $(TOP_NETLIST) with $(CHAN_NETLIST) ($(SCAN_SIM_TOP))"
	@$(call scan_require,$(TOP_NETLIST) $(CHAN_NETLIST) $(TOP_SCAN_REPORT) $(CHAN_SCAN_REPORT))
	@$(call scan_models,$(SCAN_DIR)/top,$(TOP_NETLIST) $(CHAN_NETLIST))
	@$(call scan_build_$(SCAN_SIM_TOP),$(SCAN_DIR)/top,$(TOP_NETLIST) $(CHAN_NETLIST),-DSCAN_TOP)
	@$(call scan_exec,$(SCAN_DIR)/top,$(SCAN_SIM_TOP),+chan_chains=$(CHAN_SCAN_REPORT) +top_chains=$(TOP_SCAN_REPORT))

# ----------------------------------------------------------------------------
# four-state run after reset
# ----------------------------------------------------------------------------

XCHECK_DIR   := $(SCAN_DIR)/xcheck
XCHECK_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Icarus notes each always_* process that it makes sensitive to a whole
# vector. The notes are counted, not printed.
xcheck:
	@mkdir -p $(XCHECK_DIR)
	@[ -n "$(strip $(XCHECK_FILES))" ] || { echo "xcheck: no RTL file list"; echo "XCHECK FAIL"; exit 1; }
	@iverilog -g2012 -o $(XCHECK_DIR)/xcheck_tb.vvp -s xcheck_tb tb/xcheck_tb.sv $(XCHECK_FILES) $(SCAN_MODELS) \
	  > $(XCHECK_DIR)/build.log 2>&1; status=$$?; \
	grep -v 'constant selects in always_\* processes' $(XCHECK_DIR)/build.log; \
	echo "xcheck: $$(grep -c 'constant selects in always_\* processes' $(XCHECK_DIR)/build.log) notes on constant selects in always_* processes"; \
	if [ $$status -ne 0 ]; then echo "xcheck: Icarus could not compile the RTL (exit $$status)"; echo "XCHECK FAIL"; exit 1; fi
	@vvp -n $(XCHECK_DIR)/xcheck_tb.vvp > $(XCHECK_DIR)/xcheck.log 2>&1; status=$$?; \
	grep -E '^(xcheck:|XCHECK)' $(XCHECK_DIR)/xcheck.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log; then \
	  grep -qx 'XCHECK FAIL' $(XCHECK_DIR)/xcheck.log || { tail -n 5 $(XCHECK_DIR)/xcheck.log; echo "XCHECK FAIL"; }; \
	  exit 1; \
	fi
