# The engine's Liberty views against the engine's timing

ENGINE_VIEW := build/engine_view
ENGINE_VIEW_FAULT := $(ENGINE_VIEW)/fault
ENGINE_VIEW_THREADS := 2
ENGINE_VIEW_SESSIONS := 4
ENGINE_VIEW_STA := sta -no_init -no_splash -threads $(ENGINE_VIEW_THREADS) -exit
ENGINE_VIEW_TIME := /usr/bin/time -f 'time: %e s %M KB'
ENGINE_VIEW_SCRIPTS := flow/engine_view/timing.tcl flow/engine_view/sdc.tcl flow/common/platform.tcl

# Netlists and extractions come from ENGINE_VIEW_BUILD, the views from
# ENGINE_VIEW_LIBERTY and the hand-off SDCs from ENGINE_VIEW_SDC. Point
# them at another build to check that build's views.
ENGINE_VIEW_BUILD ?= build
ENGINE_VIEW_LIBERTY ?= $(ENGINE_VIEW_BUILD)/sme_engine
ENGINE_VIEW_SDC ?= $(HANDOFF_WORK)/sdc

# The shift mode is timed against the shift views. Give
# ENGINE_VIEW_SHIFT_NAME= to time it against the functional views.
ENGINE_VIEW_SHIFT_NAME ?= shift_

# Each view is read for late analysis and its early view, named with
# _early, for early analysis. A missing early view fails, and with
# ENGINE_VIEW_EARLY=auto a view without one is read for both.
ENGINE_VIEW_EARLY ?= required

# The targets below run their sessions in a sub-make, which make gives no
# -o option. A run that must keep a database as it is, while its stage
# would rebuild it, passes the same options here too.
ENGINE_VIEW_MAKE_FLAGS ?=
ENGINE_VIEW_MAKE := $(MAKE) --no-print-directory $(ENGINE_VIEW_MAKE_FLAGS)

.PHONY: check-engine-view check-engine-view-fault

# Views, wrapper and SDC of a mode and corner
engine_view_corner = $(if $(filter ss,$(1)),SS,FF)
engine_view_late = $(ENGINE_VIEW_LIBERTY)/sme_engine_$(if $(filter shift,$(1)),$(ENGINE_VIEW_SHIFT_NAME))$(2).lib
engine_view_early_name = $(patsubst %.lib,%_early.lib,$(call engine_view_late,$(1),$(2)))
engine_view_early = $(if $(filter required,$(ENGINE_VIEW_EARLY)),$(call engine_view_early_name,$(1),$(2)),$(wildcard $(call engine_view_early_name,$(1),$(2))))
engine_view_wrapper = $(ENGINE_VIEW)/wrapper_$(1)_$(2).v
engine_view_sdc = $(ENGINE_VIEW_SDC)/sme_engine_$(1)_$(2).sdc

# Inputs of the netlist run
ENGINE_VIEW_NETLISTS := $(ENGINE_VIEW_BUILD)/sme_tile/final.v $(ENGINE_VIEW_BUILD)/sme_engine/final.v
ENGINE_VIEW_SPEFS := $(ENGINE_VIEW_BUILD)/sme_tile/final.spef $(ENGINE_VIEW_BUILD)/sme_engine/final.spef
ENGINE_VIEW_REAL_ENV := \
	ENGINE_VIEW_TILE_NETLIST=$(ENGINE_VIEW_BUILD)/sme_tile/final.v ENGINE_VIEW_ENGINE_NETLIST=$(ENGINE_VIEW_BUILD)/sme_engine/final.v \
	ENGINE_VIEW_TILE_SPEF=$(ENGINE_VIEW_BUILD)/sme_tile/final.spef ENGINE_VIEW_ENGINE_SPEF=$(ENGINE_VIEW_BUILD)/sme_engine/final.spef

# Inputs of the view run: $(call engine_view_env,MODE,CORNER,LATE VIEW,EARLY VIEW)
engine_view_env = ENGINE_VIEW_LIBERTY=$(strip $(3)) $(if $(strip $(4)),ENGINE_VIEW_EARLY_LIBERTY=$(strip $(4))) ENGINE_VIEW_WRAPPER=$(call engine_view_wrapper,$(1),$(2))

