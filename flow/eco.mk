# ============================================================================
# eco.mk : release 1.1, frequency limit as an ECO on the routed block
# ============================================================================

# Release 1.0.1's sources and flow stay as they are. The patches in eco/
# are applied to a copy in $(ECO)/src, whose directed cases its own
# generator writes. The ECO logic is synthesized on its own and stitched
# into release 1.0.1's routed block, and the copy's RTL is synthesized whole
# as the netlist that the ECO must equal.

ECO          := build/eco
ECO_SRC      := $(ECO)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_START    := $(TOP)/final.odb
ECO_LEVEL     = LEVEL=top STAGE_IN=$(1) STAGE_OUT=$(2)

.PHONY: eco eco-src eco-synth eco-stitch eco-route eco-final eco-gds eco-image

# ----------------------------------------------------------------------------
# 1 Patched sources
# ----------------------------------------------------------------------------
ECO_COPIED := $(shell git ls-files rtl tb model tests/cases design.json 2>/dev/null)

$(ECO)/stamps/src.sha: top-force
	@$(TOP_STAMP) $@ $(ECO_COPIED) $(ECO_PATCHES) flow/eco/design_json.py

$(ECO)/design.json: $(ECO)/stamps/src.sha
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	    echo "ECO: applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@$(PYTHON) $(ECO_SRC)/model/make_cases.py > $(ECO)/cases.log
	@$(PYTHON) $(ECO_SRC)/model/make_cases.py --check >> $(ECO)/cases.log
	@$(PYTHON) flow/eco/design_json.py $(ECO_SRC)/design.json $(ECO_SRC) $@

eco-src: $(ECO)/design.json

# ----------------------------------------------------------------------------
# 2 Synthesis of the patched RTL, and of the ECO logic alone
# ----------------------------------------------------------------------------
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL_FILES))
ECO_ORFS      := $(ECO)/orfs/results/asap7/rx_timing/base

$(ECO)/stamps/synth.sha: $(ECO)/design.json top-force
	@$(TOP_STAMP) $@ $(ECO_RTL_FILES) flow/top/config.mk -- "$(TOP_DONT_USE)"

$(ECO)/1_synth.v: $(ECO)/stamps/synth.sha
	@rm -rf $(ECO)/orfs
	@mkdir -p $(ECO)/orfs
	@awk '/^module rx_timing_tile/,/^\);/' $(ECO_SRC)/rtl/rx_timing_tile.sv > $(ECO)/orfs/rx_timing_tile_ports.sv
	@echo endmodule >> $(ECO)/orfs/rx_timing_tile_ports.sv
	@$(TOP_LOGGED) $(ECO)/logs/1_synth.log $(TOP_RUN) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(abspath $(ECO)/orfs) \
	    TOP_RTL="$(abspath $(ECO_SRC)/rtl/rx_timing_pkg.sv $(ECO_SRC)/rtl/rx_timing.sv $(ECO)/orfs/rx_timing_tile_ports.sv $(filter-out $(ECO_SRC)/rtl/rx_timing_pkg.sv $(ECO_SRC)/rtl/rx_timing.sv $(ECO_SRC)/rtl/rx_timing_tile.sv,$(ECO_RTL_FILES)))" \
	    DONT_USE_CELLS="$(TOP_DONT_USE)" NUM_CORES=4 $(abspath $(ECO_ORFS))/1_2_yosys.v
	@cp $(ECO_ORFS)/1_2_yosys.v $@

# Register names of the patched RTL's strip, which the ECO's flip-flops take
$(ECO)/rtl_registers.txt: $(ECO)/1_synth.v
	@grep -oE '^ +[A-Za-z0-9_]+ +\\u_strip\.[^ ]+\$$[^ ]+' $< | awk '{ print substr($$2, 2) }' | sort > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "ECO: $$(wc -l < $@) strip registers in the patched RTL's synthesis"

ECO_LOGIC_ORFS := $(ECO)/logic/results/asap7/rx_timing_limit_logic/base

$(ECO)/stamps/logic.sha: top-force
	@$(TOP_STAMP) $@ flow/eco/limit_logic.sv flow/eco/config.mk flow/eco/netlist_to_tcl.py -- "$(TOP_DONT_USE)"

