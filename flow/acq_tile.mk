# acq_tile stages beyond the Makefile's stage rules, included by the Makefile
#
# ECO on the routed database: two rounds of timing and electrical repair with the
# layout's extracted parasitics at sign-off's corner capacitance, each on its input's
# own extraction. The routing stage repairs on global-route estimates with 0.3 ns of
# setup in hand; on the extraction with the kit's Liberty, a-route-8 then missed
# setup by 0.089 ns at the slow corner behind one buf_1 driving 0.21 pF. One round
# times the hold cells that it adds without their wires: in the trial of the tile's
# buf_4 clock leaves it left the input ports' hold at +0.021 ns for a 0.05 ns
# margin, and sign-off read +0.0001 ns. The second round repairs on the first's
# extraction.
tile_dir := $(BUILD)/acq_tile
tile_eco_inputs := flow/common/eco.tcl flow/common/extract.tcl flow/common/parasitics.tcl flow/acq_tile/settings.tcl flow/common/open.tcl flow/common/checks.tcl flow/common/timing.tcl constraints/acq_tile.func.sdc
tile_eco_env = LEVEL=acq_tile BUILD_DIR=$(tile_dir) FLOW_SRAMS="$(acq_tile_SRAMS)" FLOW_BLOCKS=

# One round: $(1) input stage, $(2) output stage
define tile_eco_round
$(tile_dir)/$(2).stamp: $(tile_dir)/$(1).odb FORCE
	$$(call stamp,$$< $$(tile_eco_inputs),)

$(tile_dir)/$(2).odb: $(tile_dir)/$(2).stamp
	$$(tile_eco_env) EXTRACT_DB=$(tile_dir)/$(1).odb EXTRACT_SPEF=$(tile_dir)/$(1).spef $$(OPENROAD) flow/common/extract.tcl \
	    > $(tile_dir)/logs/$(1)_extract.log 2>&1 || { tail -20 $(tile_dir)/logs/$(1)_extract.log; exit 1; }
	$$(tile_eco_env) ECO_IN=$(1) ECO_OUT=$(2) SDC=constraints/acq_tile.func.sdc $$(OPENROAD) flow/common/eco.tcl \
	    2>&1 | tee $(tile_dir)/logs/$(2).log
endef
$(eval $(call tile_eco_round,6_route,6_eco1))
$(eval $(call tile_eco_round,6_eco1,6_eco))

eco-acq_tile: $(tile_dir)/6_eco.odb ;

$(tile_dir)/7_final.stamp: $(tile_dir)/6_eco.odb FORCE
	$(call stamp,$< flow/acq_tile/finish.tcl flow/acq_tile/settings.tcl flow/common/open.tcl flow/common/checks.tcl flow/common/timing.tcl flow/common/stream_gds.py flow/common/layout_image.py constraints/acq_tile.func.sdc,$(acq_tile_SRAMS))

.PHONY: eco-acq_tile
