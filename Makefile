# Chenille-TLT build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:
.PHONY: all signoff synth place tile tile-global-place tile-cts tile-route tile-final tile-gds tile-signoff chip \
        chip-global-place chip-cts chip-global-route chip-route chip-final chip-gds chip-signoff \
        early early-tile early-chip check-floorplan check-floorplan-chip check-floorplan-fault check-floorplan-chip-fault \
        design-checks pictures trial-route ci clean FORCE

BUILD := build
TILE := tlt_channel
CHIP := tlt_chip
OPENROAD := openroad -no_init -no_splash -exit
# Flags of both levels' full sign-off runs: a release run gives --record, which writes its figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
export TMPDIR ?= /tmp

# RTL lists come from each level's design description
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
$(TILE)_RTL := $(call rtl_files,$(TILE))
$(CHIP)_RTL := $(call rtl_files,$(CHIP))

# Tile abstract read by the chip, from the routed tile unless ABSTRACT_SOURCE=6_place
ABSTRACT := $(BUILD)/$(TILE)/abstract
ABSTRACT_SOURCE ?= final
CORNERS := slow typ fast
ABSTRACT_INPUTS := $(BUILD)/$(TILE)/$(ABSTRACT_SOURCE).odb \
  $(if $(filter final,$(ABSTRACT_SOURCE)),$(foreach corner,$(CORNERS),$(BUILD)/$(TILE)/final_$(corner).spef))
ABSTRACT_VIEWS := $(ABSTRACT)/$(TILE).lef $(ABSTRACT)/$(TILE).scan $(foreach corner,$(CORNERS),$(ABSTRACT)/$(TILE)_$(corner).lib)

# Inputs of each stage besides the previous database
COMMON = flow/platform.tcl flow/$(1).cfg.tcl
SESSION = $(COMMON) flow/open.tcl constraints/$(1).func.sdc /opt/signoff/sdc.tcl $(if $(filter $(CHIP),$(1)),flow/layer_rc.tcl)
$(TILE)_SYNTH := $(call COMMON,$(TILE)) $($(TILE)_RTL)
$(CHIP)_SYNTH := $(call COMMON,$(CHIP)) $($(CHIP)_RTL) $(ABSTRACT)/$(TILE)_slow.lib
$(TILE)_FLOORPLAN := flow/tile_pins.tcl
$(CHIP)_FLOORPLAN := flow/chip_size.tcl flow/pad_ring.tcl flow/macro_place.tcl $(ABSTRACT_VIEWS)
$(TILE)_PDN :=
$(CHIP)_PDN := flow/chip_supplies.tcl flow/chip_grid.tcl
$(TILE)_GLOBAL_PLACE :=
$(CHIP)_GLOBAL_PLACE := flow/chip_steering.tcl flow/chip_spine.tcl flow/chip_banks.tcl flow/chip_chains.tcl flow/macro_check.tcl $(ABSTRACT)/$(TILE).scan
# The repeater guard of the chip's planned buses, with the plan that bounds them, in every stage that buffers
BUS_GUARD := flow/bus_guard.tcl scripts/bus_ways.tcl scripts/bus_plan.py doc/bus_plan.rst
$(TILE)_PLACE :=
$(CHIP)_PLACE := $(BUS_GUARD)

# Run a tool into a log, and show the log's end when it fails
define run
@mkdir -p $(@D)/logs $(@D)/reports
@echo "== $(notdir $(@D)) $(1)"
@$(2) > $(@D)/logs/$(1).log 2>&1 || { tail -n 30 $(@D)/logs/$(1).log; exit 1; }
endef

# Environment of every stage of level $*
STAGE_ENV = LEVEL_CFG=flow/$*.cfg.tcl BUILD_DIR=$(BUILD)/$* TILE_LEF=$(ABSTRACT)/$(TILE).lef \
  TILE_LIB=$(ABSTRACT)/$(TILE)_slow.lib TILE_LIB_PATTERN=$(ABSTRACT)/$(TILE)_CORNER.lib TILE_SCAN=$(ABSTRACT)/$(TILE).scan

all: tile chip
synth: $(BUILD)/$(TILE)/1_synth.v $(BUILD)/$(CHIP)/1_synth.v
place: tile chip

tile: $(BUILD)/$(TILE)/6_place.odb $(ABSTRACT_VIEWS)
tile-global-place: $(BUILD)/$(TILE)/5_global_place.odb
tile-cts: $(BUILD)/$(TILE)/7_cts.odb
tile-route: $(BUILD)/$(TILE)/9_detail_route.odb
tile-final: $(BUILD)/$(TILE)/final.odb
tile-gds: $(BUILD)/$(TILE)/final.gds
chip: $(BUILD)/$(CHIP)/6_place.odb
chip-global-place: $(BUILD)/$(CHIP)/5_global_place.odb

# Stage stamps: rewritten only when an input's content changes
$(BUILD)/%/1_synth.key: $$($$*_SYNTH) flow/synth.tcl flow/abc.script flow/lcu_map.v FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)
$(BUILD)/%/2_floorplan.key: $(BUILD)/%/1_synth.v flow/floorplan.tcl $$($$*_FLOORPLAN) $$(call SESSION,$$*) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)
$(BUILD)/%/3_scan.key: $(BUILD)/%/2_floorplan.odb flow/scan_insert.tcl $$(call SESSION,$$*) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)
$(BUILD)/%/4_pdn.key: $(BUILD)/%/3_scan.odb flow/pdn.tcl $$($$*_PDN) $$(call SESSION,$$*) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)
$(BUILD)/%/5_global_place.key: $(BUILD)/%/4_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_lib.tcl \
    $$($$*_GLOBAL_PLACE) $$(call SESSION,$$*) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)
