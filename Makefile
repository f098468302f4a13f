include flow/settings.mk

# Sign-off runs, which the views and own checks read
SIGNOFF_OUT ?= build/signoff
SIGNOFF_RUN := $(SIGNOFF_OUT)/lse

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth
.PHONY: cells synth audit test-audit FORCE

# STAGE FINGERPRINTS
# A stage's inputs.sha holds the hash of its input files and settings, and is
# rewritten only when that hash changes. Outputs depend on it rather than on
# the inputs, so a stage reruns on new content and never on a new date.
# Usage in a recipe: $(call fingerprint,STAGE_DIR,FILES,SETTINGS)
define fingerprint
@mkdir -p $(1)
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1)/inputs.sha.new
@if cmp -s $(1)/inputs.sha.new $(1)/inputs.sha; then rm $(1)/inputs.sha.new; else mv $(1)/inputs.sha.new $(1)/inputs.sha; fi
endef

FORCE:

# CELL LIST
KIT_LIBS := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*.lib*))
CELLS_INPUTS := scripts/cell_list.tcl $(foreach lib,$(KIT_LIBS),$(if $(findstring _SRAM_,$(lib)),,$(lib)))

$(CELLS_DIR)/inputs.sha: FORCE
	$(call fingerprint,$(CELLS_DIR),$(CELLS_INPUTS))

$(BANNED_FILE) $(DONT_USE_FILE) &: $(CELLS_DIR)/inputs.sha
	tclsh scripts/cell_list.tcl $(LIB_DIR) $(CELLS_DIR) | tee $(CELLS_DIR)/cell_list.log

cells: $(BANNED_FILE) $(DONT_USE_FILE)

# SYNTHESIS
SYNTH_PARAMETERS := $(if $(OUT_FIFO_DEPTH),OUT_FIFO_DEPTH=$(OUT_FIFO_DEPTH))
SYNTH_INPUTS := flow/synth.tcl $(SYNTH_CELL_FILES) $(RTL_FILES) $(DONT_USE_FILE) $(BANNED_FILE) \
	scripts/audit_cells.py $(SYNTH_FLOP_LIB) $(SYNTH_LOGIC_LIBS) $(MACRO_LIBS)
SYNTH_SETTINGS := $(TOP) $(SYNTH_PARAMETERS) $(SYNTH_DELAY_PS)

