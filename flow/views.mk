# CHIP-INTEGRATION VIEWS
# The views are taken from the final database and from the extraction of
# the sign-off run that judged it (make signoff-run).
FINAL_DIR ?= $(BUILD)/final
VIEWS_DIR ?= $(BUILD)/views
VIEWS_SPEF_DIR ?= $(SIGNOFF_RUN)/parasitics
VIEWS_CORNERS := SS TT FF
ABSTRACT_CHECK_CORNERS := SS FF
ABSTRACT_TOLERANCE_PS ?= 5
OPENROAD ?= openroad

VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_SPEF_DIR)/$(corner).spef)
VIEW_FILES := $(VIEWS_DIR)/lse.gds $(VIEWS_DIR)/lse.v $(VIEWS_DIR)/lse.lef \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lse_$(corner).spef $(VIEWS_DIR)/lse_$(corner).lib) \
	$(VIEWS_DIR)/lse_func.sdc $(VIEWS_DIR)/lse_shift.sdc $(VIEWS_DIR)/lse_pins.csv $(VIEWS_DIR)/abstract_check.rst

# Every SPEF node that the database lacks prints a warning, so a session
# writes to its log only, and its end is shown when it fails.
# Usage in a recipe: $(call run_views,LOG,SCRIPT)
run_views = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(2) > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

# A constraint that matches nothing, or a SPEF node that the database
# lacks, is only a warning.
no_missing_objects = ! grep -E 'STA-[0-9]+\].* not found' $(1)

.PHONY: views test-abstract-check
.PRECIOUS: $(VIEWS_SPEF_DIR)/%.spef

views: $(VIEW_FILES) test-abstract-check
	ls -l $(VIEW_FILES)

# SIGN-OFF EXTRACTION
# The views never start a sign-off run, and never read one that is older
# than the database.
$(VIEWS_SPEF_DIR)/%.spef: $(FINAL_DIR)/lse.odb
	@echo "views: $@ is missing or older than $(FINAL_DIR)/lse.odb, run 'make signoff-run' first"; exit 1

# LAYOUT, NETLIST AND PARASITICS
$(VIEWS_DIR)/lse.gds: $(FINAL_DIR)/lse.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/lse.v: $(FINAL_DIR)/lse.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/lse_%.spef: $(VIEWS_SPEF_DIR)/%.spef
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT
$(VIEWS_DIR)/lse.lef: $(FINAL_DIR)/lse.odb flow/views_lef.tcl
	@mkdir -p $(@D)
	VIEWS_ODB=$< VIEWS_LEF=$@ $(call run_views,$(VIEWS_DIR)/lef.log,flow/views_lef.tcl)
	tail -n 1 $(VIEWS_DIR)/lef.log

# CONSTRAINTS
# Each mode's SDC as written out after the tree, with propagated clocks and
# the port budgets on their reference registers. Shift mode leaves scan_en
# free as the flow's timing does, where sign-off holds it at 1.
$(VIEWS_DIR)/lse_func.sdc: $(SDC_FUNC)
$(VIEWS_DIR)/lse_shift.sdc: $(SDC_SHIFT)
$(VIEWS_DIR)/lse_%.sdc: $(FINAL_DIR)/lse.odb $(VIEWS_SPEF) flow/views_sdc.tcl flow/common.tcl
	@mkdir -p $(@D)
	VIEWS_MODE=$* VIEWS_ODB=$< VIEWS_SPEF_DIR=$(VIEWS_SPEF_DIR) VIEWS_SDC=$(filter constraints/%,$^) VIEWS_SDC_OUT=$@ \
		$(call run_views,$(VIEWS_DIR)/sdc_$*.log,flow/views_sdc.tcl)
	$(call no_missing_objects,$(VIEWS_DIR)/sdc_$*.log)

# TIMING MODEL
# The model's SDC has no driving cell on the clock ports, whose delay would
# otherwise be counted into every arc of the model. The data inputs keep
# theirs, so each input arc holds what the BUFx2 adds for the pin's load.
CLOCK_DRIVER_LINE := ^set_driving_cell .*\[get_ports \{core_clk fabric_clk\}\]$$

$(VIEWS_DIR)/model/lse_func.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	@if [ "$$(grep -cE '$(CLOCK_DRIVER_LINE)' $<)" != 1 ]; then \
		echo "views: $< has not exactly one line '$(CLOCK_DRIVER_LINE)'"; exit 1; fi
	grep -vE '$(CLOCK_DRIVER_LINE)' $< > $@

