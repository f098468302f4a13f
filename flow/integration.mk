# INTEGRATION TABLES
# The run-dependent tables of the integration notes, generated from a
# run's build folder. RUN_NAME names the run in every table title.
INTEGRATION_TABLES := $(PYTHON_EXE) scripts/integration_tables.py
INTEGRATION_TABLES_TEST_DIR ?= $(BUILD)/tests/integration_tables
INTEGRATION_TABLES_CASE := tests/cases/integration_abstract_check_no_ff_inputs.rst
INTEGRATION_TABLES_GOOD_CHECK := tests/cases/integration_abstract_check.rst

.PHONY: integration-tables test-integration-tables

integration-tables:
	@if [ -z "$(RUN_NAME)" ]; then \
		echo "integration-tables: set RUN_NAME to the run that built $(BUILD), e.g. RUN_NAME=r6"; exit 1; fi
	$(INTEGRATION_TABLES) $(BUILD) $(RUN_NAME)

# Each case must fail with the expected message and write no tables.
# Usage in a recipe: $(call expect_tables_failure,CASE,MESSAGE)
define expect_tables_failure
@if $(INTEGRATION_TABLES) $(INTEGRATION_TABLES_TEST_DIR)/$(1) check --out $(INTEGRATION_TABLES_TEST_DIR)/$(1).rst \
	> $(INTEGRATION_TABLES_TEST_DIR)/$(1).txt 2>&1; then \
	cat $(INTEGRATION_TABLES_TEST_DIR)/$(1).txt; echo "test-integration-tables: case $(1) passed"; exit 1; fi
@grep -F "$(2)" $(INTEGRATION_TABLES_TEST_DIR)/$(1).txt || { cat $(INTEGRATION_TABLES_TEST_DIR)/$(1).txt; \
	echo "test-integration-tables: case $(1) failed without '$(2)'"; exit 1; }
@if [ -e $(INTEGRATION_TABLES_TEST_DIR)/$(1).rst ]; then \
	echo "test-integration-tables: case $(1) wrote $(INTEGRATION_TABLES_TEST_DIR)/$(1).rst"; exit 1; fi
@echo "test-integration-tables: case $(1) failed as expected"
endef

# The bad cases need no build. A folder of 1.2 with no 1.1 beside it must
# fail, since 1.2's synthesis audit is kept in 1.1's folder. The tables are
# generated from BUILD as well when it is given on the command line, and must
# then hold every part that the notes include.
test-integration-tables:
	rm -rf $(INTEGRATION_TABLES_TEST_DIR)
	mkdir -p $(INTEGRATION_TABLES_TEST_DIR)/empty $(INTEGRATION_TABLES_TEST_DIR)/missing_section/views
	cp $(INTEGRATION_TABLES_CASE) $(INTEGRATION_TABLES_TEST_DIR)/missing_section/views/abstract_check.rst
	$(call expect_tables_failure,empty,views/abstract_check.rst: missing)
	$(call expect_tables_failure,missing_section,views/abstract_check.rst: no table 'Inputs at FF, worst port, ps')
	mkdir -p $(INTEGRATION_TABLES_TEST_DIR)/not_a_release/views $(INTEGRATION_TABLES_TEST_DIR)/eco2_alone/lse_eco2/views
	cp $(INTEGRATION_TABLES_GOOD_CHECK) $(INTEGRATION_TABLES_TEST_DIR)/not_a_release/views/abstract_check.rst
	cp $(INTEGRATION_TABLES_GOOD_CHECK) $(INTEGRATION_TABLES_TEST_DIR)/eco2_alone/lse_eco2/views/abstract_check.rst
	$(call expect_tables_failure,not_a_release,not_a_release: not the build folder of a release)
	$(call expect_tables_failure,eco2_alone/lse_eco2,eco2_alone/lse_eco1/synth/audit.txt: missing)
ifneq ($(filter command line environment,$(origin BUILD)),)
	$(INTEGRATION_TABLES) $(BUILD) $(or $(RUN_NAME),check) --out $(INTEGRATION_TABLES_TEST_DIR)/tables.rst
	@markers=$$(sed -n 's/^ *:\(start-after\|end-before\): //p' doc/integration.rst); \
	if [ -z "$$markers" ]; then echo "test-integration-tables: doc/integration.rst includes no tables"; exit 1; fi; \
	while read -r marker; do \
		grep -qxF "$$marker" $(INTEGRATION_TABLES_TEST_DIR)/tables.rst || \
			{ echo "test-integration-tables: no '$$marker' in the tables of $(BUILD)"; exit 1; }; \
	done <<< "$$markers"
	@echo "test-integration-tables: the tables of $(BUILD) hold every part that the notes include"
else
	@echo "test-integration-tables: no BUILD given, the tables of a build were not generated"
endif
