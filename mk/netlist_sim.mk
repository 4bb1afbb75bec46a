# Workload with the fixed latency checks, on the RTL and on the final netlists
.PHONY: netlist-latency netlist-latency-rtl netlist-latency-netlist netlist-latency-fault
NETLIST_SIM := $(BUILD)/netlist_sim
NETLIST_SIM_JOBS ?= 4
NETLIST_SIM_INPUTS := --chip-netlist $(BUILD)/$(CHIP)/final.v --tile-netlist $(BUILD)/$(TILE)/final.v

# The netlists are read as they stand. They are no prerequisite, so that this check never starts a chip build,
# and the script fails when one is missing. The netlist run's bench output must equal the RTL run's.
netlist-latency: netlist-latency-rtl netlist-latency-netlist

netlist-latency-rtl:
	python3 scripts/netlist_sim.py rtl --jobs $(NETLIST_SIM_JOBS) --work $(NETLIST_SIM)/rtl

netlist-latency-netlist:
	python3 scripts/netlist_sim.py netlist --jobs $(NETLIST_SIM_JOBS) $(NETLIST_SIM_INPUTS) --work $(NETLIST_SIM)/netlist \
	  --reference $(NETLIST_SIM)/rtl/workload.log

# Expect every assertion to fail on both views when its event is expected one cycle late, and the netlist run to
# fail against an RTL log with one changed word
netlist-latency-fault: netlist-latency-rtl
	python3 scripts/netlist_sim.py rtl --jobs $(NETLIST_SIM_JOBS) --work $(NETLIST_SIM)/rtl --shift all
	python3 scripts/netlist_sim.py netlist --jobs $(NETLIST_SIM_JOBS) $(NETLIST_SIM_INPUTS) --work $(NETLIST_SIM)/netlist --shift all
	sed -E 's/(last epoch: master clean error )[0-9]+/\1999999/' $(NETLIST_SIM)/rtl/workload.log > $(NETLIST_SIM)/rtl_bad.log
	! python3 scripts/netlist_sim.py netlist --jobs $(NETLIST_SIM_JOBS) $(NETLIST_SIM_INPUTS) --work $(NETLIST_SIM)/netlist \
	  --reference $(NETLIST_SIM)/rtl_bad.log | tee $(NETLIST_SIM)/reference_bad.txt
	grep -q "differs from the reference run" $(NETLIST_SIM)/reference_bad.txt
	@echo "netlist_sim: every latency assertion failed on its late event, on the RTL and on the netlists, and the changed RTL log failed the comparison"
