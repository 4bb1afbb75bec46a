# Scan shift with the layout's delays
.PHONY: check-scan-sdf check-scan-sdf-chip check-scan-sdf-fault check-scan-latch
SCAN_SDF_WORK ?= $(BUILD)/own_checks/scan_sdf
SCAN_SDF_CORNERS ?= fast slow
SCAN_SDF := python3 scripts/scan_shift.py
SCAN_SDF_TILE := --tile-spef '$(BUILD)/$(TILE)/final_{corner}.spef'

# Shift every chain at 25 MHz with each corner's SDF, written from the final netlists and parasitics
check-scan-sdf: $(BUILD)/$(TILE)/final.v $(TILE_SPEFS)
	for corner in $(SCAN_SDF_CORNERS); do \
	  $(SCAN_SDF) tile $< --sdf $$corner $(SCAN_SDF_TILE) --work $(SCAN_SDF_WORK)/tile_$$corner || exit 1; \
	done
# The chip's corners run side by side, about 12 minutes each, and each prints its log when it ends
check-scan-sdf-chip: $(BUILD)/$(CHIP)/final.v $(CHIP_SPEFS) $(BUILD)/$(TILE)/final.v $(TILE_SPEFS)
	@mkdir -p $(SCAN_SDF_WORK)
	for corner in $(SCAN_SDF_CORNERS); do \
	  $(SCAN_SDF) chip $< --tile-netlist $(BUILD)/$(TILE)/final.v --sdf $$corner $(SCAN_SDF_TILE) \
	    --chip-spef '$(BUILD)/$(CHIP)/final_{corner}.spef' --timeout 7200 \
	    --work $(SCAN_SDF_WORK)/chip_$$corner > $(SCAN_SDF_WORK)/chip_$$corner.txt 2>&1 & \
	done; \
	failed=0; \
	for corner in $(SCAN_SDF_CORNERS); do \
	  wait -n || failed=1; \
	done; \
	cat $(foreach corner,$(SCAN_SDF_CORNERS),$(SCAN_SDF_WORK)/chip_$(corner).txt); \
	exit $$failed

# Expect a failure on a capture clock a nanosecond late and on a hold window wider than the scan path
check-scan-sdf-fault: $(BUILD)/$(TILE)/final.v $(TILE_SPEFS)
	@mkdir -p $(SCAN_SDF_WORK)/fault
	$(SCAN_SDF) tile $< --sdf fast $(SCAN_SDF_TILE) --write-sdf --work $(SCAN_SDF_WORK)/fault/good
	python3 tests/cases/scan_sdf_bad.py late-clock $(SCAN_SDF_WORK)/fault/good/$(TILE)_fast.sdf $< \
	  $(SCAN_SDF_WORK)/fault/late_clock.sdf
	! $(SCAN_SDF) tile $< --sdf fast $(SCAN_SDF_TILE) --sdf-file $(SCAN_SDF_WORK)/fault/late_clock.sdf \
	  --work $(SCAN_SDF_WORK)/fault/late_clock | tee $(SCAN_SDF_WORK)/fault/late_clock.txt
	grep -q "scan_shift: chain 0 (scan_in to scan_out): pattern expected after 869 cycles, found after \[868\] cycles" \
	  $(SCAN_SDF_WORK)/fault/late_clock.txt
	grep -q "scan_shift: race: the scan input of" $(SCAN_SDF_WORK)/fault/late_clock.txt
	python3 tests/cases/scan_sdf_bad.py hold-window $(SCAN_SDF_WORK)/fault/good/$(TILE)_fast.sdf $< \
	  $(SCAN_SDF_WORK)/fault/hold_window.sdf
	! $(SCAN_SDF) tile $< --sdf fast $(SCAN_SDF_TILE) --sdf-file $(SCAN_SDF_WORK)/fault/hold_window.sdf \
	  --work $(SCAN_SDF_WORK)/fault/hold_window | tee $(SCAN_SDF_WORK)/fault/hold_window.txt
	grep -q "scan_shift: VIOLATION hold of probe" $(SCAN_SDF_WORK)/fault/hold_window.txt
	grep -q "timing check violations on chain elements" $(SCAN_SDF_WORK)/fault/hold_window.txt
	@echo "scan_shift: the late capture clock and the wide hold window failed as they should"

# Shift through a lockup latch put into one scan link of the tile, and refuse a latch on the inverted clock
check-scan-latch: $(BUILD)/$(TILE)/final.v $(TILE_SPEFS)
	@mkdir -p $(SCAN_SDF_WORK)/latch
	python3 tests/cases/scan_shift_latch.py lockup $< $(SCAN_SDF_WORK)/latch/lockup.v
	$(SCAN_SDF) tile $(SCAN_SDF_WORK)/latch/lockup.v --work $(SCAN_SDF_WORK)/latch/zero \
	  | tee $(SCAN_SDF_WORK)/latch/zero.txt
	grep -q "869 registers, 870 elements, 1 lockup latches" $(SCAN_SDF_WORK)/latch/zero.txt
	$(SCAN_SDF) tile $(SCAN_SDF_WORK)/latch/lockup.v --sdf fast $(SCAN_SDF_TILE) --work $(SCAN_SDF_WORK)/latch/fast
	python3 tests/cases/scan_shift_latch.py inverted $< $(SCAN_SDF_WORK)/latch/inverted.v
	! $(SCAN_SDF) tile $(SCAN_SDF_WORK)/latch/inverted.v --work $(SCAN_SDF_WORK)/latch/inverted \
	  | tee $(SCAN_SDF_WORK)/latch/inverted.txt
	grep -q "has GATE_N on the inverse of the clock of" $(SCAN_SDF_WORK)/latch/inverted.txt
	@echo "scan_shift: the lockup latch passed and the latch on the inverted clock failed as they should"
