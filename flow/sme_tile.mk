# sme_tile build stages

include flow/common/orfs.mk

TILE := build/sme_tile
TILE_ORFS_RESULTS := build/orfs/results/asap7/sme_tile/base
TILE_RTL := rtl/sme_pkg.sv rtl/sme_clock_gate.sv $(sort $(wildcard rtl/sme_lane*.sv)) rtl/sme_tile.sv
TILE_COMMON := flow/common/platform.tcl constraints/sme_tile.sdc constraints/sme_tile_ports.sdc constraints/sme_tile_flow.sdc
TILE_OPENROAD := openroad -no_init -threads $(THREADS) -exit

.PHONY: synth-tile tile-pins floorplan-tile place-tile scan-tile cts-tile-trial abstract-tile

# synthesis
synth-tile: $(TILE)/1_synth.v

$(eval $(call stage,$(TILE)/1_synth.v,$(TILE_RTL) flow/sme_tile/config.mk flow/common/orfs.mk,\
	$(call orfs,flow/sme_tile/config.mk,clean_synth) && \
	$(call orfs,flow/sme_tile/config.mk,$(CURDIR)/$(TILE_ORFS_RESULTS)/1_2_yosys.v) && \
	cp build/orfs/reports/asap7/sme_tile/base/synth_stat.txt $(TILE)/synth_stat.txt && \
	cp $(TILE_ORFS_RESULTS)/1_2_yosys.v $(TILE)/1_synth.v.tmp && \
	mv $(TILE)/1_synth.v.tmp $(TILE)/1_synth.v))

# Write the committed pin order again after a change of outline or lanes
tile-pins:
	tclsh flow/sme_tile/pin_order.tcl

# floorplan, scan flops, pins and power grid
floorplan-tile: $(TILE)/2_floorplan.odb

$(eval $(call stage,$(TILE)/2_floorplan.odb,flow/sme_tile/floorplan.tcl flow/sme_tile/outline.tcl flow/sme_tile/pins.csv flow/common/scan.tcl $(TILE_COMMON) $(TILE)/1_synth.v,\
	$(TILE_OPENROAD) -log $(TILE)/2_floorplan.log flow/sme_tile/floorplan.tcl > /dev/null))

# placement with scan stitched
place-tile scan-tile: $(TILE)/3_place.odb

$(eval $(call stage,$(TILE)/3_place.odb,flow/sme_tile/place.tcl flow/common/scan.tcl flow/common/checks.tcl flow/common/log_gate.sh $(TILE_COMMON) $(TILE)/2_floorplan.odb,\
	$(TILE_OPENROAD) -log $(TILE)/3_place.log flow/sme_tile/place.tcl > /dev/null && \
	flow/common/log_gate.sh $(TILE)/3_place.log && \
	QT_QPA_PLATFORM=offscreen $(TILE_OPENROAD) -log $(TILE)/place_image.log flow/sme_tile/image.tcl > /dev/null && \
	convert $(TILE)/place.png -colors 32 $(TILE)/place.png))

# trial clock tree with hold repair
cts-tile-trial: $(TILE)/4_cts_trial.odb

$(eval $(call stage,$(TILE)/4_cts_trial.odb,flow/sme_tile/cts_trial.tcl flow/sme_tile/cts_common.tcl flow/common/scan.tcl $(TILE_COMMON) $(TILE)/3_place.odb,\
	$(TILE_OPENROAD) -log $(TILE)/4_cts_trial.log flow/sme_tile/cts_trial.tcl > /dev/null))

# Abstract and timing views for the engine, from the final database with
# its extraction. A run that needs the engine before the tile is routed
# gives TILE_ABSTRACT_SOURCE=$(TILE)/4_cts_trial.odb, whose views carry
# placement estimates. Each timing view session writes an early view
# (NAME_early.lib) beside its late view (NAME.lib).
TILE_ABSTRACT_SOURCE ?= $(TILE)/final.odb
TILE_ABSTRACT_SPEF := $(if $(filter %/final.odb,$(TILE_ABSTRACT_SOURCE)),$(TILE)/final.spef)
TILE_CORNERS := ss tt ff
TILE_VIEW_FILES := $(TILE)/sme_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE)/sme_tile_$(corner).lib $(TILE)/sme_tile_$(corner)_early.lib)
TILE_SHIFT_VIEW_FILES := $(foreach corner,$(TILE_CORNERS),$(TILE)/sme_tile_shift_$(corner).lib $(TILE)/sme_tile_shift_$(corner)_early.lib)

abstract-tile: $(TILE_VIEW_FILES) $(TILE_SHIFT_VIEW_FILES)

$(eval $(call stage,$(TILE)/sme_tile.lef,flow/sme_tile/abstract_lef.tcl $(TILE_ABSTRACT_SOURCE),\
	TILE_DATABASE=$(TILE_ABSTRACT_SOURCE) $(TILE_OPENROAD) -log $(TILE)/abstract_lef.log flow/sme_tile/abstract_lef.tcl > /dev/null))

$(foreach corner,$(TILE_CORNERS),$(eval $(call stage,$(TILE)/sme_tile_$(corner).lib,flow/sme_tile/abstract_lib.tcl flow/common/view_tables.tcl $(TILE_COMMON) $(TILE_ABSTRACT_SOURCE) $(TILE_ABSTRACT_SPEF),\
	TILE_DATABASE=$(TILE_ABSTRACT_SOURCE) TILE_SPEF=$(TILE_ABSTRACT_SPEF) TILE_CORNER=$(corner) $(TILE_OPENROAD) -log $(TILE)/abstract_$(corner).log flow/sme_tile/abstract_lib.tcl > /dev/null)))

