# ============================================================================
# top.mk : rx_timing top flow, synthesis to placement
# ============================================================================

TOP          := build/top
TOP_CPUS     ?= 7-14
TOP_RUN      := taskset -c $(TOP_CPUS)
TOP_OPENROAD := $(TOP_RUN) openroad -no_init -no_splash -threads 4 -exit
TOP_LOGGED   := flow/top/run.sh
TOP_STAMP    := flow/common/stamp.sh
TOP_ORFS     := $(TOP)/orfs/results/asap7/rx_timing/base
TOP_SETTINGS := flow/top/settings.tcl
PYTHON_EXE   ?= python3
TOP_CORNERS  := flow/common/asap7.tcl flow/top/tile_libraries.tcl

.PHONY: top top-synth top-views top-floorplan top-pdn top-place top-image
.PHONY: top-cts top-grt top-route top-final top-gds
.PHONY: top-check top-check-fails top-early top-early-placed top-ci top-clean top-force

top-force:

# ----------------------------------------------------------------------------
# 1 Synthesis (ORFS), the tile as a black box
# ----------------------------------------------------------------------------
TOP_STRIP_RTL := $(shell flow/common/rtl_files.sh rx_timing_strip)
TOP_RTL_FILES := rtl/rx_timing_pkg.sv rtl/rx_timing.sv rtl/rx_timing_tile.sv \
                 $(filter-out rtl/rx_timing_pkg.sv,$(TOP_STRIP_RTL))
TOP_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

$(TOP)/stamps/synth.sha: top-force
	@$(TOP_STAMP) $@ $(TOP_RTL_FILES) flow/top/config.mk -- "$(TOP_DONT_USE)"

# The tile's body names cells that the top's libraries lack, so only its
# port list is read: the module header, cut from its RTL.
$(TOP)/1_synth.v: $(TOP)/stamps/synth.sha
	@rm -rf $(TOP)/orfs
	@mkdir -p $(TOP)/orfs
	@awk '/^module rx_timing_tile/,/^\);/' rtl/rx_timing_tile.sv > $(TOP)/orfs/rx_timing_tile_ports.sv
	@echo endmodule >> $(TOP)/orfs/rx_timing_tile_ports.sv
	@$(TOP_LOGGED) $(TOP)/logs/1_synth.log $(TOP_RUN) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(abspath $(TOP)/orfs) \
	    TOP_RTL="$(abspath rtl/rx_timing_pkg.sv rtl/rx_timing.sv $(TOP)/orfs/rx_timing_tile_ports.sv $(filter-out rtl/rx_timing_pkg.sv,$(TOP_STRIP_RTL)))" \
	    DONT_USE_CELLS="$(TOP_DONT_USE)" NUM_CORES=4 $(abspath $(TOP_ORFS))/1_2_yosys.v
	@cp $(TOP_ORFS)/1_2_yosys.v $@
	@cp $(TOP)/orfs/reports/asap7/rx_timing/base/synth_stat.txt $(TOP)/1_synth_stat.txt
	@awk '/^ +[A-Za-z0-9_]+ +[^ ]+ +\($$/ { if ($$1 == "rx_timing_tile") tiles++; else cells++; \
	        if ($$1 ~ /^BUFx2_/) buffers++ } \
	    END { printf "tiles         %d\nstrip_cells   %d\nstrip_buffers %d\n", tiles, cells, buffers }' $@ > $(TOP)/1_synth.cells
	@cat $(TOP)/1_synth.cells

top-synth: $(TOP)/1_synth.v

# ----------------------------------------------------------------------------
# 2 Tile views
# ----------------------------------------------------------------------------
# The tile flow's views are used once its abstract and both timing corners
# are there, as one set. Until then an abstract is made here from its
# floorplan with the power grid, and slow and fast timing views from its
# placed database when there is one. Every stage that reads a view stamps
# its contents, so a rewritten view reruns the stages after it.
# Included after flow/tile.mk, the placed tile is a target and is built;
# alone, it is used when it exists.
TOP_TILE_VIEWS  ?= build/tile/views

# A make that started before the tile was built (make signoff) exports the
# views it chose then, so a sub-make chooses again.
ifeq ($(origin TOP_TILE_LEF),environment)
undefine TOP_TILE_LEF
endif
ifeq ($(origin TOP_TILE_LIB),environment)
undefine TOP_TILE_LIB
endif
ifeq ($(origin TOP_TILE_LIB_FAST),environment)
undefine TOP_TILE_LIB_FAST
endif
TOP_TILE_DB     ?= build/tile/2_2_pdn.odb
ifneq ($(TILE),)
TOP_TILE_PLACED ?= $(TILE)/3_place.odb
else
TOP_TILE_PLACED ?= $(wildcard build/tile/3_place.odb)
endif

