# Tile power of a layout on the activity of an earlier workload run

POWER_CARRIED := build/power_carried
POWER_DB ?= build/sme_tile/4_cts.odb
POWER_SPEF ?=
POWER_ACTIVITY ?= build/signoff/sme_tile/activity/activity.tcl

.PHONY: power-carried-tile power-carried-tile-fault

# Power of the tile database POWER_DB at TT, with the workload's activity
# from the sign-off power run of the same synthesized netlist. The database
# is no prerequisite, so that a judgement never rebuilds a stage.
power-carried-tile:
	@mkdir -p $(POWER_CARRIED)
	@POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  openroad -no_init -threads 2 -exit flow/power/carried_power.tcl > $(POWER_CARRIED)/$(notdir $(basename $(POWER_DB))).log 2>&1; \
	  status=$$?; grep '^power:' $(POWER_CARRIED)/$(notdir $(basename $(POWER_DB))).log; exit $$status

# Read the same database with the first tenth of the activity, and expect
# the script to fail on the pins left without activity
power-carried-tile-fault:
	@mkdir -p $(POWER_CARRIED)
	@lines=$$(wc -l < $(POWER_ACTIVITY)); head -n $$((lines / 10)) $(POWER_ACTIVITY) > $(POWER_CARRIED)/fault_activity.tcl
	@if POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_CARRIED)/fault_activity.tcl \
	  openroad -no_init -threads 2 -exit flow/power/carried_power.tcl > $(POWER_CARRIED)/fault.log 2>&1; then \
	  grep '^power:' $(POWER_CARRIED)/fault.log; echo "power carried fault: the script passed a tenth of the activity"; exit 1; \
	fi
	@grep '^power: FAIL' $(POWER_CARRIED)/fault.log
	@echo "power carried fault: the script failed on a tenth of the activity as expected"
