# Interface timing by group at both levels

INTERFACES := build/interfaces
INTERFACES_SESSIONS := $(INTERFACES)/sessions
INTERFACES_FAULT := $(INTERFACES)/fault
INTERFACES_LEVELS := sme_tile sme_engine
INTERFACES_CORNERS := SS FF
INTERFACES_TILE_VIEWS := $(or $(TILE_VIEWS),build/sme_tile)
INTERFACES_SIGNOFF := build/signoff

# Two sessions side by side with two threads each
INTERFACES_JOBS := 2
INTERFACES_THREADS := 2
INTERFACES_OPENROAD := openroad -no_init -no_splash -threads $(INTERFACES_THREADS) -exit
INTERFACES_TIME := /usr/bin/time -f 'time: %e s %M KB'

.PHONY: report-interfaces report-interfaces-fault

# The sessions read the final netlists, extractions and tile views by path.
# They are no prerequisites, because their stage rules would rebuild them
# when a flow script changes, and a session always runs again. Each reads
# the tile view that sign-off reads at its corner, the late view at SS and
# the early view at FF, because the tables are held to sign-off's figures.

# One session: $(call interfaces_session,LEVEL,CORNER,OUTPUT PREFIX,EXTRA ENVIRONMENT)
interfaces_session = rm -f $(3).txt && \
	echo "interfaces: timing $(1) in mode func at $(2), log $(3).log" && \
	$(INTERFACES_TIME) -o $(3).time env PROJECT_ROOT=$(CURDIR) \
	  INTERFACES_LEVEL=$(1) INTERFACES_CORNER=$(2) INTERFACES_OUTPUT=$(3) \
	  INTERFACES_NETLIST=build/$(1)/final.v INTERFACES_SPEF=build/$(1)/final.spef \
	  INTERFACES_TILE_LEF=$(INTERFACES_TILE_VIEWS)/sme_tile.lef \
	  INTERFACES_TILE_LIBERTY=$(INTERFACES_TILE_VIEWS)/sme_tile_$(if $(filter SS,$(2)),ss,ff_early).lib $(4) \
	$(INTERFACES_OPENROAD) flow/interfaces/timing.tcl > $(3).log 2>&1 || { cat $(3).time; tail -20 $(3).log; exit 1; }; \
	grep -h 'worst setup' $(3).log

# One table: $(call interfaces_table,LEVEL,OUTPUT PREFIX,SS RESULTS,FF RESULTS)
interfaces_table = tclsh flow/interfaces/table.tcl $(1) $(2) $(3) $(4) $(INTERFACES_SIGNOFF)/$(1)/report.json

define interfaces_session_rule
.PHONY: interfaces-session-$(1)-$(2)
interfaces-session-$(1)-$(2):
	@mkdir -p $(INTERFACES_SESSIONS)
	@$$(call interfaces_session,$(1),$(2),$(INTERFACES_SESSIONS)/$(1)_func_$(2))
endef
$(foreach level,$(INTERFACES_LEVELS),$(foreach corner,$(INTERFACES_CORNERS),\
	$(eval $(call interfaces_session_rule,$(level),$(corner)))))

INTERFACES_SESSION_TARGETS := $(foreach level,$(INTERFACES_LEVELS),$(foreach corner,$(INTERFACES_CORNERS),interfaces-session-$(level)-$(corner)))

# Run the sessions, then judge each level. A session that fails leaves no
# results, which its table counts as a failure.
report-interfaces:
	-@$(MAKE) --no-print-directory -k -j $(INTERFACES_JOBS) $(INTERFACES_SESSION_TARGETS)
	@status=0; \
	for level in $(INTERFACES_LEVELS); do \
	  $(call interfaces_table,$$level,$(INTERFACES)/$$level,$(INTERFACES_SESSIONS)/$${level}_func_SS.txt,$(INTERFACES_SESSIONS)/$${level}_func_FF.txt) || status=1; \
	done; \
	exit $$status

# Expect the tile table to fail on one damaged input and to name the fault
# $(call interfaces_expect,CASE,SS RESULTS,WHAT,EXPECTED LINE)
define interfaces_expect
	@if $(call interfaces_table,sme_tile,$(INTERFACES_FAULT)/$(1),$(2),$(INTERFACES_FAULT)/sme_tile_func_FF.txt) \
	  > $(INTERFACES_FAULT)/$(1).log 2>&1; then \
	  cat $(INTERFACES_FAULT)/$(1).log; echo "interfaces fault: the table passed $(3)"; exit 1; \
	fi
	@grep 'FAIL' $(INTERFACES_FAULT)/$(1).log
	@grep -q -E '$(4)' $(INTERFACES_FAULT)/$(1).log \
	  || { echo "interfaces fault: the table does not report $(3)"; exit 1; }
	@echo "interfaces fault: the table failed on $(3) as expected"
endef

# Time the tile at SS with an extraction whose capacitances are 1.5 times
# too large, then with a netlist whose weight inputs drive nothing, and
# judge a results file with a slack that cannot be read. Each SS run goes
# with a fresh FF session of the undamaged tile.
report-interfaces-fault:
	@mkdir -p $(INTERFACES_FAULT)
	@$(call interfaces_session,sme_tile,FF,$(INTERFACES_FAULT)/sme_tile_func_FF)
	@tclsh tests/cases/interfaces_fault.tcl spef build/sme_tile/final.spef $(INTERFACES_FAULT)/sme_tile.spef
	@$(call interfaces_session,sme_tile,SS,$(INTERFACES_FAULT)/spef_func_SS,INTERFACES_SPEF=$(INTERFACES_FAULT)/sme_tile.spef)
	$(call interfaces_expect,spef,$(INTERFACES_FAULT)/spef_func_SS.txt,an extraction with scaled capacitances,FAIL sme_tile setup at SS .* over 1.0 ps)
	@tclsh tests/cases/interfaces_fault.tcl netlist build/sme_tile/final.v $(INTERFACES_FAULT)/sme_tile.v
	@$(call interfaces_session,sme_tile,SS,$(INTERFACES_FAULT)/netlist_func_SS,INTERFACES_NETLIST=$(INTERFACES_FAULT)/sme_tile.v)
	$(call interfaces_expect,netlist,$(INTERFACES_FAULT)/netlist_func_SS.txt,a netlist with unloaded weight inputs,FAIL sme_tile group weight_in .* has no setup path at SS)
	@tclsh tests/cases/interfaces_fault.tcl results $(INTERFACES_FAULT)/spef_func_SS.txt $(INTERFACES_FAULT)/results_func_SS.txt
	$(call interfaces_expect,results,$(INTERFACES_FAULT)/results_func_SS.txt,a results file with an unreadable slack,FAIL sme_tile cannot parse)
