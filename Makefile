# mendipite-acq build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SUFFIXES:

BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -threads 4 -exit

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CELLS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Area and power recovery
# AREA_RECOVERY=1, the default since release 1.2, selects the area map with Booth
# multipliers, the setup margin at placement, shared tie cells, scan chains by clock
# leaf, a tile clock tree without dummy loads (runs a-place-b to a-place-j,
# t-place-b) and clock trees with buf_4 leaves and a buf_8 trunk at both levels.
# AREA_RECOVERY=0 gives release 1.1's stages; release 1.1 itself is built from its
# commit. The stages that read the switch carry it in their stamps.
AREA_RECOVERY ?= 1
area_recovery_setting := area_recovery=$(AREA_RECOVERY)

# Levels
acq_tile_DESIGN := designs/acq_tile.json
acq_tile_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
acq_tile_BLOCKS :=
acq_tile_PERIOD_PS := 8333
# With area recovery the tile is mapped for area, which with Booth multipliers takes
# about 9,000 cells off its placement (run a-place-e against a-route-13).
acq_tile_ABC_SCRIPT := $(if $(filter 1,$(AREA_RECOVERY)),flow/common/abc_area.script)
# The top is built on the routed tile's views. CI makes them from the placed tile.
acq_tile_VIEWS_FROM ?= 7_final
# Transition limit on every data input pin of the tile's views, which the top then
# meets (implementation plan, Tile port budgets). With 0.15 ns (trial t-route-22)
# every tile port group came within 0.052 ns of flat timing and check-views passed;
# the ECO now repairs the two sign-off misses that the trial left (a register output
# over its capacitance limit and scan_en's shift-mode hold from axi_aclk).
acq_tile_VIEW_MAX_SLEW_NS := 0.15
# Modes whose sessions write the views. In shift, rst_n reaches every register
# through the reset bypass, and flow/common/view_modes.py puts every arc that differs
# between the modes under a condition on scan_mode.
acq_tile_VIEW_MODES := func shift

mendipite_acq_DESIGN := design.json
mendipite_acq_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist
mendipite_acq_BLOCKS := acq_tile
mendipite_acq_PERIOD_PS := 8333

-include flow/acq_tile.mk
-include flow/mendipite_acq.mk
-include flow/checks.mk
-include flow/handoff.mk
-include flow/census.mk
-include flow/eco.mk

# ABC script of a level: the delay map, unless the level names its own
abc_script = $(or $($(1)_ABC_SCRIPT),flow/common/abc.script)

# RTL file list of a level, from its design description. A level's RTL includes its
# blocks' RTL, so synthesis knows their SRAMs too.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $($(1)_DESIGN))
sram_libs = $(foreach master,$(sort $($(1)_SRAMS) $(foreach block,$($(1)_BLOCKS),$($(block)_SRAMS))),$(KIT)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)
block_views = $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/$(block).lef $(foreach corner,slow typ fast,$(BUILD)/$(block)/$(block)_$(corner).lib))

