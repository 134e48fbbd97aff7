# The project's own checks, beside sign-off's
#
# Each reads what the build and sign-off have left and fails on anything missing, so
# none of them depends on a build target.

CHECKS ?= $(BUILD)/checks
CHECK_THREADS ?= 4

# Four-state simulation of the top's RTL in Icarus
check-fourstate:
	python3 signoff/checks/fourstate.py --work $(CHECKS)/fourstate

# Scan shift through every chain of a level's final netlist
check-scan-%:
	python3 signoff/checks/scan.py $* --build $(BUILD) --work $(CHECKS)/scan-$* --threads $(CHECK_THREADS)

# Flat timing of the top with every tile, from the levels' sign-off runs
check-flat:
	python3 signoff/checks/flat.py --signoff $(BUILD)/signoff --build $(BUILD) --work $(CHECKS)/flat \
	    --threads $(CHECK_THREADS)

# Current density of a level's supply nets, from its sign-off run's ir check
check-current-%:
	python3 signoff/checks/current.py $* --run $(BUILD)/signoff/$* --work $(CHECKS)/current-$*

check-current: check-current-acq_tile check-current-mendipite_acq

checks: check-fourstate check-scan-acq_tile check-scan-mendipite_acq check-flat check-current

.PHONY: check-fourstate check-flat check-current checks

# The same checks on the ECO's top
# Its database, chain report and synchronizer list are in its own build folder, its
# RTL is the patched copy, and sign-off runs it from signoff/mendipite_acq_eco.toml.
# The tiles are the base's. check-current-mendipite_acq_eco is the rule above.
# The spares that the ECO used count as registers, so both chain checks read their list.
eco_top_dir := $(BUILD)/mendipite_acq_eco
eco_design := $(BUILD)/eco/design.json
eco_spares := $(eco_top_dir)/reports/eco_spares.txt

check-fourstate-eco:
	python3 signoff/checks/fourstate.py --design $(eco_design) --work $(CHECKS)/fourstate-eco

check-scan-mendipite_acq_eco:
	python3 signoff/checks/scan.py mendipite_acq --dir $(eco_top_dir) --design $(eco_design) --spares $(eco_spares) \
	    --build $(BUILD) --work $(CHECKS)/scan-mendipite_acq_eco --threads $(CHECK_THREADS)

check-flat-eco:
	python3 signoff/checks/flat.py --design $(eco_design) --config signoff/mendipite_acq_eco.toml \
	    --top-build $(eco_top_dir) --top-run $(BUILD)/signoff/mendipite_acq_eco --signoff $(BUILD)/signoff \
	    --build $(BUILD) --work $(CHECKS)/flat-eco --threads $(CHECK_THREADS)

# A lockstep mismatch of the registered valids themselves, which only the netlist can
# hold: loaded through the chains, then scan mode left without rst_n
check-scan-lockstep-eco:
	python3 signoff/checks/scan.py mendipite_acq --dir $(eco_top_dir) --design $(eco_design) --spares $(eco_spares) \
	    --build $(BUILD) --work $(CHECKS)/scan-lockstep-eco --threads $(CHECK_THREADS) --lockstep

# On the final database, since the ECO has no placement stage of its own
check-floorplan-mendipite_acq_eco:
	@mkdir -p $(CHECKS)
	LEVEL=mendipite_acq BUILD_DIR=$(eco_top_dir) FLOW_SRAMS="$(mendipite_acq_SRAMS)" FLOW_BLOCKS="$(mendipite_acq_BLOCKS)" \
	SDC=constraints/mendipite_acq.func.sdc CHECK_DB=$(eco_top_dir)/7_final.odb CHECK_SPARES=$(eco_spares) \
	$(OPENROAD) flow/mendipite_acq/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan-mendipite_acq_eco.log

checks-eco: check-fourstate-eco check-scan-mendipite_acq_eco check-scan-lockstep-eco check-flat-eco \
    check-current-mendipite_acq_eco check-floorplan-mendipite_acq_eco

.PHONY: check-fourstate-eco check-scan-mendipite_acq_eco check-scan-lockstep-eco check-flat-eco check-floorplan-mendipite_acq_eco checks-eco