$(BUILD)/%/6_place.key: $(BUILD)/%/5_global_place.odb flow/place.tcl $$($$*_PLACE) $$(call SESSION,$$*) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)
$(BUILD)/%/7_cts.key: $(BUILD)/%/6_place.odb flow/cts.tcl $$(call SESSION,$$*) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)
$(BUILD)/%/8_global_route.key: $(BUILD)/%/7_cts.odb flow/global_route.tcl $$(call SESSION,$$*) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)
$(BUILD)/%/9_detail_route.key: $(BUILD)/%/8_global_route.odb flow/detail_route.tcl $$(call SESSION,$$*) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)
$(BUILD)/%/final.key: $(BUILD)/%/9_detail_route.odb flow/final.tcl flow/final_reports.py flow/chip_sta.tcl \
    $$(call SESSION,$$*) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)
$(BUILD)/%/gds.key: $(BUILD)/%/final.def flow/stream_gds.py $$($$*_STREAM) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)
$(ABSTRACT)/views.key: $(ABSTRACT_INPUTS) flow/abstract.tcl $(call SESSION,$(TILE)) FORCE
	@scripts/stamp $@ ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) $(filter-out FORCE,$^)

# Stages
$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.key
	$(call run,1_synth,$(STAGE_ENV) RTL_FILES="$($*_RTL)" yosys -c flow/synth.tcl)
	@python3 scripts/cells_by_unit.py $(@D)/reports/synth_units.json > $(@D)/reports/cells_by_unit.txt
	@cat $(@D)/reports/cells_by_unit.txt
$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.key
	$(call run,2_floorplan,$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl)
$(BUILD)/%/3_scan.odb: $(BUILD)/%/3_scan.key
	$(call run,3_scan,$(STAGE_ENV) $(OPENROAD) flow/scan_insert.tcl)
$(BUILD)/%/4_pdn.odb: $(BUILD)/%/4_pdn.key
	$(call run,4_pdn,$(STAGE_ENV) $(OPENROAD) flow/pdn.tcl)
$(BUILD)/%/5_global_place.odb: $(BUILD)/%/5_global_place.key
	$(call run,5_global_place,$(STAGE_ENV) $(OPENROAD) flow/global_place.tcl)
$(BUILD)/%/6_place.odb: $(BUILD)/%/6_place.key
	$(call run,6_place,$(STAGE_ENV) $(OPENROAD) flow/place.tcl)
	@cat $(@D)/reports/place_summary.txt
$(BUILD)/%/7_cts.odb: $(BUILD)/%/7_cts.key
	$(call run,7_cts,$(STAGE_ENV) $(OPENROAD) flow/cts.tcl)
	@cat $(@D)/reports/cts_summary.txt
$(BUILD)/%/8_global_route.odb: $(BUILD)/%/8_global_route.key
	$(call run,8_global_route,$(STAGE_ENV) $(OPENROAD) flow/global_route.tcl)
	@cat $(@D)/reports/global_route_summary.txt
$(BUILD)/%/9_detail_route.odb: $(BUILD)/%/9_detail_route.key
	$(call run,9_detail_route,$(STAGE_ENV) $(OPENROAD) flow/detail_route.tcl)
	@cat $(@D)/reports/detail_route_summary.txt
$(BUILD)/%/final.odb: $(BUILD)/%/final.key
	$(call run,10_final,$(STAGE_ENV) $(OPENROAD) flow/final.tcl)
	$(call run,10_final_reports,python3 flow/final_reports.py $* --build $(@D) \
	  --tile-lib-pattern $(ABSTRACT)/$(TILE)_CORNER.lib)
	@cat $(@D)/reports/final_summary.txt
$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final_slow.spef $(BUILD)/%/final_typ.spef $(BUILD)/%/final_fast.spef: \
    $(BUILD)/%/final.odb ;

# GDS streamed by KLayout from the final DEF and the kit's cell layouts; the tile is a block, so it has no seal ring
$(TILE)_STREAM = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
$(BUILD)/%/final.gds: $(BUILD)/%/gds.key
	$(call run,11_gds,$(PYTHON_EXE) flow/stream_gds.py $(@D)/final.def $@ $($*_STREAM))

# Tile abstract: the LEF, then one timing view per corner, each in a session of its own
$(ABSTRACT)/views.done: $(ABSTRACT)/views.key
	@mkdir -p $(@D)/logs
	@for corner in $(CORNERS); do \
	  echo "== $(TILE) 7_abstract $$corner"; \
	  CORNER=$$corner ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) LEVEL_CFG=flow/$(TILE).cfg.tcl BUILD_DIR=$(BUILD)/$(TILE) \
	    $(OPENROAD) flow/abstract.tcl \
	    > $(@D)/logs/7_abstract_$$corner.log 2>&1 || { tail -n 30 $(@D)/logs/7_abstract_$$corner.log; exit 1; }; \
	done
	@touch $@
