# Functional ECO on the routed top, included by the Makefile
#
# The patch in eco/ is applied to a copy of the RTL and bench, and the copy is
# synthesized as the top is. flow/eco/changed.py proves which registers' next state
# differs from the start's, flow/eco/patch.py copies their fan-in cones into the
# routed top, and three rounds of flow/eco/round.tcl repair, place and route the
# patch alone. The finish stage is the top's own.

ECO_PATCH := eco/lockstep.patch
ECO_PREFIX := eco_lockstep
eco_source := $(BUILD)/eco
eco_dir := $(BUILD)/mendipite_acq_eco
eco_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(eco_source)/design.json)
lockstep_env = LEVEL=mendipite_acq BUILD_DIR=$(eco_dir) FLOW_SRAMS="$(mendipite_acq_SRAMS)" FLOW_BLOCKS="$(mendipite_acq_BLOCKS)" \
    SDC=constraints/mendipite_acq.func.sdc
eco_liberty = $(SLOW_CELLS) $(call sram_libs,mendipite_acq) $(BUILD)/acq_tile/acq_tile_slow.lib

# Patched copy of the RTL and bench
$(eco_source)/design.stamp: FORCE
	$(call stamp,$(ECO_PATCH) design.json $(call design_files,mendipite_acq) $(wildcard tb/*.sv tb/*.svh) flow/eco/source.py,)

$(eco_source)/design.json: $(eco_source)/design.stamp
	python3 flow/eco/source.py --patch $(ECO_PATCH) --out $(eco_source)

eco-source: $(eco_source)/design.json ;

# Synthesis of the copy, with the top's own script and settings
$(eco_dir)/1_synth.stamp: $(eco_source)/design.json FORCE
	$(call stamp,$< $(eco_files) flow/synth.tcl $(call abc_script,mendipite_acq),$(mendipite_acq_PERIOD_PS) $(mendipite_acq_BLOCKS) $(SLOW_CELLS) $(call sram_libs,mendipite_acq) $(area_recovery_setting))

$(eco_dir)/1_synth.v: $(eco_dir)/1_synth.stamp
	SYNTH_TOP=mendipite_acq SYNTH_OUT=$(@D) SYNTH_LIBERTY=$(SLOW_CELLS) SYNTH_MACRO_LIBERTY="$(call sram_libs,mendipite_acq)" \
	SYNTH_FILES="$(eco_files)" SYNTH_BLACKBOXES="$(mendipite_acq_BLOCKS)" SYNTH_PERIOD_PS=$(mendipite_acq_PERIOD_PS) \
	SYNTH_ABC_SCRIPT=$(call abc_script,mendipite_acq) AREA_RECOVERY=$(AREA_RECOVERY) $(YOSYS) -c flow/synth.tcl \
	    > $(eco_dir)/logs/1_synth.log 2>&1 || { tail -20 $(eco_dir)/logs/1_synth.log; exit 1; }
	@grep -E "cells$$|Chip area" $(@D)/1_synth.stat

# Registers whose next state changed, proved one clock step deep against the start's
# synthesized netlist
$(eco_dir)/changed.stamp: $(eco_dir)/1_synth.v $(top_dir)/1_synth.v $(acq_tile_VIEWS) FORCE
	$(call stamp,$(eco_dir)/1_synth.v $(top_dir)/1_synth.v $(BUILD)/acq_tile/acq_tile_slow.lib flow/eco/changed.py flow/eco/netlist.py tests/fixtures/sg13g2_slgcp_1.v,)

$(eco_dir)/changed.txt: $(eco_dir)/changed.stamp
	python3 flow/eco/changed.py --start $(top_dir)/1_synth.v --new $(eco_dir)/1_synth.v --top mendipite_acq \
	    --cells $(SLOW_CELLS) --macros $(call sram_libs,mendipite_acq) $(BUILD)/acq_tile/acq_tile_slow.lib \
	    --clock-gate tests/fixtures/sg13g2_slgcp_1.v --out $@

# The netlist patch on the start, release 1.2's routed top
$(eco_dir)/6_patch.stamp: $(eco_dir)/changed.txt $(top_dir)/7_final.odb FORCE
	$(call stamp,$(eco_dir)/changed.txt $(eco_dir)/changed.equal $(eco_dir)/1_synth.v $(top_dir)/7_final.odb $(top_dir)/reports/scan_chains.txt flow/eco/patch.py flow/eco/netlist.py,$(ECO_PREFIX))

$(eco_dir)/6_patch.odb: $(eco_dir)/6_patch.stamp
	ECO_START=$(top_dir)/7_final.odb ECO_SYNTH=$(eco_dir)/1_synth.v ECO_CHANGED=$(eco_dir)/changed.txt \
	ECO_EQUAL=$(eco_dir)/changed.equal ECO_LIBERTY="$(eco_liberty)" ECO_CHAINS=$(top_dir)/reports/scan_chains.txt \
	ECO_OUT=$(eco_dir)/6_patch ECO_PREFIX=$(ECO_PREFIX) $(OPENROAD) -python flow/eco/patch.py 2>&1 | tee $(eco_dir)/logs/6_patch.log
	@mkdir -p $(eco_dir)/reports
	cp $(eco_dir)/6_patch_chains.txt $(eco_dir)/reports/scan_chains.txt

# Rounds of repair, legalization and routing of the patch: the first, on global
# routes, repairs slew, capacitance and fanout only, and the later ones timing too,
# each on its input's extraction
eco_round_inputs := $(acq_tile_VIEWS) flow/eco/round.tcl flow/common/extract.tcl flow/common/parasitics.tcl flow/mendipite_acq/settings.tcl \
    flow/common/open.tcl flow/common/checks.tcl flow/common/timing.tcl constraints/mendipite_acq.func.sdc

$(eco_dir)/6_eco1.stamp: $(eco_dir)/6_patch.odb FORCE
	$(call stamp,$< $(eco_dir)/6_patch_cells.txt $(eco_dir)/6_patch_nets.txt $(eco_dir)/6_patch_swept.txt $(eco_round_inputs),)

$(eco_dir)/6_eco1.odb: $(eco_dir)/6_eco1.stamp
	$(lockstep_env) ECO_IN=6_patch ECO_OUT=6_eco1 ECO_CELLS=$(eco_dir)/6_patch_cells.txt ECO_NETS=$(eco_dir)/6_patch_nets.txt ECO_SWEPT=$(eco_dir)/6_patch_swept.txt \
	    $(OPENROAD) flow/eco/round.tcl 2>&1 | tee $(eco_dir)/logs/6_eco1.log

# One round on the extraction of the one before: $(1) input stage, $(2) output stage
define eco_patch_round
$(eco_dir)/$(2).stamp: $(eco_dir)/$(1).odb FORCE
	$$(call stamp,$$< $(eco_dir)/$(1)_cells.txt $(eco_dir)/$(1)_nets.txt $$(eco_round_inputs),)

$(eco_dir)/$(2).odb: $(eco_dir)/$(2).stamp
	$$(lockstep_env) EXTRACT_DB=$(eco_dir)/$(1).odb EXTRACT_SPEF=$(eco_dir)/$(1).spef $$(OPENROAD) flow/common/extract.tcl \
	    > $(eco_dir)/logs/$(1)_extract.log 2>&1 || { tail -20 $(eco_dir)/logs/$(1)_extract.log; exit 1; }
	$$(lockstep_env) ECO_IN=$(1) ECO_OUT=$(2) ECO_SPEF=$(eco_dir)/$(1).spef ECO_CELLS=$(eco_dir)/$(1)_cells.txt \
	    ECO_NETS=$(eco_dir)/$(1)_nets.txt $$(OPENROAD) flow/eco/round.tcl 2>&1 | tee $(eco_dir)/logs/$(2).log
endef
$(eval $(call eco_patch_round,6_eco1,6_eco2))
$(eval $(call eco_patch_round,6_eco2,6_eco))

# Finish, with the top's own script, and the picture with the patch's cells marked
$(eco_dir)/7_final.stamp: $(eco_dir)/6_eco.odb $(BUILD)/acq_tile/acq_tile.gds FORCE
	$(call stamp,$< $(BUILD)/acq_tile/acq_tile.gds $(BUILD)/acq_tile/acq_tile.lef flow/mendipite_acq/finish.tcl flow/mendipite_acq/settings.tcl flow/common/open.tcl flow/common/parasitics.tcl flow/common/checks.tcl flow/common/timing.tcl flow/common/stream_gds.py flow/common/layout_image.py flow/eco/image.py constraints/mendipite_acq.func.sdc,$(mendipite_acq_SRAMS))

$(eco_dir)/7_final.odb: $(eco_dir)/7_final.stamp
	$(lockstep_env) $(OPENROAD) flow/mendipite_acq/finish.tcl 2>&1 | tee $(eco_dir)/logs/7_final.log
	$(lockstep_env) ECO_CELLS=$(eco_dir)/6_eco_cells.txt $(OPENROAD) flow/eco/image.tcl > $(eco_dir)/logs/7_final_image.log 2>&1 \
	    || { tail -20 $(eco_dir)/logs/7_final_image.log; exit 1; }

$(eco_dir)/mendipite_acq.gds: $(eco_dir)/7_final.odb ;

eco: $(eco_dir)/7_final.odb ;

.PHONY: eco-source eco
