# BACK-END SETTINGS
CTS_DIR ?= $(BUILD)/cts
GROUTE_DIR ?= $(BUILD)/groute
ROUTE_DIR ?= $(BUILD)/route
ECO_DIR ?= $(BUILD)/eco
SWAP_DIR ?= $(BUILD)/swap
FINAL_DIR ?= $(BUILD)/final
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

# Clock tree
# One buffer size below the tap keeps the levels alike.
TREE_BUFFERS ?= BUFx12f_ASAP7_75t_SL
MIN_CLOCK_LAYER ?= M4
TRUNK_BUFFER ?= BUFx12f_ASAP7_75t_SL
TRUNK_STAGE ?= 105
CTS_OPTIONS ?=
SRAM_CLOCK_BUFFER ?= BUFx8_ASAP7_75t_SL
FABRIC_DELAY_BUFFER ?= BUFx4_ASAP7_75t_SL
FABRIC_DELAY_STEP ?= 20
TRIM_BUFFER ?= BUFx4_ASAP7_75t_SL
TRIM_WINDOW ?= 20
TRIM_STEP ?= 25
CLOCK_SLEW_TARGET ?= 55
CLOCK_SLEW_BUFFER ?= BUFx6f_ASAP7_75t_SL

# Repair, in ps
SETUP_MARGIN ?= 0
HOLD_MARGIN ?= 5
HOLD_BUFFER_PERCENT ?= 50
# Slew and capacitance margin of design-rule repair, in percent
SLEW_MARGIN ?= 20

# Routing
# M2 and M3 carry most of the pin access, and with the stock 0.25 the first
# detailed-route iteration left about 20,500 markers there (r3, r4). Their
# capacity is derated more, which moves wiring up to M4 to M6.
ROUTE_ADJUSTMENT ?= M2 0.5 M3 0.35 M4-M7 0.2
ROUTE_END_ITERATION ?= 64
MAX_OVERFLOW ?= 0
ROUTE_STOP_WNS ?= -100

# Routed repair, in ps. The repair's detailed route also moves the wires
# of untouched nets around the new cells, so each margin leaves room for
# that drift.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 8
# Clock skew trim: sinks more than this many ps ahead of the latest get
# delay buffers, 10 ps inside the specification's 80 ps skew for the
# drift of the detailed route and extraction.
ECO_SKEW_TARGET ?= 70
# Delay of one trim buffer ahead of a single load, in ps (r6: 12.1)
ECO_TRIM_STEP ?= 12
# Nets with M1 or M2 wiring this close to a new or resized cell are
# routed again, in um (one M2 pitch and a bit).
ECO_WIRE_MARGIN ?= 0.04
# Set to 1 to detail-route every signal net again after the repair.
ECO_FULL_ROUTE ?= 0

# Threshold-voltage swaps on the routed repair, in ps, and the most rounds
# over the failing hold endpoints in each mode. The flow aims at +10 ps of
# setup and +5 ps of hold at sign-off, whose extraction the stage's own
# matched to 0.01 ps on r8; hold keeps the routed repair's 8 ps.
SWAP_SETUP_MARGIN ?= 10
SWAP_HOLD_MARGIN ?= 8
SWAP_ROUNDS ?= 20

# Finishing. FINAL_FROM names the stage whose database is filled and
# streamed: the swaps on the routed repair.
FINAL_FROM ?= $(SWAP_DIR)
FILL_CELLS ?= $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

export TREE_BUFFERS CTS_DIR GROUTE_DIR ROUTE_DIR ECO_DIR SWAP_DIR FINAL_DIR MIN_CLOCK_LAYER TRUNK_BUFFER TRUNK_STAGE CTS_OPTIONS
export SRAM_CLOCK_BUFFER FABRIC_DELAY_BUFFER FABRIC_DELAY_STEP TRIM_BUFFER TRIM_WINDOW TRIM_STEP CLOCK_SLEW_TARGET CLOCK_SLEW_BUFFER
export SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT SLEW_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SKEW_TARGET ECO_TRIM_STEP ECO_WIRE_MARGIN ECO_FULL_ROUTE
export SWAP_SETUP_MARGIN SWAP_HOLD_MARGIN SWAP_ROUNDS BANNED_FILE
export ROUTE_ADJUSTMENT ROUTE_END_ITERATION MAX_OVERFLOW ROUTE_STOP_WNS FINAL_FROM FILL_CELLS