$(ABSTRACT_VIEWS): $(ABSTRACT)/views.done ;

# Chip clock tree, by its own script: trunk, H-tree and tile feeds placed by script, the tree builder below the taps
CHIP_ENV := LEVEL_CFG=flow/$(CHIP).cfg.tcl BUILD_DIR=$(BUILD)/$(CHIP) TILE_LEF=$(ABSTRACT)/$(TILE).lef \
  TILE_LIB=$(ABSTRACT)/$(TILE)_slow.lib TILE_LIB_PATTERN=$(ABSTRACT)/$(TILE)_CORNER.lib TILE_SCAN=$(ABSTRACT)/$(TILE).scan
$(BUILD)/$(CHIP)/7_cts.key: $(BUILD)/$(CHIP)/6_place.odb flow/chip_clock.tcl flow/chip_clock_balance.tcl flow/chip_gates.tcl \
    flow/chip_skew.tcl flow/chip_shift_clock.tcl $(BUS_GUARD) \
    $(ABSTRACT)/$(TILE)_slow.lib $(ABSTRACT)/$(TILE)_fast.lib $(call SESSION,$(CHIP)) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)
$(BUILD)/$(CHIP)/7_cts.odb: $(BUILD)/$(CHIP)/7_cts.key
	$(call run,7_tree,$(CHIP_ENV) $(OPENROAD) flow/chip_clock.tcl)
	$(call run,7_cts,$(CHIP_ENV) $(OPENROAD) flow/chip_clock_balance.tcl)
	@cat $(@D)/reports/cts_arrivals_repaired.txt $(@D)/reports/cts_summary.txt
chip-cts: $(BUILD)/$(CHIP)/7_cts.odb

# Chip global route, by its own script, which lets the router see the tiles' obstructions shape by shape
$(BUILD)/$(CHIP)/8_global_route.key: $(BUILD)/$(CHIP)/7_cts.odb flow/chip_global_route.tcl flow/chip_gate_reset.tcl \
    flow/chip_access.tcl $(BUS_GUARD) \
    flow/chip_balance.tcl flow/chip_skew.tcl $(ABSTRACT)/$(TILE)_slow.lib $(call SESSION,$(CHIP)) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)
$(BUILD)/$(CHIP)/8_global_route.odb: $(BUILD)/$(CHIP)/8_global_route.key
	$(call run,8_global_route,$(CHIP_ENV) $(OPENROAD) flow/chip_global_route.tcl)
	@cat $(@D)/reports/global_route_arrivals.txt $(@D)/reports/global_route_summary.txt
chip-global-route: $(BUILD)/$(CHIP)/8_global_route.odb

# Chip detailed route, then ECO rounds in the same stage: each extracts the routed chip, times it at each corner as
# sign-off does, and repairs and routes again, while the figures improve. The routed database stays as 9_routed.odb.
$(BUILD)/$(CHIP)/9_detail_route.key: $(BUILD)/$(CHIP)/8_global_route.odb flow/detail_route.tcl flow/chip_extract.tcl \
    flow/chip_eco.tcl flow/chip_eco_clock.tcl flow/chip_skew.tcl flow/chip_eco_rounds.py flow/chip_sta.tcl \
    flow/chip_access.tcl $(BUS_GUARD) $(call SESSION,$(CHIP)) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)
$(BUILD)/$(CHIP)/9_detail_route.odb: $(BUILD)/$(CHIP)/9_detail_route.key
	$(call run,9_detail_route,$(CHIP_ENV) $(OPENROAD) flow/detail_route.tcl)
	@mv $@ $(@D)/9_routed.odb
	$(call run,9_eco,$(CHIP_ENV) python3 flow/chip_eco_rounds.py)
	@cat $(@D)/reports/detail_route_summary.txt $(@D)/reports/eco_summary.txt
chip-route: $(BUILD)/$(CHIP)/9_detail_route.odb
chip-final: $(BUILD)/$(CHIP)/final.odb

# Chip GDS: streamed like the tile's, then the kit's seal ring around the die and the flow's own density fill inside
# it. The kit's fill script ran for over half an hour on Activ and poly at a die of this size, and left the density
# rules unmet without them.
$(CHIP)_STREAM = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef \
  $(PLATFORM_LEF)/bondpad_70x70.lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(ABSTRACT)/$(TILE).lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(BUILD)/$(TILE)/final.gds
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
$(BUILD)/$(CHIP)/gds.key: $(BUILD)/$(CHIP)/final.def flow/stream_gds.py flow/fill.py $$($(CHIP)_STREAM) FORCE
	@scripts/stamp $@ $(filter-out FORCE,$^)
$(BUILD)/$(CHIP)/final.gds: $(BUILD)/$(CHIP)/gds.key
	$(call run,11_gds,$(PYTHON_EXE) flow/stream_gds.py $(@D)/final.def $(@D)/streamed.gds $($(CHIP)_STREAM))
	$(call run,12_sealring,$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(@D)/final.def) \
	  -rd height=$$(awk '/^DIEAREA/ {print $$8 / 1000; exit}' $(@D)/final.def) \
	  -rd input=$(@D)/streamed.gds -rd output=$(@D)/sealed.gds)
	$(call run,13_fill,$(PYTHON_EXE) flow/fill.py $(@D)/sealed.gds $@)
