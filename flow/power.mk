# ============================================================================
# power.mk : SLVT share, outline and IR drop checks
# ============================================================================

POWER_DIR      = $(BUILD_DIR)/power
POWER_CHAN_DB ?= $(BUILD_DIR)/qrr_chan/final.odb
POWER_TOP_DB  ?= $(BUILD_DIR)/qrr_top/final.odb
PENDING        = signoff/pending

# Activity of the sustained workload on each level's final netlist (VCD or
# SAIF, with the scope of the level's instance in the bench). Without it the
# analysis takes a default activity and says so.
IR_CHAN_ACTIVITY ?=
IR_CHAN_SCOPE    ?=
IR_TOP_ACTIVITY  ?=
IR_TOP_SCOPE     ?=

# Bump pitch per rail in um, empty for the default of 50, and the square
# over which a bump feeds its M9 strap (one strap width).
IR_BUMP_PITCH ?=
IR_BUMP_SIZE  ?= 1.6

# ----------------------------------------------------------------------------
# verdicts and the pending list
# ----------------------------------------------------------------------------

# A check passes only on exit 0 with a CHECK PASS line. Any other end is a
# miss, whose reason replaces the key's row in the pending list; a pass
# removes the row.
# $(call power_check,key,command)
define power_check
	@mkdir -p $(POWER_DIR); \
	set -o pipefail; \
	{ $2 ; } 2>&1 | tee $(POWER_DIR)/$1.log; \
	status=$$?; \
	verdict=$$(grep -E '^CHECK (PASS|FAIL)' $(POWER_DIR)/$1.log | tail -n 1); \
	reason=""; \
	case "$$status:$$verdict" in \
	  "0:CHECK PASS"*) ;; \
	  *"CHECK FAIL "*) reason="$${verdict#CHECK FAIL }"; status=1 ;; \
	  *) reason="did not reach a verdict (exit $$status), see $(POWER_DIR)/$1.log"; \
	     echo "CHECK FAIL $$reason"; status=1 ;; \
	esac; \
	existed=0; [ -e $(PENDING) ] && existed=1; \
	{ [ $$existed = 1 ] && grep -v -E '^$1([[:space:]]|$$)' $(PENDING); true; } > $(PENDING).new; \
	[ -z "$$reason" ] || printf '%-14s %s\n' '$1' "$$reason" >> $(PENDING).new; \
	if [ $$existed = 1 ] || [ -s $(PENDING).new ]; then mv $(PENDING).new $(PENDING); else rm -f $(PENDING).new; fi; \
	exit $$status
endef

POWER_DBS = POWER_CHAN_DB=$(POWER_CHAN_DB) POWER_TOP_DB=$(POWER_TOP_DB)

IR_CHAN_RUN = $(CHAN_ENV) $(POWER_DBS) POWER_DIR=$(POWER_DIR) IR_DB=$(POWER_CHAN_DB) \
              IR_ACTIVITY="$(IR_CHAN_ACTIVITY)" IR_ACTIVITY_SCOPE="$(IR_CHAN_SCOPE)" \
              $(OPENROAD_RUN) checks/ir_drop.tcl

IR_TOP_RUN  = $(TOP_ENV) $(POWER_DBS) POWER_DIR=$(POWER_DIR) IR_DB=$(POWER_TOP_DB) \
              IR_ACTIVITY="$(IR_TOP_ACTIVITY)" IR_ACTIVITY_SCOPE="$(IR_TOP_SCOPE)" \
              IR_CHAN_REPORT=$(POWER_DIR)/ir_qrr_chan.rpt \
              IR_BUMP_PITCH="$(IR_BUMP_PITCH)" IR_BUMP_SIZE=$(IR_BUMP_SIZE) \
              $(OPENROAD_RUN) checks/ir_drop.tcl

IR_SUM_RUN  = $(POWER_DBS) POWER_DIR=$(POWER_DIR) tclsh checks/ir_check.tcl

# ----------------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------------

# The top's analysis takes each partition's power from the partition's own
# run, and the sum takes both, so run them in order:
#   make -k ir-chan ir-top ir-check
.PHONY: slvt-share outline-check ir-chan ir-top ir-check power-checks

slvt-share:
	$(call power_check,slvt_share,$(POWER_DBS) $(OPENROAD_RUN) checks/slvt_share.tcl)

outline-check:
	$(call power_check,outline_check,$(POWER_DBS) $(OPENROAD_RUN) checks/outline_check.tcl)

ir-chan:
	$(call power_check,ir_chan,$(IR_CHAN_RUN))

ir-top:
	$(call power_check,ir_top,$(IR_TOP_RUN))

ir-check:
	$(call power_check,ir_check,$(IR_SUM_RUN))

power-checks:
	@failed=""; \
	for target in slvt-share outline-check ir-chan ir-top ir-check; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	[ -z "$$failed" ] || { echo "power checks failed:$$failed"; exit 1; }
