# ============================================================================
# timing_checks.mk : flat timing, skew and cell checks across both levels
# ============================================================================

FLAT_WORK             ?= build/flat_timing
FLAT_CPUS             ?= 10
FLAT_STA              := taskset -c $(FLAT_CPUS) sta -no_init -exit
FLAT_OPENROAD         := taskset -c $(FLAT_CPUS) openroad -no_init -no_splash -threads 1 -exit
FLAT_MODES            ?= func shift
FLAT_CORNERS          ?= slow fast

# Sign-off outputs of both levels
FLAT_TOP_NETLIST      ?= build/signoff/rx_timing/layout/final.v
FLAT_TILE_NETLIST     ?= build/signoff/rx_timing_tile/layout/final.v
FLAT_TOP_PARASITICS   ?= build/signoff/rx_timing/parasitics
FLAT_TILE_PARASITICS  ?= build/signoff/rx_timing_tile/parasitics

# Placed databases of the estimate, and a tile with its clock tree for the
# skew case
FLAT_TILE_DB          ?= build/tile/3_place.odb
FLAT_TOP_DB           ?= build/top/5_place.odb
FLAT_TREE_TILE_DB     ?= build/tile/4_cts.odb
FLAT_ESTIMATE_WORK    := $(FLAT_WORK)/estimate

# The estimate may time the tile's own sign-off netlist instead, with
# FLAT_ESTIMATE_TILE_SPEF empty and FLAT_TILE_PARASITICS naming its folder.
FLAT_ESTIMATE_TILE_NETLIST ?= $(FLAT_ESTIMATE_WORK)/tile.v
FLAT_ESTIMATE_TILE_SPEF    ?= $(FLAT_ESTIMATE_WORK)/tile.spef
FLAT_BAD_WORK         := $(FLAT_WORK)/bad
FLAT_BAD              := tests/cases/flat_timing_bad

CELLS_WORK            ?= build/check_cells
CELLS_TILE_DB         ?= build/tile/final.odb
CELLS_TOP_DB          ?= build/top/final.odb
CELLS_BAD             := tests/cases/check_cells_bad

.PHONY: flat-timing flat-estimate-views flat-timing-estimate flat-timing-fails check-cells check-cells-fails

# ----------------------------------------------------------------------------
# Flat timing on the sign-off netlists and parasitics
# ----------------------------------------------------------------------------
# Every mode and corner runs, and the target fails if any session failed.
flat-timing:
	@mkdir -p $(FLAT_WORK)
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_WORK)/$${mode}_$$corner.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_WORK=$(FLAT_WORK) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	    FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_TILE_PARASITICS=$(FLAT_TILE_PARASITICS) \
	        $(FLAT_STA) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -E '^(FAIL|flat_timing )' $$log || echo "flat-timing: $$log has no result"; \
	done; done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Estimate from the placed databases
# ----------------------------------------------------------------------------
# Netlists and placement parasitics are written from each placed database,
# and timed with ideal clocks. An estimate never passes, so the target
# always stops with an error once every session has run. The databases are
# read as they are: naming them as prerequisites would restart their flows.
flat_views = FLAT_STEP=views FLAT_DB=$(1) FLAT_VIEW=$(2) FLAT_WORK=$(FLAT_WORK) \
    $(FLAT_OPENROAD) scripts/flat_timing.tcl > $(2)_views.log 2>&1 || { tail -5 $(2)_views.log; exit 1; }

# One estimate session: mode, corner, the stem of its log and report, then
# further FLAT_* settings.
flat_estimate = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_ESTIMATE=1 FLAT_CLOCKS=ideal FLAT_WORK=$(FLAT_WORK) \
    FLAT_TOP_NETLIST=$(FLAT_ESTIMATE_WORK)/top.v FLAT_TOP_SPEF=$(FLAT_ESTIMATE_WORK)/top.spef \
    FLAT_TILE_NETLIST=$(FLAT_ESTIMATE_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_ESTIMATE_TILE_SPEF) \
    FLAT_TILE_PARASITICS=$(FLAT_TILE_PARASITICS) FLAT_REPORT=$(3).txt $(4) $(FLAT_STA) scripts/flat_timing.tcl > $(3).log 2>&1