# Content stamps
# A stage runs again when the content of its inputs changes, not their dates. Its
# stamp holds the hashes of its inputs and is rewritten only when they differ, so a
# touched but unchanged file rebuilds nothing. Use: $(call stamp,FILES,SETTINGS)
define stamp
@mkdir -p $(@D)/logs
@{ sha256sum $(1); echo "settings: $(2)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D)/$(@F): inputs changed"; fi
endef

# Environment of an OpenROAD stage
stage_env = LEVEL=$* BUILD_DIR=$(BUILD)/$* FLOW_SRAMS="$($*_SRAMS)" FLOW_BLOCKS="$($*_BLOCKS)" SDC=constraints/$*.func.sdc \
    AREA_RECOVERY=$(AREA_RECOVERY)
stage_log = $(BUILD)/$*/logs/$(basename $(@F)).log

FORCE:

# Synthesis
$(BUILD)/%/1_synth.stamp: $$($$*_DESIGN) FORCE
	$(call stamp,$($*_DESIGN) $(call design_files,$*) flow/synth.tcl $(call abc_script,$*),$($*_PERIOD_PS) $($*_BLOCKS) $(SLOW_CELLS) $(call sram_libs,$*) $(area_recovery_setting))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.stamp
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_LIBERTY=$(SLOW_CELLS) SYNTH_MACRO_LIBERTY="$(call sram_libs,$*)" \
	SYNTH_FILES="$(call design_files,$*)" SYNTH_BLACKBOXES="$($*_BLOCKS)" SYNTH_PERIOD_PS=$($*_PERIOD_PS) \
	SYNTH_ABC_SCRIPT=$(call abc_script,$*) AREA_RECOVERY=$(AREA_RECOVERY) $(YOSYS) -c flow/synth.tcl > $(stage_log) 2>&1 \
	|| { tail -20 $(stage_log); exit 1; }
	@grep -E "cells$$|Chip area" $(@D)/1_synth.stat

# Floorplan
$(BUILD)/%/2_floorplan.stamp: $(BUILD)/%/1_synth.v $$(foreach block,$$($$*_BLOCKS),$(BUILD)/$$(block)/views.done) FORCE
	$(call stamp,$< $(call block_views,$*) flow/$*/floorplan.tcl $(wildcard flow/$*/settings.tcl) flow/common/open.tcl flow/common/checks.tcl constraints/$*.func.sdc,$($*_SRAMS))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.stamp
	$(stage_env) $(OPENROAD) flow/$*/floorplan.tcl 2>&1 | tee $(stage_log)

# Power grid
$(BUILD)/%/3_pdn.stamp: $(BUILD)/%/2_floorplan.odb FORCE
	$(call stamp,$< flow/$*/pdn.tcl $(wildcard flow/$*/settings.tcl) flow/common/open.tcl flow/common/checks.tcl constraints/$*.func.sdc,)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/3_pdn.stamp
	$(stage_env) $(OPENROAD) flow/$*/pdn.tcl 2>&1 | tee $(stage_log)

# Placement
# Stages from placement on time the level's blocks by their Liberty views, which the
# databases do not hold, so the views join their stamps.
$(BUILD)/%/4_place.stamp: $(BUILD)/%/3_pdn.odb FORCE
	$(call stamp,$< $(call block_views,$*) $(@D)/1_synth.sync flow/$*/place.tcl $(wildcard flow/$*/settings.tcl) flow/common/open.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/ties.tcl flow/common/spares.tcl flow/common/layout_image.py constraints/$*.func.sdc,$(area_recovery_setting))

$(BUILD)/%/4_place.odb: $(BUILD)/%/4_place.stamp
	$(stage_env) $(OPENROAD) flow/$*/place.tcl 2>&1 | tee $(stage_log)

# Clock tree
$(BUILD)/%/5_cts.stamp: $(BUILD)/%/4_place.odb FORCE
	$(call stamp,$< $(@D)/1_synth.sync flow/$*/cts.tcl $(wildcard flow/$*/clock_*.tcl) flow/common/clock_tree.tcl $(wildcard flow/$*/settings.tcl) flow/common/open.tcl flow/common/checks.tcl flow/common/timing.tcl flow/common/scan.tcl constraints/$*.func.sdc,$(area_recovery_setting))

$(BUILD)/%/5_cts.odb: $(BUILD)/%/5_cts.stamp
	$(stage_env) $(OPENROAD) flow/$*/cts.tcl 2>&1 | tee $(stage_log)

# Routing
$(BUILD)/%/6_route.stamp: $(BUILD)/%/5_cts.odb FORCE
	$(call stamp,$< $(call block_views,$*) flow/$*/route.tcl $(wildcard flow/$*/settings.tcl) flow/common/open.tcl flow/common/checks.tcl flow/common/timing.tcl constraints/$*.func.sdc,)

$(BUILD)/%/6_route.odb: $(BUILD)/%/6_route.stamp
	$(stage_env) $(OPENROAD) flow/$*/route.tcl 2>&1 | tee $(stage_log)

# Fill, final database and GDS
$(BUILD)/%/7_final.stamp: $(BUILD)/%/6_route.odb FORCE
	$(call stamp,$< flow/$*/finish.tcl $(wildcard flow/$*/settings.tcl) flow/common/open.tcl flow/common/checks.tcl flow/common/timing.tcl flow/common/stream_gds.py flow/common/layout_image.py constraints/$*.func.sdc,$($*_SRAMS))

$(BUILD)/%/7_final.odb: $(BUILD)/%/7_final.stamp
	$(stage_env) $(OPENROAD) flow/$*/finish.tcl 2>&1 | tee $(stage_log)

$(BUILD)/%.gds: $(BUILD)/$$(*F)/7_final.odb ;

# Abstract and timing views, each Liberty file from a session of its own
$(BUILD)/%/views.sdc: constraints/%.func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(BUILD)/%/5_views.stamp: $(BUILD)/$$*/$$($$*_VIEWS_FROM).odb $(BUILD)/%/views.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^) $(wildcard $(BUILD)/$*/$($*_VIEWS_FROM).spef) flow/common/views.tcl flow/common/pin_antennas.py flow/common/view_derate.tcl flow/common/view_derate.py flow/common/view_modes.py flow/common/view_slew.py flow/common/parasitics.tcl flow/common/open.tcl,$($*_VIEW_MAX_SLEW_NS) $($*_VIEW_MODES))

