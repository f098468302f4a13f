# PHYSICAL FLOW SETTINGS
BUILD ?= build/lse
NETLIST ?= $(BUILD)/synth/lse.v
SDC_FUNC ?= constraints/lse_func.sdc
SDC_SHIFT ?= constraints/lse_shift.sdc
DONT_USE_FILE ?= $(BUILD)/cells/dont_use.txt
THREADS ?= 8
OPENROAD ?= openroad
KLAYOUT ?= klayout

FLOORPLAN_DIR ?= $(BUILD)/floorplan
PDN_DIR ?= $(BUILD)/pdn
PLACE_DIR ?= $(BUILD)/place

# Floorplan
UTILIZATION ?= 52
CELL_GROWTH ?= 1.16
# The outline was frozen at RTL freeze. Left empty, both are derived from
# the netlist and CELL_GROWTH.
CORE_WIDTH ?= 257.58
CORE_HEIGHT ?= 171.72
CORE_MARGIN ?= 1.62
MACRO_HALO ?= 0.54
CHANNEL_WIDTH ?= 14
STRIP_MIN_WIDTH ?= 14
MOUTH_DEPTH ?= 5.4
PLANE_PATTERN ?= plane
TAP_CELL ?= TAPCELL_ASAP7_75t_L
TAP_DISTANCE ?= 25

