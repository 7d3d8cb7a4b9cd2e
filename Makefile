# ============================================================================
# Makefile : nogging-qrr build, test and sign-off
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/config.mk
-include flow/flow.mk
-include flow/power.mk
-include flow/checks.mk
-include tb/bench.mk
-include murphi/model.mk
-include tb/scan.mk

SIGNOFF ?= signoff

# ----------------------------------------------------------------------------
# sign-off
# ----------------------------------------------------------------------------

# The partition is signed off first, since the top reads its report.
.PHONY: signoff signoff-chan signoff-top own-checks
signoff: signoff-chan signoff-top own-checks

signoff-chan: $(CHAN_DIR)/final.gds $(CHAN_DIR)/views/qrr_chan_ss.lib
	$(SIGNOFF) run signoff/qrr_chan.toml

signoff-top: $(TOP_DIR)/final.gds signoff-chan
	$(SIGNOFF) run signoff/qrr_top.toml

# Every own check runs, and the target fails if any of them failed.
OWN_CHECKS = scan-sim xcheck flat-timing clock-insertion rx-clock lane-skew \
             slvt-share outline-check

own-checks: $(TOP_DIR)/final.gds
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# ----------------------------------------------------------------------------
# hand-off views
# ----------------------------------------------------------------------------

-include flow/handoff.mk

.PHONY: signoff-function
signoff-function:
	$(SIGNOFF) run signoff/qrr_chan.toml --only lock,design,bench --out build/signoff/qrr_chan.function
	$(SIGNOFF) run signoff/qrr_top.toml --only lock,design,bench --out build/signoff/qrr_top.function

# ----------------------------------------------------------------------------
# continuous integration
# ----------------------------------------------------------------------------

# The RTL and bench checks of both levels, the partition's flow through
# placement with its own checks, and the early sign-off runs: the partition on
# its placed database, the top on its synthesized netlist.
CI_STEPS = \
  "function_chan=$(SIGNOFF) run signoff/qrr_chan.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_chan" \
  "function_top=$(SIGNOFF) run signoff/qrr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top" \
  "xcheck=$(MAKE) xcheck" \
  "fifo_reset=$(MAKE) fifo-reset" \
  "chan_place=$(MAKE) chan-place" \
  "chan_check_place=$(MAKE) chan-check-place" \
  "chan_check_floorplan=$(MAKE) chan-check" \
  "early_chan=$(SIGNOFF) run signoff/qrr_chan.toml --early build/qrr_chan/place.odb" \
  "top_synth=$(MAKE) top-synth" \
  "early_top=$(SIGNOFF) run signoff/qrr_top.toml --early build/qrr_top/synth.v"

.PHONY: ci
ci:
	scripts/ci_steps.sh $(CI_STEPS)

.PHONY: help
help:
	@echo "make ci         continuous integration steps"
	@echo "make bench      testbench runs on the RTL"
	@echo "make model      Murphi protocol models"
	@echo "make signoff    every level to GDS, then sign-off"
