# ============================================================================
# tile.mk : rx_timing_tile flow, synthesis to placement and views
# ============================================================================

TILE          := build/tile
TILE_THREADS  ?= 8
TILE_RTL      := $(shell flow/common/rtl_files.sh rx_timing_tile)
TILE_OPENROAD := openroad -no_init -threads $(TILE_THREADS) -exit
TILE_STAMP    := flow/common/stamp.sh
TILE_ORFS     := $(TILE)/orfs/results/asap7/rx_timing_tile/base
PYTHON_EXE    ?= python3

# ----------------------------------------------------------------------------
# Synthesis settings (the rest in flow/tile/config.mk)
# ----------------------------------------------------------------------------
# The platform overwrites DONT_USE_CELLS, so it goes on make's command line.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

TILE_COMMON   := flow/tile/settings.tcl flow/tile/buses.tcl flow/common/asap7.tcl
TILE_SDC_FLOW := constraints/rx_timing_tile.sdc
TILE_SDC      := $(TILE_SDC_FLOW) flow/common/constraints.tcl

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-global tile-place tile-report tile-views
.PHONY: tile-ci tile-check tile-check-fails tile-early check-floorplan check-floorplan-fails tile-clean
.PHONY: tile-force tile-cts tile-grt tile-route tile-eco tile-final tile-gds

tile-force:

# Runs a flow script with its log, and drops the target when the script fails.
define tile_run
	@echo "tile: $(2) $(4)"
	@start=$$(date +%s); \
	if ! env $(4) $(TILE_OPENROAD) $(2) > $(3) 2>&1; then \
	    tail -30 $(3); rm -f $(1); echo "tile: $(2) failed, see $(3)"; exit 1; \
	fi; \
	echo "tile: $(2) took $$(( $$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------------
# 1 Synthesis (ORFS)
# ----------------------------------------------------------------------------
$(TILE)/stamps/synth.sha: tile-force
	@$(TILE_STAMP) $@ $(TILE_RTL) flow/tile/config.mk -- "$(TILE_DONT_USE)"

$(TILE)/1_synth.v: $(TILE)/stamps/synth.sha
	@echo "tile: synthesis"
	@rm -rf $(TILE)/orfs
	@start=$$(date +%s); \
	if ! $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath flow/tile/config.mk) WORK_HOME=$(abspath $(TILE)/orfs) \
	    TILE_RTL="$(abspath $(TILE_RTL))" DONT_USE_CELLS="$(TILE_DONT_USE)" \
	    NUM_CORES=$(TILE_THREADS) $(abspath $(TILE_ORFS))/1_2_yosys.v > $(TILE)/1_synth.log 2>&1; then \
	    tail -30 $(TILE)/1_synth.log; echo "tile: synthesis failed, see $(TILE)/1_synth.log"; exit 1; \
	fi; \
	echo "tile: synthesis took $$(( $$(date +%s) - start )) s"
	@stat=$(TILE)/orfs/reports/asap7/rx_timing_tile/base/synth_stat.txt; \
	cells=$$(awk '/^ +[0-9]+ +[0-9.E+]+ +cells$$/ {print $$1}' $$stat); \
	area=$$(awk -F': ' '/Chip area for module/ {print $$2}' $$stat); \
	if [ -z "$$cells" ] || [ -z "$$area" ]; then echo "tile: no cell count or area in $$stat"; exit 1; fi; \
	printf 'cells    %s\narea_um2 %s\n' "$$cells" "$$area" > $(TILE)/1_synth.cells
	@cat $(TILE)/1_synth.cells
	@cp $(TILE_ORFS)/1_2_yosys.v $@

tile-synth: $(TILE)/1_synth.v

# ----------------------------------------------------------------------------
# 2 Floorplan, power grid, scan flops
# ----------------------------------------------------------------------------
$(TILE)/stamps/floorplan.sha: $(TILE)/1_synth.v tile-force
	@$(TILE_STAMP) $@ $< flow/tile/floorplan.tcl flow/tile/pins.tcl $(TILE_COMMON)

$(TILE)/2_1_floorplan.odb: $(TILE)/stamps/floorplan.sha
	$(call tile_run,$@,flow/tile/floorplan.tcl,$(TILE)/2_1_floorplan.log)

$(TILE)/stamps/pdn.sha: $(TILE)/2_1_floorplan.odb tile-force
	@$(TILE_STAMP) $@ $< flow/tile/pdn.tcl flow/tile/settings.tcl