# The abstract's signal pins get their antenna figures from the same database. A
# routed level's Liberty views also get the on-chip variation of their check arcs,
# a level with a shift mode gets the arcs of a session with scan_mode high, those
# that differ conditional on scan_mode, and a level with a transition limit gets it
# on every data input pin.
$(BUILD)/%/views.done: $(BUILD)/%/5_views.stamp
	$(stage_env) VIEW=lef VIEW_SOURCE=$($*_VIEWS_FROM) $(OPENROAD) flow/common/views.tcl \
	    > $(BUILD)/$*/logs/5_views_lef.log 2>&1 || { tail -20 $(BUILD)/$*/logs/5_views_lef.log; exit 1; }
	$(OPENROAD) -python flow/common/pin_antennas.py $(BUILD)/$*/$($*_VIEWS_FROM).odb $(BUILD)/$*/$*_pins.lef $(BUILD)/$*/$*.lef \
	    > $(BUILD)/$*/logs/5_views_antennas.log 2>&1 || { tail -20 $(BUILD)/$*/logs/5_views_antennas.log; exit 1; }
	@grep "^pin antennas:" $(BUILD)/$*/logs/5_views_antennas.log
	for view in slow typ fast; do \
	    for mode in $(or $($*_VIEW_MODES),func); do \
	        name=$$view$$([ $$mode = shift ] && echo _shift || true); \
	        $(stage_env) VIEW=$$view VIEW_MODE=$$mode VIEW_SOURCE=$($*_VIEWS_FROM) $(OPENROAD) flow/common/views.tcl \
	            > $(BUILD)/$*/logs/5_views_$$name.log 2>&1 || { tail -20 $(BUILD)/$*/logs/5_views_$$name.log; exit 1; }; \
	        if [ -f $(BUILD)/$*/views_$$view.spef ]; then \
	            $(stage_env) VIEW=$$view VIEW_MODE=$$mode DERATE_DB=$(BUILD)/$*/$($*_VIEWS_FROM).odb DERATE_SPEF=$(BUILD)/$*/views_$$view.spef \
	                DERATE_OUT=$(BUILD)/$*/$*_$$name.derate $(OPENROAD) flow/common/view_derate.tcl \
	                > $(BUILD)/$*/logs/5_views_$${name}_derate.log 2>&1 || { tail -20 $(BUILD)/$*/logs/5_views_$${name}_derate.log; exit 1; }; \
	            python3 flow/common/view_derate.py $(BUILD)/$*/$*_$$name.lib $(BUILD)/$*/$*_$$name.derate; \
	        fi; \
	    done; \
	    if [ -n "$(filter shift,$($*_VIEW_MODES))" ]; then \
	        python3 flow/common/view_modes.py $(BUILD)/$*/$*_$$view.lib $(BUILD)/$*/$*_$${view}_shift.lib scan_mode; \
	    fi; \
	    if [ -n "$($*_VIEW_MAX_SLEW_NS)" ]; then \
	        python3 flow/common/view_slew.py $(BUILD)/$*/$*_$$view.lib $($*_VIEW_MAX_SLEW_NS); \
	    fi; \
	done
	touch $@

