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
SPARES_USED_ODB := $(CHECK_TEST_DIR)/spares_used.odb
SPARES_USED_OPEN_ODB := $(CHECK_TEST_DIR)/spares_used_open.odb
SPARES_USED_FLOATING_ODB := $(CHECK_TEST_DIR)/spares_used_floating.odb
SPARES_UNUSED_FLOATING_ODB := $(CHECK_TEST_DIR)/spares_unused_floating.odb
SPARES_KIND_LOST_ODB := $(CHECK_TEST_DIR)/spares_kind_lost.odb

test-check-spares:
	@mkdir -p $(CHECK_TEST_DIR)
	GOOD_ODB=$(SPARES_GOOD_ODB) GROUP_REMOVED_ODB=$(SPARES_REMOVED_ODB) $(OPENROAD) -no_init -no_splash \
		-exit tests/cases/spares_small.tcl > $(CHECK_TEST_DIR)/spares_small.log 2>&1
	GOOD_ODB=$(SPARES_GOOD_ODB) USED_ODB=$(SPARES_USED_ODB) USED_OPEN_ODB=$(SPARES_USED_OPEN_ODB) \
		USED_FLOATING_ODB=$(SPARES_USED_FLOATING_ODB) UNUSED_FLOATING_ODB=$(SPARES_UNUSED_FLOATING_ODB) \
		KIND_LOST_ODB=$(SPARES_KIND_LOST_ODB) $(OPENROAD) -no_init -no_splash \
		-exit tests/cases/spares_used.tcl > $(CHECK_TEST_DIR)/spares_used.log 2>&1

	$(call expect_check,spares_small,0,PASS groups:;PASS used: no spare used;PASS ties:;PASS outputs:;PASS dont_touch:;PASS placement:;PASS rule:;check_spares: PASS 7,$(call check_spares,$(SPARES_GOOD_ODB),3))
	$(call expect_check,spares_group_removed,1,FAIL groups:;FAIL rule:;check_spares: FAIL 2 of 7,$(call check_spares,$(SPARES_REMOVED_ODB),3))
	$(call expect_check,spares_missing,1,check_spares: FAIL cannot,$(call check_spares,$(CHECK_TEST_DIR)/missing.odb,3))
	$(call expect_check,spares_used,0,used       spare_g01_sdff_1 ;PASS used: 6 spares used in 2 groups;PASS ties:;PASS outputs:;PASS rule: 42 logic cells (6 used spares)$(comma) 3 of 3 groups counted;check_spares: PASS 7,$(call check_spares,$(SPARES_USED_ODB),3))
	$(call expect_check,spares_used_open,1,FAIL outputs: used spare_g03_buf_1/Y open;check_spares: FAIL 1 of 7,$(call check_spares,$(SPARES_USED_OPEN_ODB),3))
	$(call expect_check,spares_used_floating,1,FAIL used: 6 spares used in 2 groups;check_spares: FAIL 1 of 7,$(call check_spares,$(SPARES_USED_FLOATING_ODB),3))
	$(call expect_check,spares_unused_floating,1,FAIL ties: spare_g03_nand2_2/B not on spare_g03_tie;check_spares: FAIL 1 of 7,$(call check_spares,$(SPARES_UNUSED_FLOATING_ODB),3))
	$(call expect_check,spares_kind_lost,0,PASS used: 7 spares used in 3 groups;PASS rule: 43 logic cells (7 used spares)$(comma) 3 of 3 groups counted (spare_g02 without and2);check_spares: PASS 7,$(call check_spares,$(SPARES_KIND_LOST_ODB),3))
	@echo "test-check-spares: 8 passed, 0 failed"