# One session: $(call engine_view_session,RUN,MODE,CORNER,OUTPUT PREFIX,EXTRA ENVIRONMENT)
engine_view_session = rm -f $(4).ports $(4).rpt && \
	echo "engine view: timing the $(1) run of $(2) at $(call engine_view_corner,$(3)), log $(4).log" && \
	$(ENGINE_VIEW_TIME) -o $(4).time env PROJECT_ROOT=$(CURDIR) ENGINE_VIEW_RUN=$(1) ENGINE_VIEW_MODE=$(2) \
	  ENGINE_VIEW_CORNER=$(call engine_view_corner,$(3)) ENGINE_VIEW_SDC=$(call engine_view_sdc,$(2),$(3)) ENGINE_VIEW_OUTPUT=$(4) $(5) \
	$(ENGINE_VIEW_STA) flow/engine_view/timing.tcl > $(4).log 2>&1 || { cat $(4).time; tail -20 $(4).log; exit 1; }

# Wrapper netlist of each view, from its pin list
$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call stage,$(call engine_view_wrapper,$(mode),$(corner)),\
	flow/engine_view/wrapper.tcl $(call engine_view_late,$(mode),$(corner)) $(call engine_view_early,$(mode),$(corner)),\
	tclsh flow/engine_view/wrapper.tcl $(call engine_view_wrapper,$(mode),$(corner)) $(call engine_view_late,$(mode),$(corner)) $(call engine_view_early,$(mode),$(corner))))))

# Sessions of the engine's netlists with the tile netlists and extractions
ENGINE_VIEW_REAL := $(foreach mode,func shift,$(foreach corner,ss ff,$(ENGINE_VIEW)/real_$(mode)_$(corner).ports))

$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call stage,$(ENGINE_VIEW)/real_$(mode)_$(corner).ports,\
	$(ENGINE_VIEW_NETLISTS) $(ENGINE_VIEW_SPEFS) $(call engine_view_sdc,$(mode),$(corner)) $(ENGINE_VIEW_SCRIPTS),\
	$(call engine_view_session,real,$(mode),$(corner),$(ENGINE_VIEW)/real_$(mode)_$(corner),$(ENGINE_VIEW_REAL_ENV))))))

# Sessions of the engine's view in its wrapper
ENGINE_VIEW_VIEW := $(foreach mode,func shift,$(foreach corner,ss ff,$(ENGINE_VIEW)/view_$(mode)_$(corner).ports))

$(foreach mode,func shift,$(foreach corner,ss ff,$(eval $(call stage,$(ENGINE_VIEW)/view_$(mode)_$(corner).ports,\
	$(call engine_view_late,$(mode),$(corner)) $(call engine_view_early,$(mode),$(corner)) $(call engine_view_wrapper,$(mode),$(corner)) $(call engine_view_sdc,$(mode),$(corner)) $(ENGINE_VIEW_SCRIPTS),\
	$(call engine_view_session,view,$(mode),$(corner),$(ENGINE_VIEW)/view_$(mode)_$(corner),$(call engine_view_env,$(mode),$(corner),$(call engine_view_late,$(mode),$(corner)),$(call engine_view_early,$(mode),$(corner))))))))

# Setup at SS and hold at FF, in both modes
ENGINE_VIEW_GROUPS := $(foreach mode,func shift,\
	$(mode) setup $(ENGINE_VIEW)/real_$(mode)_ss.ports $(ENGINE_VIEW)/view_$(mode)_ss.ports \
	$(mode) hold $(ENGINE_VIEW)/real_$(mode)_ff.ports $(ENGINE_VIEW)/view_$(mode)_ff.ports)

