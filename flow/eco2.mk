# RELEASE 1.2: SPARE CELLS
# Groups of spare cells on the 1.1 database before fill, then the release
# flow's finishing steps. The function is 1.1's, so the 1.1 netlist of the
# patched RTL stays the reference.
ECO2_BUILD := build/lse_eco2
ECO2_START := $(ECO1_SWAP_DIR)
ECO2_DIR := $(ECO2_BUILD)/eco
ECO2_FINAL_DIR := $(ECO2_BUILD)/final

# The rule's reach, and the spread that a group may take around its grid
# point. The grid's radius is their difference (see the flow notes).
SPARE_REACH ?= 25
SPARE_SPREAD ?= 3
SPARE_GROUPS := 54
export SPARE_REACH SPARE_SPREAD

ECO2_SETTINGS := $(SPARE_REACH) $(SPARE_SPREAD) $(ECO_WIRE_MARGIN) $(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) \
	$(MAX_ROUTING_LAYER) $(ROUTE_ADJUSTMENT) $(ROUTE_END_ITERATION) $(THREADS)

.PHONY: eco2 eco2-final

ifneq ($(BUILD),$(ECO2_BUILD))
$(ECO2_DIR)/inputs.sha: $(ECO2_START)/lse.odb FORCE
	$(call fingerprint,$(ECO2_DIR),flow/common.tcl flow/backend.tcl flow/routed.tcl flow/eco.tcl flow/eco2.tcl \
		flow/finish.tcl $(ECO2_START)/lse.odb $(SDC_FUNC) $(SDC_SHIFT),$(ECO2_SETTINGS))

$(ECO2_DIR)/lse.odb: $(ECO2_DIR)/inputs.sha
	ECO2_DIR=$(ECO2_DIR) ECO2_START=$(ECO2_START) $(call run_openroad,$(ECO2_DIR)/eco2.log) flow/eco2.tcl
	! grep -E 'STA-[0-9]+\].* not found' $(ECO2_DIR)/eco2.log
	cat $(ECO2_DIR)/summary.txt

# The spare flip-flops stay outside the chains, so 1.2's chain file is 1.1's.
$(ECO2_DIR)/scan_chains.txt: $(ECO2_DIR)/lse.odb $(ECO1_DIR)/scan_chains.txt
	cp $(ECO1_DIR)/scan_chains.txt $@

# No swap stage follows: a swap of any 1.1 cell would break the frozen
# netlist, and 1.1's hold at FF already stands at the swap's margin.
$(ECO2_FINAL_DIR)/inputs.sha: $(ECO2_DIR)/lse.odb FORCE
	$(call fingerprint,$(ECO2_FINAL_DIR),flow/common.tcl flow/backend.tcl flow/finish.tcl \
		$(ECO2_DIR)/lse.odb,$(FINAL_SETTINGS))

$(ECO2_FINAL_DIR)/lse.odb $(ECO2_FINAL_DIR)/lse.def $(ECO2_FINAL_DIR)/lse.v &: $(ECO2_FINAL_DIR)/inputs.sha
	FINAL_FROM=$(ECO2_DIR) FINAL_DIR=$(ECO2_FINAL_DIR) $(call run_openroad,$(ECO2_FINAL_DIR)/finish.log) flow/finish.tcl

$(ECO2_FINAL_DIR)/lse.gds: $(ECO2_FINAL_DIR)/lse.def
	$(call stream_gds,$(ECO2_FINAL_DIR))

$(ECO2_FINAL_DIR)/audit.txt: $(ECO2_DIR)/lse.odb $(ECO2_FINAL_DIR)/lse.v $(ECO2_FINAL_DIR)/lse.gds $(BANNED_FILE)
	$(AUDIT) $(ECO2_DIR)/unrouted.odb $(ECO2_DIR)/lse.odb $(ECO2_FINAL_DIR)/lse.v $(ECO2_FINAL_DIR)/lse.gds | tee $@

$(ECO2_FINAL_DIR)/picture/inputs.sha: $(ECO2_FINAL_DIR)/lse.odb FORCE
	$(call fingerprint,$(ECO2_FINAL_DIR)/picture,flow/layout_image.py $(ECO2_FINAL_DIR)/layout_boxes.txt)

$(ECO2_FINAL_DIR)/layout.png: $(ECO2_FINAL_DIR)/picture/inputs.sha
	$(KLAYOUT) -zz -rd box_file=$(ECO2_FINAL_DIR)/layout_boxes.txt -rd png_file=$@ -r flow/layout_image.py

