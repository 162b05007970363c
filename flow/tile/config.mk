# cgra_tile: the hardened 2x2 PE partition, placed eight times in the array

include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk
FLOW_TILE := $(PROJECT_ROOT)/flow/tile

export DESIGN_NAME = cgra_tile
export DESIGN_NICKNAME = tile

# Synthesis
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/cgra_pkg.sv \
                       $(PROJECT_ROOT)/rtl/clock_gate.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/pe_*.sv)) \
                       $(PROJECT_ROOT)/rtl/cgra_pe.sv \
                       $(PROJECT_ROOT)/rtl/cgra_tile.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/tile_func.sdc
export FLOW_SDC = $(SDC_FILE)

# Floorplan: scan flip-flops first, then the outline fixed at RTL freeze
# (TILE_OUTLINE = "width height" in um; left empty, a square outline at the
# starting utilization TILE_UTILIZATION is computed instead), then pins
export TILE_UTILIZATION ?= 0.58
export TILE_OUTLINE ?= 83.808 84.240
export TILE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_TILE)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_TILE)/pins.tcl

# Power grid: rails on M1 and M2, straps on M5 and M6, pins on M6.
# Straps as "width spacing pitch offset" in um, one VDD and one VSS per pitch.
export PDN_TCL = $(FLOW_TILE)/pdn.tcl
export TILE_M5_STRAPS = 0.216 0.072 1.8 0.3
export TILE_M6_STRAPS = 0.288 0.096 5.4 0.513

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# The abstract for the array blocks M1 to M5 over the whole tile but gives
# the tile's own M6 shapes (its supply straps and signal wires), so that the
# array can run horizontal wires over the tiles on the free M6 tracks. With
# M6 blocked too, every horizontal wire of the array ran in the strip or in
# the 8.64 um channels between tile rows, whose overflow held up the array's
# global route (runs: array_rebuild).
export ABSTRACT_OPEN_LAYERS = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY ?= 0.65
export TILE_SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_TCL = $(FLOW_TILE)/scan_stitch.tcl
export TILE_SCAN_REPORT = $(WORK_HOME)/scan_chains.txt

# Global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/post_grt.tcl
