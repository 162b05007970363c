# cgra_array: eight hardened tiles and the top's own logic in the south strip

export ARRAY_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(ARRAY_FLOW)/../common/asap7.mk

export DESIGN_NAME = cgra_array
export DESIGN_NICKNAME = array

# The tile's abstract, from the tile flow
TILE_VIEWS ?= $(PROJECT_ROOT)/build/tile/views
export TILE_LEF ?= $(TILE_VIEWS)/cgra_tile.lef
export TILE_LIB_SLOW ?= $(TILE_VIEWS)/cgra_tile_slow.lib
export TILE_LIB_FAST ?= $(TILE_VIEWS)/cgra_tile_fast.lib
export TILE_GDS ?= $(TILE_VIEWS)/cgra_tile.gds

# RTL. With the tile's views the tile is their macro and its own sources stay
# out, because yosys-slang stops on a Liberty black box whose RTL it has also
# read. Without views (CI, before the tile is hardened) only synthesis can run,
# with the tile as a black box of its RTL.
ARRAY_RTL = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
ARRAY_TILE_RTL = $(addprefix $(PROJECT_ROOT)/rtl/,cgra_tile.sv cgra_pe.sv $(notdir $(wildcard $(PROJECT_ROOT)/rtl/pe_*.sv)))
ifneq ($(wildcard $(TILE_LEF)),)
export VERILOG_FILES = $(filter-out $(ARRAY_TILE_RTL),$(ARRAY_RTL))
export ADDITIONAL_LEFS += $(TILE_LEF)
export ADDITIONAL_LIBS += $(TILE_LIB_SLOW)
export ADDITIONAL_GDS += $(wildcard $(TILE_GDS))
SLOW_LIB_FILES += $(TILE_LIB_SLOW)
FAST_LIB_FILES += $(TILE_LIB_FAST)
else
export VERILOG_FILES = $(ARRAY_RTL)
export SYNTH_BLACKBOXES = cgra_tile
export SYNTH_CANONICALIZE_TCL = $(ARRAY_FLOW)/synth_blackbox.tcl
endif
export GDS_ALLOW_EMPTY = cgra_tile
export SDC_FILE = $(ARRAY_FLOW)/flow.sdc
export FLOW_SDC = $(ARRAY_FLOW)/flow.sdc
export ARRAY_FUNC_SDC = $(PROJECT_ROOT)/constraints/array_func.sdc

# Outline, from the tile's size (flow/array/outline.py): channels of at most
# 10 um, a margin of one channel inside every outward tile edge, the strip
# along the south edge and the notch at the northeast site
export ARRAY_OUTLINE_TCL = $(WORK_HOME)/outline.tcl
export DIE_AREA := $(if $(wildcard $(TILE_LEF)),$(shell python3 $(ARRAY_FLOW)/outline.py $(TILE_LEF) die))
export CORE_AREA := $(if $(wildcard $(TILE_LEF)),$(shell python3 $(ARRAY_FLOW)/outline.py $(TILE_LEF) core))
# The bounding box fixed at RTL freeze (width and height in um), which the
# floorplan check holds the die to
export ARRAY_FROZEN_OUTLINE = 291.168 302.400

