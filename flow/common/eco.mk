# Timing ECO on a level's routed database, included from the project Makefile
#
# The array's rounds below (array-eco, array-eco2, array-grid-eco,
# array-eco3, array-eco4) were made for the layout signed at commit e9941dd
# and run at that commit; their cell names and boxes belong to it, and make
# signoff no longer runs them.
#
#   make tile-eco | array-eco   repair, reroute and rerun the final stage in
#                               the flow variant ECO_VARIANT
#
# ECO_SPEF_DIR names a folder of sign-off parasitics (CORNER.spef, or
# sign-off's SS.spef, FF.spef and TT.spef); without it the router's estimate
# is used. ECO_WORK moves the run to another folder. The array's defaults
# start from its final database with sign-off's extraction of it (make
# array-base-parasitics), move the first tree buffer of each clock gate that
# lies far from its tree beside the gate (flow/common/eco.tcl), repair slew,
# setup and hold, and reroute the route's leftover violations.

ECO_VARIANT ?= eco
# The flow variant whose database the ECO starts from (another ECO's, for a
# second round)
ECO_SOURCE_VARIANT ?= base
ECO_HOLD_MARGIN ?= 10
ECO_SETUP_MARGIN ?= 10
ECO_THREADS ?= 12
ECO_SLEW_MARGIN ?= 10
ECO_DRC_HALO ?= 1.0
ECO_SOURCE_tile ?= 5_route
ECO_SOURCE_array ?= 6_final
ECO_SPEF_DIR_tile ?=
ECO_SPEF_DIR_array ?= $(BUILD)/signoff/array-base/parasitics
ECO_REPAIR_DESIGN_tile ?= 0
ECO_REPAIR_DESIGN_array ?= 1
ECO_DRC_REPORT_tile ?=
ECO_DRC_REPORT_array ?= $(ARRAY_WORK)/reports/asap7/array/base/5_route_drc.rpt
# The strip's clock: one more pad of the trunk's cell in its chain of pads at
# the root (flow/array/clock.tcl), about 23 ps at SS and 12 ps at FF. The
# flat skew of the routed array was 118.8 ps at SS, from the strip's earliest
# register to a tile's latest; two pads (46 ps at SS, measured in the ECO's
# session) would have taken the flat setup slack from the strip into the
# tiles (+32.2 ps at SS) below zero (runs: array_eco).
ECO_CLOCK_PADS_tile ?= 0
ECO_CLOCK_PADS_array ?= 0
ECO_CLOCK_PAD_PIN_array ?= strip_clock_pad3*/A
ECO_CLOCK_PAD_CELL_array ?= BUFx12_ASAP7_75t_L
# A clock gate's only load (the first buffer of its tree) further than this
# from the gate, in um, moves beside the gate; empty for none. In the array
# with rows in the side margins, the output FIFO's lanes 5 and 6 lie in the
# east margin, 76 to 96 um from their gates in the strip, and sign-off read
# 486 ps of slew at SS on such a gate's output with an ICGx1 driving that
# wire to its tree (runs: array_margins).
ECO_GATE_LOAD_UM_tile ?=
ECO_GATE_LOAD_UM_array ?= 60
# Supply vias to remove, as a via name pattern and a size in um: those
# narrower than it (flow/common/grid_vias.tcl); empty for none. The array's
# grid as the flow built it had two V7 arrays 18 nm tall where a short M7
# piece ends inside a twin M8 strap; the flow's grid now leaves them out
# (flow/array/post_pdn.tcl), and the ECO takes them off a database built
# before that.
ECO_GRID_SLIM_VIAS_tile ?=
ECO_GRID_SLIM_VIAS_array ?= ^via7_8_ 0.05
# Repeaters along the routes of nets whose loads' slew is above this fraction
# of ECO_SLEW_LIMIT (flow/common/slew_repeaters.tcl); empty for none
ECO_SLEW_REPEATERS ?=
ECO_SLEW_LIMIT ?= 320
# Nets whose loads' slew is above this fraction of ECO_SLEW_LIMIT lose their
# wires and are routed again (flow/common/eco.tcl); empty for none
ECO_REROUTE_SLEW ?=
# The global router's capacity cut in regions, as LAYER X0 Y0 X1 Y1
# ADJUSTMENT (um, and the fraction taken away), one after another; they hold
# for the nets that the ECO reroutes
ECO_GRT_REGIONS ?=
# A layer above the top routing layer that the global router's range takes
# in at no capacity (flow/common/eco.tcl); empty for none
ECO_GRT_SHELF_LAYER_tile ?=
ECO_GRT_SHELF_LAYER_array ?= M8
# The global router's layer adjustments, as LAYER FRACTION pairs; empty for
# the router's own. The array's are the flow's (ARRAY_LAYER_ADJUSTMENTS in
# flow/array/config.mk). The first ECO on the array with rows in the side
# margins ran with neither these nor the shelf layer, and its detailed route
# ended with 2,648 violations, most of them in the strip's east end and the
# east margin, where its rerouted clock nets ran (runs: array_margins).
ECO_GRT_LAYER_ADJUSTMENTS_tile ?=
ECO_GRT_LAYER_ADJUSTMENTS_array ?= M2 0.10 M3 0.10 M4 0.10 M5 0.10 M6 0.10
# Routing blockages for the ECO's detailed route alone, as LAYER X0 Y0 X1 Y1
# in um, one after another; they are taken out again before the database is
# written
ECO_ROUTE_BLOCKAGES ?=
eco_setting = $(if $(filter undefined,$(origin $(1))),$($(1)_$(2)),$($(1)))