CTS_SETTINGS := $(TREE_BUFFERS) $(MIN_CLOCK_LAYER) $(MAX_ROUTING_LAYER) $(TRUNK_BUFFER) $(TRUNK_STAGE) $(CTS_OPTIONS) \
	$(CLOCK_ROOT_BUFFER) $(CLOCK_BUFFERS) $(SRAM_CLOCK_BUFFER) $(FABRIC_DELAY_BUFFER) $(FABRIC_DELAY_STEP) \
	$(TRIM_BUFFER) $(TRIM_WINDOW) $(TRIM_STEP) $(CLOCK_SLEW_TARGET) $(CLOCK_SLEW_BUFFER) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(SLEW_MARGIN) \
	$(SCAN_CHAINS) $(SYNC_PATTERN) $(THREADS)
GROUTE_SETTINGS := $(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) $(MAX_ROUTING_LAYER) $(ROUTE_ADJUSTMENT) \
	$(MAX_OVERFLOW) $(ROUTE_STOP_WNS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(SLEW_MARGIN) $(THREADS)
ROUTE_SETTINGS := $(ROUTE_END_ITERATION) $(THREADS)
ECO_SETTINGS := $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SKEW_TARGET) $(ECO_TRIM_STEP) $(ECO_WIRE_MARGIN) $(ECO_FULL_ROUTE) $(TRIM_BUFFER) $(HOLD_BUFFER_PERCENT) $(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) \
	$(MAX_ROUTING_LAYER) $(ROUTE_ADJUSTMENT) $(ROUTE_END_ITERATION) $(THREADS)
SWAP_SETTINGS := $(SWAP_SETUP_MARGIN) $(SWAP_HOLD_MARGIN) $(SWAP_ROUNDS) $(MIN_ROUTING_LAYER) $(MIN_CLOCK_LAYER) \
	$(MAX_ROUTING_LAYER) $(ROUTE_ADJUSTMENT) $(THREADS)
FINAL_SETTINGS := $(FILL_CELLS)

# CLOCK TREE
$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/lse.odb $(DONT_USE_FILE) FORCE
	$(call fingerprint,$(CTS_DIR),flow/common.tcl flow/backend.tcl flow/cts.tcl flow/mirror.tcl flow/scan.tcl flow/restitch.tcl \
		$(PLACE_DIR)/lse.odb $(SDC_FUNC) $(SDC_SHIFT) $(DONT_USE_FILE),$(CTS_SETTINGS))

# The tree stage restitches the scan chains and writes the chain file that
# the scan shift simulation reads.
$(CTS_DIR)/lse.odb $(CTS_DIR)/scan_chains.txt &: $(CTS_DIR)/inputs.sha
	$(call run_openroad,$(CTS_DIR)/cts.log) flow/cts.tcl
	! grep -E 'STA-[0-9]+\].* not found' $(CTS_DIR)/cts.log
	$(call mirror,$(CTS_DIR),cts,summary.txt,11)

$(CTS_DIR)/clock.rpt: $(CTS_DIR)/lse.odb scripts/clock_report.tcl
	CLOCK_DIR=$(CTS_DIR) CLOCK_BUILT=1 CLOCK_REPORT=clock.rpt \
		$(call run_openroad,$(CTS_DIR)/clock_report.log) scripts/clock_report.tcl
	cat $@

# Placement parasitics after the tree, extracted ones after routing. The
# timing reports and the pictures have fingerprints of their own, in a
# folder beside them, so that they follow content as the stages do.
STAGE_TIMING_FILES := flow/common.tcl flow/backend.tcl flow/stage_timing.tcl $(SDC_FUNC) $(SDC_SHIFT)

$(CTS_DIR)/timing/inputs.sha: $(CTS_DIR)/lse.odb FORCE
	$(call fingerprint,$(CTS_DIR)/timing,$(STAGE_TIMING_FILES) $(CTS_DIR)/lse.odb,placement $(THREADS))

