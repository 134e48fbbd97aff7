# Hand-off to chip integration, included by the Makefile
#
# Every file is written into $(HANDOFF) from the routed databases of both levels, so
# on a fresh build 'make handoff' runs both levels to their final stage first.

HANDOFF := $(BUILD)/handoff
tile_dir := $(BUILD)/acq_tile

handoff_env = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_SRAMS="$($(1)_SRAMS)" FLOW_BLOCKS="$($(1)_BLOCKS)" \
    HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF)/work
handoff_log = $(HANDOFF)/work/$(@F).log
handoff_run = $(call handoff_env,$(1)) $(2) $(OPENROAD) $(3) > $(handoff_log) 2>&1 || { tail -20 $(handoff_log); exit 1; }

# Netlist and parasitics come with the final database.
# Two rules, not one with two targets, so that a failed check never deletes the other file.
$(BUILD)/%/7_final.v: $(BUILD)/%/7_final.odb
	@test -s $@ || { echo "$@ is missing, though the finish stage writes it with $<"; exit 1; }

$(BUILD)/%/7_final.spef: $(BUILD)/%/7_final.odb
	@test -s $@ || { echo "$@ is missing, though the finish stage writes it with $<"; exit 1; }

# Abstract, with the antenna figures of its signal pins
$(HANDOFF)/mendipite_acq/mendipite_acq.lef: $(top_dir)/7_final.odb flow/handoff/abstract.tcl flow/common/pin_antennas.py flow/common/open.tcl
	@mkdir -p $(@D) $(HANDOFF)/work
	$(call handoff_run,mendipite_acq,,flow/handoff/abstract.tcl)
	$(OPENROAD) -python flow/common/pin_antennas.py $< $(HANDOFF)/work/mendipite_acq_pins.lef $@ \
	    > $(HANDOFF)/work/$(@F).antennas.log 2>&1 || { tail -20 $(HANDOFF)/work/$(@F).antennas.log; exit 1; }
	@grep "^pin antennas:" $(HANDOFF)/work/$(@F).antennas.log

# Timing views, one session a corner
$(HANDOFF)/work/views.sdc: constraints/mendipite_acq.func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

# Each gets the on-chip variation of its check arcs, as the tile's views do.
view_corners := slow typ fast
liberty_views := $(foreach corner,$(view_corners),$(HANDOFF)/mendipite_acq/mendipite_acq_$(corner).lib)
early_views := $(foreach corner,$(view_corners),$(HANDOFF)/mendipite_acq/mendipite_acq_$(corner)_early.lib)

$(liberty_views): $(HANDOFF)/mendipite_acq/mendipite_acq_%.lib: $(top_dir)/7_final.odb $(top_dir)/7_final.spef $(HANDOFF)/work/views.sdc \
        $(acq_tile_VIEWS) flow/handoff/liberty.tcl flow/common/view_derate.tcl flow/common/view_derate.py \
        flow/common/parasitics.tcl flow/common/open.tcl
	@mkdir -p $(@D)
	$(call handoff_run,mendipite_acq,VIEW=$*,flow/handoff/liberty.tcl)
	$(call handoff_env,mendipite_acq) VIEW=$* DERATE_DB=$(top_dir)/7_final.odb DERATE_SPEF=$(HANDOFF)/work/mendipite_acq_$*.spef \
	    DERATE_OUT=$(HANDOFF)/work/mendipite_acq_$*.derate $(OPENROAD) flow/common/view_derate.tcl \
	    > $(HANDOFF)/work/$(@F).derate.log 2>&1 || { tail -20 $(HANDOFF)/work/$(@F).derate.log; exit 1; }
	python3 flow/common/view_derate.py $@ $(HANDOFF)/work/mendipite_acq_$*.derate

# A clock-to-output arc holds the latest arrival alone. The chip reads the early view
# for min analysis, where each of these arcs is at the earliest arrival that
# liberty.tcl measured in the same session.
$(early_views): $(HANDOFF)/mendipite_acq/mendipite_acq_%_early.lib: $(HANDOFF)/mendipite_acq/mendipite_acq_%.lib \
        flow/handoff/early_view.py
	python3 flow/handoff/early_view.py $< $(HANDOFF)/work/mendipite_acq_$*.arrivals $@

# The slow and fast views against flat timing of both levels' final netlists, run
# with the project's own checks
check-views: $(HANDOFF)/work/views_checked ;

