# SHIFT SKEW ACROSS THE CLOCK BOUNDARY
FINAL_DIR ?= $(BUILD)/final
SCAN_SKEW_DIR ?= $(BUILD)/scan_skew
SCAN_SKEW_ODB ?= $(FINAL_DIR)/lse.odb
SCAN_SKEW_SPEF_DIR ?= $(SIGNOFF_RUN)/parasitics
OPENROAD ?= openroad

# The limit is the specification's allowed skew between the two clock pins
# in shift. The second figure lies well over it.
SCAN_SKEW_PS := 4500
SCAN_SKEW_OVER_PS := 6000

# The database is not a prerequisite, so that no stage is rebuilt for this.
# Usage: $(call scan_skew,SKEW_PS,OUT_DIR)
scan_skew = SKEW_ODB=$(SCAN_SKEW_ODB) SKEW_SLOW_SPEF=$(SCAN_SKEW_SPEF_DIR)/SS.spef \
	SKEW_FAST_SPEF=$(SCAN_SKEW_SPEF_DIR)/FF.spef SKEW_SDC=$(SDC_SHIFT) SKEW_PS=$(1) SKEW_DIR=$(2) \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/scan_skew.tcl

define scan_skew_check
mkdir -p $(SCAN_SKEW_DIR)
rm -f $(SCAN_SKEW_DIR)/scan_skew.rpt
$(call scan_skew,$(SCAN_SKEW_PS),$(SCAN_SKEW_DIR)) > $(SCAN_SKEW_DIR)/scan_skew.log 2>&1 || \
	{ cat $(SCAN_SKEW_DIR)/scan_skew.rpt 2>/dev/null || tail -n 20 $(SCAN_SKEW_DIR)/scan_skew.log; exit 1; }
cat $(SCAN_SKEW_DIR)/scan_skew.rpt
endef

.PHONY: scan-skew test-scan-skew

scan-skew:
	$(scan_skew_check)

# A skew well over the limit must fail hold at the lockup flop with
# fabric_clk late and setup with it early, before the check runs at the
# limit.
SCAN_SKEW_OVER_DIR = $(SCAN_SKEW_DIR)/over_limit
test-scan-skew:
	mkdir -p $(SCAN_SKEW_OVER_DIR)
	rm -f $(SCAN_SKEW_OVER_DIR)/scan_skew.rpt
	if $(call scan_skew,$(SCAN_SKEW_OVER_PS),$(SCAN_SKEW_OVER_DIR)) > $(SCAN_SKEW_OVER_DIR)/scan_skew.log 2>&1; then \
		cat $(SCAN_SKEW_OVER_DIR)/scan_skew.rpt; echo "test-scan-skew: a skew of $(SCAN_SKEW_OVER_PS) ps passed"; exit 1; fi
	grep -E '^FAIL hold \+$(SCAN_SKEW_OVER_PS) ps: worst -[0-9.]+ ps, scan_lockup_' $(SCAN_SKEW_OVER_DIR)/scan_skew.rpt
	grep -E '^FAIL setup -$(SCAN_SKEW_OVER_PS) ps: worst -[0-9.]+ ps, scan_lockup_' $(SCAN_SKEW_OVER_DIR)/scan_skew.rpt
	grep -F 'scan_skew: FAIL 2 of 7 items' $(SCAN_SKEW_OVER_DIR)/scan_skew.rpt
	echo "test-scan-skew: the skew of $(SCAN_SKEW_OVER_PS) ps failed as expected"
	$(scan_skew_check)