$(CTS_DIR)/timing_%.rpt: $(CTS_DIR)/timing/inputs.sha
	TIMING_MODE=$* TIMING_DIR=$(CTS_DIR) TIMING_PARASITICS=placement \
		$(call run_openroad,$(CTS_DIR)/timing_$*.log) flow/stage_timing.tcl

$(FINAL_DIR)/timing/inputs.sha: $(FINAL_DIR)/lse.odb FORCE
	$(call fingerprint,$(FINAL_DIR)/timing,$(STAGE_TIMING_FILES) $(FINAL_DIR)/lse.odb,extracted $(THREADS))

$(FINAL_DIR)/timing_%.rpt: $(FINAL_DIR)/timing/inputs.sha
	TIMING_MODE=$* TIMING_DIR=$(FINAL_DIR) TIMING_PARASITICS=extracted \
		$(call run_openroad,$(FINAL_DIR)/timing_$*.log) flow/stage_timing.tcl

# GLOBAL ROUTE AND REPAIR
$(GROUTE_DIR)/inputs.sha: $(CTS_DIR)/lse.odb FORCE
	$(call fingerprint,$(GROUTE_DIR),flow/common.tcl flow/backend.tcl flow/groute.tcl \
		$(CTS_DIR)/lse.odb $(SDC_FUNC) $(SDC_SHIFT) $(DONT_USE_FILE),$(GROUTE_SETTINGS))

$(GROUTE_DIR)/lse.odb: $(GROUTE_DIR)/inputs.sha
	$(call run_openroad,$(GROUTE_DIR)/groute.log) flow/groute.tcl
	! grep -E 'STA-[0-9]+\].* not found' $(GROUTE_DIR)/groute.log

# DETAILED ROUTE
$(ROUTE_DIR)/inputs.sha: $(GROUTE_DIR)/lse.odb FORCE
	$(call fingerprint,$(ROUTE_DIR),flow/common.tcl flow/backend.tcl flow/route.tcl \
		$(GROUTE_DIR)/lse.odb,$(ROUTE_SETTINGS))

$(ROUTE_DIR)/lse.odb: $(ROUTE_DIR)/inputs.sha
	$(call run_openroad,$(ROUTE_DIR)/route.log) flow/route.tcl

# REPAIR ON THE ROUTED DATABASE
# The last setup and hold misses are repaired on extracted parasitics, and
# only the nets that the repair touched are routed again.
$(ECO_DIR)/inputs.sha: $(ROUTE_DIR)/lse.odb FORCE
	$(call fingerprint,$(ECO_DIR),flow/common.tcl flow/backend.tcl flow/routed.tcl flow/eco.tcl \
		$(ROUTE_DIR)/lse.odb $(SDC_FUNC) $(SDC_SHIFT) $(DONT_USE_FILE),$(ECO_SETTINGS))

$(ECO_DIR)/lse.odb: $(ECO_DIR)/inputs.sha
	$(call run_openroad,$(ECO_DIR)/eco.log) flow/eco.tcl
	! grep -E 'STA-[0-9]+\].* not found' $(ECO_DIR)/eco.log

# THRESHOLD-VOLTAGE SWAPS ON THE ROUTED REPAIR
# Footprint-preserving swaps only, on the routed repair's own extraction.
$(SWAP_DIR)/inputs.sha: $(ECO_DIR)/lse.odb FORCE
	$(call fingerprint,$(SWAP_DIR),flow/common.tcl flow/backend.tcl flow/routed.tcl flow/swap.tcl \
		$(ECO_DIR)/lse.odb $(ECO_DIR)/after.spef $(SDC_FUNC) $(SDC_SHIFT) $(DONT_USE_FILE) $(BANNED_FILE),$(SWAP_SETTINGS))

$(SWAP_DIR)/lse.odb: $(SWAP_DIR)/inputs.sha
	$(call run_openroad,$(SWAP_DIR)/swap.log) flow/swap.tcl
	! grep -E 'STA-[0-9]+\].* not found' $(SWAP_DIR)/swap.log

# FILL, NETLIST AND STREAM
$(FINAL_DIR)/inputs.sha: $(FINAL_FROM)/lse.odb FORCE
	$(call fingerprint,$(FINAL_DIR),flow/common.tcl flow/backend.tcl flow/finish.tcl \
		$(FINAL_FROM)/lse.odb,$(FINAL_SETTINGS))