flat-estimate-views:
	@mkdir -p $(FLAT_ESTIMATE_WORK)
	@$(call flat_views,$(FLAT_TILE_DB),$(FLAT_ESTIMATE_WORK)/tile)
	@$(call flat_views,$(FLAT_TOP_DB),$(FLAT_ESTIMATE_WORK)/top)
	@grep -h '^views:' $(FLAT_ESTIMATE_WORK)/tile_views.log $(FLAT_ESTIMATE_WORK)/top_views.log

flat-timing-estimate: flat-estimate-views
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	    stem=$(FLAT_ESTIMATE_WORK)/$${mode}_$$corner; \
	    $(call flat_estimate,$$mode,$$corner,$$stem) || true; \
	    grep -E '^(FAIL|flat_timing )' $$stem.log || echo "flat-timing-estimate: $$stem.log has no result"; \
	done; done; \
	echo "flat-timing-estimate: ESTIMATE only, never a pass"; \
	exit 1

# ----------------------------------------------------------------------------
# Bad inputs of the flat check
# ----------------------------------------------------------------------------
# Each bad input must fail its own item, which the estimate of the good
# input passes:
#   tile_chain   a feedthrough through 12 buffers fails setup of B1 forward and B2 previous
#   hold_offset  tile 4 clocked 150 ps late fails hold of the links into tile 4
#   tile_late    one register behind 8 buffers fails the skew within tile 4,
#                and raises it by 80 ps or more over the tile with its tree
# Without an H-tree the good input fails the skew limits too, so the skew
# case is judged by the rise.
#   missing      an absent tile netlist fails the inputs
flat_expect = grep -q '^$(2)' $(1) || { echo "flat-timing-fails: no '$(2)' in $(1)"; exit 1; }; \
    echo "flat-timing-fails: $(1): $$(grep -m1 '^$(2)' $(1))"

flat-timing-fails: flat-estimate-views
	@mkdir -p $(FLAT_BAD_WORK)
	@FLAT_SOURCE_DB=$(FLAT_TILE_DB) FLAT_BAD_DB=$(FLAT_BAD_WORK)/tile_chain.odb \
	    $(FLAT_OPENROAD) $(FLAT_BAD)/long_feedthrough.tcl > $(FLAT_BAD_WORK)/tile_chain_make.log 2>&1
	@$(call flat_views,$(FLAT_BAD_WORK)/tile_chain.odb,$(FLAT_BAD_WORK)/tile_chain)
	@$(call flat_estimate,func,slow,$(FLAT_BAD_WORK)/base_slow) || true
	@$(call flat_estimate,func,slow,$(FLAT_BAD_WORK)/tile_chain,FLAT_TILE_NETLIST=$(FLAT_BAD_WORK)/tile_chain.v FLAT_TILE_SPEF=$(FLAT_BAD_WORK)/tile_chain.spef) || true
	@$(call flat_estimate,func,fast,$(FLAT_BAD_WORK)/base_fast) || true
	@$(call flat_estimate,func,fast,$(FLAT_BAD_WORK)/hold_offset,FLAT_SDC=$(FLAT_BAD)/hold_offset.sdc) || true
	@FLAT_SOURCE_DB=$(FLAT_TREE_TILE_DB) FLAT_BAD_DB=$(FLAT_BAD_WORK)/tile_late.odb \
	    $(FLAT_OPENROAD) $(FLAT_BAD)/late_clock.tcl > $(FLAT_BAD_WORK)/tile_late_make.log 2>&1
	@$(call flat_views,$(FLAT_TREE_TILE_DB),$(FLAT_BAD_WORK)/tile_tree)
	@$(call flat_views,$(FLAT_BAD_WORK)/tile_late.odb,$(FLAT_BAD_WORK)/tile_late)
	@$(call flat_estimate,func,slow,$(FLAT_BAD_WORK)/tree_base,FLAT_TILE_NETLIST=$(FLAT_BAD_WORK)/tile_tree.v FLAT_TILE_SPEF=$(FLAT_BAD_WORK)/tile_tree.spef) || true
	@$(call flat_estimate,func,slow,$(FLAT_BAD_WORK)/tile_late,FLAT_TILE_NETLIST=$(FLAT_BAD_WORK)/tile_late.v FLAT_TILE_SPEF=$(FLAT_BAD_WORK)/tile_late.spef) || true
	@$(call flat_estimate,func,slow,$(FLAT_BAD_WORK)/missing,FLAT_TILE_NETLIST=$(FLAT_BAD_WORK)/absent.v) || true
	@$(call flat_expect,$(FLAT_BAD_WORK)/base_slow.log,PASS setup B1 forward)
	@$(call flat_expect,$(FLAT_BAD_WORK)/base_slow.log,PASS setup B2 previous. strip to tile 0)
	@$(call flat_expect,$(FLAT_BAD_WORK)/tile_chain.log,FAIL setup B1 forward)
	@$(call flat_expect,$(FLAT_BAD_WORK)/tile_chain.log,FAIL setup B2 previous. strip to tile 0)
	@$(call flat_expect,$(FLAT_BAD_WORK)/base_fast.log,PASS hold neighbour. tile 3 to tile 4)
	@$(call flat_expect,$(FLAT_BAD_WORK)/base_fast.log,PASS hold neighbour. tile 5 to tile 4)
	@$(call flat_expect,$(FLAT_BAD_WORK)/hold_offset.log,FAIL hold neighbour. tile 3 to tile 4)
	@$(call flat_expect,$(FLAT_BAD_WORK)/hold_offset.log,FAIL hold neighbour. tile 5 to tile 4)
	@$(call flat_expect,$(FLAT_BAD_WORK)/tile_late.log,FAIL skew tile 4:)
	@base=$$(awk '/^(PASS|FAIL) skew tile 4:/ {print $$5; exit}' $(FLAT_BAD_WORK)/tree_base.log); \
	late=$$(awk '/^(PASS|FAIL) skew tile 4:/ {print $$5; exit}' $(FLAT_BAD_WORK)/tile_late.log); \
	awk -v base="$$base" -v late="$$late" 'BEGIN { exit !(base != "" && late - base >= 80) }' || \
	    { echo "flat-timing-fails: skew tile 4 rose from '$$base' to '$$late' ps, 80 ps or more expected"; exit 1; }; \
	echo "flat-timing-fails: skew tile 4 rose from $$base to $$late ps with the late register"
	@$(call flat_expect,$(FLAT_BAD_WORK)/missing.log,FAIL inputs)
	@echo "flat-timing-fails: every bad input failed its item"

