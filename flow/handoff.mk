# Engine views and the hand-off package

# engine abstract and timing views
ENGINE_VIEW_THREADS := 4
ENGINE_VIEW_OPENROAD := openroad -no_init -threads $(ENGINE_VIEW_THREADS) -exit
ENGINE_VIEW_SOURCE := ENGINE_DATABASE=$(ENGINE)/final.odb ENGINE_SPEF=$(ENGINE)/final.spef
ENGINE_LEF ?= $(ENGINE)/sme_engine.lef
ENGINE_LEF_LOG := $(dir $(ENGINE_LEF))abstract_lef.log
ENGINE_VIEW_CORNERS := ss tt ff
ENGINE_VIEW_NAMES := $(foreach corner,$(ENGINE_VIEW_CORNERS),sme_engine_$(corner) sme_engine_shift_$(corner))
ENGINE_VIEW_FILES := $(ENGINE_LEF) $(foreach name,$(ENGINE_VIEW_NAMES),$(ENGINE)/$(name).lib $(ENGINE)/$(name)_early.lib)

.PHONY: abstract-engine handoff handoff-sdc check-handoff-sdc check-handoff-sdc-fault check-handoff-lef-fault

abstract-engine: $(ENGINE_VIEW_FILES)

$(eval $(call stage,$(ENGINE_LEF),flow/sme_engine/abstract_lef.tcl $(ENGINE)/final.odb,\
	ENGINE_DATABASE=$(ENGINE)/final.odb ENGINE_LEF=$(ENGINE_LEF) $(ENGINE_VIEW_OPENROAD) flow/sme_engine/abstract_lef.tcl > $(ENGINE_LEF_LOG) 2>&1 || { tail -20 $(ENGINE_LEF_LOG); exit 1; }))

# Each session writes the early and the late view of one mode at one
# corner, on the tile views of that mode and corner
# $(call engine_view,MODE,NAME PART,CORNER)
engine_view = $(call stage,$(ENGINE)/sme_engine_$(2)$(3).lib,\
	flow/sme_engine/abstract_lib.tcl flow/common/view_tables.tcl $(ENGINE_SCRIPTS) constraints/sme_engine_$(1).sdc $(ENGINE)/final.odb $(ENGINE)/final.spef \
	$(TILE_VIEWS)/sme_tile_$(2)$(3).lib $(TILE_VIEWS)/sme_tile_$(2)$(3)_early.lib,\
	$(ENGINE_ENV) $(ENGINE_VIEW_SOURCE) ENGINE_CORNER=$(3) ENGINE_VIEW_MODE=$(1) $(ENGINE_VIEW_OPENROAD) flow/sme_engine/abstract_lib.tcl \
	  > $(ENGINE)/abstract_$(2)$(3).log 2>&1 || { tail -20 $(ENGINE)/abstract_$(2)$(3).log; exit 1; })

$(foreach corner,$(ENGINE_VIEW_CORNERS),$(eval $(call engine_view,func,,$(corner))))
$(foreach corner,$(ENGINE_VIEW_CORNERS),$(eval $(call engine_view,shift,shift_,$(corner))))
$(call view_early,$(foreach name,$(ENGINE_VIEW_NAMES),$(ENGINE)/$(name).lib))

# Hand-off SDC of each level, mode and corner, with its port delays as plain
# numbers, written from the final layout through the sign-off SDC
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)_work
HANDOFF_BLOCKS := sme_tile sme_engine
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_SESSIONS := 4
HANDOFF_THREADS := 2
HANDOFF_SIGNOFF := build/signoff
HANDOFF_OPENROAD := openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA := sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
handoff_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# The targets below run their sessions in a sub-make, which make gives no
# -o option. A run that must keep a database as it is, while its stage
# would rebuild it, passes the same options here too.
HANDOFF_MAKE_FLAGS ?=
HANDOFF_MAKE := $(MAKE) --no-print-directory $(HANDOFF_MAKE_FLAGS)

HANDOFF_SDC_SCRIPTS := flow/handoff/write_sdc.tcl flow/handoff/sdc_text.tcl flow/common/platform.tcl /opt/signoff/sdc.tcl
HANDOFF_SDC_sme_tile := constraints/sme_tile.sdc constraints/sme_tile_ports.sdc
HANDOFF_SDC_sme_engine :=
# The engine's SDC sessions read the tile view that sign-off reads at each
# corner: the late view at SS and TT and the early view at FF
handoff_tile_liberty = sme_tile_$(1)$(if $(filter ff,$(1)),_early).lib
handoff_tile_view = $(if $(filter sme_engine,$(1)),$(TILE)/$(call handoff_tile_liberty,$(2)))
HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_BLOCKS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_WORK)/sdc/$(level)_$(mode)_$(corner).sdc)))

