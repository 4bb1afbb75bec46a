# Status output delay
.PHONY: output-delay output-delay-fault
OUTPUT_DELAY_WORK ?= $(BUILD)/own_checks/output_delay
OUTPUT_DELAY := python3 scripts/output_delay.py --jobs 3 --timeout 900
OUTPUT_DELAY_INPUTS := --chip-netlist $(BUILD)/$(CHIP)/final.v --tile-lib '$(ABSTRACT)/$(TILE)_{corner}.lib'

# Time the status outputs from the clk pin at 10 pF on the final netlist and parasitics as they stand. They are no
# prerequisite, so that this never starts a chip build, and the script fails when one is missing.
output-delay:
	@mkdir -p $(OUTPUT_DELAY_WORK)
	$(OUTPUT_DELAY) $(OUTPUT_DELAY_INPUTS) --chip-spef '$(BUILD)/$(CHIP)/final_{corner}.spef' \
	  --signoff $(BUILD)/signoff/$(CHIP) --work $(OUTPUT_DELAY_WORK)/run --report $(OUTPUT_DELAY_WORK)/output_delay.txt

# Expect a failure on a missing SPEF, a wrong port name, a port that no clk register drives, and a SPEF without the
# pps register's output net
output-delay-fault:
	@mkdir -p $(OUTPUT_DELAY_WORK)/fault
	! $(OUTPUT_DELAY) $(OUTPUT_DELAY_INPUTS) --corners slow \
	  --chip-spef '$(OUTPUT_DELAY_WORK)/fault/missing_{corner}.spef' --work $(OUTPUT_DELAY_WORK)/fault/missing \
	  | tee $(OUTPUT_DELAY_WORK)/fault/missing.txt
	grep -q "output_delay: missing input $(OUTPUT_DELAY_WORK)/fault/missing_slow.spef" $(OUTPUT_DELAY_WORK)/fault/missing.txt
	! $(OUTPUT_DELAY) $(OUTPUT_DELAY_INPUTS) --corners slow --chip-spef '$(BUILD)/$(CHIP)/final_{corner}.spef' \
	  --ports pps pss --work $(OUTPUT_DELAY_WORK)/fault/port | tee $(OUTPUT_DELAY_WORK)/fault/port.txt
	grep -q "output_delay: no output port pss" $(OUTPUT_DELAY_WORK)/fault/port.txt
	! $(OUTPUT_DELAY) $(OUTPUT_DELAY_INPUTS) --corners slow --chip-spef '$(BUILD)/$(CHIP)/final_{corner}.spef' \
	  --ports pps spi_miso --work $(OUTPUT_DELAY_WORK)/fault/path | tee $(OUTPUT_DELAY_WORK)/fault/path.txt
	grep -q "output_delay: no path from clk to spi_miso" $(OUTPUT_DELAY_WORK)/fault/path.txt
	awk '$$1 ~ /^\*[0-9]+$$/ && $$2 == "core_pps" {id = $$1} $$1 == "*D_NET" && $$2 == id {skip = 1} !skip {print} \
	  $$1 == "*END" {skip = 0}' $(BUILD)/$(CHIP)/final_slow.spef > $(OUTPUT_DELAY_WORK)/fault/stripped_slow.spef
	! $(OUTPUT_DELAY) $(OUTPUT_DELAY_INPUTS) --corners slow \
	  --chip-spef '$(OUTPUT_DELAY_WORK)/fault/stripped_{corner}.spef' --work $(OUTPUT_DELAY_WORK)/fault/stripped \
	  | tee $(OUTPUT_DELAY_WORK)/fault/stripped.txt
	grep -q "output_delay: unannotated net core_pps on the path to pps" $(OUTPUT_DELAY_WORK)/fault/stripped.txt
	rm $(OUTPUT_DELAY_WORK)/fault/stripped_slow.spef
	@echo "output_delay: the missing SPEF, the wrong port, spi_miso and the pps net without parasitics failed as they should"
