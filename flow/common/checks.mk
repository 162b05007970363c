# The project's own checks beside sign-off, included from the project Makefile

CHECKS_WORK = $(BUILD)/checks

# Four-state reset simulation of the RTL
.PHONY: reset-check
reset-check:
	mkdir -p $(CHECKS_WORK)
	python3 scripts/reset_xcheck.py --work $(CHECKS_WORK)/reset_xcheck 2>&1 | tee $(CHECKS_WORK)/reset_xcheck.log

# Tile: shift through every chain of the final netlist, and the cell mix of
# the final database. SCAN_SHIFT_ARGS="--break CHAIN:POSITION" cuts one chain
# in the simulated copy, and the check must then fail.
SCAN_SHIFT_ARGS ?=
.PHONY: scan-check-tile cell-mix-tile
scan-check-tile:
	mkdir -p $(CHECKS_WORK)
	python3 scripts/scan_shift.py $(TILE_RESULTS)/6_final.v $(TILE_WORK)/scan_chains.txt $(SCAN_SHIFT_ARGS) \
		--work $(CHECKS_WORK)/scan_shift_tile 2>&1 | tee $(CHECKS_WORK)/scan_shift_tile.log

cell-mix-tile:
	mkdir -p $(CHECKS_WORK)
	CELL_MIX_ODB=$(TILE_RESULTS)/6_final.odb openroad -exit -no_init scripts/cell_mix.tcl 2>&1 \
		| tee $(CHECKS_WORK)/cell_mix_tile.log

# Array: shift through the eight tiles' chains and the top's own in the final
# netlist

.PHONY: scan-check-array cell-mix-array
scan-check-array:
	mkdir -p $(CHECKS_WORK)
	python3 scripts/scan_shift.py --level array $(ARRAY_SIGNED)/6_final.v $(ARRAY_WORK)/scan_chains.txt \
		--tile-netlist $(TILE_RESULTS)/6_final.v --tile-chains $(TILE_WORK)/scan_chains.txt \
		--timeout 3600 $(SCAN_SHIFT_ARGS) --work $(CHECKS_WORK)/scan_shift_array 2>&1 | tee $(CHECKS_WORK)/scan_shift_array.log

cell-mix-array:
	mkdir -p $(CHECKS_WORK)
	CELL_MIX_ODB=$(ARRAY_SIGNED)/6_final.odb openroad -exit -no_init scripts/cell_mix.tcl 2>&1 \
		| tee $(CHECKS_WORK)/cell_mix_array.log

# Chain table for the test controller, from the chain files of the signed
# layout (the ECO rounds stitch no chain again). scan-table-check writes it
# into the build folder and fails when the committed table differs;
# scan-table writes it over the committed one once a new layout is signed.
SCAN_TABLE_CHAINS = $(TILE_WORK)/scan_chains.txt --top-chains $(ARRAY_WORK)/scan_chains.txt

.PHONY: scan-table scan-table-check
scan-table:
	python3 scripts/scan_chain_table.py $(SCAN_TABLE_CHAINS) --output doc/scan_chains.rst

scan-table-check:
	mkdir -p $(CHECKS_WORK)
	python3 scripts/scan_chain_table.py $(SCAN_TABLE_CHAINS) --output $(CHECKS_WORK)/scan_chains.rst \
		--compare doc/scan_chains.rst 2>&1 | tee $(CHECKS_WORK)/scan_table.log

# Flat timing and core-clock skew of the array with every tile copy's netlist
# and parasitics. FLAT_TOP_NETLIST and FLAT_TOP_SPEF name another array
# netlist; results go to a folder named after the netlist's flow variant and
# stage.
FLAT_TOP_NETLIST ?= $(ARRAY_SIGNED)/6_final.v
FLAT_TOP_SPEF ?= $(ARRAY_SIGNED)/6_final.spef
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/array
FLAT_TILE_SIGNOFF ?= $(BUILD)/signoff/tile
FLAT_THREADS ?= 4
# More arguments of scripts/flat_sta.py, e.g. --modes func --corners slow for
# a subset of the sessions
FLAT_EXTRA ?=
FLAT_STAGE = $(notdir $(patsubst %/,%,$(dir $(FLAT_TOP_NETLIST))))_$(basename $(notdir $(FLAT_TOP_NETLIST)))
flat_libs = "$$($(TILE_ORFS) print-$(1) | sed -n 's/^$(1): //p')"
FLAT_ARGS = --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) --top-signoff $(FLAT_TOP_SIGNOFF) \
	--tile-netlist $(TILE_RESULTS)/6_final.v --tile-spef $(TILE_WORK)/views/cgra_tile.spef \
	--tile-signoff $(FLAT_TILE_SIGNOFF) --threads $(FLAT_THREADS) \
	--libs slow=$(call flat_libs,WC_NLDM_LIB_FILES) --libs fast=$(call flat_libs,BC_NLDM_LIB_FILES) \
	--libs typical=$(call flat_libs,TC_NLDM_LIB_FILES) $(FLAT_EXTRA)

.PHONY: flat-timing clock-skew
flat-timing:
	mkdir -p $(CHECKS_WORK)/flat_timing
	python3 scripts/flat_sta.py timing $(FLAT_ARGS) \
		--sdc func=constraints/array_func.sdc --sdc shift=constraints/array_shift.sdc \
		--out $(CHECKS_WORK)/flat_timing/$(FLAT_STAGE) 2>&1 | tee $(CHECKS_WORK)/flat_timing/$(FLAT_STAGE).log

clock-skew:
	mkdir -p $(CHECKS_WORK)/clock_skew
	python3 scripts/flat_sta.py skew $(FLAT_ARGS) --sdc-func constraints/array_func.sdc \
		--out $(CHECKS_WORK)/clock_skew/$(FLAT_STAGE) 2>&1 | tee $(CHECKS_WORK)/clock_skew/$(FLAT_STAGE).log
