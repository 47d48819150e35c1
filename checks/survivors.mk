# Equivalent mutants

# Every sign-off run with the orthonormalizer's pipeline checker bound must
# meet none of the three survivors' triggers, and each trigger forced once
# must be caught.
SURVIVORS_OUT = $(BUILD)/checks/survivors

.PHONY: check-survivors
check-survivors:
	@$(call run_own_check,python3 -u tests/cases/survivor_faults.py --rtl $(RTL_DIR) --out $(SURVIVORS_OUT) --threads 4,$(BUILD)/checks/survivors.log)