$(SYNTH_DIR)/inputs.sha: $(BANNED_FILE) $(DONT_USE_FILE) FORCE
	$(call fingerprint,$(SYNTH_DIR),$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

# The netlist is moved into place only once the audit has passed on it.
$(NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -f $@ $(SYNTH_DIR)/lse.unchecked.v
	SYNTH_TOP='$(TOP)' SYNTH_DIR='$(SYNTH_DIR)' SYNTH_RTL='$(RTL_FILES)' \
	SYNTH_CELL_FILES='$(SYNTH_CELL_FILES)' SYNTH_PARAMETERS='$(SYNTH_PARAMETERS)' \
	SYNTH_FLOP_LIB='$(SYNTH_FLOP_LIB)' SYNTH_LOGIC_LIBS='$(SYNTH_LOGIC_LIBS)' \
	MACRO_LIBS='$(MACRO_LIBS)' DONT_USE_FILE='$(DONT_USE_FILE)' SYNTH_DELAY_PS='$(SYNTH_DELAY_PS)' \
	$(YOSYS) -q -l $(SYNTH_DIR)/synth.log -c flow/synth.tcl
	$(AUDIT) $(SYNTH_DIR)/lse.unchecked.v | tee $(SYNTH_DIR)/audit.txt
	mv $(SYNTH_DIR)/lse.unchecked.v $@
	echo "checksum    netlist $$(sha256sum $@ | cut -c1-16)" >> $(SYNTH_DIR)/cells.txt
	cat $(SYNTH_DIR)/cells.txt

synth: $(NETLIST)

# PHYSICAL STAGES
-include flow/pnr.mk

# OWN CHECKS
-include flow/checks.mk
-include flow/scan_shift.mk
-include flow/scan_skew.mk
-include flow/ir.mk
-include flow/views.mk
-include flow/integration.mk
-include flow/eco1.mk
-include flow/eco2.mk
-include flow/eco3.mk
-include flow/eco3_bench.mk
-include flow/spare_check.mk
-include flow/layers.mk

# CELL AUDIT
# The physical stages add their checkpoints to AUDIT_FILES in flow/pnr.mk, as
# netlist, DEF, ODB or GDS, which is why this part follows the include.
AUDIT_FILES += $(NETLIST)

audit: $(BANNED_FILE) $(AUDIT_FILES)
	$(AUDIT) $(AUDIT_FILES)

# Each case must give exactly the expected exit status and summary line.
# Usage in a recipe: $(call expect_audit,INPUT,STATUS,SUMMARY)
TEST_DIR := $(BUILD)/tests
define expect_audit
@status=0; $(AUDIT) $(1) > $(TEST_DIR)/$(notdir $(1)).txt || status=$$?; \
if [ $$status -ne $(2) ] || ! grep -qxF '$(3)' $(TEST_DIR)/$(notdir $(1)).txt; then \
	cat $(TEST_DIR)/$(notdir $(1)).txt; echo "test-audit: $(1) gave exit $$status, expected $(2) and '$(3)'"; exit 1; \
else echo "test-audit: $(1) exit $$status as expected"; fi
endef

test-audit: $(BANNED_FILE)
	@mkdir -p $(TEST_DIR)
	$(PYTHON_EXE) tests/cases/banned_cell_gds.py $(TEST_DIR)/banned_cell.gds
	$(call expect_audit,tests/cases/banned_cell_netlist.v,1,audit_cells: FAIL 5 banned instances in 1 of 1 inputs)
	$(call expect_audit,tests/cases/banned_cell.def,1,audit_cells: FAIL 2 banned instances in 1 of 1 inputs)
	$(call expect_audit,$(TEST_DIR)/banned_cell.gds,1,audit_cells: FAIL 8 banned instances in 1 of 1 inputs)
	$(call expect_audit,tests/cases/clean_cell_netlist.v,0,audit_cells: PASS no banned instances in 1 inputs)

# PROJECT TESTS
# The test command of the README and of CI. signoff exits 0 when every check
# that it ran passed or is listed in signoff/pending.
.PHONY: test test-function test-function-eco1 test-function-eco2 test-function-eco3 test-early test-reset-xcheck

test-reset-xcheck:
	scripts/reset_xcheck.sh

test-function:
	signoff run signoff/lse.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function -j $(THREADS)

# Release 1.3's RTL holds 1.1's change, so 1.1's and 1.2's bench, coverage
# and mutants run in the release run only, and CI reads their
# configurations. This keeps CI near 20 minutes.
test-function-eco1: eco1-source
	signoff run signoff/lse_eco1.toml --only lock,design --out $(SIGNOFF_OUT)/ci-function-eco1 -j $(THREADS)

test-function-eco2: eco1-source
	signoff run signoff/lse_eco2.toml --only lock,design --out $(SIGNOFF_OUT)/ci-function-eco2 -j $(THREADS)

# Release 1.3's bench on its patched copies. Its mutants run in the release
# run only.
test-function-eco3: eco3-source
	signoff run signoff/lse_eco3.toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ci-function-eco3 -j $(THREADS)

test-early: $(PLACE_DIR)/lse.odb
	signoff run signoff/lse.toml --early $(PLACE_DIR)/lse.odb --out $(SIGNOFF_OUT)/ci-early -j $(THREADS)

test: test-audit test-reset-xcheck eco3-reset-xcheck test-function test-function-eco1 test-function-eco2 \
	test-function-eco3 ci-flow test-early test-checks test-check-spares test-eco3-wires test-layer-report \
	test-integration-tables
	@echo "test: 14 passed, 0 failed"

# RELEASE RUN
# Rebuilds the block to GDS, runs the full sign-off and every own check,
# for release 1.0.1, for the ECO of release 1.1 on its database, for the
# spare cells of release 1.2 on 1.1's and for the metal-only fix of
# release 1.3 on 1.2's. Run it as 'make -k -j 2 signoff', so
# that one failing check does not hide the others, and so that the own
# checks and views of each release run beside the build of the next. The
# clock check reads the slow-corner extraction of the sign-off run. The
# sign-off runs write their figures to runs/signoff.csv, which is committed
# with the run's record.
.PHONY: signoff signoff-run own-checks check-floorplan-final

signoff: signoff-run own-checks views eco1-signoff eco2-signoff eco3-signoff

# The own checks and the views read the extraction and activity of their
# release's sign-off run, so with -j they wait for it. Those of 1.1 and 1.2
# run in a second make from their recipes.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
own-checks views audit check-floorplan-final check-slvt check-clock test-checks test-scan-shift \
	test-chain-order test-scan-skew test-ir-drop test-reset-xcheck test-abstract-check $(VIEW_FILES): | signoff-run
eco1-own-checks eco1-views: | eco1-signoff-run
eco2-own-checks eco2-views: | eco2-signoff-run
eco2-views: | eco1-views
eco3-own-checks eco3-views eco3-layer-report eco3-paths: | eco3-signoff-run
eco3-views: | eco2-views

# The views copy the extraction that the sign-off run writes. Named here as
# that run's output, it is waited for; as a prerequisite of the views alone
# it was found missing at the start of a parallel run (r12, part 2), and
# 1.0.1's views were not built.
$(VIEWS_SPEF): signoff-run
	@test -s $@ || { echo "views: the sign-off run wrote no $@"; exit 1; }

# An ECO stage takes 37 GB with its route session and a sign-off run 22 GB,
# so each ECO waits for the sign-off of the release before it and runs
# beside that release's own checks and views instead.
$(ECO1_DIR)/lse.odb: | signoff-run
$(ECO2_DIR)/lse.odb: | eco1-signoff-run
$(ECO3_FINAL_DIR)/lse.odb: | eco2-signoff-run
endif

signoff-run: final
	signoff run signoff/lse.toml -D build=$(BUILD) --record --out $(SIGNOFF_RUN) -j $(THREADS)

check-floorplan-final: $(FINAL_DIR)/lse.odb
	CHECK_ODB=$(FINAL_DIR)/lse.odb UTILIZATION_BELOW=1 $(OPENROAD) -no_init -no_splash -exit \
		scripts/check_floorplan.tcl | tee $(FINAL_DIR)/check_floorplan.txt

# The clock and drop checks read the sign-off run's extraction and activity.
own-checks: IR_SPEF = $(SIGNOFF_RUN)/parasitics/TT.spef
own-checks: IR_ACTIVITY = $(SIGNOFF_RUN)/activity/activity.tcl
own-checks: CLOCK_SPEF = $(SIGNOFF_RUN)/parasitics/SS.spef
own-checks: audit check-floorplan-final check-slvt check-clock test-checks test-scan-shift test-chain-order test-scan-skew test-ir-drop test-reset-xcheck
