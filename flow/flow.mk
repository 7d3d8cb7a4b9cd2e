# ============================================================================
# flow.mk : implementation stages of qrr_chan and qrr_top
# ============================================================================

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

include $(FLOW_DIR)/config.mk
include $(FLOW_DIR)/closing.mk

CHAN_DIR = $(BUILD_DIR)/qrr_chan
TOP_DIR  = $(BUILD_DIR)/qrr_top

# ----------------------------------------------------------------------------
# sources
# ----------------------------------------------------------------------------

COMMON_RTL = rtl/common/qrr_pkg.sv \
             $(filter-out rtl/common/qrr_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
CHAN_RTL   = $(COMMON_RTL) \
             $(sort $(wildcard rtl/chan/*_pkg.sv)) \
             $(filter-out %_pkg.sv,$(sort $(wildcard rtl/chan/*.sv)))
TOP_RTL    = $(CHAN_RTL) \
             $(sort $(wildcard rtl/top/*_pkg.sv)) \
             $(filter-out %_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))

SYNTH_LIBS = $(foreach vt,LVT RVT SLVT, \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(SYNTH_CORNER)_nldm_220123.lib \
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(SYNTH_CORNER)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(SYNTH_CORNER)_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(SYNTH_CORNER)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(SYNTH_CORNER)_nldm_211120.lib.gz) \
             $(MACRO_LIBS)
SYNTH_SEQ_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(SYNTH_CORNER)_nldm_220123.lib

# ----------------------------------------------------------------------------
# tool environment
# ----------------------------------------------------------------------------

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
           TECH_LEF="$(TECH_LEF)" CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
           MACRO_LIBS="$(MACRO_LIBS)" VT_FLAVOURS="$(VT_FLAVOURS)" \
           DONT_USE_CELLS="$(DONT_USE_CELLS)"

CHAN_ENV = $(FLOW_ENV) LEVEL=qrr_chan OUT_DIR=$(CHAN_DIR) \
           SDC_FUNC=constraints/qrr_chan.func.sdc SDC_SHIFT=constraints/qrr_chan.shift.sdc \
           MAX_ROUTING_LAYER=$(CHAN_MAX_LAYER) UTILIZATION=$(CHAN_UTILIZATION) \
           CELL_GROWTH=$(CELL_GROWTH) PLACE_DENSITY=$(PLACE_DENSITY_CHAN) \
           SCAN_CHAINS="$(CHAN_SCAN_CHAINS)"

TOP_ENV  = $(FLOW_ENV) LEVEL=qrr_top OUT_DIR=$(TOP_DIR) \
           SDC_FUNC=constraints/qrr_top.func.sdc SDC_SHIFT=constraints/qrr_top.shift.sdc \
           MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) UTILIZATION=$(TOP_UTILIZATION) \
           CELL_GROWTH=$(CELL_GROWTH) PLACE_DENSITY=$(PLACE_DENSITY_TOP) \
           SCAN_CHAINS="$(TOP_SCAN_CHAINS)" SCAN_FIRST_CHAIN=$(TOP_SCAN_FIRST_CHAIN) \
           BLOCK_LEFS=$(CHAN_DIR)/views/qrr_chan.lef

TOP_PLACE_ENV = $(TOP_ENV) \
           BLOCK_LIBS_SS=$(CHAN_DIR)/views/place/qrr_chan_ss.lib \
           BLOCK_LIBS_FF=$(CHAN_DIR)/views/place/qrr_chan_ff.lib

TOP_GRT_ENV = $(TOP_ENV) CLOCK_GATE_GROUP=16 CLOCK_GATE_VT=L CLOCK_TREE_SIDES=1 CLOCK_WIRE_UM=120 CTS_APPLY_NDR=none GRT_UPPER_ADJUSTMENT=0.15 MEMORY_FEED_AT=nearest \
           BLOCK_LIBS_SS=$(CHAN_DIR)/views/grt/qrr_chan_ss.lib \
           BLOCK_LIBS_FF=$(CHAN_DIR)/views/grt/qrr_chan_ff.lib

# The top's global route stage balances the register tree's upper levels on
# global routes (flow/tree_balance.tcl): every node that clocks at least
# this many registers has its children's median arrivals matched.
TOP_GRT_BALANCE = CLOCK_BALANCE_MIN_SINKS=150

TOP_FINAL_ENV = $(TOP_ENV) \
           BLOCK_LIBS_SS=$(CHAN_DIR)/views/qrr_chan_ss.lib \
           BLOCK_LIBS_FF=$(CHAN_DIR)/views/qrr_chan_ff.lib \
           BLOCK_LIBS_TT=$(CHAN_DIR)/views/qrr_chan_tt.lib

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit

# ----------------------------------------------------------------------------
# content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes. Each output has a
# .hash beside it, holding one digest over its inputs and settings. The stamp
# rule always runs but rewrites the file only when the digest differs, so
# make sees a newer prerequisite only after a real change.
# $(call stamp,hash file,input files,settings)
define stamp
	@mkdir -p $(dir $1)
	@{ echo '$3'; sha256sum $2; } | sha256sum | cut -d' ' -f1 > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "inputs changed: $1"; fi
endef

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:

# ============================================================================
# qrr_chan
# ============================================================================

.PHONY: chan-synth chan-floorplan chan-pdn chan-scan chan-place chan-views chan-check

chan-synth:     $(CHAN_DIR)/synth.v
chan-floorplan: $(CHAN_DIR)/floorplan.odb
chan-pdn:       $(CHAN_DIR)/pdn.odb
chan-scan:      $(CHAN_DIR)/scan.odb
chan-place:     $(CHAN_DIR)/place.odb $(CHAN_DIR)/place.png
chan-views:     $(CHAN_DIR)/views/qrr_chan_ss.lib
chan-check:     $(CHAN_DIR)/place.odb
	$(CHAN_ENV) $(OPENROAD_RUN) $(FLOW_DIR)/check_floorplan.tcl

# ----------------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------------

$(CHAN_DIR)/synth.hash: FORCE
	$(call stamp,$@,$(CHAN_RTL) $(FLOW_DIR)/synth.tcl scripts/synth_run.sh $(FLOW_DIR)/config.mk,$(DONT_USE_CELLS) $(ABC_DELAY_PS) $(SYNTH_LIBS))

$(CHAN_DIR)/synth.v: $(CHAN_DIR)/synth.hash
	LEVEL=qrr_chan OUT_DIR=$(CHAN_DIR) RTL_FILES="$(CHAN_RTL)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_SEQ_LIB=$(SYNTH_SEQ_LIB) SYNTH_BLACKBOXES="" \
	ABC_DELAY_PS=$(ABC_DELAY_PS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	ABC_DRIVER_CELL=$(ABC_DRIVER_CELL) ABC_LOAD_FF=$(ABC_LOAD_FF) YOSYS_BIN=$(YOSYS) \
	scripts/synth_run.sh

# ----------------------------------------------------------------------------
# floorplan, power grid, scan, placement
# ----------------------------------------------------------------------------

$(CHAN_DIR)/floorplan.hash: $(CHAN_DIR)/synth.v FORCE
	$(call stamp,$@,$< $(CHAN_DIR)/synchronizers.txt constraints/qrr_chan.func.sdc $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/chan_floorplan.tcl $(FLOW_DIR)/config.mk,$(CHAN_ENV))

$(CHAN_DIR)/floorplan.odb: $(CHAN_DIR)/floorplan.hash
	$(CHAN_ENV) $(OPENROAD_RUN) -log $(CHAN_DIR)/floorplan.log $(FLOW_DIR)/chan_floorplan.tcl

$(CHAN_DIR)/pdn.hash: $(CHAN_DIR)/floorplan.odb FORCE
	$(call stamp,$@,$< constraints/qrr_chan.func.sdc $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/pdn.tcl,$(CHAN_ENV))

$(CHAN_DIR)/pdn.odb: $(CHAN_DIR)/pdn.hash
	$(CHAN_ENV) $(OPENROAD_RUN) -log $(CHAN_DIR)/pdn.log $(FLOW_DIR)/pdn.tcl

$(CHAN_DIR)/scan.hash: $(CHAN_DIR)/pdn.odb FORCE
	$(call stamp,$@,$< $(CHAN_DIR)/synchronizers.txt constraints/qrr_chan.func.sdc $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/config.mk,$(CHAN_ENV))

$(CHAN_DIR)/scan.odb: $(CHAN_DIR)/scan.hash
	$(CHAN_ENV) $(OPENROAD_RUN) -log $(CHAN_DIR)/scan.log $(FLOW_DIR)/scan.tcl

$(CHAN_DIR)/place.hash: $(CHAN_DIR)/scan.odb FORCE
	$(call stamp,$@,$< constraints/qrr_chan.func.sdc $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/config.mk,$(CHAN_ENV))

$(CHAN_DIR)/place.odb: $(CHAN_DIR)/place.hash
	$(CHAN_ENV) $(OPENROAD_RUN) -log $(CHAN_DIR)/place.log $(FLOW_DIR)/place.tcl

# Layout picture, drawn without a display.
$(CHAN_DIR)/place.png: $(CHAN_DIR)/place.odb $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(CHAN_ENV) $(OPENROAD_RUN) \
	  -log $(CHAN_DIR)/picture.log $(FLOW_DIR)/picture.tcl

# ----------------------------------------------------------------------------
# views for the top
# ----------------------------------------------------------------------------

# One session per corner, because with several corners loaded every view
# takes the slow clock-to-output. The placed views and the abstract serve
# the top up to placement, the final views from its clock tree on.
.PHONY: chan-place-views
chan-place-views: $(CHAN_DIR)/views/qrr_chan.lef

$(CHAN_DIR)/place_views.hash: $(CHAN_DIR)/place.odb FORCE
	$(call stamp,$@,$< constraints/qrr_chan.func.sdc $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/views.tcl,$(CHAN_ENV))

$(CHAN_DIR)/views/qrr_chan.lef: $(CHAN_DIR)/place_views.hash
	@mkdir -p $(CHAN_DIR)/views/place
	for corner in SS FF; do \
	  $(CHAN_ENV) CORNER=$$corner VIEW_STAGE=place QRR_TIMING_VIEW=1 $(OPENROAD_RUN) \
	    -log $(CHAN_DIR)/place_views_$$corner.log $(FLOW_DIR)/views.tcl || exit 1; \
	done

$(CHAN_DIR)/grt_views.hash: $(CHAN_DIR)/grt.odb FORCE
	$(call stamp,$@,$< constraints/qrr_chan.func.sdc $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/views.tcl,$(CHAN_ENV))

$(CHAN_DIR)/views/grt/qrr_chan_ss.lib: $(CHAN_DIR)/grt_views.hash
	@mkdir -p $(CHAN_DIR)/views/grt
	for corner in SS FF; do \
	  $(CHAN_ENV) CORNER=$$corner VIEW_STAGE=grt QRR_TIMING_VIEW=1 $(OPENROAD_RUN) \
	    -log $(CHAN_DIR)/grt_views_$$corner.log $(FLOW_DIR)/views.tcl || exit 1; \
	done

$(CHAN_DIR)/views.hash: $(CHAN_DIR)/final.odb FORCE
	$(call stamp,$@,$< $(CHAN_DIR)/final.spef constraints/qrr_chan.func.sdc $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/views.tcl,$(CHAN_ENV))

$(CHAN_DIR)/views/qrr_chan_ss.lib: $(CHAN_DIR)/views.hash
	for corner in SS FF TT; do \
	  $(CHAN_ENV) CORNER=$$corner VIEW_STAGE=final QRR_TIMING_VIEW=1 $(OPENROAD_RUN) \
	    -log $(CHAN_DIR)/views_$$corner.log $(FLOW_DIR)/views.tcl || exit 1; \
	done

# ============================================================================
# qrr_top
# ============================================================================

.PHONY: top-synth top-floorplan top-pdn top-scan top-place top-check

top-synth:     $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn:       $(TOP_DIR)/pdn.odb
top-scan:      $(TOP_DIR)/scan.odb
top-place:     $(TOP_DIR)/place.odb $(TOP_DIR)/place.png
top-check:     $(TOP_DIR)/place.odb
	$(TOP_PLACE_ENV) $(OPENROAD_RUN) $(FLOW_DIR)/check_floorplan.tcl

$(TOP_DIR)/synth.hash: FORCE
	$(call stamp,$@,$(TOP_RTL) $(FLOW_DIR)/synth.tcl scripts/synth_run.sh $(FLOW_DIR)/config.mk,$(DONT_USE_CELLS) $(ABC_DELAY_PS) $(SYNTH_LIBS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.hash
	LEVEL=qrr_top OUT_DIR=$(TOP_DIR) RTL_FILES="$(TOP_RTL)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_SEQ_LIB=$(SYNTH_SEQ_LIB) SYNTH_BLACKBOXES="qrr_chan" \
	ABC_DELAY_PS=$(ABC_DELAY_PS) DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	ABC_DRIVER_CELL=$(ABC_DRIVER_CELL) ABC_LOAD_FF=$(ABC_LOAD_FF) YOSYS_BIN=$(YOSYS) \
	scripts/synth_run.sh

$(TOP_DIR)/floorplan.hash: $(TOP_DIR)/synth.v $(CHAN_DIR)/views/qrr_chan.lef FORCE
	$(call stamp,$@,$(TOP_DIR)/synth.v $(CHAN_DIR)/views/qrr_chan.lef $(CHAN_DIR)/views/place/qrr_chan_ss.lib $(TOP_DIR)/synchronizers.txt constraints/qrr_top.func.sdc $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/top_floorplan.tcl $(FLOW_DIR)/config.mk,$(TOP_PLACE_ENV))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.hash
	$(TOP_PLACE_ENV) $(OPENROAD_RUN) -log $(TOP_DIR)/floorplan.log $(FLOW_DIR)/top_floorplan.tcl

$(TOP_DIR)/pdn.hash: $(TOP_DIR)/floorplan.odb FORCE
	$(call stamp,$@,$< constraints/qrr_top.func.sdc $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/pdn.tcl,$(TOP_PLACE_ENV))

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.hash
	$(TOP_PLACE_ENV) $(OPENROAD_RUN) -log $(TOP_DIR)/pdn.log $(FLOW_DIR)/pdn.tcl

$(TOP_DIR)/scan.hash: $(TOP_DIR)/pdn.odb FORCE
	$(call stamp,$@,$< $(TOP_DIR)/synchronizers.txt constraints/qrr_top.func.sdc $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/config.mk,$(TOP_PLACE_ENV))

$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.hash
	$(TOP_PLACE_ENV) $(OPENROAD_RUN) -log $(TOP_DIR)/scan.log $(FLOW_DIR)/scan.tcl

$(TOP_DIR)/place.hash: $(TOP_DIR)/scan.odb FORCE
	$(call stamp,$@,$< constraints/qrr_top.func.sdc $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/config.mk,$(TOP_PLACE_ENV))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.hash
	$(TOP_PLACE_ENV) $(OPENROAD_RUN) -log $(TOP_DIR)/place.log $(FLOW_DIR)/place.tcl

# Nets that cross each bank SRAM, for the floorplan's east-west band.
.PHONY: top-sram-crossings
STAGE ?= place
top-sram-crossings: $(TOP_DIR)/$(STAGE).odb
	$(TOP_PLACE_ENV) STAGE=$(STAGE) $(OPENROAD_RUN) scripts/sram_crossings.tcl

# Layout picture of the placed top, drawn without a display.
$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_PLACE_ENV) $(OPENROAD_RUN) \
	  -log $(TOP_DIR)/picture.log $(FLOW_DIR)/picture.tcl

# ============================================================================
# placed-design checks for continuous integration
# ============================================================================

# The SDC reader only warns about a name that matches nothing, so its log is
# scanned for those warnings after the checks have run.
.PHONY: chan-check-place top-check-place
chan-check-place: $(CHAN_DIR)/place.odb
	for mode in func shift; do \
	  $(CHAN_ENV) CHECK_MODE=$$mode $(OPENROAD_RUN) -log $(CHAN_DIR)/check_place_$$mode.log \
	    $(FLOW_DIR)/check_place.tcl || exit 1; \
	  ! grep -E "STA-03[0-9][0-9].* not found|STA-0471" $(CHAN_DIR)/check_place_$$mode.log || \
	    { echo "FAIL a constraint of $$mode matches nothing"; exit 1; }; \
	done

top-check-place: $(TOP_DIR)/place.odb
	for mode in func shift; do \
	  $(TOP_PLACE_ENV) CHECK_MODE=$$mode $(OPENROAD_RUN) -log $(TOP_DIR)/check_place_$$mode.log \
	    $(FLOW_DIR)/check_place.tcl || exit 1; \
	  ! grep -E "STA-03[0-9][0-9].* not found|STA-0471" $(TOP_DIR)/check_place_$$mode.log || \
	    { echo "FAIL a constraint of $$mode matches nothing"; exit 1; }; \
	done

# ============================================================================
# clock tree, routing and finishing of either level
# ============================================================================

GDS_DIR      = $(PLATFORM_DIR)/gds
CELL_GDS     = $(foreach vt,$(VT_FLAVOURS),$(GDS_DIR)/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

# Detailed routing and the ECO, which reroutes, take the thread count that
# each level was routed with, since the router's result depends on it.
ROUTE_RUN = $(OPENROAD) -no_init -no_splash -exit -threads

# $(call closing_stages,level,directory,environment,stage inputs,LEFs,GDS in,
#   route threads,environment and inputs of the ECO and final stages,
#   router settings,ECO settings,ECO rounds,global route stage settings,
#   the stage that the final stage reads, eco when empty)
define closing_stages
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-gds
$(1)-cts:   $(2)/cts.odb
$(1)-grt:   $(2)/grt.odb
$(1)-route: $(2)/route.odb
$(1)-eco:   $(2)/eco.odb
$(1)-final: $(2)/final.odb
$(1)-gds:   $(2)/final.gds $(2)/final.png

$(2)/cts.hash: $(2)/place.odb FORCE
	$$(call stamp,$$@,$$< $(4) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_procs.tcl $(FLOW_DIR)/rx_tree.tcl $(FLOW_DIR)/gate_clone.tcl $(FLOW_DIR)/leaf_split.tcl $(FLOW_DIR)/capture_leaf.tcl $(FLOW_DIR)/tree_sides.tcl $(FLOW_DIR)/clock_wires.tcl $(FLOW_DIR)/restitch.tcl $(FLOW_DIR)/trunk.tcl $(FLOW_DIR)/shift_hold.tcl,$(3) $(CLOSING_ENV))

$(2)/cts.odb: $(2)/cts.hash
	$(3) $(CLOSING_ENV) $(OPENROAD_RUN) -log $(2)/cts.log $(FLOW_DIR)/cts.tcl
	$(3) $(CLOSING_ENV) $(OPENROAD_RUN) -log $(2)/shift_hold.log $(FLOW_DIR)/shift_hold.tcl

$(2)/grt.hash: $(2)/cts.odb FORCE
	$$(call stamp,$$@,$$< $(4) $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/clock_procs.tcl $(FLOW_DIR)/tree_balance.tcl,$(3) $(CLOSING_ENV) $(13))

$(2)/grt.odb: $(2)/grt.hash
	$(3) $(CLOSING_ENV) $(13) $(OPENROAD_RUN) -log $(2)/grt.log $(FLOW_DIR)/grt.tcl

$(2)/route.hash: $(2)/grt.odb FORCE
	$$(call stamp,$$@,$$< $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/route.tcl,$(3) $(CLOSING_ENV) $(10))

$(2)/route.odb: $(2)/route.hash
	$(3) $(CLOSING_ENV) $(10) $(ROUTE_RUN) $(7) -log $(2)/route.log $(FLOW_DIR)/route.tcl

$(2)/eco.hash: $(2)/route.odb FORCE
	$$(call stamp,$$@,$$< $(9) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/fifo_read_hold.tcl $(FLOW_DIR)/skew.tcl $(FLOW_DIR)/port_skew.tcl $(FLOW_DIR)/memory_rails.tcl,$(8) $(CLOSING_ENV) $(10) $(11) ECO_ROUNDS=$(12))

# A first round whose repair stops with GRT-0013 runs again without buffer
# removal: in T35b the repair removed a buffer on a net that the slew repair
# had just edited, and stopped there (GRT-0013, "not present in FastRouteCore
# structures"); without buffer removal the round ran through and routed
# clean. A run that does not stop is not changed.
# Each finished round leaves eco_N.done with the digest of eco.hash, and a
# run that was stopped between rounds takes up the first round that has no
# such record under the same digest; every later round is run again. A
# top's round takes 40 to 50 minutes.
$(2)/eco.odb: $(2)/eco.hash
	fresh=0; \
	for round in $$$$(seq 1 $(12)); do \
	  if [ $$$$round = 1 ]; then input=route; else input=eco_$$$$((round - 1)); fi; \
	  if [ $$$$round = $(12) ]; then output=eco; else output=eco_$$$$round; fi; \
	  if [ $$$$fresh = 0 ] && [ $$$$output != eco ] && [ -f $(2)/$$$$output.odb ] && cmp -s $(2)/eco.hash $(2)/$$$$output.done; then \
	    echo "eco: round $$$$round kept ($(2)/$$$$output.odb, inputs unchanged)"; continue; \
	  fi; \
	  fresh=1; rm -f $(2)/$$$$output.done; \
	  for step in extract repair; do \
	    if [ $$$$step = extract ]; then log=$$$${output}_extract; else log=$$$$output; fi; \
	    $(8) $(CLOSING_ENV) $(10) $(11) ECO_ROUND=$$$$round ECO_STEP=$$$$step ECO_INPUT=$$$$input ECO_OUTPUT=$$$$output \
	      $(ROUTE_RUN) $(7) -log $(2)/$$$$log.log $(FLOW_DIR)/eco.tcl || \
	    { [ $$$$step = repair ] && [ $$$$input = route ] && grep -q "GRT-0013" $(2)/$$$$log.log && \
	      echo "eco: round $$$$round stopped with GRT-0013 ($(2)/$$$$log.log), run again without buffer removal" && \
	      $(8) $(CLOSING_ENV) $(10) $(11) ECO_ROUND=$$$$round ECO_STEP=$$$$step ECO_INPUT=$$$$input ECO_OUTPUT=$$$$output \
	        ECO_ROUTE_KEEP_BUFFERS=1 $(ROUTE_RUN) $(7) -log $(2)/$$$${log}_keep_buffers.log $(FLOW_DIR)/eco.tcl; } || exit 1; \
	  done; \
	  cp $(2)/eco.hash $(2)/$$$$output.done; \
	done

$(2)/final.hash: $(2)/$(or $(14),eco).odb FORCE
	$$(call stamp,$$@,$$< $(9) $(FLOW_DIR)/final.tcl,$(8) $(CLOSING_ENV))

$(2)/final.odb: $(2)/final.hash
	$(8) $(CLOSING_ENV) FINAL_INPUT=$(or $(14),eco) $(OPENROAD_RUN) -log $(2)/final.log $(FLOW_DIR)/final.tcl

$(2)/final.png: $(2)/final.odb $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final $(8) $(OPENROAD_RUN) \
	  -log $(2)/picture_final.log $(FLOW_DIR)/picture.tcl

$(2)/final.gds: $(2)/final.odb $(FLOW_DIR)/gds.py $(6)
	klayout -zz -rd tech_file=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(5)" \
	  -rd def_file=$(2)/final.def -rd gds_files="$(6) $(CELL_GDS)" -rd top_name=$(notdir $(2)) \
	  -rd out_file=$$@ -rd allow_empty="fake.*" -r $(FLOW_DIR)/gds.py > $(2)/gds.log 2>&1 || \
	  { tail -n 20 $(2)/gds.log; rm -f $$@; exit 1; }
endef

# The top's tree is balanced to the partition's view after global routing,
# and its ECO and reports take the final view.
$(TOP_DIR)/cts.hash: $(CHAN_DIR)/views/grt/qrr_chan_ss.lib
$(TOP_DIR)/eco.hash: $(CHAN_DIR)/views/qrr_chan_ss.lib

# Each level stops the router after this many iterations, since its
# single-threaded late iterations take several minutes each. The top's
# first iteration takes about 12 minutes on 12 threads, and its route ends
# with no violation after its eighth.
CHAN_ROUTE_ITERATIONS = 8
TOP_ROUTE_ITERATIONS  = 12

# Each level is repaired on its extracted parasitics and routed again. The
# partition's rounds swap threshold voltages alone, so that its wires stay
# (its route after the RX FIFO change missed setup by 4.6 ps at two
# endpoints, P16's by 2.3 ps, and each of its reroutes that added cells
# ended at 207 spacing violations), and a second round works on the first
# round's extracted parasitics (P16: -1.9 ps after the first). The top's
# is repaired on its extracted parasitics and routed again (run T25: setup
# -101.3 to -63.8 ps, hold -50.0 to -7.8 ps, no routing violation). Its
# sink groups that miss setup are clocked later first (flow/skew.tcl), and
# the later rounds swap threshold voltages and mend hold on the round
# before's extracted parasitics (below), the last one slew as well.
# The partition's port registers sit behind one clock gate with 140
# loads. In P21 the tree builder hung them four buffers below it, up to
# 73.3 ps after the mean arrival of the partition's registers at SS (port
# register skew at sign-off, against 50 ps). That gate alone is split into
# copies among its registers, as the top splits every gate.
CHAN_GATE_SPLIT = CLOCK_GATE_GROUP=16 CLOCK_GATE_ONLY=u_queue.u_port_gate.u_icg

CHAN_ECO_REPAIR = 1
TOP_ECO_REPAIR  = 1
CHAN_ECO_SKEW   = 0
TOP_ECO_SKEW    = 1
CHAN_ECO_SLEW   = 0
TOP_ECO_SLEW    = 1
CHAN_ECO_HOLD   = 0
TOP_ECO_HOLD    = 1
CHAN_ECO_ROUNDS = 3
TOP_ECO_ROUNDS  = 5
# Rounds that mend shift-mode hold only, on the shift constraints, to this
# margin. The partition's third round is one (P16: -0.3 ps at FF from
# scan_in[0] after the two rounds of swaps). Its buffers are routed with
# every other net drawn again from the guides (ECO_FULL_REROUTE): P15's
# shift round, which kept the other wires, stood at 207 spacing violations
# at clock gate outputs from its second iteration on, and P16's full
# reroute of 12,891 nets ended with none in 23 minutes. The round mends
# the scan inputs' paths alone (flow/eco.tcl), to a margin that covers the
# 8 ps by which its session and sign-off read them apart (P15).
CHAN_ECO_SHIFT_ROUNDS = 3
TOP_ECO_SHIFT_ROUNDS  =
ECO_SHIFT_HOLD_MARGIN_PS = 20
# Rounds that mend setup by threshold voltage swaps alone and hold as the
# other rounds do; without hold buffers they keep every wire. The top's
# last round is one: its session reads the extracted parasitics of the
# round before, which gave sign-off's slack to the picosecond on T28,
# where each routed round's own estimate was 10 to 20 ps off.
CHAN_ECO_VT_ROUNDS = 1 2
# The partition's second round also mends the shift hold of the RX FIFO's
# read registers (flow/fifo_read_hold.tcl), with delay cells on the entry
# side of each path, to FIFO_HOLD_MARGIN_PS. Each cell is taken only where
# the pin keeps FIFO_HOLD_CELL_PS of setup slack over HOLD_SETUP_MARGIN_PS.
# The session times a new cell without wires. Routed, the cells of P21b cost
# 37 to 58 ps each (the first of a chain is driven over a longer wire), and
# three of them on one pin of the load enable's path left it at -3.9 ps, so
# each cell is reckoned at 60 ps (40 before).
CHAN_ECO_FIFO_HOLD_ROUNDS = 2
# The same round moves memory clock buffers that share a supply rail apart
# (flow/memory_rails.tcl), which P22 needed for its static drop.
CHAN_ECO_MEMORY_RAIL_ROUNDS = 2
FIFO_HOLD_MARGIN_PS = 20
FIFO_HOLD_CELL      = HB1xp67_ASAP7_75t_R
FIFO_HOLD_CELL_PS   = 60
FIFO_HOLD_MAX_CELLS = 12
TOP_ECO_VT_ROUNDS  = 2 3 4 5
# The top's last three swap rounds repair slew as well (flow/eco.tcl):
# T31's second round left a scan enable net at 461 ps, and T32's third
# round one at 343 ps, which the fourth round's repair, timing the net on
# its global route, did not see. The fifth round moves the loads over the
# limit on the extracted parasitics to a buffer of their own.
TOP_ECO_VT_SLEW_ROUNDS = 3 4 5
TOP_ECO_SLEW_SPLIT_ROUNDS = 5
ECO_SLEW_SPLIT_BUFFER  = BUFx4f_ASAP7_75t_R
# The top's fourth round also clocks the early port registers later
# (flow/port_skew.tcl; T32: eight status and readout state registers 74 to
# 79 ps before the mean, against 50 ps), one small buffer at a time, to
# within PORT_SKEW_MARGIN_PS of the bar, and swaps the flops that launch
# setup misses to SLVT where their launched hold keeps ECO_FLOP_VT_HOLD_PS
# (T32: -0.95 ps at one endpoint, an SLVT path from an LVT flop).
TOP_ECO_PORT_ROUNDS    = 4
TOP_ECO_FLOP_VT_ROUNDS = 4
PORT_SKEW_BUFFER    = BUFx2_ASAP7_75t_L
PORT_SKEW_MARGIN_PS = 15
PORT_SKEW_GROUP_UM  = 30
ECO_FLOP_VT_HOLD_PS = 30
# The top's rounds keep the wires of unchanged nets. Drawn again from the
# ECO's global routes, every net of T31 routed clean in 21.4 minutes, but
# its first round's -8.9 ps of setup and +15.0 ps of hold in session read
# -190.7 ps and -114.0 ps once extracted (a bank read data flop's output
# net came out at 43.6 fF). T29's round, which kept wires around 2,142
# changed cells, ended at 2,908 violations; T31's first round changed 669.
TOP_ECO_FULL_REROUTE = 0

# The clock tree stage (its shift hold repair) and the ECO rounds of shift
# read the shift constraints, so both are inputs of every closing stage.
CHAN_CLOSING_INPUTS = constraints/qrr_chan.func.sdc constraints/qrr_chan.shift.sdc $(CLOSING_INPUTS)
TOP_CTS_INPUTS   = constraints/qrr_top.func.sdc constraints/qrr_top.shift.sdc $(CLOSING_INPUTS) \
                   $(CHAN_DIR)/views/grt/qrr_chan_ss.lib $(CHAN_DIR)/views/grt/qrr_chan_ff.lib
TOP_FINAL_INPUTS = constraints/qrr_top.func.sdc constraints/qrr_top.shift.sdc $(CLOSING_INPUTS) \
                   $(CHAN_DIR)/views/qrr_chan_ss.lib $(CHAN_DIR)/views/qrr_chan_ff.lib

CLOSING_INPUTS = $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/report.tcl $(FLOW_DIR)/closing.mk

$(eval $(call closing_stages,chan,$(CHAN_DIR),$(CHAN_ENV) $(CHAN_GATE_SPLIT),$(CHAN_CLOSING_INPUTS),,,10,$(CHAN_ENV),$(CHAN_CLOSING_INPUTS),ROUTE_ITERATIONS=$(CHAN_ROUTE_ITERATIONS),ECO_REPAIR=$(CHAN_ECO_REPAIR) ECO_SKEW=$(CHAN_ECO_SKEW) ECO_SLEW=$(CHAN_ECO_SLEW) ECO_HOLD=$(CHAN_ECO_HOLD) ECO_SHIFT_ROUNDS=$(CHAN_ECO_SHIFT_ROUNDS) ECO_FULL_REROUTE=1 ECO_VT_ROUNDS="$(CHAN_ECO_VT_ROUNDS)" ECO_SHIFT_HOLD_MARGIN_PS=$(ECO_SHIFT_HOLD_MARGIN_PS) ECO_FIFO_HOLD_ROUNDS="$(CHAN_ECO_FIFO_HOLD_ROUNDS)" FIFO_HOLD_MARGIN_PS=$(FIFO_HOLD_MARGIN_PS) FIFO_HOLD_CELL=$(FIFO_HOLD_CELL) FIFO_HOLD_CELL_PS=$(FIFO_HOLD_CELL_PS) FIFO_HOLD_MAX_CELLS=$(FIFO_HOLD_MAX_CELLS) ECO_MEMORY_RAIL_ROUNDS="$(CHAN_ECO_MEMORY_RAIL_ROUNDS)",$(CHAN_ECO_ROUNDS),))
TOP_ECO_SETTINGS = ECO_REPAIR=$(TOP_ECO_REPAIR) ECO_SKEW=$(TOP_ECO_SKEW) ECO_SLEW=$(TOP_ECO_SLEW) ECO_HOLD=$(TOP_ECO_HOLD) ECO_SHIFT_ROUNDS=$(TOP_ECO_SHIFT_ROUNDS) ECO_VT_ROUNDS="$(TOP_ECO_VT_ROUNDS)" ECO_SHIFT_HOLD_MARGIN_PS=$(ECO_SHIFT_HOLD_MARGIN_PS) ECO_FULL_REROUTE=$(TOP_ECO_FULL_REROUTE) ECO_VT_SLEW_ROUNDS="$(TOP_ECO_VT_SLEW_ROUNDS)" ECO_PORT_ROUNDS="$(TOP_ECO_PORT_ROUNDS)" ECO_FLOP_VT_ROUNDS="$(TOP_ECO_FLOP_VT_ROUNDS)" PORT_SKEW_BUFFER=$(PORT_SKEW_BUFFER) PORT_SKEW_MARGIN_PS=$(PORT_SKEW_MARGIN_PS) PORT_SKEW_GROUP_UM=$(PORT_SKEW_GROUP_UM) ECO_FLOP_VT_HOLD_PS=$(ECO_FLOP_VT_HOLD_PS) ECO_SLEW_SPLIT_ROUNDS="$(TOP_ECO_SLEW_SPLIT_ROUNDS)" ECO_SLEW_SPLIT_BUFFER=$(ECO_SLEW_SPLIT_BUFFER)

$(eval $(call closing_stages,top,$(TOP_DIR),$(TOP_GRT_ENV),$(TOP_CTS_INPUTS),$(CHAN_DIR)/views/qrr_chan.lef,$(CHAN_DIR)/final.gds,12,$(TOP_FINAL_ENV),$(TOP_FINAL_INPUTS),ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS),$(TOP_ECO_SETTINGS),$(TOP_ECO_ROUNDS),$(TOP_GRT_BALANCE),pull_in))

# The top's core_clk latency that no path needs is taken out after its ECO
# rounds (flow/pull_in.tcl): the delay chains at the root of the register
# tree and of the partitions' trunk, and the ECO's clock delays that put a
# sink group over PULL_IN_LIMIT_PS. T43's latest register stood 810.2 ps
# after the pin (T36 647.8 ps), and its partitions' ports about 105 ps later
# than they needed. An extraction session gives the step its parasitics and
# global routes, and an ECO round without clock delays (ECO_SKEW=0) then
# repairs what the step leaves; it passes a clean database on as it is.
PULL_IN_LIMIT_PS         = 635
PULL_IN_SETUP_FLOOR_PS   = -15
PULL_IN_OUTPUT_MARGIN_PS = 25
PULL_IN_PORT_LATE_PS     = 45
TOP_PULL_IN_ENV = $(TOP_FINAL_ENV) $(CLOSING_ENV) ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS) \
  $(TOP_ECO_SETTINGS) ECO_SKEW=0 ECO_ROUND=pull PULL_IN_LIMIT_PS=$(PULL_IN_LIMIT_PS) \
  PULL_IN_SETUP_FLOOR_PS=$(PULL_IN_SETUP_FLOOR_PS) PULL_IN_OUTPUT_MARGIN_PS=$(PULL_IN_OUTPUT_MARGIN_PS) \
  PULL_IN_PORT_LATE_PS=$(PULL_IN_PORT_LATE_PS)

.PHONY: top-pull-in
top-pull-in: $(TOP_DIR)/pull_in.odb

$(TOP_DIR)/pull_in.hash: $(TOP_DIR)/eco.odb FORCE
	$(call stamp,$@,$< $(TOP_FINAL_INPUTS) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/pull_in.tcl $(FLOW_DIR)/clock_procs.tcl,$(TOP_PULL_IN_ENV))

$(TOP_DIR)/pull_in.odb: $(TOP_DIR)/pull_in.hash
	$(TOP_PULL_IN_ENV) ECO_STEP=extract ECO_INPUT=eco ECO_OUTPUT=pull_in_edit \
	  $(ROUTE_RUN) 12 -log $(TOP_DIR)/pull_in_edit_extract.log $(FLOW_DIR)/eco.tcl
	$(TOP_PULL_IN_ENV) ECO_INPUT=eco ECO_OUTPUT=pull_in_edit \
	  $(ROUTE_RUN) 12 -log $(TOP_DIR)/pull_in_edit.log $(FLOW_DIR)/pull_in.tcl
	$(TOP_PULL_IN_ENV) ECO_STEP=extract ECO_INPUT=pull_in_edit ECO_OUTPUT=pull_in \
	  $(ROUTE_RUN) 12 -log $(TOP_DIR)/pull_in_extract.log $(FLOW_DIR)/eco.tcl
	$(TOP_PULL_IN_ENV) ECO_STEP=repair ECO_INPUT=pull_in_edit ECO_OUTPUT=pull_in \
	  $(ROUTE_RUN) 12 -log $(TOP_DIR)/pull_in.log $(FLOW_DIR)/eco.tcl

# Views of the top for the chip, one session per corner as for the partition.
.PHONY: top-views
top-views: $(TOP_DIR)/views/qrr_top.lef

$(TOP_DIR)/views.hash: $(TOP_DIR)/final.odb FORCE
	$(call stamp,$@,$< $(TOP_DIR)/final.spef constraints/qrr_top.func.sdc $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/views.tcl,$(TOP_FINAL_ENV))

$(TOP_DIR)/views/qrr_top.lef: $(TOP_DIR)/views.hash
	@mkdir -p $(TOP_DIR)/views
	for corner in SS FF TT; do \
	  $(TOP_FINAL_ENV) CORNER=$$corner VIEW_STAGE=final QRR_TIMING_VIEW=1 $(OPENROAD_RUN) \
	    -log $(TOP_DIR)/views_$$corner.log $(FLOW_DIR)/views.tcl || exit 1; \
	done