$(FINAL_DIR)/lse.odb $(FINAL_DIR)/lse.def $(FINAL_DIR)/lse.v &: $(FINAL_DIR)/inputs.sha
	$(call run_openroad,$(FINAL_DIR)/finish.log) flow/finish.tcl

# The .lyt's LEF paths count from the DEF's folder, so a copy of it is
# written beside the DEF. A LEF that is not found only warns and drops the
# vias. The SRAMs have no layout and stay empty cells.
# Usage in a recipe: $(call stream_gds,STAGE_DIR)
define stream_gds
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	--output $(1)/klayout.lyt --reference-dir $(1) \
	--lef-files $(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))
GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(TOP) -rd in_def=$(1)/lse.def \
	-rd in_files='$(CELL_GDS)' -rd seal_file= -rd out_file=$(1)/lse.gds \
	-rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/stream.log
! grep -E 'ERROR|[Cc]ould not find|not found' $(1)/stream.log
endef

$(FINAL_DIR)/lse.gds: $(FINAL_DIR)/lse.def
	$(call stream_gds,$(FINAL_DIR))

$(FINAL_DIR)/audit.txt: $(FINAL_DIR)/lse.v $(FINAL_DIR)/lse.gds $(BANNED_FILE)
	$(AUDIT) $(FINAL_DIR)/lse.v $(FINAL_DIR)/lse.gds | tee $@

# The picture is drawn from the boxes that the stage writes with its database.
$(FINAL_DIR)/picture/inputs.sha: $(FINAL_DIR)/lse.odb FORCE
	$(call fingerprint,$(FINAL_DIR)/picture,flow/layout_image.py $(FINAL_DIR)/layout_boxes.txt)

$(FINAL_DIR)/layout.png: $(FINAL_DIR)/picture/inputs.sha
	$(KLAYOUT) -zz -rd box_file=$(FINAL_DIR)/layout_boxes.txt -rd png_file=$@ -r flow/layout_image.py

# The routed repair's database is audited when the final stage reads it.
AUDIT_FILES += $(CTS_DIR)/lse.odb $(GROUTE_DIR)/lse.odb $(ROUTE_DIR)/lse.odb $(FINAL_DIR)/lse.v $(FINAL_DIR)/lse.gds
AUDIT_FILES += $(if $(filter $(ECO_DIR) $(SWAP_DIR),$(FINAL_FROM)),$(ECO_DIR)/lse.odb)
AUDIT_FILES += $(if $(filter $(SWAP_DIR),$(FINAL_FROM)),$(SWAP_DIR)/lse.odb)

.PHONY: cts groute route eco swap final signoff-timing
cts: $(CTS_DIR)/lse.odb $(CTS_DIR)/clock.rpt $(CTS_DIR)/timing_func.rpt $(CTS_DIR)/timing_shift.rpt
	cat $(CTS_DIR)/summary.txt $(CTS_DIR)/timing_func.rpt $(CTS_DIR)/timing_shift.rpt
groute: $(GROUTE_DIR)/lse.odb
	cat $(GROUTE_DIR)/summary.txt
# A routed database with violations is kept for inspection, and the target
# fails on it.
route: $(ROUTE_DIR)/lse.odb
	cat $(ROUTE_DIR)/summary.txt
	grep -qE '^drc +0 ' $(ROUTE_DIR)/summary.txt
eco: $(ECO_DIR)/lse.odb
	cat $(ECO_DIR)/summary.txt
	grep -qE '^drc +0 ' $(ECO_DIR)/summary.txt
swap: $(SWAP_DIR)/lse.odb
	cat $(SWAP_DIR)/summary.txt
final: $(FINAL_DIR)/lse.odb $(FINAL_DIR)/lse.gds $(FINAL_DIR)/audit.txt $(FINAL_DIR)/layout.png \
	$(FINAL_DIR)/timing_func.rpt $(FINAL_DIR)/timing_shift.rpt
	cat $(FINAL_DIR)/summary.txt $(FINAL_DIR)/timing_func.rpt $(FINAL_DIR)/timing_shift.rpt

signoff-timing: final
	signoff run signoff/lse.toml --only timing --out build/signoff-timing -j $(THREADS)
