# Pins of both levels against release 1.2

PINS := build/pins
PINS_FAULT := build/pins_fault
PINS_LEVELS := sme_tile sme_engine
PINS_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: check-pins check-pins-fault pins-release-1-2

# Compare the outline and pins of each level's abstract with release 1.2's.
# The abstracts are no prerequisites, because their stage rules would
# rebuild them, and the layouts that they come from, whenever an input or
# the thread count differs from the build's. A missing abstract fails the
# check.
check-pins:
	@mkdir -p $(PINS)
	@status=0; \
	for level in $(PINS_LEVELS); do \
	  rm -f $(PINS)/$$level.txt; \
	  if tclsh flow/handoff/pin_table.tcl build/$$level/$$level.lef $(PINS)/$$level.txt; then \
	    tclsh flow/handoff/check_pins.tcl $$level flow/handoff/pins_release_1_2_$$level.txt $(PINS)/$$level.txt || status=1; \
	  else \
	    echo "FAIL $$level: no pin table of build/$$level/$$level.lef"; status=1; \
	  fi; \
	done; \
	exit $$status

# Damage a copy of one level's abstract, then expect the check to fail and
# name each fault. The reference is the table of the undamaged copy, so that
# the faults are the only differences, also where the build differs from
# release 1.2.
# $(call pins_fault_check,LEVEL,LEF,REFERENCE TABLE,TABLE)
pins_fault_check = { tclsh flow/handoff/pin_table.tcl $(2) $(4) \
	&& tclsh flow/handoff/check_pins.tcl $(1) $(3) $(4) "the undamaged abstract"; }

# $(call pins_fault_damaged,LEVEL)
define pins_fault_damaged
	@mkdir -p $(PINS_FAULT)
	@rm -f $(PINS_FAULT)/$(1)*
	@echo "pins fault: damaging a copy of build/$(1)/$(1).lef"
	@tclsh tests/cases/pins_fault.tcl build/$(1)/$(1).lef $(PINS_FAULT)/$(1).lef $(PINS_TECH_LEF)
	@tclsh flow/handoff/pin_table.tcl build/$(1)/$(1).lef $(PINS_FAULT)/$(1)_reference.txt > $(PINS_FAULT)/$(1)_reference.log 2>&1 \
	  || { cat $(PINS_FAULT)/$(1)_reference.log; echo "pins fault: no table of build/$(1)/$(1).lef"; exit 1; }
	@if $(call pins_fault_check,$(1),$(PINS_FAULT)/$(1).lef,$(PINS_FAULT)/$(1)_reference.txt,$(PINS_FAULT)/$(1).txt) \
	  > $(PINS_FAULT)/$(1)_check.log 2>&1; then \
	  cat $(PINS_FAULT)/$(1)_check.log; echo "pins fault: the $(1) check passed a damaged abstract"; exit 1; \
	fi
	@grep -E '^(FAIL|  )' $(PINS_FAULT)/$(1)_check.log
	@grep -q '^FAIL $(1) outline .* 3 differences' $(PINS_FAULT)/$(1)_check.log \
	  || { echo "pins fault: the $(1) check does not count 3 differences"; exit 1; }
	@while read -r fault; do \
	  grep -E '^(FAIL|  )' $(PINS_FAULT)/$(1)_check.log | grep -qF -- "$$fault" \
	    || { echo "pins fault: the $(1) check does not report: $$fault"; exit 1; }; \
	done < $(PINS_FAULT)/$(1).lef.faults
	@echo "pins fault: the $(1) check failed as expected and names $$(paste -sd';' $(PINS_FAULT)/$(1).lef.faults)"
endef

# Expect a line that the table cannot read to stop it
# $(call pins_fault_unread,LEVEL)
define pins_fault_unread
	@if tclsh flow/handoff/pin_table.tcl $(PINS_FAULT)/$(1)_unread.lef $(PINS_FAULT)/$(1)_unread.txt \
	  > $(PINS_FAULT)/$(1)_unread.log 2>&1; then \
	  cat $(PINS_FAULT)/$(1)_unread.log; echo "pins fault: the $(1) table passed an abstract with an unread line"; exit 1; \
	fi
	@grep '^FAIL.*cannot read line' $(PINS_FAULT)/$(1)_unread.log \
	  || { cat $(PINS_FAULT)/$(1)_unread.log; echo "pins fault: the $(1) table does not name the unread line"; exit 1; }
endef

# Expect a missing abstract to fail the check
# $(call pins_fault_missing,LEVEL)
define pins_fault_missing
	@if $(call pins_fault_check,$(1),$(PINS_FAULT)/$(1)_missing.lef,$(PINS_FAULT)/$(1)_reference.txt,$(PINS_FAULT)/$(1)_missing.txt) \
	  > $(PINS_FAULT)/$(1)_missing.log 2>&1; then \
	  cat $(PINS_FAULT)/$(1)_missing.log; echo "pins fault: the $(1) check passed a missing abstract"; exit 1; \
	fi
	@grep '^FAIL.*is missing' $(PINS_FAULT)/$(1)_missing.log \
	  || { cat $(PINS_FAULT)/$(1)_missing.log; echo "pins fault: the $(1) check does not name the missing abstract"; exit 1; }
endef

# The abstracts are no prerequisites here either
check-pins-fault:
	$(call pins_fault_damaged,sme_tile)
	$(call pins_fault_unread,sme_tile)
	$(call pins_fault_missing,sme_tile)
	$(call pins_fault_damaged,sme_engine)
	$(call pins_fault_unread,sme_engine)
	$(call pins_fault_missing,sme_engine)
	@echo "pins fault: the check failed as expected on every fault of $(PINS_LEVELS)"

# Write the reference tables again from release 1.2's abstracts, where
# RELEASE_1_2 is a folder with sme_tile/sme_tile.lef and
# sme_engine/sme_engine.lef (the release build folder or hand-off package)
pins-release-1-2:
	@test -n "$(RELEASE_1_2)" || { echo "pins: give RELEASE_1_2, the folder of release 1.2's abstracts"; exit 1; }
	@for level in $(PINS_LEVELS); do \
	  lef=$(RELEASE_1_2)/$$level/$$level.lef; \
	  test -s $$lef || { echo "pins: $$lef is missing"; exit 1; }; \
	  sum=$$(sha256sum < $$lef | cut -d' ' -f1); \
	  tclsh flow/handoff/pin_table.tcl $$lef flow/handoff/pins_release_1_2_$$level.txt \
	    "release 1.2's abstract $$level.lef (sha256 $$sum). Write it again with make pins-release-1-2 RELEASE_1_2=FOLDER, where FOLDER holds release 1.2's $$level/$$level.lef." \
	    || exit 1; \
	done