# Shift mode views, which the model-to-flat comparison and the engine's
# shift views read in that mode
$(foreach corner,$(TILE_CORNERS),$(eval $(call stage,$(TILE)/sme_tile_shift_$(corner).lib,flow/sme_tile/abstract_lib.tcl flow/common/view_tables.tcl $(TILE_COMMON) constraints/sme_tile_shift.sdc $(TILE_ABSTRACT_SOURCE) $(TILE_ABSTRACT_SPEF),\
	TILE_DATABASE=$(TILE_ABSTRACT_SOURCE) TILE_SPEF=$(TILE_ABSTRACT_SPEF) TILE_CORNER=$(corner) TILE_VIEW_MODE=shift $(TILE_OPENROAD) -log $(TILE)/abstract_shift_$(corner).log flow/sme_tile/abstract_lib.tcl > /dev/null)))

# The session of each late view writes its early view first, so make
# reaches an early view through its late view and only checks that it is there
view_early = $(foreach view,$(1),$(eval $(view:.lib=_early.lib): $(view) ; \
	@test -s $$@ || { echo "$$@ is missing, remove $$< to write both views again"; exit 1; }))
$(call view_early,$(filter-out %_early.lib %.lef,$(TILE_VIEW_FILES) $(TILE_SHIFT_VIEW_FILES)))

# Run the stages from the clock tree on with eight threads, pinned so that
# the detailed router repeats its result
TILE_ROUTE_THREADS := 8
TILE_ROUTE_OPENROAD := openroad -no_init -threads $(TILE_ROUTE_THREADS) -exit

.PHONY: cts-tile global-route-tile route-tile eco-tile final-tile gds-tile

# clock tree with setup and hold repair at both corners
cts-tile: $(TILE)/4_cts.odb

$(eval $(call stage,$(TILE)/4_cts.odb,flow/sme_tile/cts.tcl flow/sme_tile/cts_common.tcl flow/common/scan.tcl flow/common/checks.tcl $(TILE_COMMON) $(TILE)/3_place.odb,\
	$(TILE_ROUTE_OPENROAD) -log $(TILE)/4_cts.log flow/sme_tile/cts.tcl > /dev/null && \
	flow/common/log_gate.sh $(TILE)/4_cts.log))

# global route, judged before detailed route
global-route-tile: $(TILE)/5_1_grt.odb

$(eval $(call stage,$(TILE)/5_1_grt.odb,flow/sme_tile/global_route.tcl flow/common/scan.tcl flow/common/checks.tcl $(TILE_COMMON) $(TILE)/4_cts.odb,\
	$(TILE_ROUTE_OPENROAD) -log $(TILE)/5_1_grt.log flow/sme_tile/global_route.tcl > /dev/null && \
	flow/common/log_gate.sh $(TILE)/5_1_grt.log))

# detailed route and fill
route-tile: $(TILE)/5_route.odb

$(eval $(call stage,$(TILE)/5_route.odb,flow/sme_tile/route.tcl flow/common/checks.tcl flow/common/platform.tcl $(TILE)/5_1_grt.odb,\
	$(TILE_ROUTE_OPENROAD) -log $(TILE)/5_route.log flow/sme_tile/route.tcl > /dev/null))

# Fix the last hold misses on the routed database. The routed database is
# extracted in a session of its own first, and the ECO session routes with
# the detailed router's thread count.
eco-tile: $(TILE)/6_eco.odb

# Start the ECO with the nets released on the two scan pins where the
# detailed router stops with DRT-1231 on this layout. Found one at a time,
# they cost a clean build two extra ECO sessions.
$(eval $(call stage,$(TILE)/6_eco.odb,flow/sme_tile/eco_extract.tcl flow/sme_tile/eco.tcl flow/sme_tile/eco_release_pins.txt flow/common/eco.tcl flow/common/eco_retry.sh flow/common/checks.tcl $(TILE_COMMON) $(TILE)/5_route.odb,\
	$(TILE_OPENROAD) -log $(TILE)/6_eco_extract.log flow/sme_tile/eco_extract.tcl > /dev/null && \
	cp flow/sme_tile/eco_release_pins.txt $(TILE)/6_eco.log.release && \
	flow/common/eco_retry.sh $(TILE)/6_eco.log $(TILE_ROUTE_OPENROAD) flow/sme_tile/eco.tcl && \
	flow/common/log_gate.sh $(TILE)/6_eco.log))

# final database and DEF from the ECO, then extracted timing
final-tile: $(TILE)/final.odb

$(eval $(call stage,$(TILE)/final.odb,flow/sme_tile/final.tcl flow/sme_tile/route_image.tcl flow/common/checks.tcl $(TILE_COMMON) $(TILE)/6_eco.odb,\
	$(TILE_ROUTE_OPENROAD) -log $(TILE)/final.log flow/sme_tile/final.tcl > /dev/null && \
	QT_QPA_PLATFORM=offscreen $(TILE_OPENROAD) -log $(TILE)/route_image.log flow/sme_tile/route_image.tcl > /dev/null && \
	convert $(TILE)/route.png -colors 32 $(TILE)/route.png))

# The final stage writes the extraction and the DEF beside the database
$(TILE)/final.spef $(TILE)/final.def: $(TILE)/final.odb ;

# GDS from the final DEF
gds-tile: $(TILE)/final.gds

$(eval $(call stage,$(TILE)/final.gds,flow/common/gds.sh $(TILE)/final.odb,\
	flow/common/gds.sh sme_tile $(TILE) 5 > $(TILE)/gds.log 2>&1))
