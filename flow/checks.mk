# DESIGN TARGET CHECKS
# The limits are the specification's targets for the SLVT share and for
# the core clock tree at SS. They are set here only.
SLVT_LIMIT_PCT := 32
CLOCK_INSERTION_LIMIT_PS := 350
CLOCK_SKEW_LIMIT_PS := 80

CHECK_DIR ?= $(BUILD)/checks
comma := ,
SLVT_INPUTS ?= $(FINAL_DIR)/lse.odb
CLOCK_ODB ?= $(FINAL_DIR)/lse.odb
CLOCK_SDC ?= $(SDC_FUNC)

# A sign-off timing run leaves its SS extraction behind. It is taken only
# when it is newer than the database, so that a stale SPEF is never read.
# Otherwise the check estimates placement parasitics and says so.
SIGNOFF_SPEF := build/signoff-timing/parasitics/SS.spef
CLOCK_SPEF ?= $(shell [ $(SIGNOFF_SPEF) -nt $(CLOCK_ODB) ] && echo $(SIGNOFF_SPEF))

check_slvt = $(PYTHON_EXE) scripts/check_slvt.py --limit-pct $(SLVT_LIMIT_PCT) \
	$(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) $(1)
# Usage: $(call check_clock,DATABASE,SPEF,SDC)
check_clock = CHECK_ODB=$(1) CHECK_SPEF=$(2) CHECK_SDC=$(3) \
	CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/check_clock.tcl

.PHONY: check-slvt check-clock test-checks

# The checks read the databases as they are and build none of them.
check-slvt:
	@mkdir -p $(CHECK_DIR)
	$(call check_slvt,$(SLVT_INPUTS)) | tee $(CHECK_DIR)/slvt.txt

check-clock:
	@mkdir -p $(CHECK_DIR)
	$(call check_clock,$(CLOCK_ODB),$(CLOCK_SPEF),$(CLOCK_SDC)) 2>&1 | tee $(CHECK_DIR)/clock.txt

# CHECK TESTS
# Each case must give exactly the expected exit status and a line that
# starts with each of the expected texts, which are separated by ';'.
# Usage in a recipe: $(call expect_check,CASE,STATUS,TEXTS,COMMAND)
CHECK_TEST_DIR := $(CHECK_DIR)/tests
define expect_check
@status=0; $(4) > $(CHECK_TEST_DIR)/$(1).txt 2>&1 || status=$$?; missing=""; \
IFS=';' read -ra texts <<< '$(3)'; \
for text in "$${texts[@]}"; do grep -q "^$$text" $(CHECK_TEST_DIR)/$(1).txt || missing="$$text"; done; \
if [ $$status -ne $(2) ] || [ -n "$$missing" ]; then \
	tail -n 20 $(CHECK_TEST_DIR)/$(1).txt; \
	echo "test-checks: $(1) gave exit $$status, expected $(2) and '$(3)'"; exit 1; \
else echo "test-checks: $(1) exit $$status with '$(3)' as expected"; fi
endef

CLOCK_PLACED_ODB ?= $(PLACE_DIR)/lse.odb
SMALL_ODB := $(CHECK_TEST_DIR)/clock_small.odb
SKEWED_ODB := $(CHECK_TEST_DIR)/clock_skewed.odb
SMALL_SDC := tests/cases/clock_small.sdc
SRAM_ODB := $(CHECK_TEST_DIR)/clock_sram.odb
SRAM_SKEWED_ODB := $(CHECK_TEST_DIR)/clock_sram_skewed.odb
RESISTIVE_SPEF := tests/cases/clock_small_resistive.spef

test-checks:
	@mkdir -p $(CHECK_TEST_DIR)
	GOOD_ODB=$(SMALL_ODB) SKEWED_ODB=$(SKEWED_ODB) $(OPENROAD) -no_init -no_splash -threads $(THREADS) \
		-exit tests/cases/clock_small.tcl > $(CHECK_TEST_DIR)/clock_small.log 2>&1
	GOOD_ODB=$(SRAM_ODB) SKEWED_ODB=$(SRAM_SKEWED_ODB) $(OPENROAD) -no_init -no_splash -threads $(THREADS) \
		-exit tests/cases/clock_sram.tcl > $(CHECK_TEST_DIR)/clock_sram.log 2>&1

	$(call expect_check,slvt_heavy,1,check_slvt: FAIL SLVT share over 32 % in 1 of 1 inputs,$(call check_slvt,tests/cases/slvt_heavy_netlist.v))
	$(call expect_check,slvt_light,0,check_slvt: PASS SLVT share at most 30.0 % in 1 inputs,$(call check_slvt,tests/cases/slvt_light.def))
	$(call expect_check,slvt_missing,2,check_slvt: ERROR,$(call check_slvt,$(CHECK_TEST_DIR)/missing.v))

	$(call expect_check,clock_small,0,PASS tree:;PASS insertion:;PASS skew:;check_clock: PASS,$(call check_clock,$(SMALL_ODB),,$(SMALL_SDC)))
	$(call expect_check,clock_skewed,1,PASS insertion:;FAIL skew:;check_clock: FAIL 1 of 3,$(call check_clock,$(SKEWED_ODB),,$(SMALL_SDC)))
	$(call expect_check,clock_resistive,1,check_clock: $(SMALL_ODB) at SS$(comma) extracted;PASS parasitics:;FAIL skew:;check_clock: FAIL 1 of 4,$(call check_clock,$(SMALL_ODB),$(RESISTIVE_SPEF),$(SMALL_SDC)))
	$(call expect_check,clock_stale_spef,1,FAIL parasitics:,$(call check_clock,$(SKEWED_ODB),$(RESISTIVE_SPEF),$(SMALL_SDC)))
	$(call expect_check,clock_missing,1,check_clock: FAIL cannot read,$(call check_clock,$(CHECK_TEST_DIR)/missing.odb,,$(SMALL_SDC)))
	$(call expect_check,clock_placed,1,FAIL tree:,$(call check_clock,$(CLOCK_PLACED_ODB),,$(CLOCK_SDC)))
	$(call expect_check,clock_sram,0,PASS skew:;check_clock: PASS,$(call check_clock,$(SRAM_ODB),,$(SMALL_SDC)))
	$(call expect_check,clock_sram_skewed,1,PASS insertion:;FAIL skew:;check_clock: FAIL 1 of 3,$(call check_clock,$(SRAM_SKEWED_ODB),,$(SMALL_SDC)))
	@echo "test-checks: 11 passed, 0 failed"
