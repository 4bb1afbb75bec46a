# Hand-off views
.PHONY: handoff handoff-pad-list-fault
HANDOFF := $(BUILD)/handoff
MODES := func shift
HANDOFF_ENV = THREADS=4 LEVEL_CFG=flow/$(1).cfg.tcl BUILD_DIR=$(BUILD)/$(1) HANDOFF_DIR=$(HANDOFF) \
  TILE_LEF=$(HANDOFF)/$(TILE).lef TILE_LIB_PATTERN=$(HANDOFF)/$(TILE)_CORNER.lib
HANDOFF_TILE_LIBS := $(foreach corner,$(CORNERS),$(HANDOFF)/$(TILE)_$(corner).lib)
HANDOFF_VIEWS := $(foreach level,$(TILE) $(CHIP), \
  $(HANDOFF)/$(level).gds $(HANDOFF)/$(level).lef $(HANDOFF)/$(level).v $(HANDOFF)/$(level).pg.v \
  $(foreach corner,$(CORNERS),$(HANDOFF)/$(level)_$(corner).lib $(HANDOFF)/$(level)_$(corner).spef) \
  $(foreach mode,$(MODES),$(HANDOFF)/$(level).$(mode).sdc)) \
  $(HANDOFF)/$(CHIP)_pads.csv
HANDOFF_REPORTS := $(HANDOFF)/reports/$(TILE).txt $(HANDOFF)/reports/$(CHIP).txt

handoff: $(HANDOFF)/manifest.sha256 $(HANDOFF_REPORTS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF), listed in manifest.sha256"

# Read every view back as an integrator would, each mode's constraints on its level's netlist, then list them all
$(HANDOFF)/manifest.sha256: $(HANDOFF_VIEWS) flow/handoff_check.tcl
	$(call run,check_views,$(call HANDOFF_ENV,$(CHIP)) CHECK=views $(OPENROAD) flow/handoff_check.tcl)
	@for level in $(TILE) $(CHIP); do for mode in $(MODES); do \
	  echo "== handoff check_$${level}_$$mode"; \
	  $(call HANDOFF_ENV,$$level) CHECK=$$mode $(OPENROAD) flow/handoff_check.tcl \
	    > $(HANDOFF)/logs/check_$${level}_$$mode.log 2>&1 || { tail -n 30 $(HANDOFF)/logs/check_$${level}_$$mode.log; exit 1; }; \
	done; done
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)) > $(@F)

# GDS of both levels, the chip's with its seal ring and fill
$(HANDOFF)/%.gds: $(BUILD)/%/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Abstract and netlists, one session a level. The netlist written here must equal the flow's final.v.
$(HANDOFF)/%.lef $(HANDOFF)/%.v $(HANDOFF)/%.pg.v: $(BUILD)/%/final.odb $(BUILD)/%/final.v flow/handoff_abstract.tcl \
    $$(call COMMON,$$*) flow/open.tcl
	$(call run,abstract_$*,$(call HANDOFF_ENV,$*) $(OPENROAD) flow/handoff_abstract.tcl)
	@cmp -s $(HANDOFF)/$*.v $(BUILD)/$*/final.v || { echo "handoff: $(BUILD)/$*/final.odb and final.v differ"; exit 1; }

# Timing views, one session a corner; the chip's reads the tile's view of the same corner
$(HANDOFF)/$(TILE)_%.lib: $(BUILD)/$(TILE)/final.odb $(BUILD)/$(TILE)/final_%.spef flow/handoff_timing.tcl \
    $(call SESSION,$(TILE))
	$(call run,timing_$(TILE)_$*,$(call HANDOFF_ENV,$(TILE)) CORNER=$* VIEW=$@ $(OPENROAD) flow/handoff_timing.tcl)