# The spare picture's boxes are written by the spare stage.
$(ECO2_DIR)/picture/inputs.sha: $(ECO2_DIR)/lse.odb FORCE
	$(call fingerprint,$(ECO2_DIR)/picture,flow/layout_image.py $(ECO2_DIR)/spare_boxes.txt)

$(ECO2_DIR)/spares.png: $(ECO2_DIR)/picture/inputs.sha
	$(KLAYOUT) -zz -rd box_file=$(ECO2_DIR)/spare_boxes.txt -rd png_file=$@ -r flow/layout_image.py

$(ECO2_FINAL_DIR)/timing/inputs.sha: $(ECO2_FINAL_DIR)/lse.odb FORCE
	$(call fingerprint,$(ECO2_FINAL_DIR)/timing,$(STAGE_TIMING_FILES) $(ECO2_FINAL_DIR)/lse.odb,extracted $(THREADS))

$(ECO2_FINAL_DIR)/timing_%.rpt: $(ECO2_FINAL_DIR)/timing/inputs.sha
	TIMING_MODE=$* TIMING_DIR=$(ECO2_FINAL_DIR) TIMING_PARASITICS=extracted \
		$(call run_openroad,$(ECO2_FINAL_DIR)/timing_$*.log) flow/stage_timing.tcl
endif

eco2: $(ECO2_DIR)/lse.odb
	grep -qE ' 0 router violations' $(ECO2_DIR)/summary.txt

eco2-final: eco2 $(ECO2_FINAL_DIR)/lse.odb $(ECO2_FINAL_DIR)/lse.gds $(ECO2_FINAL_DIR)/audit.txt $(ECO2_FINAL_DIR)/layout.png \
	$(ECO2_DIR)/spares.png $(ECO2_FINAL_DIR)/timing_func.rpt $(ECO2_FINAL_DIR)/timing_shift.rpt
	cat $(ECO2_DIR)/summary.txt $(ECO2_FINAL_DIR)/summary.txt $(ECO2_FINAL_DIR)/timing_func.rpt $(ECO2_FINAL_DIR)/timing_shift.rpt

# SIGN-OFF, OWN CHECKS AND VIEWS OF RELEASE 1.2
# As for 1.1, through a second make with the ECO's folders. Every input of
# the checks lies in the ECO's folders, since in the second make the rules
# of 1.1's stages would rebuild the release flow from a netlist of its own.
ECO2_SIGNOFF_RUN := $(SIGNOFF_OUT)/lse_eco2
ECO2_MAKE = $(MAKE) --no-print-directory $(foreach file,lse.odb lse.v lse.def lse.gds,-o $(ECO2_FINAL_DIR)/$(file)) \
	BUILD=$(ECO2_BUILD) FINAL_DIR=$(ECO2_FINAL_DIR) SIGNOFF_RUN=$(ECO2_SIGNOFF_RUN) \
	SCAN_SHIFT_CHAINS=$(ECO2_DIR)/scan_chains.txt THREADS=$(THREADS)

.PHONY: eco2-signoff eco2-signoff-run eco2-own-checks eco2-views eco2-views-compare

eco2-signoff: eco2-signoff-run eco2-own-checks eco2-views

eco2-signoff-run: eco2-final
	signoff run signoff/lse_eco2.toml -D build=$(ECO2_BUILD) --record --out $(ECO2_SIGNOFF_RUN) -j $(THREADS)

eco2-own-checks: $(ECO2_FINAL_DIR)/audit.txt $(ECO2_DIR)/scan_chains.txt
	$(ECO2_MAKE) CLOCK_SPEF=$(ECO2_SIGNOFF_RUN)/parasitics/SS.spef \
		IR_SPEF=$(ECO2_SIGNOFF_RUN)/parasitics/TT.spef IR_ACTIVITY=$(ECO2_SIGNOFF_RUN)/activity/activity.tcl \
		SPARE_ODB=$(ECO2_FINAL_DIR)/lse.odb SPARE_GROUPS=$(SPARE_GROUPS) \
		check-floorplan-final check-slvt check-clock check-spares test-scan-shift test-chain-order test-scan-skew test-ir-drop

eco2-views:
	$(ECO2_MAKE) views
	$(MAKE) --no-print-directory eco2-views-compare

# The spares change no port, pin or constraint, so these views must equal
# 1.1's byte for byte.
eco2-views-compare:
	for view in lse.lef lse_pins.csv lse_func.sdc lse_shift.sdc; do \
		cmp $(ECO1_BUILD)/views/$$view $(ECO2_BUILD)/views/$$view && echo "eco2-views: $$view equals 1.1's"; \
	done
