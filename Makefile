# Juneberry-SME build

THREADS ?= 4
PYTHON ?= /usr/bin/python3
BUILD := build

export THREADS

.DELETE_ON_ERROR:

include flow/stage.mk
-include flow/sme_tile.mk
-include flow/sme_engine.mk
-include flow/targets.mk
-include flow/sims.mk
-include flow/flat.mk
-include flow/interfaces.mk
-include flow/handoff.mk
-include flow/pins.mk
-include flow/engine_view.mk
-include flow/power.mk
-include flow/power_carried.mk
-include flow/power_placed.mk

.PHONY: help
help:
	@echo "targets: test ci synth-tile place-tile synth-engine place-engine signoff"

# Tests of the model, the tile, the requantizer and the plan of a clean
# release run
.PHONY: test model-test tile-bench unit-test clean-plan
test: model-test tile-bench unit-test clean-plan

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests
	$(PYTHON) tests/cases/gen_golden.py --check

tile-bench:
	bash tests/tile/run.sh

unit-test:
	bash tests/unit/run_requant.sh

clean-plan:
	sh tests/unit/check_clean_plan.sh --fault

# Function checks of both levels, side by side
SIGNOFF_JOBS ?= 7
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: function-tile function-engine function
function: function-tile function-engine

function-tile:
	signoff run signoff/sme_tile.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function_tile

function-engine:
	signoff run signoff/sme_engine.toml --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function_engine

# Constraints and taps before routing
.PHONY: early-tile early-engine
early-tile: build/sme_tile/3_place.odb
	signoff run signoff/sme_tile.toml --early build/sme_tile/3_place.odb --out build/signoff/early_tile

early-engine: build/sme_engine/3_place.odb $(TILE_VIEW_FILES)
	signoff run signoff/sme_engine.toml --early build/sme_engine/3_place.odb --out build/signoff/early_engine

# Continuous integration
.PHONY: ci
ci:
	$(MAKE) test
	$(MAKE) -j 2 function
	$(MAKE) place-tile early-tile
	$(MAKE) place-engine early-engine TILE_ABSTRACT_SOURCE=build/sme_tile/4_cts_trial.odb
	$(MAKE) check-targets check-targets-fault
	$(MAKE) sim-xreset sim-xreset-fault sim-latency sim-latency-fault sim-handshake sim-handshake-fault

# Full sign-off of both levels from the built layouts, then the project's own checks
.PHONY: signoff signoff-tile signoff-engine own-checks
signoff:
	$(MAKE) -k signoff-tile signoff-engine own-checks; status=$$?; \
	$(MAKE) -k after-signoff || status=1; \
	exit $$status

# Each level's sign-off is its release run, which holds the release bars,
# allows nothing open and compares the main figures with runs/signoff.csv.
# A change that moves them is recorded first in a run of its own
# (signoff run signoff/NAME.toml --record).
signoff-tile: build/sme_tile/final.gds
	signoff run signoff/sme_tile.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/sme_tile

# Sign-off times the engine at TT too, so it needs all three tile views, and
# its equiv check reads the synthesized netlist of the current RTL
signoff-engine: build/sme_engine/final.gds build/sme_engine/1_synth.v $(TILE_VIEW_FILES)
	signoff run signoff/sme_engine.toml --release -j $(SIGNOFF_JOBS) --out build/signoff/sme_engine

# Checks that compare with the sign-off reports, the hand-off package, and
# the abstracts' pins against release 1.2's once the package has written the
# engine's abstract
.PHONY: after-signoff
after-signoff:
	$(MAKE) -j1 -k handoff check-pins check-pins-fault check-handoff-sdc check-handoff-sdc-fault report-interfaces report-interfaces-fault

# Run the checks one after another, also under make -j: flat-timing,
# check-model-flat and check-engine-view each start a sub-make on their
# sessions, which run side by side inside it. The target check reads the
# final databases here and the placed ones in CI.
own-checks: build/sme_tile/final.odb build/sme_engine/final.odb
	$(MAKE) -j1 -k TARGETS_STAGE=final check-targets check-shares sims check-targets-fault check-shares-fault sims-fault \
	  flat-timing check-model-flat check-clock check-flat-timing-fault check-model-flat-fault check-clock-fault \
	  check-engine-view check-engine-view-fault