# One SDC session: $(call handoff_sdc_session,LEVEL,MODE,CORNER)
handoff_sdc_session = mkdir -p $(HANDOFF_WORK)/sdc && \
	env PROJECT_ROOT=$(CURDIR) HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(call handoff_corner,$(3)) \
	  HANDOFF_DATABASE=build/$(1)/final.odb HANDOFF_SPEF=build/$(1)/final.spef \
	  $(if $(call handoff_tile_view,$(1),$(3)),HANDOFF_TILE_LIBERTY=$(call handoff_tile_view,$(1),$(3))) \
	  HANDOFF_OUTPUT=$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).sdc \
	  $(HANDOFF_OPENROAD) flow/handoff/write_sdc.tcl > $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).log; exit 1; }

$(foreach level,$(HANDOFF_BLOCKS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call stage,$(HANDOFF_WORK)/sdc/$(level)_$(mode)_$(corner).sdc,\
	$(HANDOFF_SDC_SCRIPTS) constraints/$(level)_$(mode).sdc $(HANDOFF_SDC_$(level)) build/$(level)/final.odb build/$(level)/final.spef $(call handoff_tile_view,$(level),$(corner)),\
	$(call handoff_sdc_session,$(level),$(mode),$(corner)))))))

# Write the SDC files side by side
handoff-sdc:
	$(HANDOFF_MAKE) -j $(HANDOFF_SESSIONS) $(HANDOFF_SDC_FILES)

# Hand-off contents of each block as SOURCE:NAME:LOG, where LOG is the log
# of the run that built the file, or - for a committed file. The session
# of a late view also writes its early view.
handoff_view = $(1):$(notdir $(1)):$(dir $(1))abstract_$(patsubst $(2)_%,%,$(basename $(notdir $(1:_early.lib=.lib)))).log
handoff_sdc_entries = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_WORK)/sdc/$(1)_$(mode)_$(corner).sdc:$(1)_$(mode)_$(corner).sdc:$(HANDOFF_WORK)/sdc/$(1)_$(mode)_$(corner).log))
HANDOFF_sme_tile := \
	$(TILE)/sme_tile.lef:sme_tile.lef:$(TILE)/abstract_lef.log \
	$(foreach file,$(filter %.lib,$(TILE_VIEW_FILES) $(TILE_SHIFT_VIEW_FILES)),$(call handoff_view,$(file),sme_tile)) \
	$(TILE)/final.v:sme_tile.v:build/flat/netlist_tile.log \
	$(TILE)/final.spef:sme_tile.spef:$(TILE)/final.log \
	$(TILE)/final.gds:sme_tile.gds:$(TILE)/gds.log \
	$(call handoff_sdc_entries,sme_tile) \
	flow/sme_tile/pins.csv:pins.csv:-
HANDOFF_sme_engine := \
	$(ENGINE_LEF):sme_engine.lef:$(ENGINE_LEF_LOG) \
	$(foreach file,$(filter %.lib,$(ENGINE_VIEW_FILES)),$(call handoff_view,$(file),sme_engine)) \
	$(ENGINE)/final.v:sme_engine.v:build/flat/netlist_engine.log \
	$(ENGINE)/final.spef:sme_engine.spef:$(ENGINE)/final.log \
	$(ENGINE)/final.gds:sme_engine.gds:$(ENGINE)/gds.log \
	$(call handoff_sdc_entries,sme_engine) \
	flow/sme_engine/pin_order.cfg:pin_order.cfg:-

handoff_source = $(word 1,$(subst :, ,$(1)))
handoff_name = $(word 2,$(subst :, ,$(1)))
handoff_log = $(word 3,$(subst :, ,$(1)))
HANDOFF_SOURCES := $(filter-out $(HANDOFF_SDC_FILES),\
	$(foreach block,$(HANDOFF_BLOCKS),$(foreach entry,$(HANDOFF_$(block)),$(call handoff_source,$(entry)))))
HANDOFF_FILES := $(foreach block,$(HANDOFF_BLOCKS),$(foreach entry,$(HANDOFF_$(block)),$(block)/$(call handoff_name,$(entry))))
HANDOFF_ENTRIES := $(foreach block,$(HANDOFF_BLOCKS),$(foreach entry,$(HANDOFF_$(block)),\
	$(block)/$(call handoff_name,$(entry)):$(call handoff_source,$(entry)):$(call handoff_log,$(entry))))

