# sme_engine build stages

include flow/common/orfs.mk

ENGINE := build/sme_engine
ENGINE_OPENROAD := openroad -no_init -threads $(THREADS) -exit
ENGINE_PYTHON := $(or $(PYTHON_EXE),python3)

# RTL of the engine and the control column, package first; the tile is a hardened block
ENGINE_RTL ?= rtl/sme_pkg.sv $(filter-out rtl/sme_pkg.sv rtl/sme_tile.sv $(wildcard rtl/sme_lane*.sv),$(sort $(wildcard rtl/*.sv)))

# tile abstract and its early and late Liberty views
TILE_VIEWS ?= build/sme_tile
ENGINE_TILE_VIEWS := $(TILE_VIEWS)/sme_tile.lef $(TILE_VIEWS)/sme_tile_ss.lib $(TILE_VIEWS)/sme_tile_ss_early.lib

ENGINE_SCRIPTS := flow/common/platform.tcl flow/sme_engine/views.tcl
ENGINE_ENV := PROJECT_ROOT=$(CURDIR) TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS)

.PHONY: synth-engine synth-engine-base floorplan-engine place-engine cts-engine-trial

# The base layout is release 1.1's: its control column is synthesized from
# release 1.1's RTL of the units that release 1.2 changes, kept byte for
# byte in rtl/release_1_1/ (written by flow/base/release_1_1_rtl.sh), with
# every other file as it stands. Release 1.2's change is made in metal on
# that layout by the patch stage.
ENGINE_BASE_RTL := $(foreach file,$(ENGINE_RTL),$(or $(wildcard rtl/release_1_1/$(notdir $(file))),$(file)))

# $(call engine_synth,RTL FILES,FLOW VARIANT,OUTPUT)
engine_synth = \
	$(call orfs,flow/sme_engine/config.mk,FLOW_VARIANT=$(2) clean_synth) && \
	$(call orfs,flow/sme_engine/config.mk,FLOW_VARIANT=$(2) TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS) 'ENGINE_VERILOG_FILES=$(addprefix $(CURDIR)/,$(1))' $(CURDIR)/build/orfs/results/asap7/sme_engine/$(2)/1_2_yosys.v) && \
	cp build/orfs/reports/asap7/sme_engine/$(2)/synth_stat.txt $(basename $(3))_stat.txt && \
	cp build/orfs/results/asap7/sme_engine/$(2)/1_2_yosys.v $(3).tmp && \
	mv $(3).tmp $(3)

# synthesis of the base, from release 1.1's RTL
synth-engine-base: $(ENGINE)/1_synth_base.v

$(eval $(call stage,$(ENGINE)/1_synth_base.v,$(ENGINE_BASE_RTL) $(ENGINE_TILE_VIEWS) flow/sme_engine/config.mk constraints/sme_engine_func.sdc flow/common/orfs.mk,\
	$(call engine_synth,$(ENGINE_BASE_RTL),base,$(ENGINE)/1_synth_base.v)))

# synthesis of the current RTL, which sign-off's equiv check compares with
# the patched layout
synth-engine: $(ENGINE)/1_synth.v

$(eval $(call stage,$(ENGINE)/1_synth.v,$(ENGINE_RTL) $(ENGINE_TILE_VIEWS) flow/sme_engine/config.mk constraints/sme_engine_func.sdc flow/common/orfs.mk,\
	$(call engine_synth,$(ENGINE_RTL),release_1_2,$(ENGINE)/1_synth.v)))

# floorplan, pins and power grid
floorplan-engine: $(ENGINE)/2_floorplan.odb

$(eval $(call stage,$(ENGINE)/2_floorplan.odb,$(ENGINE)/1_synth_base.v $(ENGINE_TILE_VIEWS) $(ENGINE_SCRIPTS) constraints/sme_engine_func.sdc flow/sme_engine/floorplan.tcl flow/sme_engine/pins.tcl flow/sme_engine/pin_order.cfg flow/sme_engine/pdn.tcl,\
	$(ENGINE_ENV) $(ENGINE_OPENROAD) flow/sme_engine/floorplan.tcl > $(ENGINE)/2_floorplan.log 2>&1 || { tail -20 $(ENGINE)/2_floorplan.log; exit 1; }))

# global placement, repair and detailed placement
place-engine: $(ENGINE)/3_place.odb

$(eval $(call stage,$(ENGINE)/3_place.odb,$(ENGINE)/2_floorplan.odb $(ENGINE_TILE_VIEWS) $(ENGINE_SCRIPTS) constraints/sme_engine_func.sdc flow/sme_engine/place.tcl flow/sme_engine/spares.tcl flow/sme_engine/boxes.tcl flow/sme_engine/picture.py flow/common/scan.tcl,\
	$(ENGINE_ENV) $(ENGINE_OPENROAD) flow/sme_engine/place.tcl > $(ENGINE)/3_place.log 2>&1 || { tail -20 $(ENGINE)/3_place.log; exit 1; } && \
	$(ENGINE_PYTHON) flow/sme_engine/picture.py $(ENGINE)/3_place_boxes.txt $(ENGINE)/place.png))

# trial clock tree on the placed engine
cts-engine-trial: $(ENGINE)/cts_trial.rpt

$(eval $(call stage,$(ENGINE)/cts_trial.rpt,$(ENGINE)/3_place.odb $(ENGINE_TILE_VIEWS) $(ENGINE_SCRIPTS) constraints/sme_engine_func.sdc flow/sme_engine/cts_trial.tcl flow/sme_engine/clock_plan.tcl flow/sme_engine/boxes.tcl,\
	$(ENGINE_ENV) $(ENGINE_OPENROAD) flow/sme_engine/cts_trial.tcl > $(ENGINE)/cts_trial.log 2>&1 || { tail -20 $(ENGINE)/cts_trial.log; exit 1; }))

# Scripts and views of the stages after placement, which read both corners
ENGINE_CORNER_SCRIPTS := $(ENGINE_SCRIPTS) flow/sme_engine/timing.tcl flow/common/checks.tcl flow/common/view_tables.tcl flow/common/log_gate.sh
ENGINE_CORNER_VIEWS := $(ENGINE_TILE_VIEWS) $(TILE_VIEWS)/sme_tile_ff.lib $(TILE_VIEWS)/sme_tile_ff_early.lib

.PHONY: cts-engine

# clock tree with setup and hold repair at both corners
cts-engine: $(ENGINE)/4_cts.odb

$(eval $(call stage,$(ENGINE)/4_cts.odb,$(ENGINE)/3_place.odb $(ENGINE_CORNER_VIEWS) $(ENGINE_CORNER_SCRIPTS) constraints/sme_engine_func.sdc flow/sme_engine/cts.tcl flow/sme_engine/clock_plan.tcl flow/sme_engine/boxes.tcl,\
	$(ENGINE_ENV) $(ENGINE_OPENROAD) flow/sme_engine/cts.tcl > $(ENGINE)/4_cts.log 2>&1 || { tail -20 $(ENGINE)/4_cts.log; exit 1; } && \
	flow/common/log_gate.sh $(ENGINE)/4_cts.log))

.PHONY: global-route-engine route-engine eco-engine base-engine check-base patch-engine patch-report-engine final-engine gds-engine shift-timing-engine

# global route with repair on the routed wires, judged before detailed route
global-route-engine: $(ENGINE)/5_1_grt.odb

$(eval $(call stage,$(ENGINE)/5_1_grt.odb,$(ENGINE)/4_cts.odb $(ENGINE_CORNER_VIEWS) $(ENGINE_CORNER_SCRIPTS) constraints/sme_engine_func.sdc flow/sme_engine/global_route.tcl flow/sme_engine/spares.tcl,\
	$(ENGINE_ENV) $(ENGINE_OPENROAD) flow/sme_engine/global_route.tcl > $(ENGINE)/5_1_grt.log 2>&1 || { tail -20 $(ENGINE)/5_1_grt.log; exit 1; } && \
	flow/common/log_gate.sh $(ENGINE)/5_1_grt.log))

# Run detailed routing and the ECO with eight threads, pinned so that the
# detailed router repeats its result
ENGINE_ROUTE_OPENROAD := openroad -no_init -threads 8 -exit

# detailed route on M2 to M7 and fill
route-engine: $(ENGINE)/5_route.odb

$(eval $(call stage,$(ENGINE)/5_route.odb,$(ENGINE)/5_1_grt.odb $(ENGINE_SCRIPTS) flow/sme_engine/route.tcl,\
	$(ENGINE_ENV) $(ENGINE_ROUTE_OPENROAD) flow/sme_engine/route.tcl > $(ENGINE)/5_route.log 2>&1 || { tail -20 $(ENGINE)/5_route.log; exit 1; }))

# Repair the last slew and hold misses on the routed database, in two
# rounds. Each round extracts its input in a session of its own first. The
# second round repairs what the first round's own edits left.
eco-engine: $(ENGINE)/6_eco2.odb

# $(call engine_eco,INPUT NAME,OUTPUT NAME)
ENGINE_ECO_SCRIPTS := $(ENGINE_CORNER_VIEWS) $(ENGINE_CORNER_SCRIPTS) constraints/sme_engine_func.sdc flow/common/eco.tcl flow/common/eco_retry.sh flow/sme_engine/eco_extract.tcl flow/sme_engine/eco.tcl flow/sme_engine/spares.tcl
engine_eco = \
	ENGINE_ECO_INPUT=$(1) ENGINE_ECO_NAME=$(2) $(ENGINE_ENV) $(ENGINE_OPENROAD) flow/sme_engine/eco_extract.tcl > $(ENGINE)/$(2)_extract.log 2>&1 || { tail -20 $(ENGINE)/$(2)_extract.log; exit 1; } && \
	ENGINE_ECO_INPUT=$(1) ENGINE_ECO_NAME=$(2) $(ENGINE_ENV) flow/common/eco_retry.sh $(ENGINE)/$(2).log $(ENGINE_ROUTE_OPENROAD) flow/sme_engine/eco.tcl || { tail -20 $(ENGINE)/$(2).log; exit 1; } && \
	flow/common/log_gate.sh $(ENGINE)/$(2).log

$(eval $(call stage,$(ENGINE)/6_eco.odb,$(ENGINE)/5_route.odb $(ENGINE_ECO_SCRIPTS),$(call engine_eco,5_route,6_eco)))
$(eval $(call stage,$(ENGINE)/6_eco2.odb,$(ENGINE)/6_eco.odb $(ENGINE_ECO_SCRIPTS),$(call engine_eco,6_eco,6_eco2)))

# Base database, DEF and extraction: release 1.1's layout
base-engine: $(ENGINE)/base.odb

$(eval $(call stage,$(ENGINE)/base.odb,$(ENGINE)/6_eco2.odb $(ENGINE_CORNER_VIEWS) $(ENGINE_CORNER_SCRIPTS) constraints/sme_engine_func.sdc flow/sme_engine/final.tcl,\
	ENGINE_FINAL_INPUT=6_eco2 ENGINE_FINAL_NAME=base $(ENGINE_ENV) $(ENGINE_OPENROAD) flow/sme_engine/final.tcl > $(ENGINE)/base.log 2>&1 || { tail -20 $(ENGINE)/base.log; exit 1; } && \
	flow/common/log_gate.sh $(ENGINE)/base.log))

$(ENGINE)/base.def $(ENGINE)/base.spef: $(ENGINE)/base.odb ;

# The base must be release 1.1's layout, DEF for DEF, and the tile release
# 1.1's, before the patch is made on it
check-base: $(ENGINE)/base.check

$(eval $(call stage,$(ENGINE)/base.check,$(ENGINE)/base.def $(TILE_VIEWS)/final.def flow/base/release_1_1.sha256 flow/base/check_base.sh,\
	flow/base/check_base.sh $(ENGINE)/base.def $(TILE_VIEWS)/final.def > $(ENGINE)/base.check.tmp; status=$$$$?; cat $(ENGINE)/base.check.tmp; \
	[ $$$$status -eq 0 ] && mv $(ENGINE)/base.check.tmp $(ENGINE)/base.check))

# Release 1.2's functional change in metal on the spare cells of the base,
# with the ECO rounds of its timing, each on the previous route's
# extraction, ending on a fresh extraction read against the targets
patch-engine: $(ENGINE)/7_patch.odb

ENGINE_PATCH_SCRIPTS := $(ENGINE_CORNER_VIEWS) $(ENGINE_CORNER_SCRIPTS) constraints/sme_engine_func.sdc constraints/sme_engine_shift.sdc \
	flow/sme_engine/patch.sh flow/sme_engine/patch_round.tcl flow/sme_engine/patch_timing.tcl flow/sme_engine/eco_extract.tcl flow/common/eco_retry.sh flow/sme_engine/patch_1_2.tcl flow/sme_engine/spares.tcl flow/common/eco.tcl

$(eval $(call stage,$(ENGINE)/7_patch.odb,$(ENGINE)/base.odb $(ENGINE)/base.spef $(ENGINE)/base.check $(ENGINE_PATCH_SCRIPTS),\
	$(ENGINE_ENV) flow/sme_engine/patch.sh > $(ENGINE)/7_patch.log 2>&1 || { tail -30 $(ENGINE)/7_patch.log; exit 1; } && \
	flow/common/log_gate.sh $(ENGINE)/7_patch.log))

# final database, DEF and extracted timing of the patched engine, and the
# routed picture
final-engine: $(ENGINE)/final.odb

$(eval $(call stage,$(ENGINE)/final.odb,$(ENGINE)/7_patch.odb $(ENGINE_CORNER_VIEWS) $(ENGINE_CORNER_SCRIPTS) constraints/sme_engine_func.sdc flow/sme_engine/final.tcl flow/sme_engine/route_image.tcl,\
	ENGINE_FINAL_INPUT=7_patch ENGINE_FINAL_NAME=final $(ENGINE_ENV) $(ENGINE_OPENROAD) flow/sme_engine/final.tcl > $(ENGINE)/final.log 2>&1 || { tail -20 $(ENGINE)/final.log; exit 1; } && \
	flow/common/log_gate.sh $(ENGINE)/final.log && \
	QT_QPA_PLATFORM=offscreen $(ENGINE_OPENROAD) flow/sme_engine/route_image.tcl > $(ENGINE)/route_image.log 2>&1 && \
	convert $(ENGINE)/route.png -colors 32 $(ENGINE)/route.png))

# The final stage writes the extraction beside the database
$(ENGINE)/final.spef: $(ENGINE)/final.odb ;

# Layers whose shapes the patch changed, against the base DEF, and a
# picture of the control column with the used spares marked
patch-report-engine: $(ENGINE)/patch_layers.rpt

$(eval $(call stage,$(ENGINE)/patch_layers.rpt,$(ENGINE)/base.def $(ENGINE)/final.odb flow/sme_engine/patch_layers.py flow/sme_engine/patch_image.tcl flow/sme_engine/patch_image.py,\
	$(ENGINE_PYTHON) flow/sme_engine/patch_layers.py $(ENGINE)/base.def $(ENGINE)/final.def --report $(ENGINE)/patch_layers.rpt.tmp > $(ENGINE)/patch_layers.log 2>&1 || { tail -20 $(ENGINE)/patch_layers.log; exit 1; } && \
	PATCH_IMAGE_DATABASE=$(ENGINE)/final.odb PATCH_IMAGE_SPARES=$(ENGINE)/patch_spares.txt PATCH_IMAGE_OUTPUT=$(ENGINE)/column.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/sme_engine/patch_image.tcl > $(ENGINE)/patch_image.log 2>&1 || { tail -20 $(ENGINE)/patch_image.log; exit 1; } && \
	$(ENGINE_PYTHON) flow/sme_engine/patch_image.py $(ENGINE)/column.png $(ENGINE)/patch_spares.txt $(ENGINE)/column_spares.png && \
	tail -3 $(ENGINE)/patch_layers.rpt.tmp && mv $(ENGINE)/patch_layers.rpt.tmp $(ENGINE)/patch_layers.rpt))

# GDS from the final DEF with the tile layout
gds-engine: $(ENGINE)/final.gds

$(eval $(call stage,$(ENGINE)/final.gds,$(ENGINE)/final.odb $(TILE_VIEWS)/sme_tile.lef $(TILE_VIEWS)/final.gds flow/common/gds.sh,\
	flow/common/gds.sh sme_engine $(ENGINE) 8 sme_tile $(TILE_VIEWS) > $(ENGINE)/gds.log 2>&1 || { tail -20 $(ENGINE)/gds.log; exit 1; }))

# Timing in scan shift of each stage after placement
ENGINE_SHIFT_REPORTS := $(ENGINE)/4_cts_shift.rpt $(ENGINE)/5_1_grt_shift.rpt $(ENGINE)/final_shift.rpt

shift-timing-engine: $(ENGINE_SHIFT_REPORTS)

$(foreach database,4_cts 5_1_grt,$(eval $(call stage,$(ENGINE)/$(database)_shift.rpt,$(ENGINE)/$(database).odb $(ENGINE_CORNER_VIEWS) $(ENGINE_CORNER_SCRIPTS) constraints/sme_engine_shift.sdc flow/sme_engine/shift_timing.tcl,\
	ENGINE_DATABASE=$(ENGINE)/$(database).odb $(ENGINE_ENV) $(ENGINE_OPENROAD) flow/sme_engine/shift_timing.tcl > $(ENGINE)/$(database)_shift.rpt.tmp 2>&1 && \
	mv $(ENGINE)/$(database)_shift.rpt.tmp $(ENGINE)/$(database)_shift.rpt)))

$(eval $(call stage,$(ENGINE)/final_shift.rpt,$(ENGINE)/final.odb $(ENGINE_CORNER_VIEWS) $(ENGINE_CORNER_SCRIPTS) constraints/sme_engine_shift.sdc flow/sme_engine/shift_timing.tcl,\
	ENGINE_DATABASE=$(ENGINE)/final.odb ENGINE_SPEF=$(ENGINE)/final.spef $(ENGINE_ENV) $(ENGINE_OPENROAD) flow/sme_engine/shift_timing.tcl > $(ENGINE)/final_shift.rpt.tmp 2>&1 && \
	mv $(ENGINE)/final_shift.rpt.tmp $(ENGINE)/final_shift.rpt))

.PHONY: report-turn-clock

# Clock of the scan turn-around branch, stage by stage, on the tree's own
# estimate and on the final extraction, for reading side by side. It only
# reads the two databases.
turn_clock = $(ENGINE_ENV) TURN_STAGE=$(1) $(ENGINE_OPENROAD) flow/sme_engine/turn_clock.tcl > $(ENGINE)/turn_clock_$(1).log 2>&1 || { tail -20 $(ENGINE)/turn_clock_$(1).log; exit 1; } && \
	flow/common/log_gate.sh $(ENGINE)/turn_clock_$(1).log && \
	grep 'turn clock' $(ENGINE)/turn_clock_$(1).log > $(ENGINE)/turn_clock_$(1).rpt && \
	echo "turn clock: $(ENGINE)/turn_clock_$(1).rpt"

report-turn-clock: $(ENGINE)/4_cts.odb $(ENGINE)/final.odb
	$(call turn_clock,cts)
	$(call turn_clock,final)

# Functional patch of release 1.2, made from the resynthesized RTL: the
# registers that are new or whose next state changed, their fan-in cones cut
# at nets that the base already has, mapped onto the spare kit and put on
# the nearest free spares. The script it writes is committed as
# flow/sme_engine/patch_1_2.tcl: patch-plan-engine writes it into
# build/patch and check-patch-plan-engine compares the two.
PATCH_WORK := build/patch
PATCH_LIBRARY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PATCH_LIBERTY := $(foreach group,AO OA SIMPLE,$(foreach vt,LVT RVT SLVT,$(PATCH_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz)) \
	$(foreach vt,LVT RVT SLVT,$(PATCH_LIBRARY_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(PATCH_LIBRARY_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
PATCH_NEW_REGISTERS := u_apb_regs.sat u_core_config.sat_seen u_core_config.snapshot_sat u_pass_tracker.pass_sat \
	u_pass_tracker.sat_queue[0] u_pass_tracker.sat_queue[1] u_pass_tracker.sat_queue[2] u_pass_tracker.sat_queue[3]
PATCH_PCLK_REGISTERS := u_apb_regs.sat

.PHONY: patch-plan-engine check-patch-plan-engine

$(eval $(call stage,$(PATCH_WORK)/base.v,$(ENGINE)/base.odb flow/flat/netlist.tcl,\
	mkdir -p $(PATCH_WORK) && \
	NETLIST_DATABASE=$(ENGINE)/base.odb NETLIST_OUTPUT=$(PATCH_WORK)/base.v NETLIST_TILES=16 \
	openroad -no_init -threads 1 -exit flow/flat/netlist.tcl > $(PATCH_WORK)/base_netlist.log 2>&1 || { tail -20 $(PATCH_WORK)/base_netlist.log; exit 1; }))

$(eval $(call stage,$(PATCH_WORK)/new_flat.v,$(ENGINE)/1_synth.v $(TILE_VIEWS)/sme_tile_ss.lib,\
	mkdir -p $(PATCH_WORK) && \
	yosys -q -l $(PATCH_WORK)/new_flat.log -p "$(foreach library,$(PATCH_LIBERTY),read_liberty -lib $(library);) read_liberty -lib $(TILE_VIEWS)/sme_tile_ss.lib; read_verilog $(ENGINE)/1_synth.v; hierarchy -top sme_engine; setattr -mod -unset keep_hierarchy; flatten; write_verilog -noattr $(PATCH_WORK)/new_flat.v"))

$(eval $(call stage,$(PATCH_WORK)/logic.v,$(PATCH_WORK)/base.v $(PATCH_WORK)/new_flat.v $(TILE_VIEWS)/sme_tile.lef flow/sme_engine/patch_cones.py,\
	$(ENGINE_PYTHON) flow/sme_engine/patch_cones.py --base $(PATCH_WORK)/base.v --new $(PATCH_WORK)/new_flat.v \
	  --liberty $(PATCH_LIBERTY) --block-lef $(TILE_VIEWS)/sme_tile.lef --jobs $(THREADS) \
	  --modules u_apb_regs. u_core_config. u_pass_tracker. \
	  --report $(PATCH_WORK)/cones.txt --logic $(PATCH_WORK)/logic.v > $(PATCH_WORK)/cones.log 2>&1 || { tail -20 $(PATCH_WORK)/cones.log; exit 1; } && \
	cat $(PATCH_WORK)/cones.log))

$(eval $(call stage,$(PATCH_WORK)/mapped.v,$(PATCH_WORK)/logic.v flow/sme_engine/spare_kit_lib.py,\
	$(ENGINE_PYTHON) flow/sme_engine/spare_kit_lib.py $(PATCH_WORK)/kit.lib $(foreach group,SIMPLE AO OA,$(PATCH_LIBRARY_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_211120.lib.gz) $(PATCH_LIBRARY_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz && \
	yosys -q -l $(PATCH_WORK)/mapped.log -p "read_verilog $(PATCH_WORK)/logic.v; hierarchy -top patch_logic; proc; opt; techmap; opt -purge; abc -liberty $(PATCH_WORK)/kit.lib; opt_clean -purge; tee -o $(PATCH_WORK)/mapped_stat.txt stat -liberty $(PATCH_WORK)/kit.lib; write_verilog -noattr $(PATCH_WORK)/mapped.v"))

$(eval $(call stage,$(PATCH_WORK)/patch_1_2.tcl,$(PATCH_WORK)/mapped.v $(PATCH_WORK)/base.v $(ENGINE)/base.def flow/sme_engine/patch_plan.py flow/sme_engine/patch_cones.py,\
	$(ENGINE_PYTHON) flow/sme_engine/patch_plan.py --mapped $(PATCH_WORK)/mapped.v --base $(PATCH_WORK)/base.v --def $(ENGINE)/base.def \
	  --liberty $(PATCH_LIBERTY) --block-lef $(TILE_VIEWS)/sme_tile.lef \
	  --added $(PATCH_NEW_REGISTERS) --pclk $(PATCH_PCLK_REGISTERS) --output $(PATCH_WORK)/patch_1_2.tcl))

patch-plan-engine: $(PATCH_WORK)/patch_1_2.tcl

check-patch-plan-engine: $(PATCH_WORK)/patch_1_2.tcl
	@if cmp -s $(PATCH_WORK)/patch_1_2.tcl flow/sme_engine/patch_1_2.tcl; then \
	  echo "patch plan: PASS, flow/sme_engine/patch_1_2.tcl equals the script written from the resynthesized RTL"; \
	else \
	  diff $(PATCH_WORK)/patch_1_2.tcl flow/sme_engine/patch_1_2.tcl | head -20; \
	  echo "patch plan: FAIL, flow/sme_engine/patch_1_2.tcl differs from the script written from the resynthesized RTL"; exit 1; \
	fi

# The comparison must fail on a committed script with one connection changed
.PHONY: check-patch-plan-engine-fault
check-patch-plan-engine-fault: $(PATCH_WORK)/patch_1_2.tcl
	@sed '0,/^patch_gate /s/ Y {\([^}]*\)}/ Y {\1_damaged}/' flow/sme_engine/patch_1_2.tcl > $(PATCH_WORK)/patch_1_2_damaged.tcl
	@if cmp -s $(PATCH_WORK)/patch_1_2_damaged.tcl flow/sme_engine/patch_1_2.tcl; then \
	  echo "patch plan fault: could not damage a copy of the script"; exit 1; fi
	@if cmp -s $(PATCH_WORK)/patch_1_2.tcl $(PATCH_WORK)/patch_1_2_damaged.tcl; then \
	  echo "patch plan fault: FAIL, the comparison passed a damaged script"; exit 1; \
	else \
	  echo "patch plan fault: PASS, the comparison fails on a script with one gate output renamed"; \
	fi
