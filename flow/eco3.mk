# RELEASE 1.3: TWO REGISTER FIXES IN METAL ONLY
# The patches of eco/1.3 go on top of 1.1's patched copies, and the stage
# wires spare cells of the 1.2 database after fill.
ECO3_BUILD := build/lse_eco3
ECO3_SOURCE := $(ECO3_BUILD)/source
ECO3_PATCHES := $(sort $(wildcard eco/1.3/*.patch))
ECO3_NETLIST := $(ECO3_BUILD)/synth/lse.v

.PHONY: eco3-source eco3-synth

# PATCHED COPIES
$(ECO3_SOURCE)/inputs.sha: $(ECO1_SOURCE)/applied.txt FORCE
	$(call fingerprint,$(ECO3_SOURCE),$(ECO3_PATCHES) $(ECO1_SOURCE)/applied.txt $(ECO1_ORIGINALS))

$(ECO3_SOURCE)/applied.txt: $(ECO3_SOURCE)/inputs.sha
	rm -rf $(ECO3_SOURCE)/rtl $(ECO3_SOURCE)/model $(ECO3_SOURCE)/tb
	cp -r $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/model $(ECO1_SOURCE)/tb $(ECO3_SOURCE)/
	for patch in $(ECO3_PATCHES); do \
		patch -p1 --no-backup-if-mismatch --forward --batch -s -d $(ECO3_SOURCE) < $$patch || exit 1; \
	done
	sha256sum $(ECO3_PATCHES) > $@

eco3-source: $(ECO3_SOURCE)/applied.txt

# SYNTHESIS
# The reference for the equivalence check of the 1.3 database, made with
# the release's synthesis and settings. It is not laid out.
ifneq ($(BUILD),$(ECO3_BUILD))
$(ECO3_NETLIST): $(ECO3_SOURCE)/applied.txt FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO3_BUILD) \
		RTL_FILES='$(sort $(wildcard $(ECO3_SOURCE)/rtl/*.sv))'
endif

eco3-synth: $(ECO3_NETLIST)

# THE METAL-ONLY ECO ON THE 1.2 DATABASE AFTER FILL
# One stage from the 1.2 final database to the 1.3 final one: the mapping
# onto spares, the route of the touched nets below M6 with every other net
# held, the database, then the GDS. No fill, swap or repair follows, since
# each would change a base layer.
ECO3_START := $(ECO2_FINAL_DIR)
ECO3_FINAL_DIR := $(ECO3_BUILD)/final
ECO3_CHAINS := $(ECO2_DIR)/scan_chains.txt
ECO3_SIGNAL_LAYERS ?= M2-M5
ECO3_CLOCK_LAYERS ?= M4-M5
ECO3_SETTINGS := $(ECO3_SIGNAL_LAYERS) $(ECO3_CLOCK_LAYERS) $(ROUTE_END_ITERATION) $(THREADS)
export ECO3_SIGNAL_LAYERS ECO3_CLOCK_LAYERS

.PHONY: eco3 eco3-final

ifneq ($(BUILD),$(ECO3_BUILD))
$(ECO3_FINAL_DIR)/inputs.sha: $(ECO3_START)/lse.odb $(ECO3_CHAINS) FORCE
	$(call fingerprint,$(ECO3_FINAL_DIR),flow/common.tcl flow/backend.tcl flow/routed.tcl flow/eco.tcl flow/eco3.tcl \
		flow/finish.tcl $(ECO3_START)/lse.odb $(ECO3_CHAINS) $(SDC_FUNC) $(SDC_SHIFT),$(ECO3_SETTINGS))

$(ECO3_FINAL_DIR)/lse.odb $(ECO3_FINAL_DIR)/lse.def $(ECO3_FINAL_DIR)/lse.v $(ECO3_FINAL_DIR)/scan_chains.txt &: \
		$(ECO3_FINAL_DIR)/inputs.sha
	ECO3_DIR=$(ECO3_FINAL_DIR) ECO3_START=$(ECO3_START) ECO3_CHAINS=$(ECO3_CHAINS) \
		ECO3_LEFS='$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))' \
		$(call run_openroad,$(ECO3_FINAL_DIR)/eco3.log) flow/eco3.tcl
	! grep -E 'STA-[0-9]+\].* not found' $(ECO3_FINAL_DIR)/eco3.log
	cat $(ECO3_FINAL_DIR)/summary.txt

$(ECO3_FINAL_DIR)/lse.gds: $(ECO3_FINAL_DIR)/lse.def
	$(call stream_gds,$(ECO3_FINAL_DIR))

$(ECO3_FINAL_DIR)/audit.txt: $(ECO3_NETLIST) $(ECO3_FINAL_DIR)/lse.v $(ECO3_FINAL_DIR)/lse.gds $(BANNED_FILE)
	$(AUDIT) $(ECO3_NETLIST) $(ECO3_FINAL_DIR)/lse.odb $(ECO3_FINAL_DIR)/lse.v $(ECO3_FINAL_DIR)/lse.gds | tee $@

# Pictures and timing reports follow the content of what they read.
$(ECO3_FINAL_DIR)/picture/inputs.sha: $(ECO3_FINAL_DIR)/lse.odb FORCE
	$(call fingerprint,$(ECO3_FINAL_DIR)/picture,flow/layout_image.py $(ECO3_FINAL_DIR)/layout_boxes.txt \
		$(ECO3_FINAL_DIR)/fix_boxes.txt)

$(ECO3_FINAL_DIR)/layout.png $(ECO3_FINAL_DIR)/fix.png &: $(ECO3_FINAL_DIR)/picture/inputs.sha
	$(KLAYOUT) -zz -rd box_file=$(ECO3_FINAL_DIR)/layout_boxes.txt -rd png_file=$(ECO3_FINAL_DIR)/layout.png \
		-r flow/layout_image.py
	$(KLAYOUT) -zz -rd box_file=$(ECO3_FINAL_DIR)/fix_boxes.txt -rd png_file=$(ECO3_FINAL_DIR)/fix.png \
		-r flow/layout_image.py

$(ECO3_FINAL_DIR)/timing/inputs.sha: $(ECO3_FINAL_DIR)/lse.odb FORCE
	$(call fingerprint,$(ECO3_FINAL_DIR)/timing,flow/common.tcl flow/backend.tcl flow/stage_timing.tcl \
		$(ECO3_FINAL_DIR)/lse.v $(ECO3_FINAL_DIR)/lse.def $(SDC_FUNC) $(SDC_SHIFT),extracted $(THREADS))

$(ECO3_FINAL_DIR)/timing_%.rpt: $(ECO3_FINAL_DIR)/timing/inputs.sha
	TIMING_MODE=$* TIMING_DIR=$(ECO3_FINAL_DIR) TIMING_PARASITICS=extracted \
		$(call run_openroad,$(ECO3_FINAL_DIR)/timing_$*.log) flow/stage_timing.tcl
endif

eco3: $(ECO3_FINAL_DIR)/lse.odb
	grep -qE ' 0 router violations' $(ECO3_FINAL_DIR)/summary.txt

eco3-final: eco3 $(ECO3_FINAL_DIR)/lse.gds $(ECO3_FINAL_DIR)/audit.txt $(ECO3_FINAL_DIR)/layout.png \
	$(ECO3_FINAL_DIR)/timing_func.rpt $(ECO3_FINAL_DIR)/timing_shift.rpt
	cat $(ECO3_FINAL_DIR)/summary.txt $(ECO3_FINAL_DIR)/timing_func.rpt $(ECO3_FINAL_DIR)/timing_shift.rpt

# SIGN-OFF, OWN CHECKS AND VIEWS OF RELEASE 1.3
# As for 1.2, through a second make with the stage's folders.
ECO3_SIGNOFF_RUN := $(SIGNOFF_OUT)/lse_eco3
ECO3_MAKE = $(MAKE) --no-print-directory $(foreach file,lse.odb lse.v lse.def lse.gds,-o $(ECO3_FINAL_DIR)/$(file)) \
	BUILD=$(ECO3_BUILD) FINAL_DIR=$(ECO3_FINAL_DIR) SIGNOFF_RUN=$(ECO3_SIGNOFF_RUN) \
	SCAN_SHIFT_CHAINS=$(ECO3_FINAL_DIR)/scan_chains.txt THREADS=$(THREADS)

.PHONY: eco3-signoff eco3-signoff-run eco3-own-checks eco3-reset-xcheck eco3-views eco3-views-compare

eco3-signoff: eco3-signoff-run eco3-own-checks eco3-views eco3-layer-report eco3-paths eco3-bench-release11 eco3-hand-mutants

# The sign-off's equivalence reference is the 1.3 netlist, which no stage reads.
eco3-signoff-run: eco3-final $(ECO3_NETLIST)
	signoff run signoff/lse_eco3.toml -D build=$(ECO3_BUILD) --record --out $(ECO3_SIGNOFF_RUN) -j $(THREADS)

eco3-reset-xcheck: eco3-source
	RESET_XCHECK_RTL=$(ECO3_SOURCE)/rtl RESET_XCHECK_OUT=$(ECO3_BUILD)/reset_xcheck scripts/reset_xcheck.sh

eco3-own-checks: $(ECO3_FINAL_DIR)/audit.txt $(ECO3_FINAL_DIR)/scan_chains.txt eco3-reset-xcheck
	$(ECO3_MAKE) CLOCK_SPEF=$(ECO3_SIGNOFF_RUN)/parasitics/SS.spef \
		IR_SPEF=$(ECO3_SIGNOFF_RUN)/parasitics/TT.spef IR_ACTIVITY=$(ECO3_SIGNOFF_RUN)/activity/activity.tcl \
		SPARE_ODB=$(ECO3_FINAL_DIR)/lse.odb SPARE_GROUPS=$(SPARE_GROUPS) \
		check-floorplan-final check-slvt check-clock check-spares test-scan-shift test-chain-order test-scan-skew test-ir-drop

eco3-views:
	$(ECO3_MAKE) views
	$(MAKE) --no-print-directory eco3-views-compare

# The fix changes no port, pin or constraint, so these views must equal
# 1.2's byte for byte.
eco3-views-compare:
	for view in lse.lef lse_pins.csv lse_func.sdc lse_shift.sdc; do \
		cmp $(ECO2_BUILD)/views/$$view $(ECO3_BUILD)/views/$$view && echo "eco3-views: $$view equals 1.2's"; \
	done

# STAGE SELF-TEST
# The wire copy, the held-wire comparison, the layer levels and the
# holding of the stage, on hand-drawn wires: a copy must keep every word,
# a wire with one point moved must be found, a via from M5 must count as a
# held layer, and a held net's special boxes must be its wire's shapes.
ECO3_WIRES_DIR := $(BUILD)/tests/eco3_wires
ECO3_WIRES_EXPECTED := copy: same codes|held: 0 changed|moved: link changed|skipped: 0 changed|layers: M2, top level 2.0|high: M5 M6 V5, top level 6.0|hold: 2 nets, same shapes|release: 0 special

.PHONY: test-eco3-wires

test-eco3-wires:
	@mkdir -p $(ECO3_WIRES_DIR)
	ECO3_WIRES_DIR=$(ECO3_WIRES_DIR) $(OPENROAD) -no_init -no_splash -exit tests/cases/eco3_wires.tcl \
		> $(ECO3_WIRES_DIR)/eco3_wires.log 2>&1 || { tail -n 5 $(ECO3_WIRES_DIR)/eco3_wires.log; exit 1; }
	@grep -E '^(copy|held|moved|skipped|layers|high|hold|release):' $(ECO3_WIRES_DIR)/eco3_wires.log | paste -sd '|' > $(ECO3_WIRES_DIR)/lines.txt
	@if [ "$$(cat $(ECO3_WIRES_DIR)/lines.txt)" != '$(ECO3_WIRES_EXPECTED)' ]; then \
		cat $(ECO3_WIRES_DIR)/eco3_wires.log; echo "test-eco3-wires: got '$$(cat $(ECO3_WIRES_DIR)/lines.txt)'"; exit 1; fi
	@echo "test-eco3-wires: 8 cases as expected"

# CHANGED PATHS
# The paths that the fix changes, at SS, TT and FF on each release's
# sign-off extraction, one corner a session, for 1.2 and 1.3.
ECO3_PATHS_DIR := $(ECO3_FINAL_DIR)/paths

.PHONY: eco3-paths

eco3-paths: $(ECO3_FINAL_DIR)/lse.odb
	@mkdir -p $(ECO3_PATHS_DIR)
	for release in eco2:$(ECO2_FINAL_DIR):$(ECO2_SIGNOFF_RUN) eco3:$(ECO3_FINAL_DIR):$(ECO3_SIGNOFF_RUN); do \
		IFS=: read -r name stage run <<< "$$release"; \
		for corner in SS TT FF; do \
			out=$(ECO3_PATHS_DIR)/lse_$${name}_$$corner.txt; \
			PATHS_RELEASE=lse_$$name PATHS_CORNER=$$corner PATHS_ODB=$$stage/lse.odb PATHS_SPEF=$$run/parasitics/$$corner.spef PATHS_OUT=$$out \
				SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) $(OPENROAD) -no_init -no_splash -exit scripts/eco3_paths.tcl \
				> $$out.log 2>&1 || { tail -n 5 $$out.log; exit 1; }; \
		done; \
	done
	cat $(ECO3_PATHS_DIR)/lse_eco2_*.txt $(ECO3_PATHS_DIR)/lse_eco3_*.txt | tee $(ECO3_FINAL_DIR)/paths.txt
