# ============================================================================
# checks.mk : flat timing, clock insertion and per-lane skew checks
# ============================================================================

# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------

# The routed netlists and SPEF of both levels. A SPEF given as none leaves
# that level without parasitics, which gives figures and a failed check.
CHECK_CHAN_NETLIST ?= $(BUILD_DIR)/qrr_chan/final.v
CHECK_TOP_NETLIST  ?= $(BUILD_DIR)/qrr_top/final.v
CHECK_CHAN_SPEF    ?= $(BUILD_DIR)/qrr_chan/final.spef
CHECK_TOP_SPEF     ?= $(BUILD_DIR)/qrr_top/final.spef

# qrr_top for the flat hierarchy. qrr_chan times the partition alone, from
# its netlist or, with CHECK_DB, from a database with placement parasitics;
# both give figures and a failed check.
CHECK_LEVEL ?= qrr_top
CHECK_DB    ?=

CHECK_CORNERS ?= SS FF
CHECK_MODES   ?= func shift

CHECK_DIR ?= $(BUILD_DIR)/checks

# A run on stand-in inputs keeps its rows out of the project's pending list.
CHECK_FINAL_INPUTS = $(BUILD_DIR)/qrr_chan/final.v $(BUILD_DIR)/qrr_top/final.v \
                     $(BUILD_DIR)/qrr_chan/final.spef $(BUILD_DIR)/qrr_top/final.spef
CHECK_INPUTS       = $(CHECK_CHAN_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_CHAN_SPEF) $(CHECK_TOP_SPEF)
CHECK_STAND_IN     = $(subst $(CHECK_FINAL_INPUTS),,$(CHECK_INPUTS))$(CHECK_DB)$(filter-out qrr_top,$(CHECK_LEVEL))
CHECK_PENDING     ?= $(if $(strip $(CHECK_STAND_IN)),$(CHECK_DIR)/pending,signoff/pending)

STA    ?= sta
PYTHON ?= python3

# ----------------------------------------------------------------------------
# sessions
# ----------------------------------------------------------------------------

CHECK_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF="$(TECH_LEF)" \
            CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" MACRO_LIBS="$(MACRO_LIBS)" \
            VT_FLAVOURS="$(VT_FLAVOURS)" MAX_ROUTING_LAYER=$(CHAN_MAX_LAYER) \
            CHECK_DIR=$(CHECK_DIR) CHECK_LEVEL=$(CHECK_LEVEL) CHECK_DB=$(CHECK_DB) \
            CHECK_CHAN_NETLIST=$(CHECK_CHAN_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
            CHECK_CHAN_SPEF=$(CHECK_CHAN_SPEF) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF)

# A database is read by openroad, the netlists by sta.
CHECK_TOOL = $(if $(CHECK_DB),$(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit,$(STA) -no_splash -exit)

.PHONY: check-always
check-always:

# One session: script, mode, corner, file stem. It never stops make, so
# that the verdict runs after it. A session that fails to finish leaves no
# result, and the verdict counts that as a failure.
define check_session
$(CHECK_DIR)/$4.result: check-always
	@mkdir -p $(CHECK_DIR)
	@rm -f $$@
	@echo "session $4: $(CHECK_DIR)/$4.log"
	@$(CHECK_ENV) CHECK_MODE=$2 CHECK_CORNER=$3 CHECK_RESULT=$$@ \
	  CHECK_REPORT=$(CHECK_DIR)/$4.rpt \
	  $(CHECK_TOOL) checks/$1.tcl > $(CHECK_DIR)/$4.log 2>&1 || true
endef

FLAT_SESSIONS = $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)_$(corner)))

$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS), \
  $(eval $(call check_session,flat_timing,$(mode),$(corner),flat_timing_$(mode)_$(corner)))))

$(foreach check,clock_insertion rx_clock lane_skew,$(foreach corner,$(CHECK_CORNERS), \
  $(eval $(call check_session,$(check),func,$(corner),$(check)_$(corner)))))

# ----------------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------------

# $(call check_verdict,key,labelled results)
check_verdict = $(PYTHON) checks/verdict.py --key $1 --pending $(CHECK_PENDING) $2

.PHONY: flat-timing clock-insertion rx-clock lane-skew checks

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(CHECK_DIR)/flat_timing_$(session).result)
	@$(call check_verdict,flat_timing,$(foreach session,$(FLAT_SESSIONS), \
	  "$(subst _, ,$(session))=$(CHECK_DIR)/flat_timing_$(session).result"))

clock-insertion: $(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/clock_insertion_$(corner).result)
	@$(call check_verdict,clock_insertion,$(foreach corner,$(CHECK_CORNERS), \
	  "$(corner)=$(CHECK_DIR)/clock_insertion_$(corner).result"))

rx-clock: $(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/rx_clock_$(corner).result)
	@$(call check_verdict,rx_clock,$(foreach corner,$(CHECK_CORNERS), \
	  "$(corner)=$(CHECK_DIR)/rx_clock_$(corner).result"))

# The per-lane table of each corner is build/checks/lane_skew_CORNER.rpt.
lane-skew: $(foreach corner,$(CHECK_CORNERS),$(CHECK_DIR)/lane_skew_$(corner).result)
	@$(call check_verdict,lane_skew,$(foreach corner,$(CHECK_CORNERS), \
	  "$(corner)=$(CHECK_DIR)/lane_skew_$(corner).result"))

# Every check runs, and the target fails if any of them failed.
checks:
	@failed=""; \
	for check in flat-timing clock-insertion rx-clock lane-skew; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# netlists of the databases
# ----------------------------------------------------------------------------

# Netlists of earlier stages, with SPEF of their placement parasitics, stand
# in for the final ones while those do not exist, for example
# CHECK_CHAN_NETLIST=build/checks/qrr_chan_cts.v and
# CHECK_CHAN_SPEF=build/checks/qrr_chan_cts.spef.
$(CHECK_DIR)/qrr_chan_%.v: $(BUILD_DIR)/qrr_chan/%.odb
	@mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) LEVEL=qrr_chan OUT_DIR=$(CHECK_DIR) CHECK_DB=$< CHECK_NETLIST=$@ \
	  CHECK_SPEF=$(CHECK_DIR)/qrr_chan_$*.spef MAX_ROUTING_LAYER=$(CHAN_MAX_LAYER) \
	  $(OPENROAD) -no_init -no_splash -exit -log $(CHECK_DIR)/qrr_chan_$*_netlist.log \
	  checks/write_netlist.tcl

$(CHECK_DIR)/qrr_top_%.v: $(BUILD_DIR)/qrr_top/%.odb
	@mkdir -p $(CHECK_DIR)
	$(CHECK_ENV) LEVEL=qrr_top OUT_DIR=$(CHECK_DIR) CHECK_DB=$< CHECK_NETLIST=$@ \
	  CHECK_SPEF=$(CHECK_DIR)/qrr_top_$*.spef MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) \
	  BLOCK_LEFS=$(BUILD_DIR)/qrr_chan/views/qrr_chan.lef \
	  BLOCK_LIBS_SS=$(BUILD_DIR)/qrr_chan/views/qrr_chan_ss.lib \
	  $(OPENROAD) -no_init -no_splash -exit -log $(CHECK_DIR)/qrr_top_$*_netlist.log \
	  checks/write_netlist.tcl

$(CHECK_DIR)/%.spef: $(CHECK_DIR)/%.v ;
