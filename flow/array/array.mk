# Array (cgra_array) targets, included from the project Makefile

ARRAY_CONFIG := $(CURDIR)/flow/array/config.mk
ARRAY_WORK := $(BUILD)/array
ARRAY_RESULTS := $(call orfs_results,$(ARRAY_WORK),array)
ARRAY_CORES ?= 8
# The layout that sign-off and the project's checks judge, in the flow
# variant ARRAY_VARIANT: the flow's own (base), or an ECO's (flow/common/eco.mk)
ARRAY_VARIANT ?= base
ARRAY_SIGNED = $(ARRAY_WORK)/results/asap7/array/$(ARRAY_VARIANT)
ARRAY_ORFS = $(call orfs,$(ARRAY_CONFIG),$(ARRAY_WORK)) NUM_CORES=$(ARRAY_CORES) $(ARRAY_ARGS)
ARRAY_FIGURES = $(call stage_figures,$(ARRAY_CONFIG),$(ARRAY_WORK),$(1)) NUM_CORES=$(ARRAY_CORES) $(ARRAY_ARGS)

# Path groups of the array, with the flow's SDC and in each mode, and a
# picture of the cells without the grid
ARRAY_PATHS = $(foreach mode,flow func shift,$(ARRAY_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/array/paths.tcl \
	RUN_LOG_NAME_STEM=paths_$(1)_$(mode) PATHS_STAGE=$(1) PATHS_MODE=$(mode) &&) true
ARRAY_PICTURE = $(ARRAY_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/array/picture.tcl RUN_LOG_NAME_STEM=picture_$(1) PICTURE_STAGE=$(1)
ARRAY_OUTLINE := $(ARRAY_WORK)/outline.tcl

# The tile's abstract, from tile-abstract; another one by TILE_VIEWS=...
TILE_VIEWS ?= $(TILE_WORK)/views
ARRAY_TILE_LEF = $(TILE_VIEWS)/cgra_tile.lef
ARRAY_ARGS += TILE_VIEWS=$(TILE_VIEWS)

.PHONY: array-outline array-bumps array-synth array-floorplan array-ir-floorplan array-place
.PHONY: array-cts array-grt array-route array-final array-abstract array-check-floorplan ci-array clean-array

# Outline of the array from the tile's abstract, for the flow's hooks
$(ARRAY_OUTLINE): flow/array/outline.py $(ARRAY_TILE_LEF)
	mkdir -p $(ARRAY_WORK)
	python3 flow/array/outline.py $(ARRAY_TILE_LEF) tcl $@

array-outline: $(ARRAY_OUTLINE)

# The bumps' feed points for sign-off, from the rule that the grid follows
array-bumps:
	python3 flow/array/outline.py $(ARRAY_TILE_LEF) bumps signoff/array_bumps.toml

array-synth:
	mkdir -p $(ARRAY_WORK)
	$(ARRAY_ORFS) synth 2>&1 | tee $(ARRAY_WORK)/make_synth.log
	$(call ARRAY_FIGURES,1_synth)

array-floorplan: $(ARRAY_OUTLINE)
	$(ARRAY_ORFS) floorplan 2>&1 | tee $(ARRAY_WORK)/make_floorplan.log
	$(call ARRAY_FIGURES,2_floorplan)

# Static IR drop at the floorplan, with the tiles' estimated power
array-ir-floorplan: $(ARRAY_OUTLINE)
	$(ARRAY_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/array/ir.tcl RUN_LOG_NAME_STEM=ir_2_floorplan \
		ARRAY_IR_STAGE=2_floorplan

array-place: $(ARRAY_OUTLINE)
	$(ARRAY_ORFS) place 2>&1 | tee $(ARRAY_WORK)/make_place.log
	$(call ARRAY_FIGURES,3_place)
	$(call ARRAY_PATHS,3_place)
	$(call ARRAY_PICTURE,3_place)

array-cts: $(ARRAY_OUTLINE)
	$(ARRAY_ORFS) cts 2>&1 | tee $(ARRAY_WORK)/make_cts.log
	$(call ARRAY_FIGURES,4_cts)
	$(call ARRAY_PATHS,4_cts)
	$(call ARRAY_PICTURE,4_cts)

# Global route alone, to judge a change before detailed routing
array-grt: $(ARRAY_OUTLINE)
	$(ARRAY_ORFS) grt 2>&1 | tee $(ARRAY_WORK)/make_grt.log
	$(call ARRAY_PICTURE,5_1_grt)

array-route: $(ARRAY_OUTLINE)
	$(ARRAY_ORFS) route 2>&1 | tee $(ARRAY_WORK)/make_route.log
	$(call ARRAY_FIGURES,5_route)

# Final report and GDS, with the tile's GDS merged
array-final: $(ARRAY_OUTLINE)
	$(ARRAY_ORFS) finish 2>&1 | tee $(ARRAY_WORK)/make_final.log
	$(call ARRAY_FIGURES,6_final)
	$(call ARRAY_PATHS,6_final)
	$(call ARRAY_PICTURE,6_final)

# Views of the signed layout for the chip: LEF, one Liberty per corner (each
# in a session of its own), netlist, SPEF, GDS and the functional SDC, then
# every view held to the ports of the final netlist
ARRAY_VIEWS := $(ARRAY_WORK)/views
ARRAY_VIEW = $(ARRAY_ORFS) FLOW_VARIANT=$(ARRAY_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	RUN_LOG_NAME_STEM=abstract_$(1) VIEW_CORNER=$(1) VIEWS_DIR=$(ARRAY_VIEWS) \
	VIEW_SDC=$(CURDIR)/constraints/array_func.sdc
array-abstract:
	$(call ARRAY_VIEW,slow)
	$(call ARRAY_VIEW,fast)
	$(call ARRAY_VIEW,typical) 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/cgra_tile_typical.lib'
	python3 scripts/check_views.py $(ARRAY_SIGNED)/6_final.v $(ARRAY_VIEWS) --cell cgra_array

# CI: the top synthesized, with the tile as a black box until its views
# exist, and its constraints held to the limits by an early sign-off run on
# that netlist in both modes. The floorplan check needs the tile's abstract
# and runs with the flow (array-check-floorplan).
ci-array:
	mkdir -p $(ARRAY_WORK)
	$(ARRAY_ORFS) $(ARRAY_RESULTS)/1_2_yosys.v 2>&1 | tee $(ARRAY_WORK)/make_ci.log
	signoff run signoff/array.toml --early $(ARRAY_RESULTS)/1_2_yosys.v -D tile_views=$(TILE_VIEWS)

# The placed array against its floorplan targets
array-check-floorplan: $(ARRAY_OUTLINE)
	$(ARRAY_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_array_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_STAGE=$(or $(CHECK_STAGE),3_place)

clean-array:
	rm -rf $(ARRAY_WORK)