$(TILE)/2_2_pdn.odb: $(TILE)/stamps/pdn.sha
	$(call tile_run,$@,flow/tile/pdn.tcl,$(TILE)/2_2_pdn.log)

$(TILE)/stamps/scan.sha: $(TILE)/2_2_pdn.odb tile-force
	@$(TILE_STAMP) $@ $< flow/tile/scan_swap.tcl flow/common/scan.tcl flow/tile/settings.tcl

$(TILE)/2_3_scan.odb: $(TILE)/stamps/scan.sha
	$(call tile_run,$@,flow/tile/scan_swap.tcl,$(TILE)/2_3_scan.log)

tile-floorplan: $(TILE)/2_1_floorplan.odb
tile-pdn: $(TILE)/2_2_pdn.odb
tile-scan: $(TILE)/2_3_scan.odb

# ----------------------------------------------------------------------------
# 3 Placement
# ----------------------------------------------------------------------------
$(TILE)/stamps/global.sha: $(TILE)/2_3_scan.odb tile-force
	@$(TILE_STAMP) $@ $< flow/tile/global_place.tcl flow/tile/scan_stitch.tcl flow/common/scan.tcl $(TILE_COMMON) $(TILE_SDC)

$(TILE)/3_1_global.odb: $(TILE)/stamps/global.sha
	$(call tile_run,$@,flow/tile/global_place.tcl,$(TILE)/3_1_global.log)

$(TILE)/stamps/place.sha: $(TILE)/3_1_global.odb tile-force
	@$(TILE_STAMP) $@ $< flow/tile/place.tcl flow/tile/feedthrough.tcl flow/tile/port_registers.tcl flow/tile/spares.tcl flow/common/spares.tcl flow/common/repair.tcl $(TILE_COMMON) $(TILE_SDC)

$(TILE)/3_place.odb: $(TILE)/stamps/place.sha
	$(call tile_run,$@,flow/tile/place.tcl,$(TILE)/3_place.log)

tile-global: $(TILE)/3_1_global.odb
tile-place: $(TILE)/3_place.odb

# ----------------------------------------------------------------------------
# 4 Clock tree
# ----------------------------------------------------------------------------
# Stages from here read the database through flow/common/stage.tcl.
TILE_STAGE   := flow/common/stage.tcl flow/common/spares.tcl flow/tile/session.tcl flow/tile/clock_trim.tcl $(TILE_COMMON) $(TILE_SDC)
TILE_LEVEL    = LEVEL=tile STAGE_IN=$(1) STAGE_OUT=$(2)

$(TILE)/stamps/tree.sha: $(TILE)/3_place.odb tile-force
	@$(TILE_STAMP) $@ $< flow/tile/cts.tcl $(TILE_COMMON) $(TILE_SDC)

$(TILE)/4_1_tree.odb: $(TILE)/stamps/tree.sha
	$(call tile_run,$@,flow/tile/cts.tcl,$(TILE)/4_1_tree.log)

$(TILE)/stamps/cts.sha: $(TILE)/4_1_tree.odb tile-force
	@$(TILE_STAMP) $@ $< flow/common/cts_repair.tcl flow/common/repair.tcl flow/tile/port_hold.tcl $(TILE_STAGE)

$(TILE)/4_cts.odb: $(TILE)/stamps/cts.sha
	$(call tile_run,$@,flow/common/cts_repair.tcl,$(TILE)/4_cts.log,$(call TILE_LEVEL,$(TILE)/4_1_tree.odb,$@))

tile-cts: $(TILE)/4_cts.odb

# ----------------------------------------------------------------------------
# 5 Routing and ECO
# ----------------------------------------------------------------------------

$(TILE)/stamps/grt.sha: $(TILE)/4_cts.odb tile-force
	@$(TILE_STAMP) $@ $< flow/common/global_route.tcl flow/tile/port_hold.tcl $(TILE_STAGE)

$(TILE)/5_1_grt.odb: $(TILE)/stamps/grt.sha
	$(call tile_run,$@,flow/common/global_route.tcl,$(TILE)/5_1_grt.log,$(call TILE_LEVEL,$(TILE)/4_cts.odb,$@))

$(TILE)/stamps/route.sha: $(TILE)/5_1_grt.odb tile-force
	@$(TILE_STAMP) $@ $< flow/common/detail_route.tcl $(TILE_STAGE)

