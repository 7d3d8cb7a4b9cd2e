# ============================================================================
# power.mk : SLVT share and outline checks
# ============================================================================

POWER_DIR      = $(BUILD_DIR)/power
POWER_CHAN_DB ?= $(BUILD_DIR)/qrr_chan/final.odb
POWER_TOP_DB  ?= $(BUILD_DIR)/qrr_top/final.odb
PENDING        = signoff/pending

# ----------------------------------------------------------------------------
# verdicts and the pending list
# ----------------------------------------------------------------------------

# A check passes only on exit 0 with a CHECK PASS line. Any other end is a
# miss, whose reason replaces the key's row in the pending list, keeping the
# row's note after ' | ' (cause and attempts); a pass removes the row.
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
	note=""; [ $$existed = 1 ] && note=$$(grep -E '^$1([[:space:]]|$$)' $(PENDING) | head -n 1 | grep -o ' | .*$$'); \
	{ [ $$existed = 1 ] && grep -v -E '^$1([[:space:]]|$$)' $(PENDING); true; } > $(PENDING).new; \
	[ -z "$$reason" ] || printf '%-14s %s%s\n' '$1' "$$reason" "$$note" >> $(PENDING).new; \
	if [ $$existed = 1 ] || [ -s $(PENDING).new ]; then mv $(PENDING).new $(PENDING); else rm -f $(PENDING).new; fi; \
	exit $$status
endef

POWER_DBS = POWER_CHAN_DB=$(POWER_CHAN_DB) POWER_TOP_DB=$(POWER_TOP_DB)

# ----------------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------------

.PHONY: slvt-share outline-check power-checks

slvt-share:
	$(call power_check,slvt_share,$(POWER_DBS) $(OPENROAD_RUN) checks/slvt_share.tcl)

outline-check:
	$(call power_check,outline_check,$(POWER_DBS) $(OPENROAD_RUN) checks/outline_check.tcl)

power-checks:
	@failed=""; \
	for target in slvt-share outline-check; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	[ -z "$$failed" ] || { echo "power checks failed:$$failed"; exit 1; }