# Stage targets
synth-%: $(BUILD)/%/1_synth.v ;
floorplan-%: $(BUILD)/%/2_floorplan.odb ;
pdn-%: $(BUILD)/%/3_pdn.odb ;
place-%: $(BUILD)/%/4_place.odb ;
cts-%: $(BUILD)/%/5_cts.odb ;
route-%: $(BUILD)/%/6_route.odb ;
finish-%: $(BUILD)/%/7_final.odb ;
views-%: $(BUILD)/%/views.done ;

# IR drop feed points of the tile, written into its sign-off configuration
power-sources-acq_tile: $(BUILD)/acq_tile/7_final.odb
	LEVEL=acq_tile BUILD_DIR=$(BUILD)/acq_tile FLOW_SRAMS="$(acq_tile_SRAMS)" FLOW_BLOCKS= \
	SDC=constraints/acq_tile.func.sdc $(OPENROAD) flow/acq_tile/power_sources.tcl

# Clock arrivals at a level's registers, one corner a session (implementation plan,
# Clock trees), into the level's reports
clock-report-%: $(BUILD)/%/7_final.odb
	for corner in slow typ fast; do \
	    $(stage_env) CLOCK_CORNER=$$corner $(OPENROAD) flow/common/clock_report.tcl \
	        > $(BUILD)/$*/logs/clock_report_$$corner.log 2>&1 || { tail -20 $(BUILD)/$*/logs/clock_report_$$corner.log; exit 1; }; \
	done

# Floorplan and scan targets of a placed level
check-floorplan-%: $(BUILD)/%/4_place.odb
	$(stage_env) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/$*/logs/check_floorplan.log

# CI: the partition through placement, checked in both modes
ci-flow: $(BUILD)/acq_tile/4_place.odb
	for mode in func shift; do \
	    LEVEL=acq_tile BUILD_DIR=$(BUILD)/acq_tile FLOW_SRAMS="$(acq_tile_SRAMS)" FLOW_BLOCKS= \
	    SDC=constraints/acq_tile.$$mode.sdc CHECK_DB=$< $(OPENROAD) flow/common/ci_checks.tcl \
	        2>&1 | tee $(BUILD)/acq_tile/logs/ci_checks_$$mode.log; \
	done
	$(MAKE) check-floorplan-acq_tile

# Sign-off's early run on a placed level, once its configuration exists
early-%: $(BUILD)/%/4_place.odb
	signoff run signoff/$*.toml --early $<

.PHONY: FORCE ci-flow power-sources-acq_tile
.SECONDARY:

# Landing checks, as CI runs them
ci:
	bash flow/ci.sh

# Both levels to GDS, the hand-off views, sign-off at each and the own checks.
# SIGNOFF_ARGS=--record is passed to each signoff run.
signoff:
	BUILD=$(BUILD) bash flow/signoff.sh $(SIGNOFF_ARGS)

# The release bars at both levels, after a recorded make signoff
release:
	BUILD=$(BUILD) bash flow/release.sh

.PHONY: ci signoff release