chip-gds: $(BUILD)/$(CHIP)/final.gds

# Full sign-off of the routed chip
chip-signoff: $(BUILD)/$(CHIP)/final.gds
	signoff run signoff/$(CHIP).toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(CHIP)

# Floorplan and placement pictures for the run records
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
PICTURE_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef \
  $(PLATFORM_LEF)/bondpad_70x70.lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(ABSTRACT)/$(TILE).lef
pictures: $(BUILD)/$(TILE)/6_place.odb $(BUILD)/$(TILE)/final.def $(BUILD)/$(CHIP)/6_place.odb $(BUILD)/$(CHIP)/final.odb
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/$(TILE)/6_place.def runs/images/$(TILE)_placed.png $(PICTURE_LEFS)
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/$(TILE)/final.def runs/images/$(TILE)_routed.png $(PICTURE_LEFS)
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/$(CHIP)/4_pdn.def runs/images/$(CHIP)_floorplan.png $(PICTURE_LEFS)
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/$(CHIP)/6_place.def runs/images/$(CHIP)_placed.png $(PICTURE_LEFS)
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/$(CHIP)/final.def runs/images/$(CHIP)_routed.png $(PICTURE_LEFS)

# Trial route of one turned replica bank's pins
trial-route: $(BUILD)/$(CHIP)/6_place.odb
	LEVEL_CFG=flow/$(CHIP).cfg.tcl BUILD_DIR=$(BUILD)/$(CHIP) TILE_LEF=$(ABSTRACT)/$(TILE).lef \
	  TILE_LIB_PATTERN=$(ABSTRACT)/$(TILE)_CORNER.lib $(OPENROAD) flow/trial_route.tcl > $(BUILD)/$(CHIP)/logs/trial_route.log 2>&1
	@grep "FLW-008" $(BUILD)/$(CHIP)/logs/trial_route.log

# Constraints and taps held to the specification's limits before routing
early: early-tile early-chip
early-tile: $(BUILD)/$(TILE)/5_global_place.odb
	signoff run signoff/$(TILE).toml --early $<
early-chip: $(BUILD)/$(CHIP)/5_global_place.odb
	signoff run signoff/$(CHIP).toml --early $<

# Floorplan and scan targets on the placed tile, and on a deliberately bad input
check-floorplan: $(BUILD)/$(TILE)/5_global_place.odb
	scripts/check_floorplan $(TILE) $<
check-floorplan-chip: $(BUILD)/$(CHIP)/5_global_place.odb
	scripts/check_floorplan $(CHIP) $<
check-floorplan-fault: $(BUILD)/$(TILE)/5_global_place.odb
	DATABASE=$< BAD_DATABASE=$(BUILD)/$(TILE)/check_floorplan_bad.odb $(OPENROAD) tests/cases/check_floorplan_bad.tcl
	! scripts/check_floorplan $(TILE) $(BUILD)/$(TILE)/check_floorplan_bad.odb | tee $(BUILD)/$(TILE)/reports/check_floorplan_bad.txt
	grep -q "FAIL 1 pins are off the west edge" $(BUILD)/$(TILE)/reports/check_floorplan_bad.txt
	grep -q "scan registers are on no chain" $(BUILD)/$(TILE)/reports/check_floorplan_bad.txt
	grep -q "FAIL a row site lies too far from the nearest spare cluster" $(BUILD)/$(TILE)/reports/check_floorplan_bad.txt
	grep -q "FAIL spare: spare_1_inv_0/A is not on its cluster's tielo_0" $(BUILD)/$(TILE)/reports/check_floorplan_bad.txt
	@echo "check_floorplan: the damaged tile failed as it should"

# The chip without one lockup latch, which the run check must name
check-floorplan-chip-fault: $(BUILD)/$(CHIP)/5_global_place.odb
	DATABASE=$< BAD_DATABASE=$(BUILD)/$(CHIP)/check_floorplan_bad.odb $(OPENROAD) tests/cases/check_floorplan_chip_bad.tcl
	! scripts/check_floorplan $(CHIP) $(BUILD)/$(CHIP)/check_floorplan_bad.odb | tee $(BUILD)/$(CHIP)/reports/check_floorplan_bad.txt
	grep -q "FAIL the chain passes from the adc_clk tree into the clk tree at .* without a lockup latch" \
	  $(BUILD)/$(CHIP)/reports/check_floorplan_bad.txt
	@echo "check_floorplan: the chip without its lockup latch failed as it should"

# Full sign-off of the routed tile
tile-signoff: $(BUILD)/$(TILE)/final.gds $(ABSTRACT_VIEWS)
	signoff run signoff/$(TILE).toml -j 8 $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TILE)

# Both levels from the RTL to GDS, then sign-off, the project's own checks, the status output delays, the latency
# checks and the flow's timing beside sign-off's on the results. The chip's sign-off comes first, since its current
# density check, the output delays and the timing comparison read that run's reports.
signoff: tile-signoff chip-signoff own-checks own-checks-chip check-bus-plan-chip output-delay netlist-latency \
  flow-against-signoff bench-core

# Release bars at both levels, on the databases that make signoff built
.PHONY: release-bars
release-bars:
	signoff run signoff/$(TILE).toml --release -j 8 --out $(BUILD)/signoff/$(TILE).release
	signoff run signoff/$(CHIP).toml --release -j 8 --out $(BUILD)/signoff/$(CHIP).release

