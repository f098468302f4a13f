# STATIC IR DROP
FINAL_DIR ?= $(BUILD)/final
IR_DIR ?= $(BUILD)/ir
IR_ODB ?= $(FINAL_DIR)/lse.odb
IR_SOURCES ?= signoff/lse.power.toml
IR_LIMIT_PCT ?= 3
IR_SPEF ?=
IR_ACTIVITY ?=
IR_THREADS ?= 4
OPENROAD ?= openroad

# The database is not a prerequisite, so that no stage is rebuilt for this.
run_ir_drop = IR_ODB='$(IR_ODB)' IR_SOURCES='$(1)' IR_LIMIT_PCT='$(IR_LIMIT_PCT)' IR_OUT='$(2)' \
	IR_SPEF='$(IR_SPEF)' IR_ACTIVITY='$(IR_ACTIVITY)' \
	$(OPENROAD) -no_init -no_splash -threads $(IR_THREADS) -exit scripts/ir_drop.tcl

# The status of the run is kept through tee.
define ir_drop_check
mkdir -p $(IR_DIR)
set -o pipefail; $(call run_ir_drop,$(IR_SOURCES),$(IR_DIR)) 2>&1 | tee $(IR_DIR)/ir_drop.log
endef

.PHONY: ir-drop test-ir-drop

ir-drop:
	$(ir_drop_check)

# A single feed point per rail, in the lower left corner, must fail the limit
# on both rails before the real feed points are checked.
test-ir-drop:
	mkdir -p $(IR_DIR)/corner_feed
	if $(call run_ir_drop,tests/cases/ir_corner_feed.toml,$(IR_DIR)/corner_feed) \
		> $(IR_DIR)/corner_feed/ir_drop.log 2>&1; then \
		grep '^ir_drop:' $(IR_DIR)/corner_feed/ir_drop.log; echo "test-ir-drop: the corner feed passed"; exit 1; fi
	grep -E '^ir_drop: FAIL VDD worst drop' $(IR_DIR)/corner_feed/ir_drop.log
	grep -E '^ir_drop: FAIL VSS worst drop' $(IR_DIR)/corner_feed/ir_drop.log
	echo "test-ir-drop: the corner feed failed as expected"
	$(ir_drop_check)