TOP_TILE_SET := $(TOP_TILE_VIEWS)/rx_timing_tile.lef $(TOP_TILE_VIEWS)/rx_timing_tile_slow.lib \
                $(TOP_TILE_VIEWS)/rx_timing_tile_fast.lib
ifeq ($(words $(wildcard $(TOP_TILE_SET))),3)
TOP_TILE_LEF      ?= $(TOP_TILE_VIEWS)/rx_timing_tile.lef
TOP_TILE_LIB      ?= $(TOP_TILE_VIEWS)/rx_timing_tile_slow.lib
TOP_TILE_LIB_FAST ?= $(TOP_TILE_VIEWS)/rx_timing_tile_fast.lib
TOP_VIEW_SOURCE   := tile flow
else
TOP_TILE_LEF      ?= $(TOP)/views/rx_timing_tile.lef
ifneq ($(TOP_TILE_PLACED),)
TOP_TILE_LIB      ?= $(TOP)/views/rx_timing_tile_slow.lib
TOP_TILE_LIB_FAST ?= $(TOP)/views/rx_timing_tile_fast.lib
endif
TOP_VIEW_SOURCE   := top flow
endif
TOP_TILE_LIBS := $(TOP_TILE_LIB) $(TOP_TILE_LIB_FAST)
export TOP_TILE_LEF TOP_TILE_LIB TOP_TILE_LIB_FAST

$(TOP)/stamps/abstract.sha: $(TOP_TILE_DB) top-force
	@$(TOP_STAMP) $@ $(TOP_TILE_DB) flow/top/tile_views.tcl $(TOP_SETTINGS)

$(TOP)/views/rx_timing_tile.lef: $(TOP)/stamps/abstract.sha
	@TOP_TILE_DB=$(TOP_TILE_DB) $(TOP_LOGGED) $(TOP)/logs/2_abstract.log $(TOP_OPENROAD) flow/top/tile_views.tcl

$(TOP)/stamps/timing_view.sha: $(TOP_TILE_PLACED) top-force
	@$(TOP_STAMP) $@ $(TOP_TILE_PLACED) flow/top/tile_views.tcl $(TOP_SETTINGS) constraints/rx_timing_tile.sdc \
	    constraints/rx_timing_tile_func.sdc

$(TOP)/views/rx_timing_tile_%.lib: $(TOP)/stamps/timing_view.sha
	@TOP_TILE_DB=$(TOP_TILE_PLACED) TOP_VIEW_CORNER=$* \
	    $(TOP_LOGGED) $(TOP)/logs/2_view_$*.log $(TOP_OPENROAD) flow/top/tile_views.tcl

top-views: $(TOP_TILE_LEF) $(TOP_TILE_LIBS)
	@echo "Views: $(TOP_VIEW_SOURCE), $(TOP_TILE_LEF) $(TOP_TILE_LIBS)"

# ----------------------------------------------------------------------------
# 3 Floorplan, 4 power grid
# ----------------------------------------------------------------------------
$(TOP)/stamps/floorplan.sha: $(TOP)/1_synth.v $(TOP_TILE_LEF) top-force
	@$(TOP_STAMP) $@ $(TOP)/1_synth.v $(TOP_TILE_LEF) flow/top/floorplan.tcl flow/top/ports.tcl $(TOP_SETTINGS)

$(TOP)/3_floorplan.odb: $(TOP)/stamps/floorplan.sha
	@$(TOP_LOGGED) $(TOP)/logs/3_floorplan.log $(TOP_OPENROAD) flow/top/floorplan.tcl
	@cat $(TOP)/3_floorplan.txt

$(TOP)/stamps/pdn.sha: $(TOP)/3_floorplan.odb top-force
	@$(TOP_STAMP) $@ $(TOP)/3_floorplan.odb flow/top/pdn.tcl $(TOP_SETTINGS)

$(TOP)/4_pdn.odb: $(TOP)/stamps/pdn.sha
	@$(TOP_LOGGED) $(TOP)/logs/4_pdn.log $(TOP_OPENROAD) flow/top/pdn.tcl

top-floorplan: $(TOP)/3_floorplan.odb
top-pdn: $(TOP)/4_pdn.odb

# Sign-off's supply feed points under the bump pads, from the M9 straps
.PHONY: top-bumps
top-bumps: $(TOP)/4_pdn.odb
	@$(TOP_LOGGED) $(TOP)/logs/4_bumps.log $(TOP_OPENROAD) flow/top/bumps.tcl