# Placement and scan
PLACE_DENSITY ?= 0.55
SCAN_CHAINS ?= 16
SYNC_PATTERN ?= u_[^./]*sync[^./]*[./]stage[12]($$|\\?\[)
PORT_BUFFER ?= BUFx2_ASAP7_75t_L
SCAN_OUT_BUFFER ?= BUFx2_ASAP7_75t_L
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7

# Trial clock tree
CLOCK_ROOT_BUFFER ?= BUFx12f_ASAP7_75t_SL
CLOCK_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CLOCK_TRIAL_OPTIONS ?=

# Floorplan check
UTILIZATION_BELOW ?= 4
UTILIZATION_ABOVE ?= 1
CHAIN_BALANCE_PCT ?= 2

export NETLIST SDC_FUNC SDC_SHIFT DONT_USE_FILE THREADS FLOORPLAN_DIR PDN_DIR PLACE_DIR
export UTILIZATION CELL_GROWTH CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO CHANNEL_WIDTH
export STRIP_MIN_WIDTH MOUTH_DEPTH PLANE_PATTERN TAP_CELL TAP_DISTANCE
export PLACE_DENSITY SCAN_CHAINS SYNC_PATTERN PORT_BUFFER SCAN_OUT_BUFFER
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER UTILIZATION_BELOW UTILIZATION_ABOVE CHAIN_BALANCE_PCT
export CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_TRIAL_OPTIONS

FLOORPLAN_SETTINGS := $(SYNC_PATTERN) $(UTILIZATION) $(CELL_GROWTH) $(CORE_WIDTH) $(CORE_HEIGHT) $(CORE_MARGIN) \
	$(MACRO_HALO) $(CHANNEL_WIDTH) $(STRIP_MIN_WIDTH) $(MOUTH_DEPTH) $(PLANE_PATTERN) $(TAP_CELL) $(TAP_DISTANCE)
PLACE_SETTINGS := $(PLACE_DENSITY) $(SCAN_CHAINS) $(SYNC_PATTERN) $(PORT_BUFFER) $(SCAN_OUT_BUFFER) \
	$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(THREADS)
run_openroad = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -log $(1) -exit
# Usage: $(call mirror,STAGE_DIR,STAGE,REPORT,LABEL_WIDTH)
mirror = MIRROR_DIR=$(1) MIRROR_STAGE=$(2) MIRROR_REPORT=$(1)/$(3) MIRROR_REPORT_WIDTH=$(4) \
	$(call run_openroad,$(1)/mirror.log) flow/mirror.tcl

# FLOORPLAN
$(FLOORPLAN_DIR)/inputs.sha: $(NETLIST) FORCE
	$(call fingerprint,$(FLOORPLAN_DIR),flow/common.tcl flow/floorplan.tcl constraints/lse_pins.tcl flow/scan.tcl $(NETLIST),$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DIR)/lse.odb: $(FLOORPLAN_DIR)/inputs.sha
	$(call run_openroad,$(FLOORPLAN_DIR)/floorplan.log) flow/floorplan.tcl

# POWER GRID
$(PDN_DIR)/inputs.sha: $(FLOORPLAN_DIR)/lse.odb FORCE
	$(call fingerprint,$(PDN_DIR),flow/pdn.tcl $(FLOORPLAN_DIR)/lse.odb)

$(PDN_DIR)/lse.odb: $(PDN_DIR)/inputs.sha
	$(call run_openroad,$(PDN_DIR)/pdn.log) flow/pdn.tcl

# PLACEMENT AND SCAN
# A constraint that matches nothing is only a warning in OpenSTA, so the
# stage fails on any such line in its log.
$(PLACE_DIR)/inputs.sha: $(PDN_DIR)/lse.odb $(DONT_USE_FILE) FORCE
	$(call fingerprint,$(PLACE_DIR),flow/common.tcl flow/place.tcl flow/mirror.tcl flow/scan.tcl \
		$(PDN_DIR)/lse.odb $(SDC_FUNC) $(SDC_SHIFT) $(DONT_USE_FILE),$(PLACE_SETTINGS))

$(PLACE_DIR)/lse.odb: $(PLACE_DIR)/inputs.sha
	$(call run_openroad,$(PLACE_DIR)/place.log) flow/place.tcl
	! grep -E 'STA-[0-9]+\].* not found' $(PLACE_DIR)/place.log
	$(call mirror,$(PLACE_DIR),place,place.rpt,14)

# Timing and picture of the placement, each with a fingerprint of its own
$(PLACE_DIR)/timing/inputs.sha: $(PLACE_DIR)/lse.odb FORCE
	$(call fingerprint,$(PLACE_DIR)/timing,flow/common.tcl flow/report_timing.tcl $(PLACE_DIR)/lse.odb \
		$(SDC_FUNC) $(SDC_SHIFT),$(THREADS))

$(PLACE_DIR)/timing_%.rpt: $(PLACE_DIR)/timing/inputs.sha
	TIMING_MODE=$* TIMING_DIR=$(PLACE_DIR) $(call run_openroad,$(PLACE_DIR)/timing_$*.log) flow/report_timing.tcl
	! grep -E 'STA-[0-9]+\].* not found' $(PLACE_DIR)/timing_$*.log

$(PLACE_DIR)/picture/inputs.sha: $(PLACE_DIR)/lse.odb FORCE
	$(call fingerprint,$(PLACE_DIR)/picture,flow/layout_image.py $(PLACE_DIR)/layout_boxes.txt)

$(PLACE_DIR)/layout.png: $(PLACE_DIR)/picture/inputs.sha
	$(KLAYOUT) -zz -rd box_file=$(PLACE_DIR)/layout_boxes.txt -rd png_file=$@ -r flow/layout_image.py

# The placement DEF comes with the database, and is named here so that the
# audit can wait for it in a parallel make.
$(PLACE_DIR)/lse.def: $(PLACE_DIR)/lse.odb ;

AUDIT_FILES += $(PLACE_DIR)/lse.def

# TRIAL CLOCK TREE
# A throwaway tree on the placed database measures insertion delay, the
# trunk from the south-west pin and skew at the core registers.
$(PLACE_DIR)/clock_trial.rpt: $(PLACE_DIR)/lse.odb scripts/clock_report.tcl
	CLOCK_DIR=$(PLACE_DIR) $(call run_openroad,$(PLACE_DIR)/clock_trial.log) scripts/clock_report.tcl
	cat $@

clock-trial: $(PLACE_DIR)/clock_trial.rpt

# BUMP FEED POINTS
# The committed fragment, which the sign-off configuration includes, is
# regenerated whenever the outline or the grid changes. check-power-sources
# fails when the committed copy no longer matches the grid.
power-sources: $(PDN_DIR)/lse.odb
	PDN_ODB=$(PDN_DIR)/lse.odb SOURCES_FILE=signoff/lse.power.toml \
		$(OPENROAD) -no_init -no_splash -exit scripts/gen_power_sources.tcl

# FLOORPLAN CHECK
# The check must fail on a scratch copy whose s_coef_tvalid pin was moved to
# the east edge.
check-floorplan: $(PLACE_DIR)/lse.odb
	CHECK_ODB=$(PLACE_DIR)/lse.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

test-check-floorplan: $(PLACE_DIR)/lse.odb
	mkdir -p $(BUILD)/tests
	SOURCE_ODB=$(PLACE_DIR)/lse.odb BROKEN_ODB=$(BUILD)/tests/pin_east.odb \
		$(OPENROAD) -no_init -no_splash -exit tests/cases/floorplan_pin_east.tcl
	if CHECK_ODB=$(BUILD)/tests/pin_east.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl \
		> $(BUILD)/tests/pin_east.txt 2>&1; then \
		cat $(BUILD)/tests/pin_east.txt; echo "test-check-floorplan: the moved pin passed"; exit 1; fi
	grep -F 'FAIL pins: s_coef_tvalid' $(BUILD)/tests/pin_east.txt
	echo "test-check-floorplan: the moved pin failed as expected"

check-power-sources: $(PDN_DIR)/lse.odb
	mkdir -p $(BUILD)/checks
	PDN_ODB=$(PDN_DIR)/lse.odb SOURCES_FILE=$(BUILD)/checks/lse.power.toml \
		$(OPENROAD) -no_init -no_splash -exit scripts/gen_power_sources.tcl
	diff -u signoff/lse.power.toml $(BUILD)/checks/lse.power.toml

.PHONY: check-power-sources
.PHONY: floorplan pdn place check-floorplan test-check-floorplan ci-flow power-sources clock-trial
floorplan: $(FLOORPLAN_DIR)/lse.odb
pdn: $(PDN_DIR)/lse.odb
place: $(PLACE_DIR)/lse.odb $(PLACE_DIR)/timing_func.rpt $(PLACE_DIR)/timing_shift.rpt $(PLACE_DIR)/layout.png
	cat $(PLACE_DIR)/place.rpt $(PLACE_DIR)/timing_func.rpt $(PLACE_DIR)/timing_shift.rpt
ci-flow: place check-floorplan test-check-floorplan

# BACK END
-include flow/backend.mk
