# ============================================================================
# scan_checks.mk : scan shift and four-state reset checks
# ============================================================================

SCAN_CPUS          ?= 8
SCAN_RUN           := taskset -c $(SCAN_CPUS)
SCAN_TILE_NETLIST  ?= build/tile/final.v
SCAN_TOP_NETLIST   ?= build/top/final.v
SCAN_TILE_SIM      ?= icarus
SCAN_TOP_SIM       ?= verilator
SCAN_DIR           := build/scan_shift

# Chain lengths of the stitch records of both flows
SCAN_TILE_RECORD   ?= build/tile/scan_chains.txt
SCAN_TILE_LENGTHS  ?= $(shell awk '$$1 == "lengths" { $$1 = ""; print }' $(SCAN_TILE_RECORD) 2>/dev/null)
SCAN_TOP_RECORD    ?= build/top/5_scan_chains.txt
SCAN_STRIP_LENGTHS ?= $(or $(shell awk '$$1 == "chain" && $$3 == "clock" { printf "%s ", $$6 }' $(SCAN_TOP_RECORD) 2>/dev/null),- -)
SCAN_TOP_LENGTHS   ?= $(or $(strip $(foreach half,0 1,$(foreach length,$(SCAN_TILE_LENGTHS),$(shell echo $$(( 8 * $(length) )))))),\
                        - - - - - - - -) $(SCAN_STRIP_LENGTHS)
SCAN_CELLS         := $(SCAN_DIR)/cells

FOUR_STATE_DIR     := build/four_state
FOUR_STATE_CELLS   := $(FOUR_STATE_DIR)/cells
FOUR_STATE_TOP_NETLIST  ?= build/top/1_synth.v
FOUR_STATE_TILE_NETLIST ?= build/tile/1_synth.v

.PHONY: scan-shift-tile scan-shift-top scan-shift-fails scan-shift-netlists
.PHONY: four-state four-state-rtl four-state-netlist four-state-fails

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's Verilog models are RVT only, so each is copied once per
# threshold flavour with its cell names renamed. Every flop and latch output
# gets 10 ps in models.v, because a zero-delay gate netlist would otherwise
# race its data past the buffered and gated clocks. combinational.v leaves
# out the sequential cells, for Verilator with tb/scan_shift_cells.sv.
ASAP7_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ASAP7_COMBINATIONAL := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020
define cell_models
	@mkdir -p $(1)
	@for vt in R L SL; do \
	    for model in $(ASAP7_COMBINATIONAL) SEQ_RVT_TT_220101; do \
	        sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	               -e 's/^(\s*)buf \((QN?), /\1buf #0.01 (\2, /' \
	            $(ASAP7_MODELS)/asap7sc7p5t_$$model.v; \
	    done; \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(ASAP7_MODELS)/empty.v; \
	done > $(1)/models.v
	@for vt in R L SL; do \
	    for model in $(ASAP7_COMBINATIONAL); do \
	        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(ASAP7_MODELS)/asap7sc7p5t_$$model.v; \
	    done; \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(ASAP7_MODELS)/empty.v; \
	done > $(1)/combinational.v
	@echo "cell models: $$(grep -c '^module' $(1)/models.v) in $(1)/models.v"
endef