# Design descriptions, testbench, coverage, mutants and lock at both levels
design-checks:
	signoff run signoff/$(TILE).toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/$(TILE).ci
	signoff run signoff/$(CHIP).toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/$(CHIP).ci

# Ten-channel core: sign-off's bench holds the chip with its six tiles and overrides no parameter
.PHONY: bench-core
bench-core:
	BUILD=$(BUILD)/tb tests/run_bench.sh core

ci: design-checks bench-core tile-global-place chip-global-place early check-floorplan check-floorplan-chip check-floorplan-fault \
  check-floorplan-chip-fault check-layout-rules-fault check-bus-guard-fault

clean:
	rm -rf $(BUILD)/$(TILE) $(BUILD)/$(CHIP)

FORCE:

# Project's own checks: scan shift, four-state reset, clock skew, flat timing, current density and utilization.
# Each has a twin that feeds it a deliberately bad input, generated from the build, and expects it to fail.
.PHONY: own-checks own-checks-chip check-scan check-scan-chip check-scan-fault check-four-state check-four-state-fault \
        check-skew check-skew-chip check-skew-fault check-skew-shift-fault check-flat-timing check-flat-timing-chip \
        check-flat-timing-fault check-flat-timing-spef-fault \
        check-current check-current-chip check-current-fault check-utilization check-utilization-chip \
        check-utilization-fault
OWN := $(BUILD)/own_checks
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
TILE_SPEFS := $(foreach corner,$(CORNERS),$(BUILD)/$(TILE)/final_$(corner).spef)
CHIP_SPEFS := $(foreach corner,$(CORNERS),$(BUILD)/$(CHIP)/final_$(corner).spef)
TILE_TIMING_INPUTS := --tile-netlist $(BUILD)/$(TILE)/final.v --tile-spef '$(BUILD)/$(TILE)/final_{corner}.spef'
CHIP_TIMING_INPUTS := $(TILE_TIMING_INPUTS) --chip-netlist $(BUILD)/$(CHIP)/final.v \
  --chip-spef '$(BUILD)/$(CHIP)/final_{corner}.spef'

own-checks: check-scan check-scan-sdf check-four-state check-skew check-flat-timing check-current check-utilization \
  check-spares
own-checks-chip: check-scan-chip check-scan-sdf-chip check-skew-chip check-flat-timing-chip check-current-chip \
  check-utilization-chip check-spares-chip check-layout-rules-chip

# Two of the kit's layout rules that sign-off does not report, on the chip's GDS with the macros' own layout: the
# antenna ratios with a diode counted only from the level that joins it, and the space beside a wide TopMetal2 line
.PHONY: check-layout-rules-chip check-layout-rules-fault
check-layout-rules-chip: $(BUILD)/$(CHIP)/final.gds
	@mkdir -p $(OWN)
	python3 scripts/layout_rules.py $< --top $(CHIP) --work $(OWN)/layout_rules/chip | tee $(OWN)/layout_rules_chip.txt
check-layout-rules-fault:
	@mkdir -p $(OWN)/layout_rules
	$(PYTHON_EXE) tests/cases/layout_rules_bad.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(OWN)/layout_rules/bad.gds
	! python3 scripts/layout_rules.py $(OWN)/layout_rules/bad.gds --top layout_rules_bad --work $(OWN)/layout_rules/bad \
	  | tee $(OWN)/layout_rules/bad.txt
	grep -q "layout_rules: TM2.bR: 1 markers" $(OWN)/layout_rules/bad.txt
	grep -q "layout_rules: antenna over the limit: gate at .*: Ant.b_Metal2 720.0" $(OWN)/layout_rules/bad.txt
	@echo "layout_rules: the long input wire and the close wide lines failed as they should"

# Spare cells on the final databases: whole, held, tied, and near every row site
.PHONY: check-spares check-spares-chip spare-map
check-spares: $(BUILD)/$(TILE)/final.odb
	@mkdir -p $(OWN)
	scripts/check_spares $(TILE) $< | tee $(OWN)/check_spares_tile.txt
check-spares-chip: $(BUILD)/$(CHIP)/final.odb
	@mkdir -p $(OWN)
	scripts/check_spares $(CHIP) $< | tee $(OWN)/check_spares_chip.txt

# Spare maps of both final databases for the Floorplan page
spare-map: $(BUILD)/$(TILE)/final.odb $(BUILD)/$(CHIP)/final.odb
	for level in $(TILE) $(CHIP); do \
	  LEVEL_CFG=flow/$$level.cfg.tcl BUILD_DIR=$(BUILD)/$$level DATABASE=$(BUILD)/$$level/final.odb \
	    MAP=doc/spare_map_$$level.rst THREADS=1 $(OPENROAD) scripts/spare_map.tcl; \
	done

# Scan shift through every chain of the final netlists
check-scan: $(BUILD)/$(TILE)/final.v
	python3 scripts/scan_shift.py tile $< --work $(OWN)/scan_shift/tile
check-scan-chip: $(BUILD)/$(CHIP)/final.v $(BUILD)/$(TILE)/final.v
	python3 scripts/scan_shift.py chip $< --tile-netlist $(BUILD)/$(TILE)/final.v --work $(OWN)/scan_shift/chip
