# GDS LAYER REPORT
# Which mask layers differ between two GDS files, classed as base or wiring
# layers. The kit names come from the platform's KLayout technology file.
# Usage: $(call gds_layers,OLD_GDS,NEW_GDS,OPTIONS)
gds_layers = $(PYTHON_EXE) scripts/gds_layers.py $(1) $(2) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(3)

.PHONY: eco3-layer-report test-layer-report

# The stream step writes the DEF placement blockages on a layer that the kit
# does not number, and KLayout gives it the next free number, 31/0 on 1.2.
# It is named here so that the report can run. Any other unnamed layer
# still stops the report.
$(ECO3_BUILD)/final/layers.txt: $(ECO2_FINAL_DIR)/lse.gds $(ECO3_BUILD)/final/lse.gds scripts/gds_layers.py
	$(call gds_layers,$(ECO2_FINAL_DIR)/lse.gds,$(ECO3_BUILD)/final/lse.gds,--top $(TOP) --name 31/0=PLACEMENT_BLK --expect-wiring-only --out $@)

eco3-layer-report: $(ECO3_BUILD)/final/layers.txt

# REPORT TESTS
# Each case must give exactly the expected exit status and last line.
# Usage in a recipe: $(call expect_layers,CASE,STATUS,LAST_LINE,COMMAND)
LAYERS_TEST_DIR := $(BUILD)/tests/layers
define expect_layers
@status=0; $(4) > $(LAYERS_TEST_DIR)/$(1).txt 2>&1 || status=$$?; \
last="$$(tail -n 1 $(LAYERS_TEST_DIR)/$(1).txt)"; \
if [ $$status -ne $(2) ] || [ "$$last" != '$(3)' ]; then \
	tail -n 20 $(LAYERS_TEST_DIR)/$(1).txt; \
	echo "test-layer-report: $(1) gave exit $$status, expected $(2) and '$(3)'"; exit 1; \
else echo "test-layer-report: $(1) exit $$status with '$(3)' as expected"; fi
endef

layer_case = $(call gds_layers,$(LAYERS_TEST_DIR)/base.gds,$(LAYERS_TEST_DIR)/$(1).gds,--top layer_cases $(2))

test-layer-report:
	@mkdir -p $(LAYERS_TEST_DIR)
	$(PYTHON_EXE) tests/cases/layers_gds.py $(LAYERS_TEST_DIR)

	$(call expect_layers,same,0,gds_layers: PASS no layer differs,$(call layer_case,same,--expect-wiring-only))
	$(call expect_layers,moved,1,gds_layers: FAIL base layers differ: well.pin fin Gate Active,$(call layer_case,moved,--expect-wiring-only --out $(LAYERS_TEST_DIR)/moved.report))
	$(call expect_layers,moved_report,0,gds_layers: base layers differ: well.pin fin Gate Active,$(call layer_case,moved))
	$(call expect_layers,wired,0,gds_layers: PASS only wiring layers differ: M2 V1,$(call layer_case,wired,--expect-wiring-only))
	$(call expect_layers,stacked,0,gds_layers: PASS only wiring layers differ: V2 M3,$(call layer_case,stacked,--expect-wiring-only))
	$(call expect_layers,unstacked,0,gds_layers: PASS only wiring layers differ: V2 M3,$(call gds_layers,$(LAYERS_TEST_DIR)/stacked.gds,$(LAYERS_TEST_DIR)/base.gds,--top layer_cases --expect-wiring-only))
	$(call expect_layers,relabelled,1,gds_layers: FAIL base layers differ: well.pin,$(call layer_case,relabelled,--expect-wiring-only))
	$(call expect_layers,unnamed,2,gds_layers: FAIL cannot name layers 31/0: not in the kit layer names (give --name),$(call layer_case,blocked,--expect-wiring-only))
	$(call expect_layers,named,0,gds_layers: PASS no layer differs,$(call gds_layers,$(LAYERS_TEST_DIR)/blocked.gds,$(LAYERS_TEST_DIR)/blocked.gds,--top layer_cases --name 31/0=PLACEMENT_BLK --expect-wiring-only))
	$(call expect_layers,missing,2,gds_layers: FAIL cannot read $(LAYERS_TEST_DIR)/missing.gds: no such file,$(call layer_case,missing,--expect-wiring-only))
	$(call expect_layers,truncated,2,gds_layers: FAIL cannot read $(LAYERS_TEST_DIR)/truncated.gds as GDS,$(call layer_case,truncated,--expect-wiring-only))
	$(call expect_layers,not_gds,2,gds_layers: FAIL cannot read $(LAYERS_TEST_DIR)/not_gds.gds as GDS,$(call layer_case,not_gds,--expect-wiring-only))
	$(call expect_layers,no_top,2,gds_layers: FAIL cannot find top cell lse in $(LAYERS_TEST_DIR)/base.gds,$(call gds_layers,$(LAYERS_TEST_DIR)/base.gds,$(LAYERS_TEST_DIR)/same.gds,--top lse --expect-wiring-only))
	@grep -qxF 'gds_layers: FAIL base layers differ: well.pin fin Gate Active' $(LAYERS_TEST_DIR)/moved.report || \
		{ echo "test-layer-report: moved.report lacks the summary line"; exit 1; }
	@echo "test-layer-report: 13 passed, 0 failed"