# ----------------------------------------------------------------------------
# 5 Placement, repair and timing at SS and FF, 6 picture
# ----------------------------------------------------------------------------
# Placement and repair use the flow-mode SDC, which leaves scan_enable
# free; the report is in functional mode, as signed off.
TOP_FLOW_SDC ?= constraints/rx_timing.sdc
TOP_SDC      ?= constraints/rx_timing_func.sdc
export TOP_FLOW_SDC TOP_SDC

$(TOP)/stamps/place.sha: $(TOP)/4_pdn.odb $(TOP_TILE_LIBS) top-force
	@$(TOP_STAMP) $@ $(TOP)/4_pdn.odb $(TOP_TILE_LIBS) $(TOP_FLOW_SDC) flow/top/place.tcl flow/top/spares.tcl flow/common/spares.tcl $(TOP_SETTINGS) \
	    $(TOP_CORNERS)

$(TOP)/5_place.odb: $(TOP)/stamps/place.sha
	@$(TOP_LOGGED) $(TOP)/logs/5_place.log $(TOP_OPENROAD) flow/top/place.tcl
	@grep '^Place:' $(TOP)/logs/5_place.log

$(TOP)/stamps/report.sha: $(TOP)/5_place.odb top-force
	@$(TOP_STAMP) $@ $(TOP)/5_place.odb $(TOP_TILE_LIBS) $(sort $(TOP_SDC) $(TOP_FLOW_SDC)) flow/top/report.tcl \
	    $(TOP_SETTINGS) $(TOP_CORNERS)

$(TOP)/5_place_timing.rpt: $(TOP)/stamps/report.sha
	@$(TOP_LOGGED) $(TOP)/logs/5_report.log $(TOP_OPENROAD) flow/top/report.tcl
	@grep '^Report:' $(TOP)/logs/5_report.log

$(TOP)/stamps/image.sha: $(TOP)/5_place.odb top-force
	@$(TOP_STAMP) $@ $(TOP)/5_place.odb flow/top/image.tcl flow/top/picture.py

$(TOP)/5_place.png: $(TOP)/stamps/image.sha
	@$(TOP_LOGGED) $(TOP)/logs/6_boxes.log $(TOP_RUN) openroad -no_init -no_splash -exit flow/top/image.tcl
	@QT_QPA_PLATFORM=offscreen $(TOP_LOGGED) $(TOP)/logs/6_image.log \
	    $(TOP_RUN) $(PYTHON_EXE) flow/top/picture.py $(TOP)/5_place_boxes.txt $@ $(TOP)/5_place_strip.png
	@test -s $@

# ----------------------------------------------------------------------------
# 6 Clock trees, 7 routing and ECO, 8 final database and GDS
# ----------------------------------------------------------------------------
TOP_STAGE  := flow/common/stage.tcl flow/common/spares.tcl flow/top/session.tcl flow/top/clock_balance.tcl flow/top/strip_group.tcl $(TOP_SETTINGS) $(TOP_CORNERS) $(TOP_TILE_LIBS) $(TOP_FLOW_SDC)
TOP_LEVEL   = LEVEL=top STAGE_IN=$(1) STAGE_OUT=$(2)

$(TOP)/stamps/tree.sha: $(TOP)/5_place.odb top-force
	@$(TOP_STAMP) $@ $(TOP)/5_place.odb flow/top/cts.tcl $(TOP_STAGE)

$(TOP)/6_1_tree.odb: $(TOP)/stamps/tree.sha
	@$(TOP_LOGGED) $(TOP)/logs/6_1_tree.log $(TOP_OPENROAD) flow/top/cts.tcl
	@cat $(TOP)/6_clock.txt

$(TOP)/stamps/cts.sha: $(TOP)/6_1_tree.odb top-force
	@$(TOP_STAMP) $@ $(TOP)/6_1_tree.odb flow/common/cts_repair.tcl $(TOP_STAGE)

$(TOP)/6_cts.odb: $(TOP)/stamps/cts.sha
	@$(call TOP_LEVEL,$(TOP)/6_1_tree.odb,$@) $(TOP_LOGGED) $(TOP)/logs/6_cts.log $(TOP_OPENROAD) flow/common/cts_repair.tcl

$(TOP)/stamps/grt.sha: $(TOP)/6_cts.odb top-force
	@$(TOP_STAMP) $@ $(TOP)/6_cts.odb flow/common/global_route.tcl $(TOP_STAGE)