$(TILE)/5_2_route.odb: $(TILE)/stamps/route.sha
	$(call tile_run,$@,flow/common/detail_route.tcl,$(TILE)/5_2_route.log,$(call TILE_LEVEL,$(TILE)/5_1_grt.odb,$@))

$(TILE)/stamps/eco.sha: $(TILE)/5_2_route.odb tile-force
	@$(TILE_STAMP) $@ $< flow/common/eco.tcl flow/common/eco_apply.tcl flow/common/extract.tcl $(TILE_STAGE)

$(TILE)/5_3_eco.odb: $(TILE)/stamps/eco.sha
	$(call tile_run,$@,flow/common/eco.tcl,$(TILE)/5_3_eco.log,$(call TILE_LEVEL,$(TILE)/5_2_route.odb,$@))
	$(call tile_run,$@,flow/common/eco_apply.tcl,$(TILE)/5_3_eco_apply.log,$(call TILE_LEVEL,$(TILE)/5_2_route.odb,$@))

tile-grt: $(TILE)/5_1_grt.odb
tile-route: $(TILE)/5_2_route.odb
tile-eco: $(TILE)/5_3_eco.odb

# ----------------------------------------------------------------------------
# 6 Fill, final database and GDS
# ----------------------------------------------------------------------------
TILE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
TILE_GDS  := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
             $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds \
             $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds

$(TILE)/stamps/final.sha: $(TILE)/5_3_eco.odb tile-force
	@$(TILE_STAMP) $@ $< flow/common/finish.tcl flow/common/extract.tcl $(TILE_STAGE)

$(TILE)/final.odb: $(TILE)/stamps/final.sha
	$(call tile_run,$@,flow/common/finish.tcl,$(TILE)/6_final.log,$(call TILE_LEVEL,$(TILE)/5_3_eco.odb,$@))

$(TILE)/stamps/gds.sha: $(TILE)/final.odb tile-force
	@$(TILE_STAMP) $@ $(TILE)/final.def flow/common/gds.sh

$(TILE)/final.gds: $(TILE)/stamps/gds.sha
	@echo "tile: GDS"
	@if ! flow/common/gds.sh rx_timing_tile $(TILE)/final.def $@ "$(TILE_LEFS)" "$(TILE_GDS)" > $(TILE)/6_gds.log 2>&1; then \
	    tail -20 $(TILE)/6_gds.log; rm -f $@; echo "tile: GDS failed, see $(TILE)/6_gds.log"; exit 1; \
	fi

tile-final: $(TILE)/final.odb
tile-gds: $(TILE)/final.gds

# ----------------------------------------------------------------------------
# Reports and picture
# ----------------------------------------------------------------------------
$(TILE)/stamps/report.sha: $(TILE)/3_place.odb tile-force
	@$(TILE_STAMP) $@ $< flow/tile/report.tcl flow/tile/picture.py $(TILE_COMMON) $(TILE_SDC)

$(TILE)/report.txt: $(TILE)/stamps/report.sha
	$(call tile_run,$@,flow/tile/report.tcl,$(TILE)/report.log)
	@$(PYTHON_EXE) flow/tile/picture.py $(TILE)/3_place.def $(TILE)/3_place.png

tile-report: $(TILE)/report.txt

# ----------------------------------------------------------------------------
# Views for the top, from the final tile
# ----------------------------------------------------------------------------
TILE_VIEWS   := $(TILE)/views
TILE_CORNERS := slow typical fast

$(TILE)/stamps/abstract.sha: $(TILE)/final.odb tile-force
	@$(TILE_STAMP) $@ $< flow/tile/views.tcl flow/tile/settings.tcl

$(TILE_VIEWS)/rx_timing_tile.lef: $(TILE)/stamps/abstract.sha
	@mkdir -p $(TILE_VIEWS)
	$(call tile_run,$@,flow/tile/views.tcl,$(TILE)/views_abstract.log,TILE_VIEW=abstract)

$(TILE)/stamps/views.sha: $(TILE)/final.odb tile-force
	@$(TILE_STAMP) $@ $< $(TILE)/final.spef flow/tile/views.tcl flow/tile/settings.tcl flow/common/constraints.tcl \
	    $(TILE_SDC_FLOW) constraints/rx_timing_tile_func.sdc

# One corner a session: with several loaded, every view gets the slow arcs.
$(TILE_VIEWS)/rx_timing_tile_%.lib: $(TILE)/stamps/views.sha
	@mkdir -p $(TILE_VIEWS)
	$(call tile_run,$@,flow/tile/views.tcl,$(TILE)/views_$*.log,TILE_VIEW=$*)

