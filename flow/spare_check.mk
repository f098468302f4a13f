# SPARE CELL CHECK
# SPARE_GROUPS is set with the stage that adds the groups. The reach is the
# check's own, 25 um unless SPARE_REACH_UM is given.
SPARE_ODB ?= $(FINAL_DIR)/lse.odb

# Usage: $(call check_spares,DATABASE,GROUPS)
check_spares = CHECK_ODB=$(1) SPARE_GROUPS=$(2) $(OPENROAD) -no_init -no_splash -exit scripts/check_spares.tcl

.PHONY: check-spares test-check-spares

check-spares:
	@mkdir -p $(CHECK_DIR)
	$(call check_spares,$(SPARE_ODB),$(SPARE_GROUPS)) 2>&1 | tee $(CHECK_DIR)/spares.txt

# CHECK TESTS
SPARES_GOOD_ODB := $(CHECK_TEST_DIR)/spares_small.odb
SPARES_REMOVED_ODB := $(CHECK_TEST_DIR)/spares_group_removed.odb

test-check-spares:
	@mkdir -p $(CHECK_TEST_DIR)
	GOOD_ODB=$(SPARES_GOOD_ODB) GROUP_REMOVED_ODB=$(SPARES_REMOVED_ODB) $(OPENROAD) -no_init -no_splash \
		-exit tests/cases/spares_small.tcl > $(CHECK_TEST_DIR)/spares_small.log 2>&1

	$(call expect_check,spares_small,0,PASS groups:;PASS ties:;PASS outputs:;PASS dont_touch:;PASS placement:;PASS rule:;check_spares: PASS,$(call check_spares,$(SPARES_GOOD_ODB),3))
	$(call expect_check,spares_group_removed,1,FAIL groups:;FAIL rule:;check_spares: FAIL 2 of 6,$(call check_spares,$(SPARES_REMOVED_ODB),3))
	$(call expect_check,spares_missing,1,check_spares: FAIL cannot,$(call check_spares,$(CHECK_TEST_DIR)/missing.odb,3))
	@echo "test-check-spares: 3 passed, 0 failed"
