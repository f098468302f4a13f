# RELEASE 1.1: CTRL.DROP_EMPTY AS AN ECO
# Release 1.0's rtl/, model/ and tb/ stay as they are, so that the 1.0.1
# database still rebuilds from them. The change is a set of patches in eco/,
# applied here to copies, and a script on the 1.0.1 database before fill.
ECO1_BUILD := build/lse_eco1
ECO1_SOURCE := $(ECO1_BUILD)/source
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_ORIGINALS := $(sort $(wildcard rtl/*.sv rtl/models/*.sv model/*.sv tb/*.sv))
ECO1_NETLIST := $(ECO1_BUILD)/synth/lse.v

.PHONY: eco1-source eco1-synth

# PATCHED COPIES
$(ECO1_SOURCE)/inputs.sha: FORCE
	$(call fingerprint,$(ECO1_SOURCE),$(ECO1_PATCHES) $(ECO1_ORIGINALS))

$(ECO1_SOURCE)/applied.txt: $(ECO1_SOURCE)/inputs.sha
	rm -rf $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/model $(ECO1_SOURCE)/tb
	cp -r rtl model tb $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do \
		patch -p1 --no-backup-if-mismatch --forward --batch -s -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done
	sha256sum $(ECO1_PATCHES) > $@

eco1-source: $(ECO1_SOURCE)/applied.txt

# SYNTHESIS
# The patched RTL goes through the release's synthesis with its settings,
# in a build folder of its own. This netlist is the reference for the
# equivalence check of the ECO's database.
ifneq ($(BUILD),$(ECO1_BUILD))
$(ECO1_NETLIST): $(ECO1_SOURCE)/applied.txt FORCE
	$(MAKE) --no-print-directory synth BUILD=$(ECO1_BUILD) \
		RTL_FILES='$(sort $(wildcard $(ECO1_SOURCE)/rtl/*.sv))'

endif

eco1-synth: $(ECO1_NETLIST)

# THE ECO ON THE 1.0.1 DATABASE BEFORE FILL
# The edit, its repair and its incremental route. Then the swaps and the
# finishing steps of the release flow, in the ECO's own folders.
ECO1_START := $(SWAP_DIR)
ECO1_DIR := $(ECO1_BUILD)/eco
ECO1_SWAP_DIR := $(ECO1_BUILD)/swap
ECO1_FINAL_DIR := $(ECO1_BUILD)/final
ECO1_CHAINS := $(CTS_DIR)/scan_chains.txt
ECO1_SETTINGS := $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(ECO_WIRE_MARGIN) \
	$(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_ADJUSTMENT) $(ROUTE_END_ITERATION) $(THREADS)

.PHONY: eco1 eco1-final

ifneq ($(BUILD),$(ECO1_BUILD))
$(ECO1_DIR)/inputs.sha: $(ECO1_START)/lse.odb $(ECO1_NETLIST) FORCE
	$(call fingerprint,$(ECO1_DIR),flow/common.tcl flow/backend.tcl flow/routed.tcl flow/eco.tcl flow/eco1.tcl \
		$(ECO1_START)/lse.odb $(ECO1_NETLIST) $(ECO1_CHAINS) $(SDC_FUNC) $(SDC_SHIFT) $(DONT_USE_FILE),$(ECO1_SETTINGS))

$(ECO1_DIR)/lse.odb $(ECO1_DIR)/scan_chains.txt &: $(ECO1_DIR)/inputs.sha
	ECO1_DIR=$(ECO1_DIR) ECO1_START=$(ECO1_START) ECO1_NETLIST=$(ECO1_NETLIST) ECO1_CHAINS=$(ECO1_CHAINS) \
		$(call run_openroad,$(ECO1_DIR)/eco1.log) flow/eco1.tcl
	! grep -E 'STA-[0-9]+\].* not found' $(ECO1_DIR)/eco1.log
	cat $(ECO1_DIR)/summary.txt

$(ECO1_SWAP_DIR)/inputs.sha: $(ECO1_DIR)/lse.odb FORCE
	$(call fingerprint,$(ECO1_SWAP_DIR),flow/common.tcl flow/backend.tcl flow/routed.tcl flow/swap.tcl \
		$(ECO1_DIR)/lse.odb $(ECO1_DIR)/after.spef $(SDC_FUNC) $(SDC_SHIFT) $(DONT_USE_FILE) $(BANNED_FILE),$(SWAP_SETTINGS))

$(ECO1_SWAP_DIR)/lse.odb: $(ECO1_SWAP_DIR)/inputs.sha
	ECO_DIR=$(ECO1_DIR) SWAP_DIR=$(ECO1_SWAP_DIR) $(call run_openroad,$(ECO1_SWAP_DIR)/swap.log) flow/swap.tcl
	! grep -E 'STA-[0-9]+\].* not found' $(ECO1_SWAP_DIR)/swap.log

$(ECO1_FINAL_DIR)/inputs.sha: $(ECO1_SWAP_DIR)/lse.odb FORCE
	$(call fingerprint,$(ECO1_FINAL_DIR),flow/common.tcl flow/backend.tcl flow/finish.tcl \
		$(ECO1_SWAP_DIR)/lse.odb,$(FINAL_SETTINGS))

$(ECO1_FINAL_DIR)/lse.odb $(ECO1_FINAL_DIR)/lse.def $(ECO1_FINAL_DIR)/lse.v &: $(ECO1_FINAL_DIR)/inputs.sha
	FINAL_FROM=$(ECO1_SWAP_DIR) FINAL_DIR=$(ECO1_FINAL_DIR) $(call run_openroad,$(ECO1_FINAL_DIR)/finish.log) flow/finish.tcl

$(ECO1_FINAL_DIR)/lse.gds: $(ECO1_FINAL_DIR)/lse.def
	$(call stream_gds,$(ECO1_FINAL_DIR))

$(ECO1_FINAL_DIR)/audit.txt: $(ECO1_DIR)/lse.odb $(ECO1_SWAP_DIR)/lse.odb $(ECO1_FINAL_DIR)/lse.v $(ECO1_FINAL_DIR)/lse.gds $(BANNED_FILE)
	$(AUDIT) $(ECO1_NETLIST) $(ECO1_DIR)/lse.odb $(ECO1_SWAP_DIR)/lse.odb $(ECO1_FINAL_DIR)/lse.v $(ECO1_FINAL_DIR)/lse.gds | tee $@

$(ECO1_FINAL_DIR)/picture/inputs.sha: $(ECO1_FINAL_DIR)/lse.odb FORCE
	$(call fingerprint,$(ECO1_FINAL_DIR)/picture,flow/layout_image.py $(ECO1_FINAL_DIR)/layout_boxes.txt)

$(ECO1_FINAL_DIR)/layout.png: $(ECO1_FINAL_DIR)/picture/inputs.sha
	$(KLAYOUT) -zz -rd box_file=$(ECO1_FINAL_DIR)/layout_boxes.txt -rd png_file=$@ -r flow/layout_image.py

$(ECO1_FINAL_DIR)/timing/inputs.sha: $(ECO1_FINAL_DIR)/lse.odb FORCE
	$(call fingerprint,$(ECO1_FINAL_DIR)/timing,$(STAGE_TIMING_FILES) $(ECO1_FINAL_DIR)/lse.odb,extracted $(THREADS))

$(ECO1_FINAL_DIR)/timing_%.rpt: $(ECO1_FINAL_DIR)/timing/inputs.sha
	TIMING_MODE=$* TIMING_DIR=$(ECO1_FINAL_DIR) TIMING_PARASITICS=extracted \
		$(call run_openroad,$(ECO1_FINAL_DIR)/timing_$*.log) flow/stage_timing.tcl
endif

eco1: $(ECO1_DIR)/lse.odb
	grep -qE 'router violations' $(ECO1_DIR)/summary.txt
	grep -qE ' 0 router violations' $(ECO1_DIR)/summary.txt

eco1-final: $(ECO1_FINAL_DIR)/lse.odb $(ECO1_FINAL_DIR)/lse.gds $(ECO1_FINAL_DIR)/audit.txt $(ECO1_FINAL_DIR)/layout.png \
	$(ECO1_FINAL_DIR)/timing_func.rpt $(ECO1_FINAL_DIR)/timing_shift.rpt
	cat $(ECO1_FINAL_DIR)/summary.txt $(ECO1_FINAL_DIR)/timing_func.rpt $(ECO1_FINAL_DIR)/timing_shift.rpt

# SIGN-OFF, OWN CHECKS AND VIEWS OF RELEASE 1.1
# The own checks and the views of the release flow run on the ECO's
# database through a second make with the ECO's folders. Its databases are
# taken as they are (-o), so that nothing of the release flow is rebuilt
# in the ECO's build folder.
ECO1_SIGNOFF_RUN := $(SIGNOFF_OUT)/lse_eco1
ECO1_MAKE = $(MAKE) --no-print-directory $(foreach file,lse.odb lse.v lse.def lse.gds,-o $(ECO1_FINAL_DIR)/$(file)) \
	BUILD=$(ECO1_BUILD) FINAL_DIR=$(ECO1_FINAL_DIR) SIGNOFF_RUN=$(ECO1_SIGNOFF_RUN) \
	SCAN_SHIFT_CHAINS=$(ECO1_DIR)/scan_chains.txt THREADS=$(THREADS)

.PHONY: eco1-signoff eco1-signoff-run eco1-own-checks eco1-views eco1-reset-xcheck eco1-bench-release10

eco1-signoff: eco1-signoff-run eco1-own-checks eco1-views eco1-bench-release10

eco1-signoff-run: eco1-final
	signoff run signoff/lse_eco1.toml -D build=$(ECO1_BUILD) --record --out $(ECO1_SIGNOFF_RUN) -j $(THREADS)

eco1-reset-xcheck: eco1-source
	RESET_XCHECK_RTL=$(ECO1_SOURCE)/rtl RESET_XCHECK_OUT=$(ECO1_BUILD)/reset_xcheck scripts/reset_xcheck.sh

eco1-own-checks: $(ECO1_FINAL_DIR)/audit.txt eco1-reset-xcheck
	$(ECO1_MAKE) CLOCK_SPEF=$(ECO1_SIGNOFF_RUN)/parasitics/SS.spef \
		IR_SPEF=$(ECO1_SIGNOFF_RUN)/parasitics/TT.spef IR_ACTIVITY=$(ECO1_SIGNOFF_RUN)/activity/activity.tcl \
		check-floorplan-final check-slvt check-clock test-scan-shift test-chain-order test-scan-skew test-ir-drop

eco1-views:
	$(ECO1_MAKE) views

# RELEASE 1.0'S BENCH ON THE CHANGED RTL
# Release 1.0's model and bench, unchanged, against the patched RTL. Only
# their check that 0x02C answers ERROR may fail, so the target passes when
# sign-off fails the bench and every failing run stops at a read of 0x02C.
BENCH10_RUN := $(SIGNOFF_OUT)/eco1-bench-release10
define bench10_expected
$(PYTHON_EXE) -c 'import json, sys; \
report = json.load(open(sys.argv[1])); \
failed = [item for item in report["checks"]["bench"]["items"] if item["status"] != "pass"]; \
[print("bench10:", item["name"], item["text"][:110]) for item in failed]; \
other = [item["name"] for item in failed if "read of 0x02c" not in item["text"]]; \
sys.exit("bench10: FAIL " + (", ".join(other) if other else "no run failed at 0x02C")) if other or not failed else \
print("bench10: PASS", len(failed), "runs fail, each at the read of 0x02C")' $(1)
endef

eco1-bench-release10: eco1-source
	signoff run signoff/lse_eco1.toml -D design=design_eco1_bench10.json --only lock,design,bench \
		--out $(BENCH10_RUN) -j $(THREADS) > $(ECO1_BUILD)/bench_release10.log 2>&1 || true
	tail -n 1 $(ECO1_BUILD)/bench_release10.log
	$(call bench10_expected,$(BENCH10_RUN)/report.json)
