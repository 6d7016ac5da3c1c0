# ============================================================================
# power.mk : idle against full-load standard-cell power
# ============================================================================

.PHONY: idle-power idle-power-fails power-force

power-force:

# ----------------------------------------------------------------------------
# Netlists by stage
# ----------------------------------------------------------------------------
# final is each level's final netlist with the flow's extraction of its
# routed database (the rules that sign-off extracts with). synth and place give
# estimates while the layout is open: synth reads the synthesized netlists,
# place the netlists of the placed databases. Neither has parasitics.
# The sources are read, never built, from here.
POWER_STAGE ?= final
POWER       ?= build/power/$(POWER_STAGE)

ifeq ($(POWER_STAGE),final)
POWER_TOP_NETLIST  ?= build/top/final.v
POWER_TILE_NETLIST ?= build/tile/final.v
POWER_TOP_SPEF     ?= build/top/final.spef
POWER_TILE_SPEF    ?= build/tile/final.spef
else ifeq ($(POWER_STAGE),synth)
POWER_TOP_NETLIST  ?= build/top/1_synth.v
POWER_TILE_NETLIST ?= build/tile/1_synth.v
else ifeq ($(POWER_STAGE),place)
POWER_TOP_NETLIST  ?= build/top/5_place.odb
POWER_TILE_NETLIST ?= build/tile/3_place.odb
else
$(error POWER_STAGE is final, synth or place, not $(POWER_STAGE))
endif
POWER_TOP_SPEF  ?=
POWER_TILE_SPEF ?=

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
POWER_SDC           ?= constraints/rx_timing_func.sdc
POWER_LIMIT_PCT     ?= 15
POWER_MIN_ANNOTATED ?= 95
POWER_CYCLES        ?= 400
POWER_PERIOD_NS     ?= 1.0
POWER_CPU           ?= 10
POWER_SCRIPT        := scripts/power.sh
POWER_BAD           := tests/cases/power_bad
POWER_DESIGN        ?= design.json
POWER_PACKAGE       ?= rtl/rx_timing_pkg.sv
POWER_BENCH_DIR     ?= tb
POWER_BENCH         := $(addprefix $(POWER_BENCH_DIR)/,rx_timing_bench_model.sv rx_timing_tb.sv power_main.cpp) tb/power_cells.v
POWER_RTL           := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["files"]))')
POWER_TOP_COPY      := $(POWER)/netlists/rx_timing.v
POWER_TILE_COPY     := $(POWER)/netlists/rx_timing_tile.v
POWER_WINDOWS       := $(POWER)/windows.txt

.SECONDARY: $(POWER)/idle.vcd $(POWER)/workload.vcd

export POWER_TOP_SPEF POWER_TILE_SPEF POWER_SDC POWER_LIMIT_PCT POWER_MIN_ANNOTATED POWER_CYCLES
export POWER_PERIOD_NS POWER_CPU POWER_WINDOWS POWER_DESIGN POWER_PACKAGE POWER_BENCH_DIR
POWER_NETLISTS := POWER_TOP_NETLIST=$(POWER_TOP_COPY) POWER_TILE_NETLIST=$(POWER_TILE_COPY)

# ----------------------------------------------------------------------------
# Netlist copies, testbenches and windows
# ----------------------------------------------------------------------------
$(POWER_TOP_COPY): power-force
	@$(POWER_SCRIPT) snapshot $(POWER_TOP_NETLIST) $@

$(POWER_TILE_COPY): power-force
	@$(POWER_SCRIPT) snapshot $(POWER_TILE_NETLIST) $@

$(POWER)/cells/files.txt: $(POWER_SCRIPT) tb/power_cells.v
	$(POWER_SCRIPT) cells $(POWER)/cells

$(POWER)/gate/Vrx_timing_tb: $(POWER_TOP_COPY) $(POWER_TILE_COPY) $(POWER)/cells/files.txt $(POWER_BENCH)
	$(POWER_NETLISTS) $(POWER_SCRIPT) verilate $(POWER)/gate $(POWER)/cells

$(POWER)/rtl/Vrx_timing_tb: $(POWER_RTL) $(POWER_BENCH_DIR)/rx_timing_bench_model.sv $(POWER_BENCH_DIR)/rx_timing_tb.sv
	$(POWER_SCRIPT) rtl $(POWER)/rtl

$(POWER_WINDOWS): $(POWER)/rtl/Vrx_timing_tb $(POWER_SCRIPT)
	$(POWER_SCRIPT) windows $(POWER)/rtl $@

# ----------------------------------------------------------------------------
# Activity and power of each run
# ----------------------------------------------------------------------------
$(POWER)/%.vcd: $(POWER)/gate/Vrx_timing_tb $(POWER_WINDOWS)
	$(POWER_SCRIPT) simulate $* $< $(POWER_WINDOWS) $@

$(POWER)/%.rpt: $(POWER)/%.vcd $(POWER_WINDOWS) scripts/power.tcl $(POWER_SDC) $(POWER_TOP_COPY) $(POWER_TILE_COPY)
	$(POWER_NETLISTS) $(POWER_SCRIPT) measure $* $< $@

idle-power: $(POWER)/idle.rpt $(POWER)/workload.rpt
	$(POWER_SCRIPT) verdict $^ | tee $(POWER)/verdict.txt

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# open_gates: the idle activity with every gated clock following clk, so
# the ratio must break the limit.
# no_tiles: the idle activity traced two levels below the block, which
# leaves the tiles' cells out, so the annotation must fall short.
$(POWER)/bad/open_gates/idle.vcd: $(POWER)/idle.vcd $(POWER_BAD)/open_gates.py $(POWER_TOP_COPY) $(POWER_TILE_COPY)
	@mkdir -p $(@D)
	taskset -c $(POWER_CPU) python3 $(POWER_BAD)/open_gates.py $< $@ $(POWER_TOP_COPY) $(POWER_TILE_COPY)

$(POWER)/bad/no_tiles/idle.vcd: $(POWER)/gate/Vrx_timing_tb $(POWER_WINDOWS)
	@mkdir -p $(@D)
	$(POWER_SCRIPT) simulate idle $< $(POWER_WINDOWS) $@ 2

idle-power-fails: $(POWER)/workload.rpt $(POWER)/bad/open_gates/idle.vcd $(POWER)/bad/no_tiles/idle.vcd
	@set -e; \
	expect() { \
	    if $(POWER_NETLISTS) $(POWER_SCRIPT) measure idle $(POWER)/bad/$$1/idle.vcd $(POWER)/bad/$$1/idle.rpt \
	            > $(POWER)/bad/$$1/check.log 2>&1 \
	       && $(POWER_SCRIPT) verdict $(POWER)/bad/$$1/idle.rpt $(POWER)/workload.rpt \
	            >> $(POWER)/bad/$$1/check.log 2>&1; then \
	        echo "idle-power-fails: $$1 passed"; exit 1; \
	    fi; \
	    grep -q "$$2" $(POWER)/bad/$$1/check.log || { echo "idle-power-fails: no '$$2' in $$1"; exit 1; }; \
	    echo "idle-power-fails: $$1 stopped with $$(grep -m1 'POWER FAIL' $(POWER)/bad/$$1/check.log)"; \
	}; \
	expect open_gates "POWER FAIL idle .* (limit $(POWER_LIMIT_PCT).0%)"; \
	expect no_tiles "POWER FAIL idle: .* of pins annotated, under $(POWER_MIN_ANNOTATED)%"