eco_config_tile = $(TILE_CONFIG)
eco_config_array = $(ARRAY_CONFIG) $(ARRAY_ARGS)
eco_work_tile = $(TILE_WORK)
eco_work_array = $(ARRAY_WORK)
eco_work = $(or $(ECO_WORK),$(eco_work_$(1)))
eco_orfs = $(call orfs,$(eco_config_$(1)),$(call eco_work,$(1))) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=$(ECO_VARIANT)
eco_results = $(call eco_work,$(1))/results/asap7/$(1)/$(ECO_VARIANT)

# Sign-off's extraction of the flow's final array, which the ECO times with
.PHONY: array-base-parasitics
array-base-parasitics:
	signoff run signoff/array.toml --only parasitics -D variant=base --out $(BUILD)/signoff/array-base -j $(NUM_CORES)

.PHONY: tile-eco array-eco
tile-eco array-eco: %-eco:
	mkdir -p $(call eco_results,$*)
	$(call eco_orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_SOURCE=$(call eco_work,$*)/results/asap7/$*/$(ECO_SOURCE_VARIANT)/$(call eco_setting,ECO_SOURCE,$*).odb \
		ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
		ECO_SPEF_DIR=$(call eco_setting,ECO_SPEF_DIR,$*) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
		ECO_REPAIR_DESIGN=$(call eco_setting,ECO_REPAIR_DESIGN,$*) \
		ECO_DRC_REPORT=$(call eco_setting,ECO_DRC_REPORT,$*) ECO_DRC_HALO=$(ECO_DRC_HALO) \
		ECO_CLOCK_PADS=$(call eco_setting,ECO_CLOCK_PADS,$*) \
		'ECO_CLOCK_PAD_PIN=$(call eco_setting,ECO_CLOCK_PAD_PIN,$*)' \
		ECO_CLOCK_PAD_CELL=$(call eco_setting,ECO_CLOCK_PAD_CELL,$*) \
		ECO_GATE_LOAD_UM=$(call eco_setting,ECO_GATE_LOAD_UM,$*) \
		'ECO_GRID_SLIM_VIAS=$(call eco_setting,ECO_GRID_SLIM_VIAS,$*)' \
		ECO_SLEW_REPEATERS=$(ECO_SLEW_REPEATERS) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) \
		'ECO_ROUTE_BLOCKAGES=$(ECO_ROUTE_BLOCKAGES)' \
		ECO_REROUTE_SLEW=$(ECO_REROUTE_SLEW) 'ECO_GRT_REGIONS=$(ECO_GRT_REGIONS)' \
		ECO_GRT_SHELF_LAYER=$(call eco_setting,ECO_GRT_SHELF_LAYER,$*) \
		'ECO_GRT_LAYER_ADJUSTMENTS=$(call eco_setting,ECO_GRT_LAYER_ADJUSTMENTS,$*)' \
		2>&1 | tee $(call eco_work,$*)/make_eco.log
	$(call eco_orfs,$*) do-finish do-gds 2>&1 | tee $(call eco_work,$*)/make_eco_final.log
	$(MAKE) --no-print-directory $*-eco-figures

# Second round, on the first round's routed layout and sign-off's extraction
# of it. The first round's slew repair had put a BUFx2 on a branch of the
# reset fan-out on estimated wires, which came out 37.7 fF once routed
# (setup -84.2 ps at SS); this round sees that wire. Its hold margin is 12 ps
# because flat timing read a tile-to-strip hold path at FF 6.9 ps worse than
# sign-off with the tile's views did (-0.3 ps against +6.6 ps), and its setup
# margin of 10 ps leaves room for the new wires (runs: array_eco).
.PHONY: array-eco-parasitics array-eco2
array-eco-parasitics:
	signoff run signoff/array.toml --only parasitics -D variant=eco --out $(BUILD)/signoff/array-eco-timing -j $(NUM_CORES)

