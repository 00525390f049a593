# Final netlists, flat timing and the tile view against flat timing

FLAT := build/flat
FLAT_FAULT := $(FLAT)/fault
FLAT_THREADS := 2
FLAT_SESSIONS := 4
FLAT_OPENROAD := openroad -no_init -threads $(FLAT_THREADS) -exit
FLAT_STA := sta -no_init -no_splash -threads $(FLAT_THREADS) -exit
FLAT_TIME := /usr/bin/time -f 'time: %e s %M KB'
FLAT_TILE_VIEWS := $(or $(TILE_VIEWS),build/sme_tile)

# The targets below run their sessions in a sub-make, which make gives no
# -o option. A run that must keep a database as it is, while its stage
# would rebuild it, passes the same options here too.
FLAT_MAKE_FLAGS ?=
FLAT_MAKE := $(MAKE) --no-print-directory $(FLAT_MAKE_FLAGS)

.PHONY: netlists flat-timing check-model-flat check-flat-timing-fault check-model-flat-fault

# final netlists without fill, decap and taps
netlists: build/sme_tile/final.v build/sme_engine/final.v

$(eval $(call stage,build/sme_tile/final.v,build/sme_tile/final.odb flow/flat/netlist.tcl,\
	mkdir -p $(FLAT) && \
	NETLIST_DATABASE=build/sme_tile/final.odb NETLIST_OUTPUT=build/sme_tile/final.v \
	$(FLAT_OPENROAD) flow/flat/netlist.tcl > $(FLAT)/netlist_tile.log 2>&1 || { tail -20 $(FLAT)/netlist_tile.log; exit 1; }))

# The engine netlist must instantiate the tile 16 times and link with it
$(eval $(call stage,build/sme_engine/final.v,build/sme_engine/final.odb build/sme_tile/final.v flow/flat/netlist.tcl flow/flat/link.tcl flow/common/platform.tcl,\
	mkdir -p $(FLAT) && \
	NETLIST_DATABASE=build/sme_engine/final.odb NETLIST_OUTPUT=build/sme_engine/final.v NETLIST_TILES=16 \
	$(FLAT_OPENROAD) flow/flat/netlist.tcl > $(FLAT)/netlist_engine.log 2>&1 || { tail -20 $(FLAT)/netlist_engine.log; exit 1; } && \
	PROJECT_ROOT=$(CURDIR) FLAT_TILE_NETLIST=build/sme_tile/final.v FLAT_ENGINE_NETLIST=build/sme_engine/final.v \
	$(FLAT_STA) flow/flat/link.tcl > $(FLAT)/link.log 2>&1 || { tail -20 $(FLAT)/link.log; exit 1; } && \
	grep '^link:' $(FLAT)/link.log))

# Sessions
FLAT_NETLISTS := build/sme_tile/final.v build/sme_engine/final.v
FLAT_SPEFS := build/sme_tile/final.spef build/sme_engine/final.spef
FLAT_SCRIPTS := flow/flat/timing.tcl flow/common/platform.tcl /opt/signoff/sdc.tcl
FLAT_ENV := PROJECT_ROOT=$(CURDIR) \
	FLAT_TILE_NETLIST=build/sme_tile/final.v FLAT_ENGINE_NETLIST=build/sme_engine/final.v \
	FLAT_TILE_SPEF=build/sme_tile/final.spef FLAT_ENGINE_SPEF=build/sme_engine/final.spef
flat_corner = $(if $(filter ss,$(1)),SS,FF)

# One timing session: $(call flat_session,VIEW,MODE,CORNER,OUTPUT PREFIX,EXTRA ENVIRONMENT)
flat_session = rm -f $(4).pins $(4).rpt && \
	$(FLAT_TIME) -o $(4).time env $(FLAT_ENV) FLAT_VIEW=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(call flat_corner,$(3)) FLAT_OUTPUT=$(4) $(5) \
	$(FLAT_STA) flow/flat/timing.tcl > $(4).log 2>&1 || { cat $(4).time; tail -20 $(4).log; exit 1; }

# Flat sessions, both netlists with the tile extraction on each copy
FLAT_REPORTS := $(foreach mode,func shift,$(foreach corner,ss ff,$(FLAT)/flat_$(mode)_$(corner).rpt))

$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call stage,$(FLAT)/flat_$(mode)_$(corner).rpt,\
	$(FLAT_NETLISTS) $(FLAT_SPEFS) constraints/sme_engine_$(mode).sdc $(FLAT_SCRIPTS),\
	$(call flat_session,flat,$(mode),$(corner),$(FLAT)/flat_$(mode)_$(corner))))))

# Sessions of the engine with the tile's early and late Liberty views, the
# shift mode with the tile's shift views
MODEL_REPORTS := $(foreach mode,func shift,$(foreach corner,ss ff,$(FLAT)/model_$(mode)_$(corner).rpt))
model_view = $(FLAT_TILE_VIEWS)/sme_tile_$(if $(filter shift,$(1)),shift_)$(2).lib
model_views = FLAT_TILE_LIBERTY=$(call model_view,$(1),$(2)) FLAT_TILE_LIBERTY_EARLY=$(call model_view,$(1),$(2)_early)