# Floorplan
export FOOTPRINT_TCL = $(ARRAY_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(ARRAY_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(ARRAY_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(ARRAY_FLOW)/tapcell.tcl
# Rows in the west and east margins beside the tiles (flow/array/tapcell.tcl)
export ARRAY_MARGIN_ROWS ?= 1
export PDN_TCL = $(ARRAY_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ARRAY_FLOW)/post_pdn.tcl

# Placement. The placer's own timing-driven buffering stops on the scan_en
# net, which spans the whole array (RSZ-2008, no step for a wire over the
# tiles), so repair follows placement. Its routability mode is off too,
# because it counts the tiles' M1 to M6 as congested and finds over half of
# the bins overflowed. With rows in the side margins the placer converges
# at every density tried from 0.60 to 0.80 (it diverged below 0.86 without
# them); 0.60 spreads the output unit along the strip's east end and up the
# east margin, and leaves the strip 61% full after global route, where
# 0.70 left 69% with bins of 24 um up to 81% (runs: array_margins).
export PLACE_DENSITY ?= 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0

# Repair margins. Slew: 98 pins were over the 320 ps limit at SS after
# routing with no margin, on the input stream's entry lines and the scan
# enable's fanout (runs: array_final). Setup: the worst path read -0.6 ps at
# global route and -96.2 ps at sign-off in that build.
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 20
# Hold: the frozen outline's first layout left -3.5 ps at FF in shift after
# the detailed route (scan_in[15] to u_tile_r1c0/scan_in[3]) with the
# kit's 10 ps margin at global route (runs: array_frozen).
export HOLD_SLACK_MARGIN = 15

# Scan: the tiles' 32 chains come first, the top's own six follow them. Six
# keep the top's 6,039 flip-flops within 10% of the tiles' 953-long chains
# (five made them 1,208 long).
export TILE_SCAN_CHAIN_TOTAL = 32
export TOP_SCAN_CHAINS = 6
export POST_GLOBAL_PLACE_TCL = $(ARRAY_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(ARRAY_FLOW)/pre_dpl.tcl
# The base flow's chain order in scan_chains.txt, a trial variant's in its own
# file, so that a trial never overwrites the order that the checks read
export TOP_SCAN_REPORT = $(WORK_HOME)/scan_chains$(if $(filter-out base,$(or $(FLOW_VARIANT),base)),_$(FLOW_VARIANT)).txt

# Clock: the tree builder does the strip, the tiles get trunks of their own.
# Leaf clusters of at most 10 registers within 20 um: with the builder's own
# clusters a leaf wire took 90 ps at FF. Its insertion-delay model is off,
# because it took every clock gate for a macro and padded whole branches
# with chains of up to 14 buffers, which put the strip's registers at 650 to
# 820 ps at SS. The strip is balanced by pads after the tree instead
# (flow/array/clock.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
	-sink_clustering_size 10 -sink_clustering_max_diameter 20 -no_insertion_delay
export PRE_CTS_TCL = $(ARRAY_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(ARRAY_FLOW)/post_cts.tcl

# Global route: the array's path groups with the router's parasitics.
# Repair may not take buffers out. At global route it merged the buffered
# branches of a configuration bit into one net to all eight tiles, which
# looked met on its estimate and read 522 ps short once rerouted.
export SKIP_BUFFER_REMOVAL = 1
export PRE_GLOBAL_ROUTE_TCL = $(ARRAY_FLOW)/pre_grt.tcl
# Layer adjustments of the global router over the platform's 0.25 on every
# layer, as layer and fraction pairs (set in PRE_GLOBAL_ROUTE_TCL). When the
# tiles' abstract blocked M1 to M6, every horizontal wire of the top ran in
# the strip or in the channels between tile rows: with 0.25 the rebuild's
# global route kept 602 to 837 overflowed tracks after 30 extra iterations,
# nearly all in the channel between rows 0 and 1, and 0.10 on M2 to M6
# converged after 10 (runs: array_rebuild). With the tiles' M6 open and the
# taller strip (runs: array_open_m6), 0.25 left 15 overflowed tracks after 30
# extra iterations (12 on M7), 0.20 on M4 and M6 with 0.15 on M7 left one on
# M7, and 0.10 on M2 to M6 converged after one extra iteration.
export ARRAY_LAYER_ADJUSTMENTS ?= M2 0.10 M3 0.10 M4 0.10 M5 0.10 M6 0.10
# A layer above MAX_ROUTING_LAYER in the global router's range at no
# capacity, so that M7 counts as free over the tiles (flow/array/pre_grt.tcl)
export ARRAY_GRT_SHELF_LAYER = M8
export POST_GLOBAL_ROUTE_TCL = $(ARRAY_FLOW)/post_grt.tcl
# Hold repair after the clock's last balancing at global route
# (flow/array/grt_hold.tcl; 0 leaves it out). With the tiles' M6 open it took
# 105 s and 131 hold buffers (runs: array_open_m6).
export ARRAY_GRT_HOLD_REPAIR ?= 1
export PRE_FINAL_REPORT_TCL = $(ARRAY_FLOW)/pre_final_report.tcl

# Routing: signals up to M7, supply up to M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The detailed router's iterations 0 to 8. With the strip 77% full after
# global route they took 1 h 58 min at 14 threads and left 3,134 violations
# (runs: array_rate); with rows in the side margins (strip 61% full) they
# took 29 to 31 minutes and left none (runs: array_margins).
export DETAILED_ROUTE_END_ITERATION = 8
export ARRAY_BUMPS_TOML = $(PROJECT_ROOT)/signoff/array_bumps.toml