$(ECO)/limit_logic.tcl: $(ECO)/stamps/logic.sha
	@rm -rf $(ECO)/logic
	@mkdir -p $(ECO)/logic
	@$(TOP_LOGGED) $(ECO)/logs/1_logic.log $(TOP_RUN) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath flow/eco/config.mk) WORK_HOME=$(abspath $(ECO)/logic) \
	    ECO_RTL="$(abspath flow/eco/limit_logic.sv)" \
	    DONT_USE_CELLS="$(TOP_DONT_USE)" NUM_CORES=4 $(abspath $(ECO_LOGIC_ORFS))/1_2_yosys.v
	@cp $(ECO_LOGIC_ORFS)/1_2_yosys.v $(ECO)/limit_logic.v
	@$(PYTHON) flow/eco/netlist_to_tcl.py $(ECO)/limit_logic.v $@

eco-synth: $(ECO)/1_synth.v $(ECO)/limit_logic.tcl

# ----------------------------------------------------------------------------
# 3 Stitch and place, 4 routing and its second pass, 5 final database and GDS
# ----------------------------------------------------------------------------
ECO_STAGE := $(TOP_STAGE)

$(ECO)/stamps/stitch.sha: $(ECO_START) $(ECO)/limit_logic.tcl $(ECO)/rtl_registers.txt top-force
	@$(TOP_STAMP) $@ $(ECO_START) $(TOP)/final.spef $(ECO)/limit_logic.tcl $(ECO)/rtl_registers.txt flow/eco/stitch.tcl \
	    $(ECO_STAGE)

$(ECO)/1_stitch.odb: $(ECO)/stamps/stitch.sha
	@ECO_CELLS=$(ECO)/limit_logic.tcl ECO_REGISTERS=$(ECO)/rtl_registers.txt ECO_START_SPEF=$(TOP)/final.spef \
	    $(call ECO_LEVEL,$(ECO_START),$@) \
	    $(TOP_LOGGED) $(ECO)/logs/1_stitch.log $(TOP_OPENROAD) flow/eco/stitch.tcl
	@grep '^ECO:' $(ECO)/logs/1_stitch.log

# Nets on release 1.0.1's tightest paths: within 25 ps of setup at the slow
# corner or 10 ps of hold at the fast corner. The routing passes keep their
# wires unless the ECO changes the net.
ECO_SETUP_MARGIN := 25
ECO_HOLD_MARGIN  := 10

$(ECO)/stamps/critical.sha: $(ECO_START) top-force
	@$(TOP_STAMP) $@ $(ECO_START) $(TOP)/final.spef flow/eco/critical_nets.tcl flow/common/extract.tcl $(ECO_STAGE) \
	    -- "$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)"

$(ECO)/critical.nets: $(ECO)/stamps/critical.sha
	@ECO_START_SPEF=$(TOP)/final.spef ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    $(call ECO_LEVEL,$(ECO_START),$@) $(TOP_LOGGED) $(ECO)/logs/2_critical.log $(TOP_OPENROAD) flow/eco/critical_nets.tcl
	@grep '^ECO:' $(ECO)/logs/2_critical.log

# Each routing pass prepares its DEF files from the database (route.py,
# mend.py), routes them in a session of its own (route_scratch.tcl),
# splices the routed nets back into the design (splice.py, def_to_odb.tcl),
# and lengthens routed wires that end diagonally beside a held one
# (corners.py), which the router does not judge.
ECO_ROUTE_SCRIPTS := flow/eco/route_scratch.tcl flow/eco/splice.py flow/eco/def_to_odb.tcl flow/eco/corners.py
ECO_PYTHON_OPENROAD := $(TOP_RUN) openroad -python -no_init -no_splash -threads 8 -exit
ECO_TCL_OPENROAD    := $(TOP_RUN) openroad -no_init -no_splash -threads 8 -exit

