# Engine views and the hand-off package

# engine abstract and timing views
ENGINE_VIEW_THREADS := 4
ENGINE_VIEW_OPENROAD := openroad -no_init -threads $(ENGINE_VIEW_THREADS) -exit
ENGINE_VIEW_SOURCE := ENGINE_DATABASE=$(ENGINE)/final.odb ENGINE_SPEF=$(ENGINE)/final.spef
ENGINE_VIEW_FILES := $(ENGINE)/sme_engine.lef $(ENGINE)/sme_engine_ss.lib $(ENGINE)/sme_engine_tt.lib $(ENGINE)/sme_engine_ff.lib

.PHONY: abstract-engine handoff

abstract-engine: $(ENGINE_VIEW_FILES)

$(eval $(call stage,$(ENGINE)/sme_engine.lef,flow/sme_engine/abstract_lef.tcl $(ENGINE)/final.odb,\
	ENGINE_DATABASE=$(ENGINE)/final.odb $(ENGINE_VIEW_OPENROAD) flow/sme_engine/abstract_lef.tcl > $(ENGINE)/abstract_lef.log 2>&1 || { tail -20 $(ENGINE)/abstract_lef.log; exit 1; }))

$(foreach corner,ss tt ff,$(eval $(call stage,$(ENGINE)/sme_engine_$(corner).lib,flow/sme_engine/abstract_lib.tcl flow/common/view_checks.tcl $(ENGINE_SCRIPTS) constraints/sme_engine_func.sdc $(ENGINE)/final.odb $(ENGINE)/final.spef $(TILE_VIEWS)/sme_tile_$(corner).lib,\
	$(ENGINE_ENV) $(ENGINE_VIEW_SOURCE) ENGINE_CORNER=$(corner) $(ENGINE_VIEW_OPENROAD) flow/sme_engine/abstract_lib.tcl > $(ENGINE)/abstract_$(corner).log 2>&1 || { tail -20 $(ENGINE)/abstract_$(corner).log; exit 1; })))

# Hand-off contents of each block as SOURCE:NAME pairs. The SDC files keep
# their names, because the mode files source the shared ones by name.
HANDOFF := build/handoff
HANDOFF_BLOCKS := sme_tile sme_engine
HANDOFF_sme_tile := \
	$(TILE)/sme_tile.lef:sme_tile.lef \
	$(TILE)/sme_tile_ss.lib:sme_tile_ss.lib \
	$(TILE)/sme_tile_tt.lib:sme_tile_tt.lib \
	$(TILE)/sme_tile_ff.lib:sme_tile_ff.lib \
	$(TILE)/sme_tile_shift_ss.lib:sme_tile_shift_ss.lib \
	$(TILE)/sme_tile_shift_ff.lib:sme_tile_shift_ff.lib \
	$(TILE)/final.v:sme_tile.v \
	$(TILE)/final.spef:sme_tile.spef \
	$(TILE)/final.gds:sme_tile.gds \
	constraints/sme_tile_func.sdc:sme_tile_func.sdc \
	constraints/sme_tile_shift.sdc:sme_tile_shift.sdc \
	constraints/sme_tile.sdc:sme_tile.sdc \
	constraints/sme_tile_ports.sdc:sme_tile_ports.sdc \
	flow/sme_tile/pins.csv:pins.csv
HANDOFF_sme_engine := \
	$(ENGINE)/sme_engine.lef:sme_engine.lef \
	$(ENGINE)/sme_engine_ss.lib:sme_engine_ss.lib \
	$(ENGINE)/sme_engine_tt.lib:sme_engine_tt.lib \
	$(ENGINE)/sme_engine_ff.lib:sme_engine_ff.lib \
	$(ENGINE)/final.v:sme_engine.v \
	$(ENGINE)/final.spef:sme_engine.spef \
	$(ENGINE)/final.gds:sme_engine.gds \
	constraints/sme_engine_func.sdc:sme_engine_func.sdc \
	constraints/sme_engine_shift.sdc:sme_engine_shift.sdc \
	flow/sme_engine/pin_order.cfg:pin_order.cfg

handoff_source = $(firstword $(subst :, ,$(1)))
handoff_name = $(lastword $(subst :, ,$(1)))
HANDOFF_SOURCES := $(foreach block,$(HANDOFF_BLOCKS),$(foreach pair,$(HANDOFF_$(block)),$(call handoff_source,$(pair))))
HANDOFF_FILES := $(foreach block,$(HANDOFF_BLOCKS),$(foreach pair,$(HANDOFF_$(block)),$(block)/$(call handoff_name,$(pair))))

# Refuse tile views from an earlier stage, which carry placement estimates
ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifneq ($(TILE_ABSTRACT_SOURCE),$(TILE)/final.odb)
$(error handoff: the tile views must come from $(TILE)/final.odb, not $(TILE_ABSTRACT_SOURCE))
endif
endif

define handoff_notes
Juneberry-SME hand-off

Each folder holds one hardened block: the abstract LEF, Liberty at SS, TT
and FF, the final netlist, its extracted SPEF, the GDS, the SDC of each
sign-off mode and the pin-order file. The tile also has Liberty of its
shift mode at SS and FF. The engine's Liberty models the functional mode,
with scan_en held at 0. The tile's functional Liberty leaves scan_en free,
so that it also serves the shift mode, where it is pessimistic on inputs
that reach a clock gate's enable.

The setup and hold arcs of every Liberty view are tables over the input
transition and hold the 5% on-chip variation derate of the block's own
paths. Derate only cell and net delays above them (set_timing_derate
-cell_delay and -net_delay), which reaches their clock to output arcs.

The SDC files read standalone from their folder. The mode files
sme_tile_func.sdc and sme_tile_shift.sdc source sme_tile.sdc and
sme_tile_ports.sdc beside them. Every SDC also sources /opt/signoff/sdc.tcl,
the sign-off tool's port budget procedures, which is not part of this
package. Set ::clock_tree_built to 1 before you read an SDC on the routed
netlist, so that the clocks are propagated and the port budgets count from
the mean clock arrival. Times are in ps and capacitances in fF.
endef
export handoff_notes

# Build the package in a scratch folder and move it in place only when every
# file is there and not empty, so that a failed run leaves no partial package.
handoff: $(HANDOFF_SOURCES)
	@rm -rf $(HANDOFF).tmp
	@mkdir -p $(addprefix $(HANDOFF).tmp/,$(HANDOFF_BLOCKS))

# copy each file under its hand-off name
	@$(foreach block,$(HANDOFF_BLOCKS),$(foreach pair,$(HANDOFF_$(block)),\
		cp $(call handoff_source,$(pair)) $(HANDOFF).tmp/$(block)/$(call handoff_name,$(pair)) && )) true

# check that none is empty
	@cd $(HANDOFF).tmp && for file in $(HANDOFF_FILES); do \
		test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; \
	done

# write the manifest
	@{ echo "$$handoff_notes"; \
	echo; \
	echo "Commit $$(git rev-parse HEAD)"; \
	if [ -n "$$(git status --porcelain)" ]; then \
		echo "The working tree differed from this commit when the package was built:"; \
		git status --porcelain | sed 's/^/  /'; \
	fi; \
	echo; \
	echo "Files (sha256)"; \
	cd $(HANDOFF).tmp && sha256sum $(HANDOFF_FILES); \
	} > $(HANDOFF).tmp/MANIFEST.txt

	@rm -rf $(HANDOFF)
	@mv $(HANDOFF).tmp $(HANDOFF)
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST.txt"
