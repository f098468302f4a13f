# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACROS := fakeram_256x64 fakeram7_64x256
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Standard-cell Liberty of one corner: $(call corner_libs,SS,LVT RVT)
corner_libs = $(sort $(foreach vt,$(2),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*)))
only_seq = $(strip $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(lib))))
no_seq = $(strip $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),,$(lib))))

# Standard cells come first, because the first Liberty read sets the units
# (ps and fF) and the macros' own views are in ns and pF.
SLOW_LIBS := $(call corner_libs,SS,LVT RVT SLVT) $(MACRO_LIBS)
TYPICAL_LIBS := $(call corner_libs,TT,LVT RVT SLVT) $(MACRO_LIBS)
FAST_LIBS := $(call corner_libs,FF,LVT RVT SLVT) $(MACRO_LIBS)

# DESIGN
TOP := lse
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
OUT_FIFO_DEPTH ?=
SDC_FUNC := constraints/lse_func.sdc
SDC_SHIFT := constraints/lse_shift.sdc

# BUILD
BUILD ?= build/lse
THREADS ?= 8
CELLS_DIR := $(BUILD)/cells
SYNTH_DIR := $(BUILD)/synth
BANNED_FILE := $(CELLS_DIR)/banned.txt
DONT_USE_FILE := $(CELLS_DIR)/dont_use.txt
NETLIST := $(SYNTH_DIR)/lse.v

# SYNTHESIS
# Flops and clock gates are LVT. Logic maps to LVT and RVT at the slow
# corner, and SLVT is left to timing repair.
SYNTH_FLOP_LIB := $(call only_seq,$(call corner_libs,SS,LVT))
SYNTH_LOGIC_LIBS := $(call no_seq,$(call corner_libs,SS,LVT RVT))
SYNTH_CELL_FILES := $(sort $(wildcard flow/cells/*.v))
SYNTH_DELAY_PS ?= 700

# TOOLS
PYTHON_EXE ?= python3
YOSYS ?= yosys
AUDIT := $(PYTHON_EXE) scripts/audit_cells.py --banned $(BANNED_FILE)