$(TOP)/7_1_grt.odb: $(TOP)/stamps/grt.sha
	@$(call TOP_LEVEL,$(TOP)/6_cts.odb,$@) $(TOP_LOGGED) $(TOP)/logs/7_1_grt.log $(TOP_OPENROAD) flow/common/global_route.tcl

$(TOP)/stamps/route.sha: $(TOP)/7_1_grt.odb top-force
	@$(TOP_STAMP) $@ $(TOP)/7_1_grt.odb flow/common/detail_route.tcl $(TOP_STAGE)

$(TOP)/7_2_route.odb: $(TOP)/stamps/route.sha
	@$(call TOP_LEVEL,$(TOP)/7_1_grt.odb,$@) $(TOP_LOGGED) $(TOP)/logs/7_2_route.log $(TOP_OPENROAD) flow/common/detail_route.tcl

$(TOP)/stamps/eco.sha: $(TOP)/7_2_route.odb top-force
	@$(TOP_STAMP) $@ $(TOP)/7_2_route.odb flow/common/eco.tcl flow/common/eco_apply.tcl flow/common/extract.tcl $(TOP_STAGE)

$(TOP)/7_3_eco.odb: $(TOP)/stamps/eco.sha
	@$(call TOP_LEVEL,$(TOP)/7_2_route.odb,$@) $(TOP_LOGGED) $(TOP)/logs/7_3_eco.log $(TOP_OPENROAD) flow/common/eco.tcl
	@$(call TOP_LEVEL,$(TOP)/7_2_route.odb,$@) $(TOP_LOGGED) $(TOP)/logs/7_3_eco_apply.log $(TOP_OPENROAD) flow/common/eco_apply.tcl

$(TOP)/stamps/final.sha: $(TOP)/7_3_eco.odb top-force
	@$(TOP_STAMP) $@ $(TOP)/7_3_eco.odb flow/common/finish.tcl flow/common/extract.tcl $(TOP_STAGE)

$(TOP)/final.odb: $(TOP)/stamps/final.sha
	@$(call TOP_LEVEL,$(TOP)/7_3_eco.odb,$@) $(TOP_LOGGED) $(TOP)/logs/8_final.log $(TOP_OPENROAD) flow/common/finish.tcl

# The tiles' own layout is merged from the tile flow's GDS, read apart so
# that the standard cells it repeats are held once.
TOP_GDS_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_GDS_LEFS     := $(TOP_GDS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_GDS_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(TOP_GDS_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_TILE_LEF)
TOP_GDS_CELLS    := $(TOP_GDS_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(TOP_GDS_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TOP)/stamps/gds.sha: $(TOP)/final.odb top-force
	@$(TOP_STAMP) $@ $(TOP)/final.def build/tile/final.gds $(TOP_TILE_LEF) flow/top/gds.py

$(TOP)/final.gds: $(TOP)/stamps/gds.sha
	@$(TOP_LOGGED) $(TOP)/logs/8_gds.log $(TOP_RUN) $(PYTHON_EXE) flow/top/gds.py --design rx_timing --def $(TOP)/final.def \
	    --out $@ --tech $(TOP_GDS_PLATFORM)/KLayout/asap7.lyt --lef $(TOP_GDS_LEFS) --cells $(TOP_GDS_CELLS) \
	    --macro rx_timing_tile build/tile/final.gds

top-cts: $(TOP)/6_cts.odb
top-grt: $(TOP)/7_1_grt.odb
top-route: $(TOP)/7_2_route.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds

top-place: $(TOP)/5_place.odb $(TOP)/5_place_timing.rpt
top-image: $(TOP)/5_place.png
top: top-place top-image

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
top-check: $(TOP)/5_place.odb
	@$(TOP_RUN) scripts/check_top_floorplan.sh check $(TOP)/5_place.odb

# Each bad case under tests/cases/top_floorplan_bad must fail its rule.
top-check-fails: $(TOP)/5_place.odb
	@$(TOP_RUN) scripts/check_top_floorplan.sh cases $(TOP)/5_place.odb

top-early: $(TOP)/1_synth.v
	$(TOP_RUN) signoff run signoff/rx_timing.toml --early $(TOP)/1_synth.v --out $(TOP)/early

top-early-placed: $(TOP)/5_place.odb
	$(TOP_RUN) signoff run signoff/rx_timing.toml --early $(TOP)/5_place.odb --out build/signoff/top_early_placed

top-ci: top top-check top-check-fails top-check-spares top-check-spares-fails

top-clean:
	rm -rf $(TOP)
