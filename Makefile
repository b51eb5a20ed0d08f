# Aalborg-CDM

LEVEL ?= cdm_demod
PYTHON ?= python3
SIGNOFF_JOBS ?= 8
# For example --record, to write the release run's figures to the sign-off record
SIGNOFF_ARGS ?=

.PHONY: ci signoff bench mutants unit long reset-x scan-shift bist-netlist cases place early picture flat flat-test views flat-note maps maps-test budgets antenna antenna-test

# CI: sign-off's function checks, unit tests, the partition through global placement, early sign-off
ci:
	$(PYTHON) scripts/ci.py

bench:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/bench/$(LEVEL)

mutants:
	signoff run signoff/$(LEVEL).toml --only mutants -j $(SIGNOFF_JOBS) --out build/mutants/$(LEVEL)

unit:
	$(PYTHON) tests/unit/demod_dsp/run.py
	$(PYTHON) tests/unit/demod_ctrl/run.py
	$(PYTHON) tests/unit/top/run_tests.py

long:
	$(PYTHON) tests/long/run_long.py

# No control output of the top is unknown after reset, in Icarus with every register starting unknown
reset-x:
	$(PYTHON) tests/reset_x/run.py

# Shift a pattern through every scan chain of a level's latest netlist
scan-shift:
	$(PYTHON) tests/netlist/scan_shift.py $(LEVEL)

# Run memory BIST on a level's latest netlist, with good SRAMs and with one fault in one SRAM
bist-netlist:
	$(PYTHON) tests/netlist/bist_netlist.py $(LEVEL)

# Rebuild the generated cases from the models
cases:
	PYTHONPATH=model $(PYTHON) -m cdm_model.stimulus --all
	$(PYTHON) tests/unit/demod_dsp/gen_vectors.py --out tests/cases/unit_demod_dsp

# Flow stages of one level, one database per stage under build/flow
place early picture:
	$(MAKE) -f flow/flow.mk $(subst place,global_place,$@) LEVEL=$(LEVEL)

# Both levels from a clean build to GDS with their post-route ECOs and the partition's views for
# the top, then the command and the project's own checks. The top's ECO runs twice: the second
# round (eco1 to eco) repairs on sign-off's parasitics of the first round's rerouted database.
signoff:
	$(MAKE) -f flow/flow.mk finish LEVEL=cdm_demod
	$(MAKE) -f flow/flow.mk eco LEVEL=cdm_demod CORES=4
	$(MAKE) -f flow/flow.mk abstract LEVEL=cdm_demod FLOW_VARIANT=eco
	$(MAKE) -f flow/flow.mk finish LEVEL=cdm_top
	$(MAKE) -f flow/flow.mk eco LEVEL=cdm_top ECO_VARIANT=eco1
	$(MAKE) -f flow/flow.mk eco LEVEL=cdm_top FLOW_VARIANT=eco1
	signoff run signoff/cdm_demod.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	signoff run signoff/cdm_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
	$(PYTHON) tests/netlist/scan_shift.py cdm_demod
	$(PYTHON) tests/netlist/scan_shift.py cdm_top
	$(PYTHON) tests/netlist/bist_netlist.py cdm_demod
	$(PYTHON) tests/netlist/bist_netlist.py cdm_top
	$(PYTHON) tests/reset_x/run.py
	$(PYTHON) tests/long/run_long.py
	LEVEL=cdm_top CHECK_ODB=build/flow/cdm_top/results/ihp-sg13g2/cdm_top/eco/6_final.odb $(PYTHON) scripts/check_floorplan.py
	$(MAKE) antenna LEVEL=cdm_top
	$(MAKE) views
	$(PYTHON) scripts/flat_timing.py --top-out build/signoff/cdm_top --part-out build/signoff/cdm_demod --out build/flat

# Flat timing of the top with each partition copy's own netlist and parasitics, from both levels' sign-off outputs
TOP_OUT ?= build/signoff/cdm_top
PART_OUT ?= build/signoff/cdm_demod

flat:
	$(PYTHON) scripts/flat_timing.py --top-out $(TOP_OUT) --part-out $(PART_OUT) --out build/flat

flat-test:
	$(PYTHON) tests/flat/run.py --top-out $(TOP_OUT) --part-out $(PART_OUT)

# Hand-off views of both levels into build/views, from the flow's layout and each level's whole sign-off run
VIEWS_ARGS_cdm_demod ?=
VIEWS_ARGS_cdm_top ?=
views:
	$(PYTHON) scripts/views.py cdm_demod $(VIEWS_ARGS_cdm_demod)
	$(PYTHON) scripts/views.py cdm_top $(VIEWS_ARGS_cdm_top)

# Flat timing note in doc/ from the last flat run, naming the run in RUN
flat-note:
	$(PYTHON) scripts/flat_timing.py --top-out $(TOP_OUT) --part-out $(PART_OUT) --out build/flat --judge-only --note doc/flat_timing.rst $(if $(RUN),--run $(RUN))

# Scan and BIST maps in doc/ from both levels' final netlists and databases, after make bist-netlist at both levels
maps:
	$(PYTHON) scripts/scan_map.py
	$(PYTHON) scripts/bist_map.py

maps-test:
	$(PYTHON) tests/maps/run.py

# Budget tables of the hand-off page from both levels' sign-off outputs
budgets:
	$(PYTHON) scripts/budgets.py --part-out $(PART_OUT) --top-out $(TOP_OUT) $(foreach run,$(RUNS),--run $(run))

# Stricter antenna deck on a level's ECO GDS, the top's with its partitions merged; outside CI
ANTENNA_VARIANT ?= eco
antenna:
	$(PYTHON) scripts/antenna_strict.py --gds build/flow/$(LEVEL)/results/ihp-sg13g2/$(LEVEL)/$(ANTENNA_VARIANT)/6_final.gds --top $(LEVEL) --out build/antenna/$(LEVEL)

antenna-test:
	$(PYTHON) tests/antenna/run.py