$(HANDOFF)/$(CHIP)_%.lib: $(BUILD)/$(CHIP)/final.odb $(BUILD)/$(CHIP)/final_%.spef $(HANDOFF)/$(TILE)_%.lib \
    flow/handoff_timing.tcl $(call SESSION,$(CHIP))
	$(call run,timing_$(CHIP)_$*,$(call HANDOFF_ENV,$(CHIP)) SIGNOFF_MODE=func CORNER=$* VIEW=$@ \
	  $(OPENROAD) flow/handoff_timing.tcl)

# Parasitics at every corner that sign-off times
$(HANDOFF)/$(TILE)_%.spef: $(BUILD)/$(TILE)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/$(CHIP)_%.spef: $(BUILD)/$(CHIP)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# Constraints of each mode, resolved as sign-off reads them
$(HANDOFF)/$(TILE).%.sdc: $(BUILD)/$(TILE)/final.odb $(TILE_SPEFS) constraints/$(TILE).%.sdc flow/handoff_sdc.tcl \
    $(call SESSION,$(TILE))
	$(call run,sdc_$(TILE)_$*,$(call HANDOFF_ENV,$(TILE)) SIGNOFF_MODE=$* SDC=$@ $(OPENROAD) flow/handoff_sdc.tcl)
$(HANDOFF)/$(CHIP).%.sdc: $(BUILD)/$(CHIP)/final.odb $(CHIP_SPEFS) $(HANDOFF_TILE_LIBS) constraints/$(CHIP).%.sdc \
    flow/handoff_sdc.tcl $(call SESSION,$(CHIP))
	$(call run,sdc_$(CHIP)_$*,$(call HANDOFF_ENV,$(CHIP)) SIGNOFF_MODE=$* SDC=$@ $(OPENROAD) flow/handoff_sdc.tcl)

# Pad list from the chip's database, held to the Interface page's pad tables
$(HANDOFF)/$(CHIP)_pads.csv: $(BUILD)/$(CHIP)/final.odb scripts/pad_list.tcl doc/interface.rst
	$(call run,pad_list,DATABASE=$< PAD_LIST=$@ INTERFACE=doc/interface.rst $(OPENROAD) scripts/pad_list.tcl)
	@grep "^pad_list: PASS" $(HANDOFF)/logs/pad_list.log

# Sign-off timing and IR drop reports, taken again on every run and only from a sign-off of these databases
$(HANDOFF)/reports/%.txt: $(BUILD)/%/final.odb $(BUILD)/%/final.gds flow/handoff_reports.tcl signoff/%.toml FORCE
	@mkdir -p $(@D)
	LEVEL=$* BUILD_DIR=$(BUILD)/$* SIGNOFF_DIR=$(BUILD)/signoff/$* OUT=$(HANDOFF)/reports/$* CORNERS="$(CORNERS)" \
	  tclsh flow/handoff_reports.tcl | tee $@

# Swap two ADC pads and weaken the dac_clk pad, and expect the pad list to name all three
handoff-pad-list-fault: $(BUILD)/$(CHIP)/final.odb
	@mkdir -p $(HANDOFF)/fault
	DATABASE=$< BAD_DATABASE=$(HANDOFF)/fault/pad_list_bad.odb $(OPENROAD) tests/cases/pad_list_bad.tcl
	! DATABASE=$(HANDOFF)/fault/pad_list_bad.odb PAD_LIST=$(HANDOFF)/fault/pad_list_bad.csv INTERFACE=doc/interface.rst \
	  $(OPENROAD) scripts/pad_list.tcl | tee $(HANDOFF)/fault/pad_list_bad.txt
	grep -qF "W1 is adc_i[1], in" $(HANDOFF)/fault/pad_list_bad.txt
	grep -qF "W2 is adc_i[0], in" $(HANDOFF)/fault/pad_list_bad.txt
	grep -qF "E9 is dac_clk, out, sg13g2_IOPadOut4mA" $(HANDOFF)/fault/pad_list_bad.txt
	@echo "pad_list: the swapped ADC pads and the weak dac_clk pad failed as they should"
