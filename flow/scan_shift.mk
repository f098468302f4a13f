# SCAN SHIFT SIMULATION
FINAL_DIR ?= $(BUILD)/final
SCAN_SHIFT_DIR ?= $(BUILD)/scan_shift
SCAN_SHIFT_ODB ?= $(FINAL_DIR)/lse.odb
SCAN_SHIFT_CHAINS ?= $(CTS_DIR)/scan_chains.txt
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT = $(PYTHON_EXE) scripts/scan_shift.py --openroad $(OPENROAD) --threads $(THREADS) --seed $(SCAN_SHIFT_SEED)

.PHONY: scan-shift test-scan-shift

scan-shift: $(SCAN_SHIFT_ODB) $(SCAN_SHIFT_CHAINS)
	mkdir -p $(SCAN_SHIFT_DIR)
	$(SCAN_SHIFT) $(SCAN_SHIFT_ODB) $(SCAN_SHIFT_CHAINS) $(SCAN_SHIFT_DIR) | tee $(SCAN_SHIFT_DIR)/result.txt

# The check must fail on a scratch copy in which chain 5 bypasses one
# element, and only on that chain, before it runs on the real database.
test-scan-shift: $(SCAN_SHIFT_ODB) $(SCAN_SHIFT_CHAINS)
	mkdir -p $(SCAN_SHIFT_DIR)/bypass
	SOURCE_ODB=$(SCAN_SHIFT_ODB) CHAINS_FILE=$(SCAN_SHIFT_CHAINS) BROKEN_ODB=$(SCAN_SHIFT_DIR)/bypass/lse.odb \
		$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit tests/cases/scan_shift_break.tcl
	if $(SCAN_SHIFT) $(SCAN_SHIFT_DIR)/bypass/lse.odb $(SCAN_SHIFT_CHAINS) $(SCAN_SHIFT_DIR)/bypass \
		> $(SCAN_SHIFT_DIR)/bypass/result.txt 2>&1; then \
		cat $(SCAN_SHIFT_DIR)/bypass/result.txt; echo "test-scan-shift: the bypassed element passed"; exit 1; fi
	grep -E '^FAIL chain 5: shifts [0-9]+ cycles' $(SCAN_SHIFT_DIR)/bypass/result.txt
	grep -F 'scan_shift: FAIL 1 of 16 chains' $(SCAN_SHIFT_DIR)/bypass/result.txt
	echo "test-scan-shift: the bypassed element failed as expected"
	$(SCAN_SHIFT) $(SCAN_SHIFT_ODB) $(SCAN_SHIFT_CHAINS) $(SCAN_SHIFT_DIR) | tee $(SCAN_SHIFT_DIR)/result.txt

# CHAIN ORDER
# The simulation checks lengths and polarity only, so the chain file's order
# is traced through the netlist apart. It must fail on a copy of the file in
# which the first two flops of chain 3 trade places.
CHAIN_ORDER = SCAN_CHAINS=$(SCAN_CHAINS) CHAIN_ODB=$(SCAN_SHIFT_ODB) CHAIN_FILE=$(1) \
	$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit scripts/check_chain_order.tcl

.PHONY: check-chain-order test-chain-order

check-chain-order: $(SCAN_SHIFT_ODB) $(SCAN_SHIFT_CHAINS)
	mkdir -p $(SCAN_SHIFT_DIR)
	$(call CHAIN_ORDER,$(SCAN_SHIFT_CHAINS)) > $(SCAN_SHIFT_DIR)/chain_order.txt 2>&1 || \
		{ tail -n 20 $(SCAN_SHIFT_DIR)/chain_order.txt; exit 1; }
	tail -n 1 $(SCAN_SHIFT_DIR)/chain_order.txt

test-chain-order: $(SCAN_SHIFT_ODB) $(SCAN_SHIFT_CHAINS)
	mkdir -p $(SCAN_SHIFT_DIR)/swapped
	awk '$$1 == 3 && $$2 == 0 { first = $$0; next } $$1 == 3 && $$2 == 1 { print; print first; next } { print }' \
		$(SCAN_SHIFT_CHAINS) > $(SCAN_SHIFT_DIR)/swapped/scan_chains.txt
	if $(call CHAIN_ORDER,$(SCAN_SHIFT_DIR)/swapped/scan_chains.txt) > $(SCAN_SHIFT_DIR)/swapped/result.txt 2>&1; then \
		tail -n 20 $(SCAN_SHIFT_DIR)/swapped/result.txt; echo "test-chain-order: the swapped file passed"; exit 1; fi
	grep -E '^FAIL chain 3: .* first difference at 0' $(SCAN_SHIFT_DIR)/swapped/result.txt
	grep -F 'check_chain_order: FAIL 1 of 16 chains' $(SCAN_SHIFT_DIR)/swapped/result.txt
	echo "test-chain-order: the swapped file failed as expected"
	$(call CHAIN_ORDER,$(SCAN_SHIFT_CHAINS)) > $(SCAN_SHIFT_DIR)/chain_order.txt 2>&1 || \
		{ tail -n 20 $(SCAN_SHIFT_DIR)/chain_order.txt; exit 1; }
	tail -n 1 $(SCAN_SHIFT_DIR)/chain_order.txt