# ----------------------------------------------------------------------------
# SLVT share and tile utilization
# ----------------------------------------------------------------------------
check-cells:
	@mkdir -p $(CELLS_WORK)
	@rm -f $(CELLS_WORK)/tile_cells.txt; tile=0; top=0; \
	CELLS_LEVEL=tile CELLS_DB=$(CELLS_TILE_DB) CELLS_RECORD=$(CELLS_WORK)/tile_cells.txt \
	    $(FLAT_OPENROAD) scripts/check_cells.tcl > $(CELLS_WORK)/tile.log 2>&1 || tile=1; \
	CELLS_LEVEL=top CELLS_DB=$(CELLS_TOP_DB) CELLS_TILE_RECORD=$(CELLS_WORK)/tile_cells.txt \
	    $(FLAT_OPENROAD) scripts/check_cells.tcl > $(CELLS_WORK)/top.log 2>&1 || top=1; \
	grep -hE '^(PASS|FAIL|NOTE|check_cells)' $(CELLS_WORK)/tile.log $(CELLS_WORK)/top.log; \
	exit $$(( tile || top ))

# A third of the tile's LVT cells swapped to SLVT must fail the share.
check-cells-fails:
	@mkdir -p $(CELLS_WORK)
	@CELLS_SOURCE=$(FLAT_TILE_DB) CELLS_BAD=$(CELLS_WORK)/slvt_bad.odb \
	    $(FLAT_OPENROAD) $(CELLS_BAD)/make_bad.tcl > $(CELLS_WORK)/slvt_bad_make.log 2>&1
	@if CELLS_LEVEL=tile CELLS_DB=$(CELLS_WORK)/slvt_bad.odb \
	    $(FLAT_OPENROAD) scripts/check_cells.tcl > $(CELLS_WORK)/slvt_bad.log 2>&1; then \
	    echo "check-cells-fails: the check passed a tile with too many SLVT cells"; exit 1; \
	fi
	@grep '^FAIL tile SLVT share' $(CELLS_WORK)/slvt_bad.log
	@if CELLS_LEVEL=tile CELLS_DB=$(CELLS_WORK)/absent.odb \
	    $(FLAT_OPENROAD) scripts/check_cells.tcl > $(CELLS_WORK)/absent.log 2>&1; then \
	    echo "check-cells-fails: the check passed a missing database"; exit 1; \
	fi
	@grep '^FAIL input' $(CELLS_WORK)/absent.log
	@echo "check-cells-fails: both bad inputs failed, as they must"
