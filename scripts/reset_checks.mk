# ============================================================================
# reset_checks.mk : register writes cut by packet port resets
# ============================================================================

RESET_EDGES_CPUS  ?= 9-10
RESET_EDGES_JOBS  ?= 2
RESET_EDGES_RUN   := taskset -c $(RESET_EDGES_CPUS)
RESET_EDGES_DIR   := build/reset_edges
RESET_EDGES_BENCH := tb/port_reset_tb.sv
RESET_EDGES_FAULT := tests/faults/port_reset_unregistered.patch
RESET_EDGES_RTL   := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESET_EDGES_KIT   := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,\
                       INVBUF_RVT_TT_201020.v SEQ_RVT_TT_220101.v)

.PHONY: port-reset-edges port-reset-edges-fails

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# $(1) is the run folder and $(2) the folder that holds rtl/. The run is
# short, so the model is compiled without optimization. The exit status of
# the run is kept in $(1)/status for the target to judge.
define reset_edges_run
	@rm -rf $(1)
	@mkdir -p $(1)
	@for tool in verilator timeout; do \
	    command -v $$tool > /dev/null || { echo "$@: $$tool is not installed"; exit 1; }; \
	done
	@for model in $(RESET_EDGES_KIT); do \
	    [ -s $$model ] || { echo "$@: kit model $$model is missing"; exit 1; }; \
	done
	$(RESET_EDGES_RUN) verilator --binary --timing -j $(RESET_EDGES_JOBS) --top-module port_reset_tb \
	    -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $(1)/obj \
	    $(RESET_EDGES_BENCH) $(addprefix $(2)/,$(RESET_EDGES_RTL)) $(RESET_EDGES_KIT) > $(1)/compile.log 2>&1 \
	    || { echo "$@: verilator stopped, see $(1)/compile.log"; exit 1; }
	@status=0; \
	$(RESET_EDGES_RUN) timeout 60 $(1)/obj/Vport_reset_tb +verilator+quiet > $(1)/run.log 2>&1 || status=$$?; \
	echo $$status > $(1)/status
endef

# Verilator prints its own status lines, which begin with "- ", after
# $finish. They are dropped before the last line is judged.
port-reset-edges:
	$(call reset_edges_run,$(RESET_EDGES_DIR)/rtl,.)
	@grep -v '^- ' $(RESET_EDGES_DIR)/rtl/run.log | tail -n 13
	@[ "$$(cat $(RESET_EDGES_DIR)/rtl/status)" = 0 ] && \
	    [ "$$(grep -v '^- ' $(RESET_EDGES_DIR)/rtl/run.log | tail -n 1)" = "PORT RESET PASS" ] || \
	    { echo "port-reset-edges: FAIL, see $(RESET_EDGES_DIR)/rtl/run.log"; exit 1; }

# ----------------------------------------------------------------------------
# Fault
# ----------------------------------------------------------------------------
# The RTL with the clk-side packet port reset unregistered must fail on a
# strobe that changes between clk edges
port-reset-edges-fails:
	@rm -rf $(RESET_EDGES_DIR)/bad_rtl
	@mkdir -p $(RESET_EDGES_DIR)/bad_rtl
	@cp -r rtl $(RESET_EDGES_DIR)/bad_rtl/
	@patch -p1 -d $(RESET_EDGES_DIR)/bad_rtl < $(RESET_EDGES_FAULT) > $(RESET_EDGES_DIR)/patch.log 2>&1 || \
	    { echo "port-reset-edges-fails: $(RESET_EDGES_FAULT) does not apply, see $(RESET_EDGES_DIR)/patch.log"; exit 1; }
	$(call reset_edges_run,$(RESET_EDGES_DIR)/bad,$(RESET_EDGES_DIR)/bad_rtl)
	@if [ "$$(cat $(RESET_EDGES_DIR)/bad/status)" = 0 ] || grep -q '^PORT RESET PASS' $(RESET_EDGES_DIR)/bad/run.log; then \
	    echo "port-reset-edges-fails: the test passed an RTL whose strobes fall between clk edges"; exit 1; \
	fi
	@[ "$$(cat $(RESET_EDGES_DIR)/bad/status)" != 124 ] || \
	    { echo "port-reset-edges-fails: the run timed out, see $(RESET_EDGES_DIR)/bad/run.log"; exit 1; }
	@grep -m1 '^PORT RESET FAIL: .* changed at .* ns, between clk edges' $(RESET_EDGES_DIR)/bad/run.log || \
	    { echo "port-reset-edges-fails: the failure is not a strobe between clk edges, see $(RESET_EDGES_DIR)/bad/run.log"; exit 1; }
	@echo "port-reset-edges-fails: a strobe was found changing between clk edges, as it must be"
