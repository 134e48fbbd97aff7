# acq_tile stages beyond the Makefile's stage rules, included by the Makefile
#
# ECO on the routed database: one round of timing and electrical repair with the
# layout's extracted parasitics at sign-off's corner capacitance. The routing stage
# repairs on global-route estimates with 0.3 ns of setup in hand; on the extraction
# with the kit's Liberty, a-route-8 then missed setup by 0.089 ns at the slow
# corner behind one buf_1 driving 0.21 pF.
tile_dir := $(BUILD)/acq_tile
tile_eco_inputs := flow/common/eco.tcl flow/common/extract.tcl flow/common/parasitics.tcl flow/acq_tile/settings.tcl flow/common/open.tcl flow/common/checks.tcl flow/common/timing.tcl constraints/acq_tile.func.sdc
tile_eco_env = LEVEL=acq_tile BUILD_DIR=$(tile_dir) FLOW_SRAMS="$(acq_tile_SRAMS)" FLOW_BLOCKS=

$(tile_dir)/6_eco.stamp: $(tile_dir)/6_route.odb FORCE
	$(call stamp,$< $(tile_eco_inputs),)

$(tile_dir)/6_eco.odb: $(tile_dir)/6_eco.stamp
	$(tile_eco_env) EXTRACT_DB=$(tile_dir)/6_route.odb EXTRACT_SPEF=$(tile_dir)/6_route.spef $(OPENROAD) flow/common/extract.tcl \
	    > $(tile_dir)/logs/6_route_extract.log 2>&1 || { tail -20 $(tile_dir)/logs/6_route_extract.log; exit 1; }
	$(tile_eco_env) ECO_IN=6_route ECO_OUT=6_eco SDC=constraints/acq_tile.func.sdc $(OPENROAD) flow/common/eco.tcl \
	    2>&1 | tee $(tile_dir)/logs/6_eco.log

eco-acq_tile: $(tile_dir)/6_eco.odb ;

$(tile_dir)/7_final.stamp: $(tile_dir)/6_eco.odb FORCE
	$(call stamp,$< flow/acq_tile/finish.tcl flow/acq_tile/settings.tcl flow/common/open.tcl flow/common/checks.tcl flow/common/timing.tcl flow/common/stream_gds.py flow/common/layout_image.py constraints/acq_tile.func.sdc,$(acq_tile_SRAMS))

.PHONY: eco-acq_tile