array-eco2:
	$(MAKE) --no-print-directory array-eco ECO_VARIANT=eco2 ECO_SOURCE_VARIANT=eco \
		ECO_SPEF_DIR=$(BUILD)/signoff/array-eco-timing/parasitics ECO_CLOCK_PADS=0 \
		ECO_DRC_REPORT=$(ARRAY_WORK)/reports/asap7/array/eco/eco_route_drc.rpt \
		ECO_HOLD_MARGIN=12 ECO_SETUP_MARGIN=10

# Third round, on the grid ECO's layout and sign-off's extraction of it.
# Sign-off read 45 load pins over the slew limit of 320 ps at SS (worst
# 417.3 ps); 35 of their nets have a BUFx16f or BUFx12f driver already, and
# their routes run 150 to 220 um round the tiles, up the channels, longer
# than the span of the pins from which repair_design estimates, so the second
# round's repair_design left them. This round puts a repeater at the middle of
# each such net's own route (pins over 90% of the limit at any corner). Both
# earlier rounds left one M2 spacing marker on the net exits[15], where it
# jogs on M2 beside u_tile_r0c0's west edge (at y 36.8 um, then 35.1 um); M2
# is blocked in a strip along that edge for the reroute, so that the net
# turns away from the tile's obstruction (runs: array_eco_grid). Result: 112
# repeaters and 5 drivers upsized; 19 pins over the limit at SS where there
# were 45, but the worst rose from 417 to 675 ps, where a weak driver now
# drives a rerouted detour to its repeater; exits[15] routed clean, and
# another net left an M4 marker at the same tile edge. Flat timing of that
# layout missed setup by 13.4 ps at SS on a configuration path into
# u_tile_r2c0 through one such detour, so the grid ECO's layout stays the
# signed one, and make signoff does not run this round (runs: array_eco3).
.PHONY: array-grid-parasitics array-eco3
array-grid-parasitics:
	signoff run signoff/array.toml --only parasitics -D variant=eco_grid --out $(BUILD)/signoff/array-grid-parasitics -j $(NUM_CORES)

array-eco3:
	$(MAKE) --no-print-directory array-eco ECO_VARIANT=eco3 ECO_SOURCE_VARIANT=eco_grid \
		ECO_SPEF_DIR=$(BUILD)/signoff/array-grid-parasitics/parasitics ECO_CLOCK_PADS=0 \
		ECO_DRC_REPORT=$(ARRAY_WORK)/reports/asap7/array/eco2/eco_route_drc.rpt \
		ECO_HOLD_MARGIN=12 ECO_SETUP_MARGIN=10 ECO_SLEW_REPEATERS=0.9 \
		'ECO_ROUTE_BLOCKAGES=M2 9.75 28.08 9.936 60'

# Fourth round, on the grid ECO's layout and sign-off's extraction of it.
# The 45 load pins over the slew limit sit on nets from the strip to the
# channel above the first tile row, or from that channel to the third row's
# tiles: read from their wires, those nets leave the straight way over a tile
# for the nearest channel between tiles and run up it on M3 (36 ohm/um in the
# platform's table) or M5 (19 ohm/um), with M2 jogs of 35 to 75 um to reach
# it, 170 to 225 um in all, where the straight way is about 95 um. M7, which
# the tiles' abstract leaves free (its obstruction covers M1 to M5 whole and
# parts of M6), was 1.1% used after the flow's global route: with the
# router's range ending at M7, M7 counts as blocked over a tile, between the
# tile's M6 obstruction and the range's end. This round takes the nets with a
# load over 90% of the limit (104 nets on that extraction), removes their
# wires and routes them again with M8 in the global router's range at no
# capacity, so that they may cross the tiles on M7 (12.5 ohm/um), and with M3
# and M5 closed in the channels and side margins beside the tiles and M2 in
# the channels between tile rows, so that a run along a channel goes on M7,
# M4 or M6. The boxes reach one global-routing cell (0.57 um) into the tiles,
# since a cell that a box only partly covers keeps its capacity. The M2
# blockage of the third round stays, for exits[15], and M3 is blocked on its
# last track before u_tile_r0c0's west edge (x 9.909 um, whose wire ends
# 18 nm from the tile's obstruction): the route violations that each round
# left at that edge were M2 and M4 shapes of vias on that track, exits[15]'s
# at y 35.1 um, and no other net has a wire on it. No repeater is added.
# Result: the 120 nets cross the tiles on M7 (wire1116/A 417.3 ps before,
# 36.8 ps after), no route violation is left, setup at SS rose from +18.9 to
# +21.2 ps, and the whole sign-off run of the layout gives SIGNOFF PASS; it
# is the signed layout (runs: array_eco4).
comma := ,
array_grt_columns = 0,27.48,10.536,298.68 93.144,27.48,104.28,298.68 186.888,27.48,198.024,298.68 280.632,27.48,291.168,205.8
array_grt_bands = 0,112.32,291.168,120.96 0,205.2,291.168,213.84
array_grt_regions = $(foreach layer,M3 M5,$(foreach box,$(array_grt_columns),$(layer) $(subst $(comma), ,$(box)) 1.0)) \
	$(foreach box,$(array_grt_bands),M2 $(subst $(comma), ,$(box)) 1.0)
