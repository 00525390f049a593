# Floorplan and scan target checks

TARGETS_THREADS := 2
TARGETS_LOGS := build/targets
TARGETS_FAULT := build/targets_fault
TARGETS_OPENROAD = PROJECT_ROOT=$(CURDIR) TILE_VIEWS=$(CURDIR)/$(or $(TILE_VIEWS),build/sme_tile) openroad -no_init -threads $(TARGETS_THREADS) -exit
TARGETS_NOISE := ^(OpenROAD |Features |This program|Components |\[INFO )

.PHONY: check-targets check-targets-fault

# Check both placed databases and fail when either misses a target
# The databases are no prerequisites, because a stage rule would rebuild them when the thread count differs from the build's.
check-targets:
	@mkdir -p $(TARGETS_LOGS)
	@status=0; \
	for level in tile engine; do \
	  TARGETS_LEVEL=$$level TARGETS_DATABASE=build/sme_$$level/3_place.odb \
	    $(TARGETS_OPENROAD) flow/common/targets.tcl > $(TARGETS_LOGS)/$$level.log 2>&1 || status=1; \
	  grep -Ev '$(TARGETS_NOISE)' $(TARGETS_LOGS)/$$level.log; \
	done; \
	exit $$status

# Damage a copy of one level's database, then expect the check to fail and to name each fault
# $(call targets_fault,LEVEL)
define targets_fault
	@mkdir -p $(TARGETS_FAULT)
	@rm -f $(TARGETS_FAULT)/$(1).odb $(TARGETS_FAULT)/$(1).odb.faults
	@echo "targets fault: damaging a copy of build/sme_$(1)/3_place.odb"
	@TARGETS_DATABASE=build/sme_$(1)/3_place.odb TARGETS_DAMAGED=$(TARGETS_FAULT)/$(1).odb \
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

# Swap a third of the tile's cells to SLVT in a copy, and add ECO hold
# buffers to 10% of the engine's cell area in another, and expect the check
# to fail on each
check-shares-fault:
	mkdir -p build/shares_fault
	SHARES_SOURCE=build/sme_tile/final.odb SHARES_DATABASE=build/shares_fault/sme_tile.odb openroad -no_init -exit tests/cases/shares_fault.tcl
	if SHARES_LEVEL=sme_tile SHARES_DATABASE=build/shares_fault/sme_tile.odb openroad -no_init -exit flow/common/shares.tcl; then \
	  echo "shares fault: the check passed a damaged copy"; exit 1; \
	else \
	  echo "shares fault: the check failed as expected"; \
	fi
	SHARES_SOURCE=build/sme_engine/final.odb SHARES_DATABASE=build/shares_fault/sme_engine.odb openroad -no_init -exit tests/cases/shares_hold_fault.tcl
	if SHARES_LEVEL=sme_engine SHARES_DATABASE=build/shares_fault/sme_engine.odb openroad -no_init -exit flow/common/shares.tcl \
	  > build/shares_fault/sme_engine.log 2>&1; then \
	  cat build/shares_fault/sme_engine.log; echo "shares fault: the check passed an engine copy with added ECO hold buffers"; exit 1; \
	fi
	grep -q '^FAIL sme_engine hold buffers' build/shares_fault/sme_engine.log \
	  || { cat build/shares_fault/sme_engine.log; echo "shares fault: the check does not fail on the hold buffers"; exit 1; }
	grep '^FAIL' build/shares_fault/sme_engine.log
	@echo "shares fault: the engine check failed on its hold buffers as expected"