$(SCAN_CELLS)/models.v: $(wildcard $(ASAP7_MODELS)/*.v) scripts/scan_checks.mk
	$(call cell_models,$(SCAN_CELLS))

$(FOUR_STATE_CELLS)/models.v: $(wildcard $(ASAP7_MODELS)/*.v) scripts/scan_checks.mk
	$(call cell_models,$(FOUR_STATE_CELLS))

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Netlists of both placed databases, for runs before the final ones exist
scan-shift-netlists:
	@mkdir -p $(SCAN_DIR)
	@printf 'read_db build/tile/3_place.odb\nwrite_verilog $(SCAN_DIR)/tile_place.v\n' > $(SCAN_DIR)/write_tile.tcl
	$(SCAN_RUN) openroad -no_init -no_splash -threads 1 -exit $(SCAN_DIR)/write_tile.tcl
	@if [ -f build/top/5_place.odb ]; then \
	    printf 'read_db build/top/5_place.odb\nwrite_verilog $(SCAN_DIR)/top_place.v\n' > $(SCAN_DIR)/write_top.tcl; \
	    $(SCAN_RUN) openroad -no_init -no_splash -threads 1 -exit $(SCAN_DIR)/write_top.tcl; \
	else \
	    echo "scan-shift-netlists: build/top/5_place.odb is missing, no placed top netlist"; \
	fi

scan-shift-tile: $(SCAN_CELLS)/models.v
	SCAN_SIM=$(SCAN_TILE_SIM) SCAN_LENGTHS="$(SCAN_TILE_LENGTHS)" $(SCAN_RUN) scripts/scan_shift.sh tile $(SCAN_DIR)/tile \
	    $(SCAN_CELLS) $(SCAN_TILE_NETLIST)

scan-shift-top: $(SCAN_CELLS)/models.v
	SCAN_SIM=$(SCAN_TOP_SIM) SCAN_LENGTHS="$(SCAN_TOP_LENGTHS)" $(SCAN_RUN) scripts/scan_shift.sh block $(SCAN_DIR)/top \
	    $(SCAN_CELLS) $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST)

# Tile netlist with chain 1 opened, two stages of chain 2 swapped and a
# flop of chain 3 without a clock, in both simulators. Each of these chains
# must fail and chain 0 must pass. Flops 200 to 509 of chain 1 and 100 to
# 299 of chain 2, 510 in all, are left off the chains.
SCAN_BAD := tests/cases/scan_shift_bad

scan-shift-fails: $(SCAN_CELLS)/models.v
	SCAN_NETLISTS=$(SCAN_TILE_NETLIST) SCAN_DESIGN=rx_timing_tile SCAN_CHAINS=4 SCAN_OUT=$(SCAN_DIR)/tile_good \
	    $(SCAN_RUN) sta -no_init -no_splash -exit scripts/scan_shift.tcl > $(SCAN_DIR)/tile_good.log 2>&1
	tclsh $(SCAN_BAD)/make_bad.tcl $(SCAN_TILE_NETLIST) $(SCAN_DIR)/tile_good/order.txt $(SCAN_DIR)/tile_bad.v
	@for sim in icarus verilator; do \
	    report=$(SCAN_DIR)/tile_bad_$$sim/report.txt; \
	    if SCAN_SIM=$$sim SCAN_LENGTHS="$(SCAN_TILE_LENGTHS)" $(SCAN_RUN) scripts/scan_shift.sh tile \
	            $(SCAN_DIR)/tile_bad_$$sim $(SCAN_CELLS) $(SCAN_DIR)/tile_bad.v > /dev/null; then \
	        echo "scan-shift-fails: $$sim passed a netlist with broken chains"; exit 1; \
	    fi; \
	    cat $$report; \
	    grep -q '^chain 0 .* PASS  traced$$' $$report || { echo "scan-shift-fails: $$sim, chain 0 failed"; exit 1; }; \
	    grep -q '^chain 1 .* FAIL  open after 199 flops' $$report || { echo "scan-shift-fails: $$sim, chain 1 not open"; exit 1; }; \
	    grep -q '^chain 2 .* FAIL  stitched with 509 flops' $$report || { echo "scan-shift-fails: $$sim, chain 2 swap missed"; exit 1; }; \
	    grep -q '^chain 3 .* FAIL  traced$$' $$report || { echo "scan-shift-fails: $$sim, chain 3 clock missed"; exit 1; }; \
	    grep -q 'off chains 510,' $$report || { echo "scan-shift-fails: $$sim, the cut-off flops were not counted"; exit 1; }; \
	    echo "scan-shift-fails: $$sim found every defect, as it must"; \
	done

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------
FOUR_STATE_DESIGN ?= design.json
FOUR_STATE_BENCH  ?= tb/four_state_tb.sv
FOUR_STATE_RTL    := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(FOUR_STATE_DESIGN)'))['files']))")
FOUR_STATE_BAD    := tests/cases/four_state_bad
export FOUR_STATE_BENCH

four-state-rtl: $(FOUR_STATE_CELLS)/models.v
	$(SCAN_RUN) scripts/four_state.sh rtl $(FOUR_STATE_DIR)/rtl $(FOUR_STATE_CELLS) $(FOUR_STATE_RTL)

four-state-netlist: $(FOUR_STATE_CELLS)/models.v
	$(SCAN_RUN) scripts/four_state.sh netlist $(FOUR_STATE_DIR)/netlist $(FOUR_STATE_CELLS) \
	    $(FOUR_STATE_TILE_NETLIST) $(FOUR_STATE_TOP_NETLIST)

four-state: four-state-rtl four-state-netlist

# The RTL with the frequency word's reset removed must fail at freq_word
four-state-fails: $(FOUR_STATE_CELLS)/models.v
	tclsh $(FOUR_STATE_BAD)/make_bad.tcl $(FOUR_STATE_DIR)/bad_rtl $(FOUR_STATE_RTL)
	@if $(SCAN_RUN) scripts/four_state.sh bad_rtl $(FOUR_STATE_DIR)/bad $(FOUR_STATE_CELLS) \
	        $(addprefix $(FOUR_STATE_DIR)/bad_rtl/,$(notdir $(FOUR_STATE_RTL))); then \
	    echo "four-state-fails: the check passed an RTL with a register left unknown"; exit 1; \
	fi
	@grep -q ': freq_word is ' $(FOUR_STATE_DIR)/bad/report.txt || \
	    { echo "four-state-fails: the failure is not at freq_word"; exit 1; }
	@echo "four-state-fails: freq_word found unknown, as it must be"