# Refuse tile views from an earlier stage, which carry placement estimates
ifneq ($(filter handoff check-handoff-sdc check-handoff-sdc-fault,$(MAKECMDGOALS)),)
ifneq ($(TILE_ABSTRACT_SOURCE),$(TILE)/final.odb)
$(error handoff: the tile views must come from $(TILE)/final.odb, not $(TILE_ABSTRACT_SOURCE))
endif
endif

define handoff_notes
Juneberry-SME hand-off

Each folder holds one hardened block: the abstract LEF, Liberty of each
mode at SS, TT and FF, the final netlist, its extracted SPEF, the GDS, the
hand-off SDC of each mode at each corner and the pin-order file. The
engine's functional Liberty holds scan_en at 0 and its shift Liberty at 1.
The tile's functional Liberty leaves scan_en free, so that it also serves
the shift mode, where it is pessimistic on inputs that reach a clock
gate's enable.

Each Liberty view is a pair. NAME_early.lib holds the earliest arrival at
each output in its clock-to-output arcs and NAME.lib the latest. Read both
at each corner, the early view with read_liberty -min and the late view
with -max. A tool that takes one Liberty per corner needs the late view
where it judges setup and the early view where it judges hold. Sign-off
reads the late view at SS and TT and the early view at FF.

Every clock-to-output arc is a table over the clock pin's transition and
the output load. Every setup and hold arc is a table over the clock pin's
and the data pin's transition and holds the 5% on-chip variation derate of
the block's own paths. Derate only cell and net delays above them
(set_timing_derate -cell_delay and -net_delay), which reaches their
clock-to-output arcs. The min and max clock tree path arcs give the
nominal latency from the clock pin to the earliest and the latest register
as tables over the clock pin's transition.

Each SDC file stands alone and serves one mode at one corner, for example
sme_engine_func_ss.sdc. Its port delays are plain numbers that count from
the clock latency of the port registers at that corner, which its header
gives for each clock. The registers of the chip that drive or capture the
block's ports (the activation buffer, the weight feeders and the APB
master at the engine) must be clocked at that latency. Read an SDC after
the block's netlist and SPEF, with the ASAP7 Liberty of its corner and, at
the engine, the tile's functional Liberty that sign-off reads at that
corner, in both modes. The SDC propagates the clocks and asks for
on-chip variation. Sign-off also times recovery, removal and clock gating
checks. In the shift mode, scan_en is held at the loads of its buffer
tree and the clock gates' SE pins are left free, because OpenSTA passes
no rising edge through the kit's ICG when its SE is held at 1. Times are
in ps and capacitances in fF.

The engine abstract has its pins on the edges and layers of
pin_order.cfg, its supply pins on M8 and M9, and obstructions on M1 to
M7, which the package step checks.
endef
export handoff_notes

# Check the engine abstract against its pin order, after showing the check
# failing on a copy with a pin on the wrong layer, a supply pin without M8
# and an obstruction gap
HANDOFF_FAULT := $(HANDOFF_WORK)/fault

check-handoff-lef-fault: $(ENGINE_LEF)
	@mkdir -p $(HANDOFF_FAULT)
	@echo "handoff lef fault: damaging a copy of $(ENGINE_LEF)"
	@tclsh tests/cases/handoff_lef_fault.tcl $(ENGINE_LEF) $(HANDOFF_FAULT)/sme_engine.lef
	@if tclsh flow/handoff/check_lef.tcl $(HANDOFF_FAULT)/sme_engine.lef flow/sme_engine/pin_order.cfg \
	  > $(HANDOFF_FAULT)/check_lef.log 2>&1; then \
	  cat $(HANDOFF_FAULT)/check_lef.log; echo "handoff lef fault: the check passed a damaged abstract"; exit 1; \
	fi
	@grep '^FAIL' $(HANDOFF_FAULT)/check_lef.log
	@while read -r fault; do \
	  grep '^FAIL' $(HANDOFF_FAULT)/check_lef.log | grep -qF -- "$$fault" \
	    || { echo "handoff lef fault: the check does not report: $$fault"; exit 1; }; \
	done < $(HANDOFF_FAULT)/sme_engine.lef.faults
	@echo "handoff lef fault: the check failed as expected on each fault"

# Build the package in a scratch folder and move it in place only when every
# file is there and not empty and the engine abstract passes its check, so
# that a failed run leaves no partial package
handoff: handoff-sdc check-handoff-lef-fault $(HANDOFF_SOURCES)
	@rm -rf $(HANDOFF).tmp
	@mkdir -p $(addprefix $(HANDOFF).tmp/,$(HANDOFF_BLOCKS))