# $(1) pass stem, $(2) input database, $(3) preparing script, $(4) iterations
define eco_route_pass
	@ECO_KEEP_NETS=$(ECO)/critical.nets $(call ECO_LEVEL,$(2),$(1).odb) $(TOP_LOGGED) $(1)_prepare.log $(ECO_PYTHON_OPENROAD) $(3)
	@ECO_SCRATCH=$(1) ECO_ROUTE_ITERATIONS=$(4) $(TOP_LOGGED) $(1)_scratch.log $(ECO_TCL_OPENROAD) flow/eco/route_scratch.tcl
	@$(TOP_LOGGED) $(1)_splice.log $(PYTHON) flow/eco/splice.py $(1)_base.def $(1)_routed.def $(1).routed $(1)_spliced.def
	@ECO_SPLICED_DEF=$(1)_spliced.def STAGE_OUT=$(1).odb $(TOP_LOGGED) $(1)_odb.log $(ECO_TCL_OPENROAD) flow/eco/def_to_odb.tcl
	@ECO_CHECK_REPORT=$(1)_routed_check.rpt STAGE_IN=$(1).odb $(TOP_LOGGED) $(1)_routed_check.log $(ECO_TCL_OPENROAD) flow/eco/check_pass.tcl
	@$(PYTHON) flow/eco/new_markers.py $(ECO)/start_check.rpt $(1)_routed_check.rpt $(1)_routed_new.rpt > $(1)_routed_new.log
	@ECO_MARKERS=$(1)_routed_new.rpt $(call ECO_LEVEL,$(1).odb,$(1).odb) $(TOP_LOGGED) $(1)_corners.log $(ECO_PYTHON_OPENROAD) flow/eco/corners.py
	@ECO_CHECK_REPORT=$(1)_check.rpt STAGE_IN=$(1).odb $(TOP_LOGGED) $(1)_check.log $(ECO_TCL_OPENROAD) flow/eco/check_pass.tcl
	@$(PYTHON) flow/eco/new_markers.py $(ECO)/start_check.rpt $(1)_check.rpt $(1)_new.rpt > $(1)_new.log
	@grep -h '^ECO:' $(1)_prepare.log $(1)_splice.log $(1)_routed_check.log $(1)_routed_new.log $(1)_corners.log $(1)_new.log
	@grep 'Number of violations' $(1)_scratch.log | tail -1
endef

# The router's checker over release 1.0.1's strip, whose own markers a pass
# is not asked to mend (new_markers.py)
$(ECO)/stamps/start_check.sha: $(ECO_START) top-force
	@$(TOP_STAMP) $@ $(ECO_START) flow/eco/check_pass.tcl flow/top/settings.tcl

$(ECO)/start_check.rpt: $(ECO)/stamps/start_check.sha
	@ECO_CHECK_REPORT=$@ STAGE_IN=$(ECO_START) LEVEL=top $(TOP_LOGGED) $(ECO)/logs/2_start_check.log \
	    $(ECO_TCL_OPENROAD) flow/eco/check_pass.tcl
	@grep '^ECO:' $(ECO)/logs/2_start_check.log

$(ECO)/stamps/route.sha: $(ECO)/1_stitch.odb $(ECO)/critical.nets $(ECO)/start_check.rpt top-force
	@$(TOP_STAMP) $@ $(ECO)/1_stitch.odb $(ECO)/1_stitch.nets $(ECO)/1_stitch.cells $(ECO)/1_stitch.rewired \
	    $(ECO)/critical.nets $(ECO)/start_check.rpt flow/eco/route.py flow/eco/held_nets.py \
	    flow/eco/check_pass.tcl flow/eco/new_markers.py \
	    $(ECO_ROUTE_SCRIPTS) $(ECO_STAGE) -- "$(ECO_FIRST_ITERATIONS)"

# The first pass runs to the router's iteration 20. At iteration 6 it still
# had 138 markers, most of them in the crowded rows beside the strap pair
# at x = 494 um, and the later iterations took them to about ten (run
# release-1.1-3).
ECO_FIRST_ITERATIONS := 20

$(ECO)/3_route.odb: $(ECO)/stamps/route.sha
	$(call eco_route_pass,$(ECO)/3_route,$(ECO)/1_stitch.odb,flow/eco/route.py,$(ECO_FIRST_ITERATIONS))

$(ECO)/stamps/mend.sha: $(ECO)/3_route.odb top-force
	@$(TOP_STAMP) $@ $(ECO)/3_route.odb $(ECO)/3_route_new.rpt $(ECO)/critical.nets flow/eco/mend.py flow/eco/held_nets.py \
	    $(ECO_ROUTE_SCRIPTS) $(ECO_STAGE) -- "$(ECO_MEND_ITERATIONS) $(ECO_MEND_PASSES)"