$(HANDOFF)/work/views_checked: $(foreach corner,slow fast,$(HANDOFF)/mendipite_acq/mendipite_acq_$(corner).lib \
            $(HANDOFF)/mendipite_acq/mendipite_acq_$(corner)_early.lib) \
        $(HANDOFF)/work/views.sdc $(foreach level,acq_tile mendipite_acq,$(BUILD)/$(level)/7_final.v $(BUILD)/$(level)/7_final.spef) \
        flow/handoff/check_views.py flow/handoff/check_views.tcl signoff/checks/flat_ports.tcl flow/common/parasitics.tcl
	python3 flow/handoff/check_views.py --build $(BUILD) --views $(HANDOFF)/mendipite_acq --sdc $(HANDOFF)/work/views.sdc \
	    --srams $(sort $(mendipite_acq_SRAMS) $(acq_tile_SRAMS)) --result $(HANDOFF)/views_flat.result --work $(HANDOFF)/work/views_flat
	touch $@

# Constraints by mode, resolved for the chip and held to the committed ones
# The port paths of both are timed on the level's own layout and must agree.
define resolve_sdc
	@mkdir -p $(@D) $(HANDOFF)/work
	$(call handoff_run,$(1),MODE=$*,flow/handoff/sdc.tcl)
	$(call handoff_env,$(1)) CHECK_SDC=constraints/$(1).$*.sdc CHECK_REPORT=$(HANDOFF)/work/$(@F).committed \
	    $(OPENROAD) flow/handoff/port_slack.tcl > $(HANDOFF)/work/$(@F).committed.log 2>&1
	$(call handoff_env,$(1)) CHECK_SDC=$@ CHECK_REPORT=$(HANDOFF)/work/$(@F).resolved \
	    $(OPENROAD) flow/handoff/port_slack.tcl > $(HANDOFF)/work/$(@F).resolved.log 2>&1
	@test -s $(HANDOFF)/work/$(@F).committed
	@diff -q $(HANDOFF)/work/$(@F).committed $(HANDOFF)/work/$(@F).resolved > /dev/null \
	    || { rm $@; echo "$@: port timing differs from constraints/$(1).$*.sdc"; exit 1; }
endef

$(HANDOFF)/mendipite_acq/mendipite_acq.%.sdc: constraints/mendipite_acq.%.sdc $(top_dir)/7_final.odb $(top_dir)/7_final.spef \
        $(acq_tile_VIEWS) flow/handoff/sdc.tcl flow/handoff/port_slack.tcl flow/common/open.tcl
	$(call resolve_sdc,mendipite_acq)

$(HANDOFF)/acq_tile/acq_tile.%.sdc: constraints/acq_tile.%.sdc $(tile_dir)/7_final.odb $(tile_dir)/7_final.spef \
        flow/handoff/sdc.tcl flow/handoff/port_slack.tcl flow/common/open.tcl
	$(call resolve_sdc,acq_tile)

# Pin assignment of both levels, held to the specification's sides and layers
$(HANDOFF)/%_pins.csv: $(BUILD)/$$(*F)/7_final.odb flow/handoff/pins.tcl flow/common/open.tcl
	@mkdir -p $(@D) $(HANDOFF)/work
	$(call handoff_run,$(*F),PINS_DB=$< PINS_CSV=$@,flow/handoff/pins.tcl)
	@grep "^pins:" $(handoff_log)

handoff_pins := $(HANDOFF)/mendipite_acq/mendipite_acq_pins.csv $(HANDOFF)/acq_tile/acq_tile_pins.csv
handoff_views := $(HANDOFF)/mendipite_acq/mendipite_acq.lef $(liberty_views) $(early_views)
handoff_sdcs := $(foreach level,mendipite_acq acq_tile,$(foreach mode,func shift,$(HANDOFF)/$(level)/$(level).$(mode).sdc))

pins: $(handoff_pins) ;

# Layouts, netlists, parasitics and the tile's views are copied, and the README says
# which extraction each SPEF comes from.
handoff: $(handoff_views) $(handoff_sdcs) $(handoff_pins) $(acq_tile_VIEWS) \
        $(foreach level,acq_tile mendipite_acq,$(BUILD)/$(level)/$(level).gds $(BUILD)/$(level)/7_final.v $(BUILD)/$(level)/7_final.spef)
	python3 flow/handoff/collect.py --build $(BUILD) --out $(HANDOFF)
	@sed -n '/^Parasitics/,/^$$/p' $(HANDOFF)/README

# The block's views and both pin tables, as committed for sign-off's rebuilt check
update-views: $(handoff_views) $(handoff_pins)
	@mkdir -p views
	cp $(handoff_views) views/
	cp $(handoff_pins) doc/

.PHONY: pins handoff update-views check-views