$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call stage,$(FLAT)/model_$(mode)_$(corner).rpt,\
	build/sme_engine/final.v build/sme_engine/final.spef $(call model_view,$(mode),$(corner)) $(call model_view,$(mode),$(corner)_early) constraints/sme_engine_$(mode).sdc $(FLAT_SCRIPTS),\
	$(call flat_session,model,$(mode),$(corner),$(FLAT)/model_$(mode)_$(corner),$(call model_views,$(mode),$(corner)))))))

# Run the flat sessions side by side, then judge every report. A session
# that fails leaves no report, which the check counts as a failure.
flat-timing:
	-@$(FLAT_MAKE) -k -j $(FLAT_SESSIONS) $(FLAT_REPORTS)
	tclsh flow/flat/check_flat.tcl $(FLAT)/summary.txt $(FLAT_REPORTS)

# Setup at SS and hold at FF through every tile pin, in both modes
MODEL_FLAT_GROUPS := $(foreach mode,func shift,\
	$(mode) setup $(FLAT)/flat_$(mode)_ss.pins $(FLAT)/model_$(mode)_ss.pins \
	$(mode) hold $(FLAT)/flat_$(mode)_ff.pins $(FLAT)/model_$(mode)_ff.pins)

check-model-flat:
	-@$(FLAT_MAKE) -k -j $(FLAT_SESSIONS) $(FLAT_REPORTS) $(MODEL_REPORTS)
	tclsh flow/flat/compare.tcl $(FLAT)/model_flat.txt $(MODEL_FLAT_GROUPS)

# Leave one tile copy without parasitics and expect the flat check to fail
# and to name that copy
FLAT_FAULT_TILE := u_tile_r1_c3

check-flat-timing-fault:
	-@$(FLAT_MAKE) $(FLAT_NETLISTS)
	@mkdir -p $(FLAT_FAULT)
	@echo "flat fault: flat timing at func SS without the parasitics of $(FLAT_FAULT_TILE)"
	@$(call flat_session,flat,func,ss,$(FLAT_FAULT)/flat_func_ss,FLAT_OMIT_SPEF=$(FLAT_FAULT_TILE))
	@if tclsh flow/flat/check_flat.tcl $(FLAT_FAULT)/summary.txt $(FLAT_FAULT)/flat_func_ss.rpt > $(FLAT_FAULT)/check_flat.log 2>&1; then \
	  cat $(FLAT_FAULT)/check_flat.log; echo "flat fault: the check passed a run without the parasitics of $(FLAT_FAULT_TILE)"; exit 1; \
	fi
	@grep 'FAIL' $(FLAT_FAULT)/check_flat.log
	@grep -q 'FAIL func SS $(FLAT_FAULT_TILE) has [1-9][0-9]* unannotated drivers' $(FLAT_FAULT)/check_flat.log \
	  || { echo "flat fault: the check does not name $(FLAT_FAULT_TILE)"; exit 1; }
	@if grep 'unannotated drivers$$' $(FLAT_FAULT)/check_flat.log | grep -v '$(FLAT_FAULT_TILE) has'; then \
	  echo "flat fault: the check names other tiles too"; exit 1; \
	fi
	@echo "flat fault: the check failed as expected and names $(FLAT_FAULT_TILE)"

# Shift the setup arc of one tile pin by 50 ps in a copy of the late SS view
# and expect the comparison to fail on that pin of every tile and on no other
check-model-flat-fault:
	-@$(FLAT_MAKE) -k -j 2 $(FLAT)/flat_func_ss.rpt $(FLAT)/model_func_ss.rpt
	@mkdir -p $(FLAT_FAULT)
	tclsh flow/flat/fault_liberty.tcl $(FLAT)/flat_func_ss.pins $(FLAT)/model_func_ss.pins \
	  $(FLAT_TILE_VIEWS)/sme_tile_ss.lib $(FLAT_FAULT)/sme_tile_ss.lib
	@echo "model-flat fault: timing the engine with the damaged view"
	@$(call flat_session,model,func,ss,$(FLAT_FAULT)/model_func_ss,FLAT_TILE_LIBERTY=$(FLAT_FAULT)/sme_tile_ss.lib FLAT_TILE_LIBERTY_EARLY=$(FLAT_TILE_VIEWS)/sme_tile_ss_early.lib)
	@if tclsh flow/flat/compare.tcl $(FLAT_FAULT)/model_flat.txt func setup $(FLAT)/flat_func_ss.pins $(FLAT_FAULT)/model_func_ss.pins \
	  > $(FLAT_FAULT)/compare.log 2>&1; then \
	  cat $(FLAT_FAULT)/compare.log; echo "model-flat fault: the comparison passed a damaged view"; exit 1; \
	fi
	tclsh flow/flat/fault_check.tcl $(FLAT_FAULT)/sme_tile_ss.lib.fault $(FLAT)/model_func_ss.pins \
	  $(FLAT_FAULT)/model_func_ss.pins $(FLAT_FAULT)/model_flat.txt

