# Bus plan checks
.PHONY: check-bus-plan-chip check-bus-plan-fault check-bus-guard-fault
BUS_PLAN_DB ?= $(BUILD)/$(CHIP)/final.odb
BUS_PLAN_WORK ?= $(BUILD)/own_checks/bus_plan
BUS_PLAN := python3 scripts/bus_plan.py --timeout 1800

# Hold the routed chip to the plan's bounds. The database is no prerequisite, so that the check never starts a
# rebuild of the chip, and the script fails when the database is missing.
check-bus-plan-chip:
	@mkdir -p $(BUS_PLAN_WORK)
	$(BUS_PLAN) $(BUS_PLAN_DB) --work $(BUS_PLAN_WORK)/chip | tee $(BUS_PLAN_WORK)/chip.txt

# Drop one ADC wire to Metal3 over a replica bank and detour one DAC wire, then lower the plan's Metal5 delay, and
# expect the check to fail on each and name the fault
check-bus-plan-fault:
	@mkdir -p $(BUS_PLAN_WORK)
	test -f $(BUS_PLAN_DB)
	DATABASE=$(BUS_PLAN_DB) BAD_DATABASE=$(BUS_PLAN_WORK)/chip_bad.odb timeout 600 $(OPENROAD) tests/cases/bus_plan_bad.tcl \
	  | tee $(BUS_PLAN_WORK)/chip_bad_made.txt
	! $(BUS_PLAN) $(BUS_PLAN_WORK)/chip_bad.odb --work $(BUS_PLAN_WORK)/chip_bad | tee $(BUS_PLAN_WORK)/chip_bad.txt
	grep -qF "violation $$(awk '/moved to Metal3/ {print $$2}' $(BUS_PLAN_WORK)/chip_bad_made.txt) Metal3 " \
	  $(BUS_PLAN_WORK)/chip_bad.txt
	grep -q "DAC: .* um, plan at most 1,570 um" $(BUS_PLAN_WORK)/chip_bad.txt
	@echo "bus_plan: the ADC wire on Metal3 over a replica bank and the detoured DAC wire failed as they should"
	python3 tests/cases/bus_plan_bad_plan.py doc/bus_plan.rst $(BUS_PLAN_WORK)/plan_bad.rst
	! $(BUS_PLAN) $(BUS_PLAN_DB) --plan $(BUS_PLAN_WORK)/plan_bad.rst --work $(BUS_PLAN_WORK)/plan_bad \
	  | tee $(BUS_PLAN_WORK)/plan_bad.txt
	grep -q "derivation: Metal5 plan" $(BUS_PLAN_WORK)/plan_bad.txt
	@echo "bus_plan: the plan with a wrong Metal5 delay failed as it should"

# The flow's repeater guard on the placed chip, which it passes, then with seven buffers in a row on one prompt bit,
# where it must stop and name the prompt bus's way stage over the plan's six repeaters
check-bus-guard-fault: $(BUILD)/$(CHIP)/5_global_place.odb
	@mkdir -p $(BUS_PLAN_WORK)/guard
	DATABASE=$< WORK=$(BUS_PLAN_WORK)/guard timeout 600 $(OPENROAD) tests/cases/bus_guard_bad.tcl \
	  | tee $(BUS_PLAN_WORK)/guard/bus_guard_bad.txt
	grep -q "^bus_guard_bad: the chip as built passed" $(BUS_PLAN_WORK)/guard/bus_guard_bad.txt
	grep -q "^bus_guard_bad: the guard stopped: FLW-0194" $(BUS_PLAN_WORK)/guard/bus_guard_bad.txt
	grep -q "FLW-0194\] [0-9]* way stages .* after bad, the first: prompt u_core.prm_q\[0\], stage 1: .*plan at most 6" \
	  $(BUS_PLAN_WORK)/guard/bus_guard_bad.txt
	grep -q "^bus_guard_bad: held [1-9][0-9]* nets" $(BUS_PLAN_WORK)/guard/bus_guard_bad.txt
	@echo "bus_guard: the chip with seven more repeaters on a prompt bit stopped the guard as it should"
