# Power breakdown of the sign-off power runs

POWER_RUN ?= build/signoff
POWER := build/power
POWER_FAULT := $(POWER)/fault
POWER_LEVELS := sme_tile sme_engine
POWER_OPENROAD := openroad -no_init -no_splash -threads 1 -exit

.PHONY: power-breakdown power-breakdown-fault $(addprefix power-netlist-,$(POWER_LEVELS))

# Walk one level's netlist and run its flops again with their data held
# The old table is removed first, so that a failed walk leaves none behind.
$(addprefix power-netlist-,$(POWER_LEVELS)): power-netlist-%:
	@mkdir -p $(POWER)
	@rm -f $(POWER)/$*.cells.tsv
	@echo "power: walking the netlist of $(POWER_RUN)/$*, log $(POWER)/$*.netlist.log"
	@POWER_FOLDER=$(POWER_RUN)/$* POWER_CELLS=$(POWER)/$*.cells.tsv \
	  $(POWER_OPENROAD) flow/power/netlist.tcl > $(POWER)/$*.netlist.log 2>&1 \
	  || { tail -20 $(POWER)/$*.netlist.log; echo "power: FAIL the netlist walk of $*"; exit 1; }
	@grep '^power:' $(POWER)/$*.netlist.log

# Walk both levels side by side, then print and check each level's tables.
# A level whose walk failed has no cell table, which its tables count as a failure.
power-breakdown:
	-@$(MAKE) --no-print-directory -k -j 2 $(addprefix power-netlist-,$(POWER_LEVELS))
	@status=0; \
	for level in $(POWER_LEVELS); do \
	  tclsh flow/power/breakdown.tcl $(POWER_RUN)/$$level $(POWER)/$$level.cells.tsv $(POWER_RUN) \
	    > $(POWER)/$$level.txt 2>&1 || status=1; \
	  cat $(POWER)/$$level.txt; \
	done; \
	exit $$status

# Expect the tile's tables to fail on a damaged power table and to name the fault
# $(call power_expect,CASE,WHAT,EXPECTED LINE)
define power_expect
	@mkdir -p $(POWER_FAULT)/$(1)/sme_tile/power
	@cp $(POWER_RUN)/sme_tile/report.json $(POWER_FAULT)/$(1)/sme_tile/report.json
	@tclsh tests/cases/power_fault.tcl $(1) $(POWER_RUN)/sme_tile/power/instances.tsv $(POWER_FAULT)/$(1)/sme_tile/power/instances.tsv
	@if tclsh flow/power/breakdown.tcl $(POWER_FAULT)/$(1)/sme_tile $(POWER)/sme_tile.cells.tsv \
	  > $(POWER_FAULT)/$(1).log 2>&1; then \
	  cat $(POWER_FAULT)/$(1).log; echo "power fault: the tables passed $(2)"; exit 1; \
	fi
	@grep -m 3 'FAIL' $(POWER_FAULT)/$(1).log
	@grep -q -E '$(3)' $(POWER_FAULT)/$(1).log \
	  || { echo "power fault: the tables do not report $(2)"; exit 1; }
	@echo "power fault: the tables failed on $(2) as expected"
endef

# Read a power table cut in the middle of a line, then one that lost its
# second half at a line end
power-breakdown-fault: power-netlist-sme_tile
	$(call power_expect,cut,a table cut in the middle of a line,FAIL .*instances.tsv line [0-9]+ has [0-9] fields)
	$(call power_expect,lines,a table without its second half,FAIL .* of the netlist has no line in)
