# =============================================================================
# Makefile : rx_timing build, test and sign-off
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
PYTHON       ?= python3
SIGNOFF      ?= signoff

.PHONY: all test model-test cases cases-check bench function early ci

all: test

include flow/tile.mk
include flow/top.mk
include $(sort $(wildcard scripts/*.mk))

# -----------------------------------------------------------------------------
# Reference model and directed cases
# -----------------------------------------------------------------------------
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py

cases-check:
	$(PYTHON) model/make_cases.py --check

# -----------------------------------------------------------------------------
# Function checks of the sign-off command
# -----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/rx_timing.toml --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run signoff/rx_timing.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps of each level, before routing
early: $(TILE)/3_place.odb $(TOP)/5_place.odb
	$(SIGNOFF) run signoff/rx_timing_tile.toml --early $(TILE)/3_place.odb --out build/signoff/tile_early
	$(SIGNOFF) run signoff/rx_timing.toml --early $(TOP)/5_place.odb --out build/signoff/top_early

# -----------------------------------------------------------------------------
# Test command of the README
# -----------------------------------------------------------------------------
# The function checks and the layout checks share no file, so each runs in a
# make of its own on its own cores, side by side. The function log is shown
# once both have ended.
TEST_FUNCTION      := model-test cases-check function four-state-rtl four-state-fails crossing-assertions-fail \
                      check-views-fails port-reset-edges port-reset-edges-fails
TEST_LAYOUT        := tile-ci top-ci early
TEST_FUNCTION_CPUS ?= 0-5
TEST_LAYOUT_CPUS   ?= 6-14

.PHONY: test-function test-layout
test-function: $(TEST_FUNCTION)
test-layout: $(TEST_LAYOUT)

test:
	@mkdir -p build
	@taskset -c $(TEST_FUNCTION_CPUS) $(MAKE) --no-print-directory test-function \
	    CROSSING_CPUS=$(TEST_FUNCTION_CPUS) RESET_EDGES_CPUS=$(TEST_FUNCTION_CPUS) > build/test_function.log 2>&1 & \
	function=$$!; \
	taskset -c $(TEST_LAYOUT_CPUS) $(MAKE) --no-print-directory test-layout TOP_CPUS=$(TEST_LAYOUT_CPUS); \
	layout=$$?; \
	wait $$function; \
	function_status=$$?; \
	echo "===== function checks (build/test_function.log) ====="; \
	cat build/test_function.log; \
	echo "test: function checks exit $$function_status, layout checks exit $$layout"; \
	[ $$function_status -eq 0 ] && [ $$layout -eq 0 ]

# -----------------------------------------------------------------------------
# Sign-off of every level, outside CI
# -----------------------------------------------------------------------------
# Each level is built to GDS and signed off, the tile first, since the top
# reads its views and its sign-off run. The top is built by a make of its
# own, which then finds the tile's final views. The project's own checks
# follow, and every failure is reported at the end.
.PHONY: signoff signoff-tile signoff-top own-checks

signoff-tile:
	$(MAKE) tile-gds tile-views
	$(SIGNOFF) run signoff/rx_timing_tile.toml

signoff-top:
	$(MAKE) top-gds top-bumps
	$(SIGNOFF) run signoff/rx_timing.toml

OWN_CHECKS ?= check-floorplan top-check check-pin-alignment pin-orders-check check-cells flat-timing idle-power \
              scan-shift-tile scan-shift-top four-state check-views spares-final

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# make signoff runs the same steps, with the sign-off runs and own checks
# that do not feed the next build beside it (scripts/make_signoff.sh).
signoff:
	@MAKE="$(MAKE)" SIGNOFF="$(SIGNOFF)" scripts/make_signoff.sh