# Clock latency inside each tile, insertion delay and skew, from the flat
# sessions at both corners, run one at a time
CLOCK_REPORTS := $(FLAT)/clock_ss.rpt $(FLAT)/clock_ff.rpt
CLOCK_SCRIPTS := flow/flat/clock.tcl flow/common/platform.tcl /opt/signoff/sdc.tcl

.PHONY: check-clock check-clock-fault

# One clock session: $(call clock_session,CORNER,OUTPUT PREFIX,EXTRA ENVIRONMENT)
clock_session = rm -f $(2).rpt && \
	$(FLAT_TIME) -o $(2).time env $(FLAT_ENV) FLAT_CORNER=$(call flat_corner,$(1)) FLAT_OUTPUT=$(2) $(3) \
	$(FLAT_STA) flow/flat/clock.tcl > $(2).log 2>&1 || { cat $(2).time; tail -20 $(2).log; exit 1; }

$(foreach corner,ss ff,$(eval $(call stage,$(FLAT)/clock_$(corner).rpt,\
	$(FLAT_NETLISTS) $(FLAT_SPEFS) constraints/sme_engine_func.sdc $(CLOCK_SCRIPTS),\
	$(call clock_session,$(corner),$(FLAT)/clock_$(corner)))))

# Judge the SS report and print the FF figures. A session that fails
# leaves no report, which the check counts as a failure.
check-clock:
	-@$(FLAT_MAKE) -k -j 1 $(CLOCK_REPORTS)
	tclsh flow/flat/check_clock.tcl $(CLOCK_REPORTS)

# Give one tile copy an extraction whose clock root net, the net behind the
# root buffer that the clk pin drives, has ten times its ground capacitance.
# That lifts the copy's latency by about 60 ps at SS, past the limit, and
# the check must fail on that copy alone.
CLOCK_FAULT_SPEF := $(FLAT_FAULT)/sme_tile_clock.spef
CLOCK_FAULT_FACTOR := 10

check-clock-fault:
	-@$(FLAT_MAKE) $(FLAT_NETLISTS)
	@mkdir -p $(FLAT_FAULT)
	@echo "clock fault: clock root net capacitance times $(CLOCK_FAULT_FACTOR) in the extraction of $(FLAT_FAULT_TILE)"
	@awk -v factor=$(CLOCK_FAULT_FACTOR) ' \
	  NR == FNR && /^\*D_NET/ { net = $$2 } \
	  NR == FNR && $$1 == "*P" && $$2 == "clk" { clock_net = net } \
	  NR == FNR && $$1 == "*I" && $$3 == "I" { split($$2, part, ":"); load[net] = part[1] } \
	  NR == FNR && $$1 == "*I" && $$3 == "O" { split($$2, part, ":"); driven[part[1]] = net } \
	  NR == FNR { next } \
	  FNR == 1 { root = driven[load[clock_net]] } \
	  /^\*D_NET/ { inside = ($$2 == root); section = ""; if (inside) $$3 = $$3 * factor } \
	  /^\*(CONN|CAP|RES|END)/ { section = $$1 } \
	  inside && section == "*CAP" && NF == 3 { $$3 = $$3 * factor; scaled++ } \
	  { print } \
	  END { print "clock fault: net " root ", " scaled + 0 " capacitances scaled" > "/dev/stderr"; exit scaled == 0 }' \
	  build/sme_tile/final.spef build/sme_tile/final.spef > $(CLOCK_FAULT_SPEF)
	@$(call clock_session,ss,$(FLAT_FAULT)/clock_ss,FLAT_REPLACE_SPEF='$(FLAT_FAULT_TILE) $(CLOCK_FAULT_SPEF)')
	@if tclsh flow/flat/check_clock.tcl $(FLAT_FAULT)/clock_ss.rpt > $(FLAT_FAULT)/check_clock.log 2>&1; then \
	  cat $(FLAT_FAULT)/check_clock.log; echo "clock fault: the check passed a damaged extraction of $(FLAT_FAULT_TILE)"; exit 1; \
	fi
	@grep 'FAIL' $(FLAT_FAULT)/check_clock.log
	@grep -q 'FAIL tile $(FLAT_FAULT_TILE) latency' $(FLAT_FAULT)/check_clock.log \
	  || { echo "clock fault: the check does not name $(FLAT_FAULT_TILE)"; exit 1; }
	@if grep 'FAIL' $(FLAT_FAULT)/check_clock.log | grep -o 'u_tile_r[0-9]*_c[0-9]*' | grep -v -x '$(FLAT_FAULT_TILE)'; then \
	  echo "clock fault: the check names other tiles too"; exit 1; \
	fi
	@echo "clock fault: the check failed as expected and names $(FLAT_FAULT_TILE) alone"
