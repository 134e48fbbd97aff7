# mendipite_acq stages, included by the Makefile
#
# The top's floorplan, power grid and placement use the Makefile's stage rules with
# the scripts in flow/mendipite_acq/. Its floorplan reads the tile's abstract and
# timing views, which views-acq_tile writes in one go.

acq_tile_VIEWS := $(BUILD)/acq_tile/acq_tile.lef $(foreach corner,slow typ fast,$(BUILD)/acq_tile/acq_tile_$(corner).lib)

$(acq_tile_VIEWS): $(BUILD)/acq_tile/views.done ;

# The top through placement, with its layout picture
top-place: $(BUILD)/mendipite_acq/4_place.odb
	@grep -E "^(wns|tns|worst slack)" $(BUILD)/mendipite_acq/reports/place_summary.rpt
	@echo "$(BUILD)/mendipite_acq/reports/place.png"

.PHONY: top-place

# Floorplan and scan targets of the placed top
check-floorplan-mendipite_acq: $(BUILD)/mendipite_acq/4_place.odb
	LEVEL=mendipite_acq BUILD_DIR=$(BUILD)/mendipite_acq FLOW_SRAMS="$(mendipite_acq_SRAMS)" FLOW_BLOCKS="$(mendipite_acq_BLOCKS)" \
	SDC=constraints/mendipite_acq.func.sdc $(OPENROAD) flow/mendipite_acq/check_floorplan.tcl \
	    2>&1 | tee $(BUILD)/mendipite_acq/logs/check_floorplan.log