check-scan-fault: $(BUILD)/$(TILE)/final.v
	@mkdir -p $(OWN)/scan_shift
	python3 tests/cases/scan_shift_bad.py $< $(OWN)/scan_shift/tile_bad.v
	! python3 scripts/scan_shift.py tile $(OWN)/scan_shift/tile_bad.v --work $(OWN)/scan_shift/tile_bad \
	  | tee $(OWN)/scan_shift/tile_bad.txt
	grep -q "scan_shift: chain 0 (scan_in to scan_out): pattern expected after" $(OWN)/scan_shift/tile_bad.txt
	@echo "scan_shift: the broken chain failed as it should"

# Four-state reset simulation of each level's RTL
check-four-state:
	python3 scripts/four_state.py tile --work $(OWN)/four_state/tile
	python3 scripts/four_state.py chip --work $(OWN)/four_state/chip
check-four-state-fault:
	@mkdir -p $(OWN)/four_state
	python3 tests/cases/four_state_bad.py rtl/tlt_channel.sv $(OWN)/four_state/tlt_channel_bad.sv "epoch_sum <= '0;"
	! python3 scripts/four_state.py tile --work $(OWN)/four_state/tile_bad \
	  --replace rtl/tlt_channel.sv=$(OWN)/four_state/tlt_channel_bad.sv | tee $(OWN)/four_state/tile_bad.txt
	grep -q "four_state: UNKNOWN prm_i" $(OWN)/four_state/tile_bad.txt
	python3 tests/cases/four_state_bad.py rtl/tlt_regs.sv $(OWN)/four_state/tlt_regs_bad.sv "fe_gain       <= 3'd0;"
	! python3 scripts/four_state.py chip --work $(OWN)/four_state/chip_bad \
	  --replace rtl/tlt_regs.sv=$(OWN)/four_state/tlt_regs_bad.sv | tee $(OWN)/four_state/chip_bad.txt
	grep -q "four_state: UNKNOWN fe_gain" $(OWN)/four_state/chip_bad.txt
	@echo "four_state: the registers left without a reset failed as they should"

# Clock insertion, skew and port register spread, flat over both levels at the chip, in both modes, with the shift
# mode's scan links between clock trees
SKEW_JOBS ?= 3
check-skew: $(BUILD)/$(TILE)/final.v $(TILE_SPEFS)
	python3 scripts/clock_skew.py tile $(TILE_TIMING_INPUTS) --work $(OWN)/clock_skew/tile --jobs $(SKEW_JOBS)
check-skew-chip: $(BUILD)/$(CHIP)/final.v $(CHIP_SPEFS) $(BUILD)/$(TILE)/final.v $(TILE_SPEFS)
	python3 scripts/clock_skew.py chip $(CHIP_TIMING_INPUTS) --work $(OWN)/clock_skew/chip --jobs $(SKEW_JOBS)
check-skew-fault: $(BUILD)/$(TILE)/final.v $(TILE_SPEFS)
	@mkdir -p $(OWN)/clock_skew
	python3 tests/cases/clock_skew_bad.py $< $(OWN)/clock_skew/tile_bad.v "dump_out[24]"
	! python3 scripts/clock_skew.py tile --tile-netlist $(OWN)/clock_skew/tile_bad.v \
	  --tile-spef '$(BUILD)/$(TILE)/final_{corner}.spef' --work $(OWN)/clock_skew/tile_bad --jobs $(SKEW_JOBS) \
	  | tee $(OWN)/clock_skew/tile_bad.txt
	grep -q "over the limit: slow clk port register spread" $(OWN)/clock_skew/tile_bad.txt
	@echo "clock_skew: the late port register failed as it should"

# Take the shift delay off both test multiplexers' clk inputs, and then also bypass the lockup latches
check-skew-shift-fault: $(BUILD)/$(CHIP)/final.v $(CHIP_SPEFS) $(BUILD)/$(TILE)/final.v $(TILE_SPEFS)
	@mkdir -p $(OWN)/clock_skew
	python3 tests/cases/shift_clock_bad.py $< $(OWN)/clock_skew/chip_bad.v
	! python3 scripts/clock_skew.py chip $(TILE_TIMING_INPUTS) --chip-netlist $(OWN)/clock_skew/chip_bad.v \
	  --chip-spef '$(BUILD)/$(CHIP)/final_{corner}.spef' --work $(OWN)/clock_skew/chip_bad --jobs $(SKEW_JOBS) \
	  | tee $(OWN)/clock_skew/chip_bad.txt
	grep -q "over the limit: shift slow clk skew" $(OWN)/clock_skew/chip_bad.txt
	python3 tests/cases/shift_clock_bad.py $< $(OWN)/clock_skew/chip_unlatched.v --bypass-latches
	! python3 scripts/clock_skew.py chip $(TILE_TIMING_INPUTS) --chip-netlist $(OWN)/clock_skew/chip_unlatched.v \
	  --chip-spef '$(BUILD)/$(CHIP)/final_{corner}.spef' --work $(OWN)/clock_skew/chip_unlatched --jobs $(SKEW_JOBS) \
	  | tee $(OWN)/clock_skew/chip_unlatched.txt
	grep -q "negative hold without a lockup latch: " $(OWN)/clock_skew/chip_unlatched.txt
	@echo "clock_skew: the early multiplexed trees and the unlatched crossings failed as they should"