# Run the sessions side by side, then compare every port. A session that
# fails leaves no port table, which the comparison counts as a failure.
check-engine-view:
	-@$(ENGINE_VIEW_MAKE) -k -j $(ENGINE_VIEW_SESSIONS) $(ENGINE_VIEW_REAL) $(ENGINE_VIEW_VIEW)
	tclsh flow/engine_view/compare.tcl $(ENGINE_VIEW)/engine_view.txt $(ENGINE_VIEW)/report.txt $(ENGINE_VIEW_GROUPS)

# Lower the hold arc of one input in a copy of the FF view that times hold
# (the early view where there is one), then expect the comparison to give
# that input as over the tolerance and every other port as before
ENGINE_VIEW_FAULT_EARLY := $(call engine_view_early,func,ff)
ENGINE_VIEW_FAULT_SOURCE := $(or $(ENGINE_VIEW_FAULT_EARLY),$(call engine_view_late,func,ff))
ENGINE_VIEW_FAULT_VIEW := $(ENGINE_VIEW_FAULT)/$(notdir $(ENGINE_VIEW_FAULT_SOURCE))
ENGINE_VIEW_FAULT_ENV := $(call engine_view_env,func,ff,\
	$(if $(ENGINE_VIEW_FAULT_EARLY),$(call engine_view_late,func,ff),$(ENGINE_VIEW_FAULT_VIEW)),\
	$(if $(ENGINE_VIEW_FAULT_EARLY),$(ENGINE_VIEW_FAULT_VIEW)))

check-engine-view-fault:
	-@$(ENGINE_VIEW_MAKE) -k -j 2 $(ENGINE_VIEW)/real_func_ff.ports $(ENGINE_VIEW)/view_func_ff.ports
	@mkdir -p $(ENGINE_VIEW_FAULT)
	@rm -f $(ENGINE_VIEW_FAULT)/before.txt $(ENGINE_VIEW_FAULT)/after.txt
	@echo "engine view fault: comparing func hold before the damage"
	@tclsh flow/engine_view/compare.tcl $(ENGINE_VIEW_FAULT)/before.txt $(ENGINE_VIEW_FAULT)/before_report.txt \
	  func hold $(ENGINE_VIEW)/real_func_ff.ports $(ENGINE_VIEW)/view_func_ff.ports > $(ENGINE_VIEW_FAULT)/before.log 2>&1 || true
	@test -s $(ENGINE_VIEW_FAULT)/before.txt \
	  || { tail -20 $(ENGINE_VIEW_FAULT)/before.log; echo "engine view fault: no comparison before the damage"; exit 1; }
	tclsh flow/engine_view/fault_liberty.tcl $(ENGINE_VIEW)/real_func_ff.ports $(ENGINE_VIEW)/view_func_ff.ports \
	  $(ENGINE_VIEW_FAULT_SOURCE) $(ENGINE_VIEW_FAULT_VIEW)
	@$(call engine_view_session,view,func,ff,$(ENGINE_VIEW_FAULT)/view_func_ff,$(ENGINE_VIEW_FAULT_ENV))
	@if tclsh flow/engine_view/compare.tcl $(ENGINE_VIEW_FAULT)/after.txt $(ENGINE_VIEW_FAULT)/after_report.txt \
	  func hold $(ENGINE_VIEW)/real_func_ff.ports $(ENGINE_VIEW_FAULT)/view_func_ff.ports > $(ENGINE_VIEW_FAULT)/after.log 2>&1; then \
	  cat $(ENGINE_VIEW_FAULT)/after.log; echo "engine view fault: the comparison passed a damaged view"; exit 1; \
	fi
	@echo "engine view fault: the damaged port before and after"
	@awk -v port="$$(cut -d' ' -f1 $(ENGINE_VIEW_FAULT_VIEW).fault)" '$$1 == port' \
	  $(ENGINE_VIEW_FAULT)/before.txt $(ENGINE_VIEW_FAULT)/after.txt
	tclsh flow/engine_view/fault_check.tcl $(ENGINE_VIEW_FAULT_VIEW).fault $(ENGINE_VIEW)/view_func_ff.ports \
	  $(ENGINE_VIEW_FAULT)/view_func_ff.ports $(ENGINE_VIEW_FAULT)/before.txt $(ENGINE_VIEW_FAULT)/after.txt