$(VIEWS_DIR)/lse_%.lib: $(FINAL_DIR)/lse.odb $(VIEWS_SPEF_DIR)/%.spef $(VIEWS_DIR)/model/lse_func.sdc \
	flow/views_model.tcl flow/common.tcl
	VIEWS_CORNER=$* VIEWS_ODB=$< VIEWS_SPEF=$(VIEWS_SPEF_DIR)/$*.spef VIEWS_SDC=$(VIEWS_DIR)/model/lse_func.sdc \
		VIEWS_LIB=$@ $(call run_views,$(VIEWS_DIR)/model/$*.log,flow/views_model.tcl)
	$(call no_missing_objects,$(VIEWS_DIR)/model/$*.log)

# PIN TABLE
$(VIEWS_DIR)/lse_pins.csv: $(FINAL_DIR)/lse.odb scripts/pin_table.tcl
	@mkdir -p $(@D)
	PIN_ODB=$< PIN_TABLE=$@ $(call run_views,$(VIEWS_DIR)/pin_table.log,scripts/pin_table.tcl)
	grep '^pin_table:' $(VIEWS_DIR)/pin_table.log

# ABSTRACT CHECK
# The block is timed from the database and the extraction, the abstract in
# a wrapper from its Liberty and LEF, each at SS and FF.
$(VIEWS_DIR)/check/block_%.tsv: $(FINAL_DIR)/lse.odb $(VIEWS_SPEF_DIR)/%.spef $(VIEWS_DIR)/model/lse_func.sdc \
	scripts/abstract_check.tcl flow/common.tcl
	@mkdir -p $(@D)
	CHECK_SIDE=block CHECK_CORNER=$* CHECK_ODB=$< CHECK_SPEF=$(VIEWS_SPEF_DIR)/$*.spef \
		CHECK_SDC=$(VIEWS_DIR)/model/lse_func.sdc CHECK_TABLE=$@ \
		$(call run_views,$(@D)/block_$*.log,scripts/abstract_check.tcl)
	$(call no_missing_objects,$(@D)/block_$*.log)

$(VIEWS_DIR)/check/abstract_%.tsv: $(VIEWS_DIR)/lse_%.lib $(VIEWS_DIR)/lse.lef $(VIEWS_DIR)/model/lse_func.sdc \
	scripts/abstract_check.tcl flow/common.tcl
	@mkdir -p $(@D)
	CHECK_SIDE=abstract CHECK_CORNER=$* CHECK_LIB=$< CHECK_LEF=$(VIEWS_DIR)/lse.lef \
		CHECK_SDC=$(VIEWS_DIR)/model/lse_func.sdc CHECK_TABLE=$@ \
		$(call run_views,$(@D)/abstract_$*.log,scripts/abstract_check.tcl)
	$(call no_missing_objects,$(@D)/abstract_$*.log)

# Usage in a recipe: $(call abstract_check,PAIRS,OUTPUT), where a pair is
# BLOCK:ABSTRACT, the corners of the figures compared
abstract_check = $(PYTHON_EXE) scripts/abstract_check.py --tolerance-ps $(ABSTRACT_TOLERANCE_PS) \
	$(foreach corner,$(VIEWS_CORNERS),--lib $(VIEWS_DIR)/lse_$(corner).lib) \
	$(foreach pair,$(1),--pair $(VIEWS_DIR)/check/block_$(firstword $(subst :, ,$(pair))).tsv \
		$(VIEWS_DIR)/check/abstract_$(lastword $(subst :, ,$(pair))).tsv) --out $(2)

CHECK_FIGURES := $(foreach corner,$(ABSTRACT_CHECK_CORNERS),$(VIEWS_DIR)/check/block_$(corner).tsv \
	$(VIEWS_DIR)/check/abstract_$(corner).tsv)

$(VIEWS_DIR)/abstract_check.rst: $(CHECK_FIGURES) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lse_$(corner).lib) \
	scripts/abstract_check.py
	$(call abstract_check,$(foreach corner,$(ABSTRACT_CHECK_CORNERS),$(corner):$(corner)),$@)

# The fast block must fail against the slow abstract.
test-abstract-check: $(CHECK_FIGURES) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lse_$(corner).lib)
	if $(call abstract_check,FF:SS,$(VIEWS_DIR)/check/swapped.rst) > $(VIEWS_DIR)/check/swapped.txt; then \
		cat $(VIEWS_DIR)/check/swapped.txt; echo "test-abstract-check: the slow abstract passed at FF"; exit 1; fi
	grep -m 3 '^abstract_check: FAIL' $(VIEWS_DIR)/check/swapped.txt
	echo "test-abstract-check: the slow abstract failed at FF as expected"