.PHONY: array-eco4
array-eco4:
	$(MAKE) --no-print-directory array-eco ECO_VARIANT=eco4 ECO_SOURCE_VARIANT=eco_grid \
		ECO_SPEF_DIR=$(BUILD)/signoff/array-grid-parasitics/parasitics ECO_CLOCK_PADS=0 \
		ECO_DRC_REPORT=$(ARRAY_WORK)/reports/asap7/array/eco2/eco_route_drc.rpt \
		ECO_HOLD_MARGIN=12 ECO_SETUP_MARGIN=10 ECO_REROUTE_SLEW=0.9 \
		'ECO_GRT_REGIONS=$(array_grt_regions)' ECO_GRT_SHELF_LAYER=M8 \
		'ECO_ROUTE_BLOCKAGES=M2 9.75 28.08 9.936 60 M3 9.89 28.08 9.936 112.32'

# The global router over the tiles (flow/array/grt_shelf_probe.tcl): two of
# the fourth round's nets routed alone, with the flow's range and with M8 at
# no capacity in it, on the grid ECO's layout. A probe that prints figures.
GRT_PROBE_ODB ?= $(ARRAY_WORK)/results/asap7/array/eco_grid/6_final.odb
GRT_PROBE_NETS ?= net1620 net1117
.PHONY: array-grt-shelf-probe
array-grt-shelf-probe:
	mkdir -p $(BUILD)/checks
	rm -f $(BUILD)/checks/grt_shelf_probe.log
	for case in range shelf; do \
		PROBE_ODB=$(GRT_PROBE_ODB) PROBE_NETS='$(GRT_PROBE_NETS)' PROBE_CASE=$$case \
		openroad -exit -no_init -threads 4 flow/array/grt_shelf_probe.tcl >> $(BUILD)/checks/grt_shelf_probe.log 2>&1 || exit 1; \
	done
	grep '^grt shelf probe' $(BUILD)/checks/grt_shelf_probe.log

# Figures and pictures of the ECO stage's final database, in folders of the
# flow variant
eco_figures_dirs = FIGURES_DIR=$(call eco_work,$(1))/figures/$(ECO_VARIANT) \
	PICTURES_DIR=$(call eco_work,$(1))/pictures/$(ECO_VARIANT)
.PHONY: tile-eco-figures array-eco-figures
tile-eco-figures array-eco-figures: %-eco-figures:
	$(call eco_orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/stage_figures.tcl RUN_LOG_NAME_STEM=figures_6_final \
		FIGURES_STAGE=6_final $(call eco_figures_dirs,$*)
	$(if $(filter array,$*),$(call eco_orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/array/picture.tcl \
		RUN_LOG_NAME_STEM=picture_6_final PICTURE_STAGE=6_final $(call eco_figures_dirs,$*))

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

# Grid ECO on the array's routed database (flow/array/grid_eco.tcl): a twin
# of each M8 and M9 strap, in the flow variant GRID_ECO_VARIANT, from the
# routed database of GRID_ECO_SOURCE_VARIANT; no signal net changes
GRID_ECO_VARIANT ?= eco_grid
GRID_ECO_SOURCE_VARIANT ?= eco2
grid_eco_orfs = $(call orfs,$(ARRAY_CONFIG) $(ARRAY_ARGS),$(ARRAY_WORK)) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=$(GRID_ECO_VARIANT)
.PHONY: array-grid-eco
array-grid-eco:
	mkdir -p $(ARRAY_WORK)/results/asap7/array/$(GRID_ECO_VARIANT)
	$(grid_eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/array/grid_eco.tcl RUN_LOG_NAME_STEM=grid_eco \
		ECO_SOURCE=$(ARRAY_WORK)/results/asap7/array/$(GRID_ECO_SOURCE_VARIANT)/5_route.odb \
		2>&1 | tee $(ARRAY_WORK)/make_grid_eco.log
	$(grid_eco_orfs) do-finish do-gds 2>&1 | tee $(ARRAY_WORK)/make_grid_eco_final.log
	$(MAKE) --no-print-directory array-eco-figures ECO_VARIANT=$(GRID_ECO_VARIANT)
