# Power of a placed tile on the workload

POWER_DB ?= build/sme_tile/4_cts.odb
POWER_SPEF ?=
POWER_NAME ?= $(basename $(notdir $(POWER_DB)))
POWER_FAULT_SCOPE := sme_power_top/bench/dut/u_tile_r9_c9

.PHONY: power-placed-tile power-placed-tile-fault

# Simulate the workload on the database's netlist and report its power at TT
power-placed-tile:
	POWER_NAME=$(POWER_NAME) bash flow/power/placed_power.sh $(POWER_DB) $(POWER_SPEF)

# Read the trace at a scope that names no tile, then expect the run to fail
# for lack of activity
power-placed-tile-fault:
	@echo "power fault: reading the trace at $(POWER_FAULT_SCOPE)"
	@if POWER_NAME=fault POWER_SCOPE=$(POWER_FAULT_SCOPE) \
	  bash flow/power/placed_power.sh $(POWER_DB) $(POWER_SPEF) > build/power_fault.log 2>&1; then \
	  cat build/power_fault.log; echo "power fault: the run passed with no tile in scope"; exit 1; \
	fi
	@grep '^power: pins_without_activity\|^power: activity_coverage_pct\|^power: FAIL' build/power_fault.log
	@grep -q '^power: FAIL, 0.00% of the pins got activity' build/power_fault.log \
	  || { echo "power fault: the run failed for another reason, see build/power_fault.log"; exit 1; }
	@echo "power fault: PASS, the run failed without activity"
