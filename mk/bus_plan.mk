# Bus plan checks
.PHONY: check-bus-plan-chip check-bus-plan-fault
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