tile-views: $(TILE_VIEWS)/rx_timing_tile.lef $(TILE_CORNERS:%=$(TILE_VIEWS)/rx_timing_tile_%.lib)

# ----------------------------------------------------------------------------
# CI: flow through legal placement, then the placed-design checks
# ----------------------------------------------------------------------------
TILE_MODES := rx_timing_tile rx_timing_tile_func rx_timing_tile_shift

$(TILE)/stamps/check.sha: $(TILE)/3_place.odb tile-force
	@$(TILE_STAMP) $@ $< flow/tile/checks.tcl $(TILE_COMMON) $(TILE_SDC) $(TILE_MODES:%=constraints/%.sdc)

$(TILE)/checks.txt: $(TILE)/stamps/check.sha
	@for mode in $(TILE_MODES); do \
	    echo "tile: checks with constraints/$$mode.sdc"; \
	    if ! TILE_SDC=constraints/$$mode.sdc $(TILE_OPENROAD) flow/tile/checks.tcl > $(TILE)/checks_$$mode.log 2>&1; then \
	        tail -30 $(TILE)/checks_$$mode.log; echo "tile: checks failed, see $(TILE)/checks_$$mode.log"; exit 1; \
	    fi; \
	done
	@cat $(TILE_MODES:%=$(TILE)/checks_%.txt) > $@
	@cat $@

tile-check: $(TILE)/checks.txt

check-floorplan: $(TILE)/3_place.odb
	FLOORPLAN_DB=$(TILE)/3_place.odb $(TILE_OPENROAD) scripts/check_floorplan.tcl

# A moved east pin and a north pin on the wrong layer must each fail.
check-floorplan-fails: $(TILE)/3_place.odb
	$(TILE_OPENROAD) tests/cases/floorplan_bad/make_bad.tcl > $(TILE)/floorplan_bad.log 2>&1
	@if FLOORPLAN_DB=$(TILE)/floorplan_bad.odb $(TILE_OPENROAD) scripts/check_floorplan.tcl >> $(TILE)/floorplan_bad.log 2>&1; then \
	    echo "check-floorplan-fails: the check passed a bad floorplan"; exit 1; \
	fi
	@grep -q '^FAIL alignment: .*inner_xchg_out\[5\]' $(TILE)/floorplan_bad.log
	@grep -q '^FAIL pins: sides and layers: .*out_xi\[3\] on M4' $(TILE)/floorplan_bad.log
	@grep '^FAIL' $(TILE)/floorplan_bad.log
	@echo "check-floorplan-fails: both defects found, as they must be"

# A name that matches nothing, an unconstrained output, an overlap and an
# open supply pin must each stop the CI checks with their own message.
TILE_BAD := tests/cases/tile_checks_bad

tile-check-fails: $(TILE)/3_place.odb
	@set -e; \
	expect() { \
	    if env $$1 $(TILE_OPENROAD) flow/tile/checks.tcl > $(TILE)/checks_bad.log 2>&1; then \
	        echo "tile-check-fails: checks passed with $$1"; exit 1; \
	    fi; \
	    grep -q "$$2" $(TILE)/checks_bad.log || { echo "tile-check-fails: no '$$2' with $$1"; exit 1; }; \
	    echo "tile-check-fails: $$1 stopped with $$2"; \
	}; \
	expect TILE_SDC=$(TILE_BAD)/unmatched.sdc "FLW-0020"; \
	expect TILE_SDC=$(TILE_BAD)/unconstrained.sdc "FLW-0060"; \
	for fault in overlap supply; do \
	    BAD_CASE=$$fault $(TILE_OPENROAD) $(TILE_BAD)/make_bad.tcl > $(TILE)/checks_bad_$$fault.log 2>&1; \
	done; \
	expect "TILE_SDC=$(TILE_SDC_FLOW) TILE_DB=$(TILE)/checks_overlap.odb" "DPL-"; \
	expect "TILE_SDC=$(TILE_SDC_FLOW) TILE_DB=$(TILE)/checks_supply.odb" "FLW-0061"

tile-early: $(TILE)/3_place.odb
	signoff run signoff/rx_timing_tile.toml --early $(TILE)/3_place.odb

tile-ci: tile-check tile-check-fails check-floorplan check-floorplan-fails check-spares check-spares-fails

tile-clean:
	rm -rf $(TILE)
