# Aabenraa-CGRA: RTL to GDS and hand-off views of the tile and the array

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD := $(CURDIR)/build

include flow/common/orfs.mk
-include flow/common/checks.mk
-include flow/common/eco.mk

.PHONY: all
all: tile-abstract

# ============================================================================
# Tile (cgra_tile)

TILE_CONFIG := $(CURDIR)/flow/tile/config.mk
TILE_WORK := $(BUILD)/tile
TILE_RESULTS := $(call orfs_results,$(TILE_WORK),tile)
TILE_ORFS = $(call orfs,$(TILE_CONFIG),$(TILE_WORK))

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-abstract

# Figures and a picture of each stage's database, remade when the database is newer
$(TILE_WORK)/figures/%.txt: $(TILE_RESULTS)/%.odb
	$(call stage_figures,$(TILE_CONFIG),$(TILE_WORK),$*)

tile_figures = $(MAKE) --no-print-directory $(patsubst %,$(TILE_WORK)/figures/%.txt,$(1))

tile-synth:
	mkdir -p $(TILE_WORK)
	$(TILE_ORFS) synth 2>&1 | tee $(TILE_WORK)/make_synth.log
	$(call tile_figures,1_synth)

tile-floorplan:
	mkdir -p $(TILE_WORK)
	$(TILE_ORFS) floorplan 2>&1 | tee $(TILE_WORK)/make_floorplan.log
	$(call tile_figures,1_synth 2_floorplan)

tile-place:
	mkdir -p $(TILE_WORK)
	$(TILE_ORFS) place 2>&1 | tee $(TILE_WORK)/make_place.log
	$(call tile_figures,1_synth 2_floorplan 3_place)

tile-cts:
	mkdir -p $(TILE_WORK)
	$(TILE_ORFS) cts 2>&1 | tee $(TILE_WORK)/make_cts.log
	$(call tile_figures,1_synth 2_floorplan 3_place 4_cts)

# Global route alone, to judge a change before detailed routing; its figures
# come from the route step itself (flow/common/post_grt.tcl)
tile-grt:
	mkdir -p $(TILE_WORK)
	$(TILE_ORFS) grt 2>&1 | tee $(TILE_WORK)/make_grt.log
	$(call tile_figures,1_synth 2_floorplan 3_place 4_cts)

tile-route:
	mkdir -p $(TILE_WORK)
	$(TILE_ORFS) route 2>&1 | tee $(TILE_WORK)/make_route.log
	$(call tile_figures,1_synth 2_floorplan 3_place 4_cts 5_route)

tile-final:
	mkdir -p $(TILE_WORK)
	$(TILE_ORFS) finish 2>&1 | tee $(TILE_WORK)/make_final.log
	$(call tile_figures,1_synth 2_floorplan 3_place 4_cts 5_route 6_final)

# Views for the array: LEF, one Liberty per corner (each in a session of its
# own), the final netlist and SPEF, then every view held to the tile's ports
tile-abstract: tile-final
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
		VIEW_CORNER=slow VIEWS_DIR=$(TILE_WORK)/views VIEW_SDC=$(CURDIR)/constraints/tile_func.sdc
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
		VIEW_CORNER=fast VIEWS_DIR=$(TILE_WORK)/views VIEW_SDC=$(CURDIR)/constraints/tile_func.sdc
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical \
		VIEW_CORNER=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)' \
		VIEWS_DIR=$(TILE_WORK)/views VIEW_SDC=$(CURDIR)/constraints/tile_func.sdc
	python3 scripts/check_views.py $(TILE_RESULTS)/6_final.v $(TILE_WORK)/views --cell cgra_tile

# CI: synthesis through placement (no tree, no routing), then the constraint
# and supply checks, the early sign-off and the floorplan and scan check, all
# on the placed database
.PHONY: ci-tile
ci-tile:
	mkdir -p $(TILE_WORK)
	$(TILE_ORFS) place 2>&1 | tee $(TILE_WORK)/make_ci.log
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_check.tcl RUN_LOG_NAME_STEM=ci_check \
		CHECK_STAGE=3_place
	signoff run signoff/tile.toml --early $(TILE_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory tile-check-floorplan

# The placed tile against its floorplan rules (pin sides, margins, layers)
.PHONY: tile-check-floorplan
tile-check-floorplan:
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_tile_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_STAGE=$(or $(CHECK_STAGE),3_place)

# ============================================================================
# Function: the reference model's tests, then the testbench, its coverage and
# its mutants at both levels (each sign-off run in a folder of its own, since a
# run empties its folder). Coverage is part of CI from RTL freeze on.

.PHONY: model-test ci-function
model-test:
	python3 model/test_model.py
	python3 tests/gen_cases.py --check

ci-function: model-test
	signoff run signoff/tile.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/tile-function -j $(NUM_CORES)
	signoff run signoff/array.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/array-function -j $(NUM_CORES)

# The README's test command
.PHONY: ci
ci: ci-function ci-tile ci-array

.PHONY: clean-tile
clean-tile:
	rm -rf $(TILE_WORK)

# ============================================================================
# Array (cgra_array): its targets and rules live in flow/array/array.mk, which
# can use everything above (orfs, orfs_results, stage_figures, NUM_CORES and
# the tile's TILE_RESULTS and TILE_WORK/views).

-include flow/array/array.mk

# ============================================================================
# Every level from a clean checkout to GDS, then a whole sign-off run of each
# and the project's own checks. Every part runs even when an earlier one
# fails; the target fails if any part did.

SIGNOFF_CHECKS := signoff-shift-power reset-check tile-check-floorplan array-check-floorplan \
	scan-check-tile cell-mix-tile scan-check-array scan-table-check cell-mix-array clock-skew flat-timing

.PHONY: signoff
signoff:
	$(MAKE) tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-abstract
	$(MAKE) array-synth array-floorplan array-place array-cts array-route array-final array-abstract
	failed=""; \
	signoff run signoff/tile.toml --out $(BUILD)/signoff/tile -j $(NUM_CORES) || failed="$$failed signoff-tile"; \
	signoff run signoff/array.toml --out $(BUILD)/signoff/array -j $(NUM_CORES) || failed="$$failed signoff-array"; \
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every run and check passed"

# Power and IR drop of continuous shift at both levels, each in a configuration
# of its own on the final databases that the runs above judge
.PHONY: signoff-shift-power
signoff-shift-power:
	signoff run signoff/tile_shift.toml --only power,ir --out $(BUILD)/signoff/tile-shift -j $(NUM_CORES)
	signoff run signoff/array_shift.toml --only power,ir --out $(BUILD)/signoff/array-shift -j $(NUM_CORES)