# Flat setup and hold in every mode and corner
check-flat-timing: $(BUILD)/$(TILE)/final.v $(TILE_SPEFS) $(BUILD)/$(TILE)/final.def
	python3 scripts/flat_timing.py tile $(TILE_TIMING_INPUTS) --tile-def $(BUILD)/$(TILE)/final.def \
	  --work $(OWN)/flat_timing/tile
check-flat-timing-chip: $(BUILD)/$(CHIP)/final.v $(CHIP_SPEFS) $(BUILD)/$(CHIP)/final.def \
  $(BUILD)/$(TILE)/final.v $(TILE_SPEFS) $(BUILD)/$(TILE)/final.def
	python3 scripts/flat_timing.py chip $(CHIP_TIMING_INPUTS) --tile-def $(BUILD)/$(TILE)/final.def \
	  --chip-def $(BUILD)/$(CHIP)/final.def --work $(OWN)/flat_timing/chip
check-flat-timing-fault: $(BUILD)/$(TILE)/final.v $(TILE_SPEFS) $(BUILD)/$(TILE)/final.def
	@mkdir -p $(OWN)/flat_timing
	python3 tests/cases/clock_skew_bad.py $< $(OWN)/flat_timing/tile_bad.v "dump_out[24]"
	! python3 scripts/flat_timing.py tile --tile-netlist $(OWN)/flat_timing/tile_bad.v \
	  --tile-spef '$(BUILD)/$(TILE)/final_{corner}.spef' --tile-def $(BUILD)/$(TILE)/final.def \
	  --work $(OWN)/flat_timing/tile_bad | tee $(OWN)/flat_timing/tile_bad.txt
	grep -q "flat_timing: negative slack: func slow hold" $(OWN)/flat_timing/tile_bad.txt
	@echo "flat_timing: the late capture register failed as it should"

# Leave one routed net of the tile out of its parasitics, and expect the check to name it
check-flat-timing-spef-fault: $(BUILD)/$(TILE)/final.v $(TILE_SPEFS) $(BUILD)/$(TILE)/final.def
	@mkdir -p $(OWN)/flat_timing/spef_bad
	for corner in $(CORNERS); do \
	  python3 tests/cases/flat_timing_spef_bad.py $(BUILD)/$(TILE)/final_$$corner.spef \
	    $(OWN)/flat_timing/spef_bad/final_$$corner.spef "accumulator[110]"; \
	done
	! python3 scripts/flat_timing.py tile --tile-netlist $< --tile-spef '$(OWN)/flat_timing/spef_bad/final_{corner}.spef' \
	  --tile-def $(BUILD)/$(TILE)/final.def --work $(OWN)/flat_timing/spef_bad | tee $(OWN)/flat_timing/spef_bad.txt
	grep -qF "flat_timing: no parasitics: func slow: routed net accumulator[110] of tlt_channel has no parasitics" \
	  $(OWN)/flat_timing/spef_bad.txt
	@echo "flat_timing: the net left out of the parasitics failed as it should"

# DC current density of the supply grid, from sign-off's currents
check-current: $(BUILD)/signoff/$(TILE)/ir/VDD.current.csv $(BUILD)/signoff/$(TILE)/ir/VSS.current.csv \
  $(BUILD)/signoff/$(TILE)/layout/final.def
	@mkdir -p $(OWN)/current_density
	python3 scripts/current_density.py --tech-lef $(TECH_LEF) --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  --def $(BUILD)/signoff/$(TILE)/layout/final.def --ir $(BUILD)/signoff/$(TILE)/ir | tee $(OWN)/current_density/tile.txt
