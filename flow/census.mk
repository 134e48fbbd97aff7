# Census of the placed cells and the workload power, included by the Makefile
#
# make census reads every stage database of both levels in $(BUILD) and writes its
# tables to $(CENSUS); make census-power adds power by group and unit from the
# sign-off runs in $(BUILD)/signoff. Both fail on an instance that fits no class.
# make census-eco counts the spares that the metal-only ECO in
# $(BUILD)/mendipite_acq_eco used, against its start in $(BUILD)/mendipite_acq.

CENSUS ?= $(BUILD)/census

# Synthesis with the hierarchy kept, to count each unit's own cells. It is the flow's
# script with two lines changed: slang keeps the modules (the flow has it flatten
# them, and the assertions' cross-module references then have to go, as chformal
# removes them anyway) and synth does not flatten.
$(CENSUS)/%/hier.json: flow/synth.tcl $$(call abc_script,$$*) $$($$*_DESIGN) $$(call design_files,$$*)
	@mkdir -p $(@D)
	sed -e 's/^read_slang --top \$$top /read_slang --keep-hierarchy --ignore-assertions --top $$top /' \
	    -e 's/^synth -top \$$top -flatten /synth -top $$top /' flow/synth.tcl > $(@D)/synth_hier.tcl
	grep -q -- '--keep-hierarchy' $(@D)/synth_hier.tcl || { echo "census: flow/synth.tcl has no read_slang line to change"; exit 1; }
	! grep -q -- '-flatten' $(@D)/synth_hier.tcl || { echo "census: flow/synth.tcl still flattens"; exit 1; }
	echo 'write_json $$out/hier.json' >> $(@D)/synth_hier.tcl
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_LIBERTY=$(SLOW_CELLS) SYNTH_MACRO_LIBERTY="$(call sram_libs,$*)" \
	SYNTH_FILES="$(call design_files,$*)" SYNTH_BLACKBOXES="$($*_BLOCKS)" SYNTH_PERIOD_PS=$($*_PERIOD_PS) \
	SYNTH_ABC_SCRIPT=$(call abc_script,$*) AREA_RECOVERY=$(AREA_RECOVERY) $(YOSYS) -c $(@D)/synth_hier.tcl > $(@D)/synth_hier.log 2>&1 \
	|| { tail -20 $(@D)/synth_hier.log; exit 1; }

# CENSUS_RUNS names the runs that made the databases, for the tables' header.
census_run = openroad -python -no_init -threads 4 -exit flow/census.py --build $(BUILD) --out $(CENSUS) \
	--designs $(acq_tile_DESIGN) $(mendipite_acq_DESIGN) $(if $(CENSUS_RUNS),--runs "$(CENSUS_RUNS)")

census: $(CENSUS)/acq_tile/hier.json $(CENSUS)/mendipite_acq/hier.json
	$(census_run) > $(CENSUS)/census.log 2>&1 || { tail -30 $(CENSUS)/census.log; exit 1; }
	cat $(CENSUS)/census.txt

census-power: $(CENSUS)/acq_tile/hier.json $(CENSUS)/mendipite_acq/hier.json
	$(census_run) --signoff $(BUILD)/signoff > $(CENSUS)/census.log 2>&1 || { tail -30 $(CENSUS)/census.log; exit 1; }
	cat $(CENSUS)/census.txt $(CENSUS)/power.txt

# Spares of the metal-only ECO
census-eco:
	@mkdir -p $(CENSUS) && rm -f $(CENSUS)/eco.txt
	openroad -python -no_init -threads 4 -exit flow/census.py --build $(BUILD) --out $(CENSUS) --eco \
	    $(if $(CENSUS_RUNS),--runs "$(CENSUS_RUNS)") > $(CENSUS)/census_eco.log 2>&1 || { tail -30 $(CENSUS)/census_eco.log; exit 1; }
	cat $(CENSUS)/eco.txt

.PHONY: census census-power census-eco
