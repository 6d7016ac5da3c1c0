# ============================================================================
# eco_checks.mk : own checks of the ECO block beside the release
# ============================================================================

ECO_CHECKS_BLOCK   ?= build/eco
ECO_CHECKS_SIGNOFF ?= build/signoff/rx_timing-eco
ECO_CHECKS_SOURCE  ?= $(ECO_CHECKS_BLOCK)/src
ECO_CHECKS_DESIGN  ?= $(ECO_CHECKS_BLOCK)/design.json
ECO_CHECKS_OUT     ?= $(ECO_CHECKS_BLOCK)
ECO_CHECKS_CPUS    ?=

ECO_CHECKS_KNOWN   := check-pin-alignment pin-orders-check check-cells flat-timing idle-power scan-shift-top \
                      four-state-rtl four-state-netlist four-state-final handoff check-views
ECO_CHECKS         ?= $(ECO_CHECKS_KNOWN)

.PHONY: eco-own-checks

# ----------------------------------------------------------------------------
# Target and settings of each check
# ----------------------------------------------------------------------------
# The tile is release 1.0.1's and is read from its own folders.
ECO_CHECK_check-pin-alignment := check-pin-alignment ALIGNMENT_DB=$(ECO_CHECKS_BLOCK)/final.odb \
                                 ALIGNMENT_WORK=$(ECO_CHECKS_OUT)/pin_alignment
ECO_CHECK_pin-orders-check    := pin-orders-check PIN_ORDERS_TOP_DB=$(ECO_CHECKS_BLOCK)/final.odb \
                                 PIN_ORDERS_WORK=$(ECO_CHECKS_OUT)/pin_orders
ECO_CHECK_check-cells         := check-cells CELLS_TOP_DB=$(ECO_CHECKS_BLOCK)/final.odb \
                                 CELLS_WORK=$(ECO_CHECKS_OUT)/check_cells
ECO_CHECK_flat-timing         := flat-timing FLAT_TOP_NETLIST=$(ECO_CHECKS_SIGNOFF)/layout/final.v \
                                 FLAT_TOP_PARASITICS=$(ECO_CHECKS_SIGNOFF)/parasitics \
                                 FLAT_WORK=$(ECO_CHECKS_OUT)/flat_timing

# The testbench compares freq_word with its model at every clk edge, and the
# ECO adds a register on that port. The windows and the gate-level runs
# therefore take the patched copy's RTL, package and testbench.
ECO_CHECK_idle-power          := idle-power POWER=$(ECO_CHECKS_OUT)/power/final \
                                 POWER_TOP_NETLIST=$(ECO_CHECKS_BLOCK)/final.v \
                                 POWER_TOP_SPEF=$(ECO_CHECKS_BLOCK)/final.spef \
                                 POWER_DESIGN=$(ECO_CHECKS_DESIGN) \
                                 POWER_PACKAGE=$(ECO_CHECKS_SOURCE)/rtl/rx_timing_pkg.sv \
                                 POWER_BENCH_DIR=$(ECO_CHECKS_SOURCE)/tb

ECO_CHECK_scan-shift-top      := scan-shift-top SCAN_DIR=$(ECO_CHECKS_OUT)/scan_shift \
                                 SCAN_TOP_NETLIST=$(ECO_CHECKS_BLOCK)/final.v \
                                 SCAN_TOP_RECORD=$(ECO_CHECKS_BLOCK)/5_scan_chains.txt

# The ECO logic is synthesized apart and stitched into the routed block, so
# only the final netlist holds it as built. The reset check runs on that
# netlist as well as on the patched RTL and its synthesis, each on its own.
ECO_FOUR_STATE                := FOUR_STATE_DESIGN=$(ECO_CHECKS_DESIGN) \
                                 FOUR_STATE_BENCH=$(ECO_CHECKS_SOURCE)/tb/four_state_tb.sv
ECO_CHECK_four-state-rtl      := four-state-rtl $(ECO_FOUR_STATE) FOUR_STATE_DIR=$(ECO_CHECKS_OUT)/four_state
ECO_CHECK_four-state-netlist  := four-state-netlist $(ECO_FOUR_STATE) FOUR_STATE_DIR=$(ECO_CHECKS_OUT)/four_state \
                                 FOUR_STATE_TOP_NETLIST=$(ECO_CHECKS_BLOCK)/1_synth.v
ECO_CHECK_four-state-final    := four-state-netlist $(ECO_FOUR_STATE) FOUR_STATE_DIR=$(ECO_CHECKS_OUT)/four_state_final \
                                 FOUR_STATE_TOP_NETLIST=$(ECO_CHECKS_BLOCK)/final.v \
                                 FOUR_STATE_TILE_NETLIST=build/tile/final.v

# The release tile's views are read as they are, never brought up to date.
ECO_CHECK_handoff             := handoff HANDOFF_OUT=$(ECO_CHECKS_OUT)/handoff HANDOFF_TOP=$(ECO_CHECKS_BLOCK) \
                                 HANDOFF_TOP_PARASITICS=$(ECO_CHECKS_SIGNOFF)/parasitics HANDOFF_TILE_UPDATE=
ECO_CHECK_check-views         := check-views HANDOFF_OUT=$(ECO_CHECKS_OUT)/handoff

ECO_CHECKS_PINNED := $(if $(ECO_CHECKS_CPUS),FLAT_CPUS=$(ECO_CHECKS_CPUS) POWER_CPU=$(ECO_CHECKS_CPUS) \
                     SCAN_CPUS=$(ECO_CHECKS_CPUS) PIN_ORDERS_CPUS=$(ECO_CHECKS_CPUS) HANDOFF_CPUS=$(ECO_CHECKS_CPUS))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Flat timing reads the sign-off run's netlist, which must be that of the
# block, to avoid timing a sign-off run of an older database. The views are
# checked only when this run wrote them.
eco-own-checks:
	@mkdir -p $(ECO_CHECKS_OUT)
	@passed=""; failed=""; record=$(ECO_CHECKS_OUT)/own_checks.txt; \
	echo "# eco-own-checks: $(ECO_CHECKS_BLOCK), sign-off run $(ECO_CHECKS_SIGNOFF)" > $$record; \
	for check in $(ECO_CHECKS); do \
	    echo "eco-own-checks: $$check"; \
	    arguments=""; result=FAIL; \
	    case $$check in \
	    $(foreach known,$(ECO_CHECKS_KNOWN),($(known)) arguments="$(ECO_CHECK_$(known))" ;;) \
	    esac; \
	    if [ -z "$$arguments" ]; then \
	        echo "eco-own-checks: $$check is not a check of the ECO block"; \
	    elif [ $$check = flat-timing ] && ! cmp -s $(ECO_CHECKS_BLOCK)/final.v $(ECO_CHECKS_SIGNOFF)/layout/final.v; then \
	        echo "eco-own-checks: $(ECO_CHECKS_SIGNOFF)/layout/final.v is missing or differs from $(ECO_CHECKS_BLOCK)/final.v"; \
	    elif [ $$check = check-views ] && [[ " $$failed " == *" handoff "* ]]; then \
	        echo "eco-own-checks: no views to check, the handoff failed"; \
	    elif $(MAKE) --no-print-directory $$arguments $(ECO_CHECKS_PINNED); then \
	        result=PASS; \
	    fi; \
	    echo "$$result $$check" | tee -a $$record; \
	    if [ $$result = PASS ]; then passed="$$passed $$check"; else failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-own-checks failed:$$failed" | tee -a $$record; exit 1; fi; \
	echo "eco-own-checks passed:$$passed" | tee -a $$record
