# Floorplan and scan target checks

TARGETS_THREADS := 2
TARGETS_LOGS := build/targets
TARGETS_FAULT := build/targets_fault
TARGETS_OPENROAD = PROJECT_ROOT=$(CURDIR) TILE_VIEWS=$(CURDIR)/$(or $(TILE_VIEWS),build/sme_tile) openroad -no_init -threads $(TARGETS_THREADS) -exit
TARGETS_NOISE := ^(OpenROAD |Features |This program|Components |\[INFO )

# Stage whose databases the check reads: CI has only the placed ones, and
# make signoff gives TARGETS_STAGE=final
TARGETS_STAGE ?= 3_place

.PHONY: check-targets check-targets-fault

# Check the databases of both levels and fail when either misses a target
# The databases are no prerequisites, because a stage rule would rebuild them when the thread count differs from the build's.
check-targets:
	@mkdir -p $(TARGETS_LOGS)
	@status=0; \
	for level in tile engine; do \
	  TARGETS_LEVEL=$$level TARGETS_DATABASE=build/sme_$$level/$(TARGETS_STAGE).odb \
	    $(TARGETS_OPENROAD) flow/common/targets.tcl > $(TARGETS_LOGS)/$$level.log 2>&1 || status=1; \
	  grep -Ev '$(TARGETS_NOISE)' $(TARGETS_LOGS)/$$level.log; \
	done; \
	exit $$status

# Damage a copy of one level's database, then expect the check to fail and to name each fault
# $(call targets_fault,LEVEL)
define targets_fault
	@mkdir -p $(TARGETS_FAULT)
	@rm -f $(TARGETS_FAULT)/$(1).odb $(TARGETS_FAULT)/$(1).odb.faults
	@echo "targets fault: damaging a copy of build/sme_$(1)/$(TARGETS_STAGE).odb"
	@TARGETS_DATABASE=build/sme_$(1)/$(TARGETS_STAGE).odb TARGETS_DAMAGED=$(TARGETS_FAULT)/$(1).odb \
	  $(TARGETS_OPENROAD) tests/cases/targets_fault_$(1).tcl > $(TARGETS_FAULT)/$(1)_damage.log 2>&1 \
	  || { tail -5 $(TARGETS_FAULT)/$(1)_damage.log; echo "targets fault: could not damage the $(1) database"; exit 1; }
	@grep '^fault:' $(TARGETS_FAULT)/$(1)_damage.log
	@if TARGETS_LEVEL=$(1) TARGETS_DATABASE=$(TARGETS_FAULT)/$(1).odb \
	  $(TARGETS_OPENROAD) flow/common/targets.tcl > $(TARGETS_FAULT)/$(1)_check.log 2>&1; then \
	  echo "targets fault: the $(1) check passed a damaged database"; exit 1; \
	fi
	@grep '^FAIL' $(TARGETS_FAULT)/$(1)_check.log
	@while read -r name; do \
	  grep '^FAIL' $(TARGETS_FAULT)/$(1)_check.log | grep -qF -- "$$name" \
	    || { echo "targets fault: the $(1) check does not report $$name"; exit 1; }; \
	done < $(TARGETS_FAULT)/$(1).odb.faults
	@echo "targets fault: the $(1) check failed as expected and names $$(paste -sd' ' $(TARGETS_FAULT)/$(1).odb.faults)"
endef

check-targets-fault:
	$(call targets_fault,tile)
	$(call targets_fault,engine)

# Hold buffer and SLVT shares of the final databases
.PHONY: check-shares check-shares-fault
check-shares:
	SHARES_LEVEL=sme_tile openroad -no_init -exit flow/common/shares.tcl
	SHARES_LEVEL=sme_engine openroad -no_init -exit flow/common/shares.tcl

# Swap a third of the tile's cells to SLVT in a copy, add port hold
# buffers to 10% of the tile's cell area in a second, and add ECO hold
# buffers to 10% of the engine's cell area in a third, with spare buffers
# put to use on hold paths, and expect the check to fail on each, on the
# hold share for the added buffers, and to count the used spares as hold
# buffers
check-shares-fault:
	mkdir -p build/shares_fault
	SHARES_SOURCE=build/sme_tile/final.odb SHARES_DATABASE=build/shares_fault/sme_tile.odb openroad -no_init -exit tests/cases/shares_fault.tcl
	if SHARES_LEVEL=sme_tile SHARES_DATABASE=build/shares_fault/sme_tile.odb openroad -no_init -exit flow/common/shares.tcl; then \
	  echo "shares fault: the check passed a damaged copy"; exit 1; \
	else \
	  echo "shares fault: the check failed as expected"; \
	fi
	SHARES_HOLD_PREFIX=port_hold SHARES_HOLD_SPARES=0 SHARES_SOURCE=build/sme_tile/final.odb \
	  SHARES_DATABASE=build/shares_fault/sme_tile_port_hold.odb openroad -no_init -exit tests/cases/shares_hold_fault.tcl
	if SHARES_LEVEL=sme_tile SHARES_DATABASE=build/shares_fault/sme_tile_port_hold.odb openroad -no_init -exit flow/common/shares.tcl \
	  > build/shares_fault/sme_tile_port_hold.log 2>&1; then \
	  cat build/shares_fault/sme_tile_port_hold.log; echo "shares fault: the check passed a tile copy with added port hold buffers"; exit 1; \
	fi
	grep -q '^FAIL sme_tile hold buffers' build/shares_fault/sme_tile_port_hold.log \
	  || { cat build/shares_fault/sme_tile_port_hold.log; echo "shares fault: the check does not fail on the port hold buffers"; exit 1; }
	grep '^FAIL' build/shares_fault/sme_tile_port_hold.log
	SHARES_SOURCE=build/sme_engine/final.odb SHARES_DATABASE=build/shares_fault/sme_engine.odb openroad -no_init -exit tests/cases/shares_hold_fault.tcl
	if SHARES_LEVEL=sme_engine SHARES_DATABASE=build/shares_fault/sme_engine.odb openroad -no_init -exit flow/common/shares.tcl \
	  > build/shares_fault/sme_engine.log 2>&1; then \
	  cat build/shares_fault/sme_engine.log; echo "shares fault: the check passed an engine copy with added ECO hold buffers"; exit 1; \
	fi
	grep -q '^FAIL sme_engine hold buffers' build/shares_fault/sme_engine.log \
	  || { cat build/shares_fault/sme_engine.log; echo "shares fault: the check does not fail on the hold buffers"; exit 1; }
	grep '^FAIL' build/shares_fault/sme_engine.log
	SHARES_LEVEL=sme_engine openroad -no_init -exit flow/common/shares.tcl > build/shares_fault/sme_engine_good.log 2>&1 || true
	@good=$$(sed -n 's/^sme_engine used spare cells: \([0-9]*\) counted as hold buffers.*/\1/p' build/shares_fault/sme_engine_good.log); \
	damaged=$$(sed -n 's/^sme_engine used spare cells: \([0-9]*\) counted as hold buffers.*/\1/p' build/shares_fault/sme_engine.log); \
	added=$$(cat build/shares_fault/sme_engine.odb.spares); \
	if [ -z "$$good" ] || [ -z "$$damaged" ] || [ "$$damaged" -ne $$((good + added)) ]; then \
	  echo "shares fault: the check counts $${damaged:-no} used spares as hold buffers, not $$good + $$added"; exit 1; \
	fi; \
	echo "shares fault: the check counts $$damaged used spares as hold buffers, $$added more than in the undamaged database"
	@echo "shares fault: the engine check failed on its hold buffers as expected and counts the used spare buffers with them"