# copy each file under its hand-off name
	@$(foreach block,$(HANDOFF_BLOCKS),$(foreach entry,$(HANDOFF_$(block)),\
		cp $(call handoff_source,$(entry)) $(HANDOFF).tmp/$(block)/$(call handoff_name,$(entry)) && )) true

# check that none is empty
	@cd $(HANDOFF).tmp && for file in $(HANDOFF_FILES); do \
		test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done

# check the engine abstract
	tclsh flow/handoff/check_lef.tcl $(HANDOFF).tmp/sme_engine/sme_engine.lef $(HANDOFF).tmp/sme_engine/pin_order.cfg

# write the manifest
	HANDOFF_REPORTS="$(HANDOFF_SIGNOFF)/sme_tile/report.json $(HANDOFF_SIGNOFF)/sme_engine/report.json" \
	  tclsh flow/handoff/manifest.tcl $(HANDOFF).tmp/MANIFEST.txt $(HANDOFF).tmp $(HANDOFF_ENTRIES)

	@rm -rf $(HANDOFF)
	@mv $(HANDOFF).tmp $(HANDOFF)
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST.txt"

# Read each hand-off SDC alone in sta with the package's netlist, SPEF and
# Liberty, and compare its worst setup and hold slack with sign-off
HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_BLOCKS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_CHECK)/$(level)_$(mode)_$(corner).txt)))

# One check session: $(call handoff_check_session,LEVEL,MODE,CORNER,SDC,OUTPUT)
handoff_check_session = mkdir -p $(dir $(5)) && rm -f $(5) && \
	echo "handoff sdc: checking $(4), log $(5:.txt=.log)" && \
	env CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(call handoff_corner,$(3)) CHECK_SDC=$(4) \
	  CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v CHECK_SPEF=$(HANDOFF)/$(1)/$(1).spef \
	  $(if $(filter sme_engine,$(1)),CHECK_TILE_LIBERTY=$(HANDOFF)/sme_tile/$(call handoff_tile_liberty,$(3))) \
	  CHECK_REPORT=$(HANDOFF_SIGNOFF)/$(1)/report.json CHECK_OUTPUT=$(5) \
	  $(HANDOFF_STA) flow/handoff/check_sdc.tcl > $(5:.txt=.log) 2>&1 || { tail -20 $(5:.txt=.log); exit 1; }

$(foreach level,$(HANDOFF_BLOCKS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(HANDOFF_CHECK)/$(level)_$(mode)_$(corner).txt: FORCE ; \
	@$(call handoff_check_session,$(level),$(mode),$(corner),$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc,$(HANDOFF_CHECK)/$(level)_$(mode)_$(corner).txt)))))

# Run the sessions side by side, then judge every result. A session that
# fails leaves no result, which the judge counts as a failure.
check-handoff-sdc: handoff
	-@$(HANDOFF_MAKE) -k -j $(HANDOFF_SESSIONS) $(HANDOFF_CHECKS)
	tclsh flow/handoff/judge_sdc.tcl $(HANDOFF_CHECKS)

# Damage a copy of the tile's functional SDC at SS and expect the check to
# fail on each fault
check-handoff-sdc-fault: handoff
	@mkdir -p $(HANDOFF_FAULT)
	@echo "handoff sdc fault: damaging a copy of $(HANDOFF)/sme_tile/sme_tile_func_ss.sdc"
	@tclsh tests/cases/handoff_sdc_fault.tcl $(HANDOFF)/sme_tile/sme_tile_func_ss.sdc $(HANDOFF_FAULT)/sme_tile_func_ss.sdc
	@$(call handoff_check_session,sme_tile,func,ss,$(HANDOFF_FAULT)/sme_tile_func_ss.sdc,$(HANDOFF_FAULT)/sme_tile_func_ss.txt)
	@if tclsh flow/handoff/judge_sdc.tcl $(HANDOFF_FAULT)/sme_tile_func_ss.txt > $(HANDOFF_FAULT)/judge.log 2>&1; then \
	  cat $(HANDOFF_FAULT)/judge.log; echo "handoff sdc fault: the check passed a damaged SDC"; exit 1; \
	fi
	@grep '^FAIL' $(HANDOFF_FAULT)/judge.log
	@while read -r fault; do \
	  grep '^FAIL' $(HANDOFF_FAULT)/judge.log | grep -qF -- "$$fault" \
	    || { echo "handoff sdc fault: the check does not report: $$fault"; exit 1; }; \
	done < $(HANDOFF_FAULT)/sme_tile_func_ss.sdc.faults
	@echo "handoff sdc fault: the check failed as expected on each fault"
