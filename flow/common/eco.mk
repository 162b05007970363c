# Timing ECO on a level's routed database, included from the project Makefile
#
#   make tile-eco | array-eco   repair, reroute and rerun the final stage in
#                               the flow variant ECO_VARIANT
#
# ECO_SPEF_DIR names a folder of sign-off parasitics (CORNER.spef); without it
# the router's estimate is used. ECO_WORK moves the run to another folder.

ECO_VARIANT ?= eco
ECO_SOURCE ?= 5_route
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 0
ECO_THREADS ?= 4
ECO_SPEF_DIR ?=

eco_config_tile = $(TILE_CONFIG)
eco_config_array = $(ARRAY_CONFIG) $(ARRAY_ARGS)
eco_work_tile = $(TILE_WORK)
eco_work_array = $(ARRAY_WORK)
eco_work = $(or $(ECO_WORK),$(eco_work_$(1)))
eco_orfs = $(call orfs,$(eco_config_$(1)),$(call eco_work,$(1))) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=$(ECO_VARIANT)
eco_results = $(call eco_work,$(1))/results/asap7/$(1)/$(ECO_VARIANT)

.PHONY: tile-eco array-eco
tile-eco array-eco: %-eco:
	mkdir -p $(call eco_results,$*)
	$(call eco_orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_SOURCE=$(call orfs_results,$(call eco_work,$*),$*)/$(ECO_SOURCE).odb \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SPEF_DIR=$(ECO_SPEF_DIR)
	$(call eco_orfs,$*) do-finish do-gds 2>&1 | tee $(call eco_work,$*)/make_eco_final.log

# Vt ECO on a finished layout (flow/common/vt_eco.tcl): only cells' Vt
# flavours change, so the routing stays and the stock final report and GDS
# steps of the flow variant VT_ECO_VARIANT follow. VT_ECO_SPEF_DIR names
# sign-off's parasitics (SS.spef, FF.spef, TT.spef); the three corners are
# timed in one session.
VT_ECO_VARIANT ?= vt
VT_ECO_SOURCE ?= 6_final
VT_ECO_SPEF_DIR ?= $(BUILD)/signoff/$(1)/parasitics
VT_ECO_SETUP_GUARD ?= 15
VT_ECO_HOLD_MARGIN ?= 4
VT_ECO_SETUP_MARGIN ?= 2
vt_eco_typical_tile = $(TILE_VIEWS)/cgra_tile_typical.lib
vt_eco_orfs = $(call orfs,$(eco_config_$(1)),$(call eco_work,$(1))) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=$(VT_ECO_VARIANT)
vt_eco_results = $(call eco_work,$(1))/results/asap7/$(1)/$(VT_ECO_VARIANT)

.PHONY: array-vt-eco
array-vt-eco: %-vt-eco:
	mkdir -p $(call vt_eco_results,$*)
	cp $(call orfs_results,$(call eco_work,$*),$*)/6_1_fill.sdc $(call vt_eco_results,$*)/6_1_fill.sdc
	$(call vt_eco_orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=vt_eco \
		ECO_SOURCE=$(call orfs_results,$(call eco_work,$*),$*)/$(VT_ECO_SOURCE).odb \
		ECO_SPEF_DIR=$(or $(ECO_SPEF_DIR),$(call VT_ECO_SPEF_DIR,$*)) \
		ECO_HOLD_MARGIN=$(VT_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(VT_ECO_SETUP_MARGIN) \
		VT_ECO_SETUP_GUARD=$(VT_ECO_SETUP_GUARD) VT_ECO_BREAK=$(VT_ECO_BREAK) \
		'CORNERS=slow fast typical' 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(vt_eco_typical_tile)'
	$(call vt_eco_orfs,$*) do-6_report do-gds 2>&1 | tee $(call eco_work,$*)/make_vt_eco_final.log
