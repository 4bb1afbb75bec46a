# Workload with the fixed latency checks, on the RTL and on the final netlists
.PHONY: netlist-latency netlist-latency-rtl netlist-latency-netlist netlist-latency-fault
NETLIST_SIM := $(BUILD)/netlist_sim
NETLIST_SIM_JOBS ?= 4
NETLIST_SIM_INPUTS := --chip-netlist $(BUILD)/$(CHIP)/final.v --tile-netlist $(BUILD)/$(TILE)/final.v

# The netlists are read as they stand. They are no prerequisite, so that this check never starts a chip build,
# and the script fails when one is missing.
netlist-latency: netlist-latency-rtl netlist-latency-netlist

netlist-latency-rtl:
	python3 scripts/netlist_sim.py rtl --jobs $(NETLIST_SIM_JOBS) --work $(NETLIST_SIM)/rtl

netlist-latency-netlist:
	python3 scripts/netlist_sim.py netlist --jobs $(NETLIST_SIM_JOBS) $(NETLIST_SIM_INPUTS) --work $(NETLIST_SIM)/netlist \
	  --activity $(NETLIST_SIM)/netlist/workload.saif

# Expect every assertion to fail on both views when its event is expected one cycle late
netlist-latency-fault:
	python3 scripts/netlist_sim.py rtl --jobs $(NETLIST_SIM_JOBS) --work $(NETLIST_SIM)/rtl --shift all
	python3 scripts/netlist_sim.py netlist --jobs $(NETLIST_SIM_JOBS) $(NETLIST_SIM_INPUTS) --work $(NETLIST_SIM)/netlist --shift all
	@echo "netlist_sim: every latency assertion failed on its late event, on the RTL and on the netlists"
