# One-line faults that the bench must catch

# Faults that once passed every run are kept in tests/cases/bench_faults.json,
# each with the run written to catch it, and each must fail that run. The
# fault case pairs the same edit with the register run, which never aborts
# a sounding while the MAC array computes, and the check must report it as
# missed. Both use one build of the edited RTL.
BENCH_FAULTS_OUT = $(BUILD)/checks/bench_faults
BENCH_FAULTS_THREADS = 4

.PHONY: check-bench-faults check-bench-faults-fault
check-bench-faults:
	@$(call run_own_check,python3 -u checks/bench_faults.py tests/cases/bench_faults.json --rtl $(RTL_DIR) \
	  --out $(BENCH_FAULTS_OUT) --threads $(BENCH_FAULTS_THREADS),$(BENCH_FAULTS_OUT)/check.log)

check-bench-faults-fault:
	@mkdir -p $(BENCH_FAULTS_OUT)
	@if python3 -u checks/bench_faults.py tests/cases/bench_faults_fault.json --rtl $(RTL_DIR) \
	    --out $(BENCH_FAULTS_OUT) --threads $(BENCH_FAULTS_THREADS) 2>&1 | tee $(BENCH_FAULTS_OUT)/fault.log; then \
	  echo "FAIL: the check passed a fault that the register run cannot catch"; exit 1; fi
	@grep -q "^MISSED t4_valid_reset_regs: the run +test=regs passed with the fault in place" \
	  $(BENCH_FAULTS_OUT)/fault.log || { echo "FAIL: the check did not report the fault as missed"; exit 1; }
	@echo "PASS: the check fails on a fault that its run does not catch"