# Each pass is checked whole over the strip by the router's checker
# (check_pass.tcl), since the router does not judge every rule against held
# wires. Later passes route again around the new markers of the pass
# before, up to three passes; a pass without them ends the stage. 4_mend.routed
# lists every net that any pass routed.
$(ECO)/4_mend.odb: $(ECO)/stamps/mend.sha
	@rm -f $(ECO)/4_mend_*.odb $(ECO)/4_mend_*.routed
	@last=$(ECO)/3_route; \
	for pass in $$(seq 1 $(ECO_MEND_PASSES)); do \
	    grep -q 'violation type' $${last}_new.rpt || break; \
	    $(MAKE) --no-print-directory ECO_MEND_IN=$$last ECO_MEND_STEM=$(ECO)/4_mend_$$pass eco-mend-pass || exit 1; \
	    last=$(ECO)/4_mend_$$pass; \
	done; \
	cp $$last.odb $@; cp $${last}_new.rpt $(ECO)/4_mend_new.rpt; \
	cat $(ECO)/3_route.routed $(ECO)/4_mend_*.routed 2>/dev/null | sort -u > $(ECO)/4_mend.routed; \
	echo "ECO: $$(grep -c 'violation type' $(ECO)/4_mend_new.rpt || true) new markers of the check after the last pass, $$(wc -l < $(ECO)/4_mend.routed) nets routed in all"

# Up to three later passes. ECO_MEND_PASSES=1 on make's command line stops
# after the first.
ECO_MEND_PASSES := 3

# A later pass routes few nets, so it stops at iteration 12, ahead of the
# router's first stubborn-tile iteration, which took 15 minutes a time over
# the whole block in the first pass of run release-1.1-3.
ECO_MEND_ITERATIONS := 12

.PHONY: eco-mend-pass
eco-mend-pass:
	$(call eco_route_pass,$(ECO_MEND_STEM),$(ECO_MEND_IN).odb,flow/eco/mend.py,$(ECO_MEND_ITERATIONS))

# Paths through the nets that the ECO routed, within 5 ps of setup at SS in
# the functional mode's constraints, take SLVT twins of their LVT cells
# (swap.tcl): no cell moves, no wire changes.
ECO_SWAP_MARGIN := 5

$(ECO)/stamps/swap.sha: $(ECO)/4_mend.odb top-force
	@$(TOP_STAMP) $@ $(ECO)/4_mend.odb $(ECO)/4_mend.routed flow/eco/swap.tcl flow/eco/apply_swaps.tcl \
	    flow/common/extract.tcl constraints/rx_timing_func.sdc $(ECO_STAGE) -- "$(ECO_SWAP_MARGIN)"

# The swaps are chosen on an extracted copy and applied to the routed
# database, since extraction drops the router's patches.
$(ECO)/5_swap.odb: $(ECO)/stamps/swap.sha
	@ECO_NETS=$(ECO)/4_mend.routed ECO_SWAP_MARGIN=$(ECO_SWAP_MARGIN) TOP_FLOW_SDC=constraints/rx_timing_func.sdc \
	    $(call ECO_LEVEL,$(ECO)/4_mend.odb,$@) $(TOP_LOGGED) $(ECO)/logs/5_swap.log $(TOP_OPENROAD) flow/eco/swap.tcl
	@ECO_SWAPS=$(ECO)/5_swap.swaps $(call ECO_LEVEL,$(ECO)/4_mend.odb,$@) \
	    $(TOP_LOGGED) $(ECO)/logs/5_apply.log $(TOP_OPENROAD) flow/eco/apply_swaps.tcl
	@grep -h '^ECO:' $(ECO)/logs/5_swap.log $(ECO)/logs/5_apply.log

$(ECO)/stamps/final.sha: $(ECO)/5_swap.odb top-force
	@$(TOP_STAMP) $@ $(ECO)/5_swap.odb flow/eco/finish.tcl flow/common/extract.tcl $(ECO_STAGE)

$(ECO)/final.odb: $(ECO)/stamps/final.sha
	@$(call ECO_LEVEL,$(ECO)/5_swap.odb,$@) $(TOP_LOGGED) $(ECO)/logs/8_final.log $(TOP_OPENROAD) flow/eco/finish.tcl

$(ECO)/stamps/gds.sha: $(ECO)/final.odb top-force
	@$(TOP_STAMP) $@ $(ECO)/final.def build/tile/final.gds $(TOP_TILE_LEF) flow/top/gds.py

