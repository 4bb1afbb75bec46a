# Mutant proofs
.PHONY: formal formal-fault
FORMAL_WORK ?= $(BUILD)/formal

# Prove the surviving mutants equivalent
formal:
	@mkdir -p $(FORMAL_WORK)
	python3 tests/formal/prove.py --work $(FORMAL_WORK) | tee $(FORMAL_WORK)/formal.txt

# Expect every proof to find its fault
formal-fault:
	@mkdir -p $(FORMAL_WORK)
	python3 tests/formal/prove.py --work $(FORMAL_WORK) --fault | tee $(FORMAL_WORK)/formal_fault.txt
