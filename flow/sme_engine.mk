# sme_engine build stages

include flow/common/orfs.mk

ENGINE := build/sme_engine
ENGINE_ORFS_RESULTS := build/orfs/results/asap7/sme_engine/base
ENGINE_ORFS_REPORTS := build/orfs/reports/asap7/sme_engine/base
ENGINE_OPENROAD := openroad -no_init -threads $(THREADS) -exit
ENGINE_PYTHON := $(or $(PYTHON_EXE),python3)

# RTL of the engine and the control column, package first; the tile is a hardened block
ENGINE_RTL ?= rtl/sme_pkg.sv $(filter-out rtl/sme_pkg.sv rtl/sme_tile.sv $(wildcard rtl/sme_lane*.sv),$(sort $(wildcard rtl/*.sv)))

# tile abstract and its early and late Liberty views
TILE_VIEWS ?= build/sme_tile
ENGINE_TILE_VIEWS := $(TILE_VIEWS)/sme_tile.lef $(TILE_VIEWS)/sme_tile_ss.lib $(TILE_VIEWS)/sme_tile_ss_early.lib

ENGINE_SCRIPTS := flow/common/platform.tcl flow/sme_engine/views.tcl
ENGINE_ENV := PROJECT_ROOT=$(CURDIR) TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS)

.PHONY: synth-engine floorplan-engine place-engine cts-engine-trial

# synthesis
synth-engine: $(ENGINE)/1_synth.v

$(eval $(call stage,$(ENGINE)/1_synth.v,$(ENGINE_RTL) $(ENGINE_TILE_VIEWS) flow/sme_engine/config.mk constraints/sme_engine_func.sdc flow/common/orfs.mk,\
	$(call orfs,flow/sme_engine/config.mk,clean_synth) && \
	$(call orfs,flow/sme_engine/config.mk,TILE_VIEWS=$(CURDIR)/$(TILE_VIEWS) 'ENGINE_VERILOG_FILES=$(addprefix $(CURDIR)/,$(ENGINE_RTL))' $(CURDIR)/$(ENGINE_ORFS_RESULTS)/1_2_yosys.v) && \
	cp $(ENGINE_ORFS_REPORTS)/synth_stat.txt $(ENGINE)/synth_stat.txt && \
	cp $(ENGINE_ORFS_RESULTS)/1_2_yosys.v $(ENGINE)/1_synth.v.tmp && \
	mv $(ENGINE)/1_synth.v.tmp $(ENGINE)/1_synth.v))

# floorplan, pins and power grid
floorplan-engine: $(ENGINE)/2_floorplan.odb

$(eval $(call stage,$(ENGINE)/2_floorplan.odb,$(ENGINE)/1_synth.v $(ENGINE_TILE_VIEWS) $(ENGINE_SCRIPTS) constraints/sme_engine_func.sdc flow/sme_engine/floorplan.tcl flow/sme_engine/pins.tcl flow/sme_engine/pin_order.cfg flow/sme_engine/pdn.tcl,\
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

.PHONY: global-route-engine route-engine eco-engine final-engine gds-engine shift-timing-engine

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

# final database and DEF, extracted timing and the routed picture
final-engine: $(ENGINE)/final.odb

$(eval $(call stage,$(ENGINE)/final.odb,$(ENGINE)/6_eco2.odb $(ENGINE_CORNER_VIEWS) $(ENGINE_CORNER_SCRIPTS) constraints/sme_engine_func.sdc flow/sme_engine/final.tcl flow/sme_engine/route_image.tcl,\
	$(ENGINE_ENV) $(ENGINE_OPENROAD) flow/sme_engine/final.tcl > $(ENGINE)/final.log 2>&1 || { tail -20 $(ENGINE)/final.log; exit 1; } && \
	flow/common/log_gate.sh $(ENGINE)/final.log && \
	QT_QPA_PLATFORM=offscreen $(ENGINE_OPENROAD) flow/sme_engine/route_image.tcl > $(ENGINE)/route_image.log 2>&1 && \
	convert $(ENGINE)/route.png -colors 32 $(ENGINE)/route.png))

# The final stage writes the extraction and the DEF beside the database
$(ENGINE)/final.spef $(ENGINE)/final.def: $(ENGINE)/final.odb ;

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