$(ECO)/final.gds: $(ECO)/stamps/gds.sha
	@$(TOP_LOGGED) $(ECO)/logs/8_gds.log $(TOP_RUN) $(PYTHON_EXE) flow/top/gds.py --design rx_timing --def $(ECO)/final.def \
	    --out $@ --tech $(TOP_GDS_PLATFORM)/KLayout/asap7.lyt --lef $(TOP_GDS_LEFS) --cells $(TOP_GDS_CELLS) \
	    --macro rx_timing_tile build/tile/final.gds

# The strip's chain 8 gains the ECO's flip-flops.
$(ECO)/5_scan_chains.txt: $(ECO)/1_stitch.odb $(TOP)/5_scan_chains.txt
	@flops=$$(grep -c 'SDFHx1' $(ECO)/1_stitch.cells); \
	    awk -v added=$$flops '$$1 == "chain" && $$2 == 8 { $$NF = $$NF + added } { print }' \
	    $(TOP)/5_scan_chains.txt > $@
	@grep '^chain 8' $@

eco-stitch: $(ECO)/1_stitch.odb
eco-route: $(ECO)/4_mend.odb
eco-final: $(ECO)/final.odb
eco-gds: $(ECO)/final.gds $(ECO)/5_scan_chains.txt
eco: eco-synth eco-gds

# Picture of the strip with the ECO's cells
$(ECO)/final.png: $(ECO)/final.odb flow/eco/image.tcl flow/eco/picture.py
	@ECO_IMAGE_DB=$(ECO)/final.odb ECO_IMAGE_CELLS=$(ECO)/1_stitch.cells ECO_IMAGE_BOXES=$(ECO)/final_boxes.txt \
	    $(TOP_LOGGED) $(ECO)/logs/9_boxes.log $(TOP_RUN) openroad -no_init -no_splash -exit flow/eco/image.tcl
	@QT_QPA_PLATFORM=offscreen $(TOP_LOGGED) $(ECO)/logs/9_image.log \
	    $(TOP_RUN) $(PYTHON_EXE) flow/eco/picture.py $(ECO)/final_boxes.txt $@
	@test -s $@

eco-image: $(ECO)/final.png

# ----------------------------------------------------------------------------
# Worst paths through the changed logic, before and after
# ----------------------------------------------------------------------------
# Release 1.0.1's routed block and the ECO block, each with its own sign-off
# run's extraction and Liberty, timed against release 1.0.1's delivered SDC
# of the functional mode: setup at SS, hold at FF (flow/eco/paths.tcl). The
# table goes to $(ECO)/paths/paths.rst.
ECO_PATHS            := $(ECO)/paths
ECO_PATHS_BEFORE_RUN ?= build/signoff/rx_timing
ECO_PATHS_AFTER_RUN  ?= build/signoff/rx_timing-eco
ECO_PATHS_SDC        ?= build/handoff/block
ECO_PATHS_CPUS       ?= 0-6
.PHONY: eco-paths

eco-paths:
	@mkdir -p $(ECO_PATHS)
	@failed=0; \
	for side in before after; do \
	    if [ $$side = before ]; then odb=$(TOP)/final.odb; run=$(ECO_PATHS_BEFORE_RUN); \
	    else odb=$(ECO)/final.odb; run=$(ECO_PATHS_AFTER_RUN); fi; \
	    for corner in SS FF; do \
	        PATHS_CORNER=$$corner PATHS_ODB=$$odb PATHS_TIMING=$$run/timing/func/$$corner \
	        PATHS_SPEF=$$run/parasitics/$$corner.spef PATHS_SDC=$(ECO_PATHS_SDC)/rx_timing_func_$$corner.sdc \
	        taskset -c $(ECO_PATHS_CPUS) openroad -no_init -no_splash -exit flow/eco/paths.tcl \
	            > $(ECO_PATHS)/$${side}_$$corner.log 2>&1 & \
	    done; \
	done; \
	for job in $$(jobs -p); do wait $$job || failed=1; done; \
	if [ $$failed = 1 ]; then echo "eco-paths: a timing session failed, see $(ECO_PATHS)/*.log"; exit 1; fi
	@$(PYTHON) flow/eco/paths_table.py $(ECO_PATHS)/before_SS.log $(ECO_PATHS)/before_FF.log \
	    $(ECO_PATHS)/after_SS.log $(ECO_PATHS)/after_FF.log > $(ECO_PATHS)/paths.rst
	@cat $(ECO_PATHS)/paths.rst