check-current-chip: $(BUILD)/signoff/$(CHIP)/ir/VDD.current.csv $(BUILD)/signoff/$(CHIP)/ir/VSS.current.csv \
  $(BUILD)/signoff/$(CHIP)/layout/final.def
	@mkdir -p $(OWN)/current_density
	python3 scripts/current_density.py --tech-lef $(TECH_LEF) --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  --lef $(PLATFORM_LEF)/sg13g2_io.lef --lef $(PLATFORM_LEF)/bondpad_70x70.lef \
	  --lef $(SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef --lef $(SRAM_LEF)/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  --lef $(ABSTRACT)/$(TILE).lef --def $(BUILD)/signoff/$(CHIP)/layout/final.def --ir $(BUILD)/signoff/$(CHIP)/ir \
	  | tee $(OWN)/current_density/chip.txt
check-current-fault: $(BUILD)/signoff/$(TILE)/ir/VDD.current.csv $(BUILD)/signoff/$(TILE)/layout/final.def
	python3 tests/cases/current_density_bad.py $(BUILD)/signoff/$(TILE)/ir $(OWN)/current_density/ir_bad
	! python3 scripts/current_density.py --tech-lef $(TECH_LEF) --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  --def $(BUILD)/signoff/$(TILE)/layout/final.def --ir $(OWN)/current_density/ir_bad | tee $(OWN)/current_density/ir_bad.txt
	grep -q "layers over their DC current limit" $(OWN)/current_density/ir_bad.txt
	python3 tests/cases/current_density_unmatched.py $(BUILD)/signoff/$(TILE)/ir $(OWN)/current_density/ir_unmatched
	! python3 scripts/current_density.py --tech-lef $(TECH_LEF) --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  --def $(BUILD)/signoff/$(TILE)/layout/final.def --ir $(OWN)/current_density/ir_unmatched \
	  | tee $(OWN)/current_density/ir_unmatched.txt
	grep -q "segments of VDD match no metal or via of the DEF (Metal1 1, Via1 1)" $(OWN)/current_density/ir_unmatched.txt
	python3 tests/cases/current_density_no_cut.py $(BUILD)/signoff/$(TILE)/layout/final.def $(OWN)/current_density/no_cut
	! python3 scripts/current_density.py --tech-lef $(TECH_LEF) --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  --def $(OWN)/current_density/no_cut/no_cutsize.def --ir $(BUILD)/signoff/$(TILE)/ir | tee $(OWN)/current_density/no_cutsize.txt
	grep -q "has no CUTSIZE" $(OWN)/current_density/no_cutsize.txt
	! python3 scripts/current_density.py --tech-lef $(TECH_LEF) --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	  --def $(OWN)/current_density/no_cut/zero_cut.def --ir $(BUILD)/signoff/$(TILE)/ir | tee $(OWN)/current_density/zero_cut.txt
	grep -q "has a cut without a size" $(OWN)/current_density/zero_cut.txt
	@echo "current_density: the tenfold currents, the moved segments and the vias without cut sizes failed as they should"

# Flow timing of the final chip in every mode and corner beside sign-off's, and a sign-off report 10 ps away from it
.PHONY: flow-against-signoff flow-against-signoff-fault
FLOW_AGAINST_SIGNOFF := python3 scripts/flow_against_signoff.py --database $(BUILD)/$(CHIP)/final.odb \
  --spef '$(BUILD)/$(CHIP)/final_{corner}.spef' --build $(BUILD)/$(CHIP) --tile-lib-pattern $(ABSTRACT)/$(TILE)_CORNER.lib
flow-against-signoff: $(BUILD)/signoff/$(CHIP)/report.json $(BUILD)/$(CHIP)/final.odb $(CHIP_SPEFS)
	@mkdir -p $(OWN)
	$(FLOW_AGAINST_SIGNOFF) --signoff $< --summary $(BUILD)/$(CHIP)/reports/final_summary.txt \
	  --work $(OWN)/flow_against_signoff | tee $(OWN)/flow_against_signoff.txt
flow-against-signoff-fault: $(BUILD)/signoff/$(CHIP)/report.json $(BUILD)/$(CHIP)/final.odb $(CHIP_SPEFS)
	python3 tests/cases/flow_signoff_bad.py $< $(OWN)/flow_against_signoff_bad/report.json
	! $(FLOW_AGAINST_SIGNOFF) --signoff $(OWN)/flow_against_signoff_bad/report.json \
	  --work $(OWN)/flow_against_signoff_bad | tee $(OWN)/flow_against_signoff_bad.txt
	grep -q "slacks differ by more than 5 ps: .*shift fast hold" $(OWN)/flow_against_signoff_bad.txt
	@echo "flow_against_signoff: the altered sign-off report failed as it should"

# Utilization as the top counts it
UTILIZATION_STAGE ?= final
UTILIZATION := timeout 600 $(OPENROAD) scripts/utilization.tcl
check-utilization: $(BUILD)/$(TILE)/final.odb
	LEVEL_CFG=flow/$(TILE).cfg.tcl DATABASE=$< $(UTILIZATION)
check-utilization-chip: $(BUILD)/$(CHIP)/$(UTILIZATION_STAGE).odb
	LEVEL_CFG=flow/$(CHIP).cfg.tcl DATABASE=$< $(UTILIZATION)
check-utilization-fault: $(BUILD)/$(TILE)/final.odb
	@mkdir -p $(OWN)/utilization
	DATABASE=$< BAD_DATABASE=$(OWN)/utilization/tile_bad.odb $(OPENROAD) tests/cases/utilization_bad.tcl
	! LEVEL_CFG=flow/$(TILE).cfg.tcl DATABASE=$(OWN)/utilization/tile_bad.odb $(UTILIZATION) \
	  | tee $(OWN)/utilization/tile_bad.txt
	grep -q "utilization: FAIL" $(OWN)/utilization/tile_bad.txt
	@echo "utilization: the halved core failed as it should"

# Checks kept in their own files
include $(wildcard mk/*.mk)

# Slew at the top's register clock pins at each corner on the final chip, one session a corner; a reading for the
# 135 ps aim of review row T6, which sign-off's clocks check judges at the typical corner only against 150 ps
.PHONY: clock-pin-slew
clock-pin-slew: $(BUILD)/$(CHIP)/final.odb
	@mkdir -p $(OWN)
	@rm -f $(OWN)/clock_pin_slew.txt
	@for corner in $(CORNERS); do \
	  CORNER=$$corner $(CHIP_ENV) DATABASE=$(BUILD)/$(CHIP)/final.odb SPEF=$(BUILD)/$(CHIP)/final_$$corner.spef \
	    $(OPENROAD) scripts/clock_pin_slew.tcl 2>&1 | grep '^clock_pin_slew:' | tee -a $(OWN)/clock_pin_slew.txt; \
	  grep -q "^clock_pin_slew: $$corner corner" $(OWN)/clock_pin_slew.txt || exit 1; \
	done
