# Registers that synthesis would remove as constant

# Bit 23 of the 12 x 12 Booth multipliers' sum row is 1 whatever the
# operands. Synthesis would replace the five registers by that constant, so
# flow/synth_memories.tcl loads the bit from a tie cell instead and the
# registers keep their RTL names. This proves on the RTL that the register
# holds 1 from the first clock edge on, for every operand, which is what makes
# the tie cell the same next state. The fault case asks the same of
# sum_row[22], which is not constant.
CONSTANT_OUT = $(BUILD)/checks/constant_registers

constant_proof = mkdir -p $(CONSTANT_OUT); \
  yosys -l $(CONSTANT_OUT)/$(2).log -p "read_slang $(RTL_DIR)/pcu_booth_mul.sv --top pcu_booth_mul \
  -G A_WIDTH=12 -G B_WIDTH=12; proc; flatten; opt_clean; \
  sat -seq 2 -prove-skip 1 -prove $(1) 1'b1 -set-init-undef -verify" > /dev/null 2>&1

.PHONY: check-constant-registers check-constant-registers-fault
check-constant-registers:
	@if $(call constant_proof,sum_row[23],proof) && grep -q "SUCCESS" $(CONSTANT_OUT)/proof.log; then \
	  echo "PASS: sum_row[23] of the 12 x 12 Booth multiplier is 1 from the first clock edge on"; \
	else echo "FAIL: sum_row[23] of the 12 x 12 Booth multiplier is not proved constant (see $(CONSTANT_OUT)/proof.log)"; exit 1; fi

check-constant-registers-fault:
	@if $(call constant_proof,sum_row[22],fault); then \
	  echo "FAIL: the proof passed sum_row[22], which is not constant"; exit 1; fi
	@grep -q "model found: FAIL" $(CONSTANT_OUT)/fault.log || { echo "FAIL: the fault proof did not find a counterexample"; exit 1; }
	@echo "PASS: the proof fails on sum_row[22], which is not constant"
