# ============================================================================
# handoff.mk : integration views and their consistency check
# ============================================================================

HANDOFF_OUT             ?= build/handoff
HANDOFF_TILE            ?= build/tile
HANDOFF_TILE_VIEWS      ?= $(HANDOFF_TILE)/views
HANDOFF_TILE_PARASITICS ?= build/signoff/rx_timing_tile/parasitics
HANDOFF_TOP             ?= build/top
HANDOFF_TOP_PARASITICS  ?= build/signoff/rx_timing/parasitics
HANDOFF_CPUS            ?= 4-5
HANDOFF_RUN             := taskset -c $(HANDOFF_CPUS)
HANDOFF_BAD             := tests/cases/views_bad
HANDOFF_CORNERS         := SS TT FF
HANDOFF_RC_CORNER       := nominal
HANDOFF_KIT             := $(FLOW_HOME)/platforms/asap7
HANDOFF_KIT_LEFS        := $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef \
                           $(foreach vt,L SL R,$(HANDOFF_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: handoff check-views check-views-fails

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The tile flow's own views are used. From the flow's folder they are
# brought up to date first; any other folder is read as it is, and so is
# the flow's folder with HANDOFF_TILE_UPDATE empty.
HANDOFF_TILE_UPDATE ?= $(if $(filter build/tile,$(HANDOFF_TILE)),tile-views)

handoff: $(HANDOFF_TILE_UPDATE)
	@HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_TILE=$(HANDOFF_TILE) HANDOFF_TILE_VIEWS=$(HANDOFF_TILE_VIEWS) \
	    HANDOFF_TILE_PARASITICS=$(HANDOFF_TILE_PARASITICS) HANDOFF_TOP=$(HANDOFF_TOP) \
	    HANDOFF_TOP_PARASITICS=$(HANDOFF_TOP_PARASITICS) HANDOFF_RC_CORNER=$(HANDOFF_RC_CORNER) \
	    HANDOFF_KIT_LEFS="$(HANDOFF_KIT_LEFS)" $(HANDOFF_RUN) scripts/handoff.sh

# ----------------------------------------------------------------------------
# Views against the netlists and the source constraints
# ----------------------------------------------------------------------------
# Each SDC is timed with the Liberty files that sign-off read at its corner,
# as listed by the hand-off.
HANDOFF_TILE_CHECK  := --module rx_timing_tile --netlist $(HANDOFF_OUT)/tile/rx_timing_tile.v \
    --lef $(HANDOFF_OUT)/tile/rx_timing_tile.lef \
    --lib $(foreach corner,slow typical fast,$(HANDOFF_OUT)/tile/rx_timing_tile_$(corner).lib) \
    --spef $(HANDOFF_OUT)/tile/rx_timing_tile_$(HANDOFF_RC_CORNER).spef \
    $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner) @$(HANDOFF_OUT)/sdc/rx_timing_tile_$(corner).liberty \
        $(foreach mode,func shift,--sdc $(corner) $(HANDOFF_OUT)/tile/rx_timing_tile_$(mode)_$(corner).sdc \
            constraints/rx_timing_tile_$(mode).sdc)) \
    --source-lef $(HANDOFF_KIT_LEFS) --work $(HANDOFF_OUT)/check_views/tile
HANDOFF_BLOCK_CHECK := --module rx_timing --netlist $(HANDOFF_OUT)/block/rx_timing.v \
    --lef $(HANDOFF_OUT)/block/rx_timing.lef --spef $(HANDOFF_OUT)/block/rx_timing_$(HANDOFF_RC_CORNER).spef \
    $(foreach corner,$(HANDOFF_CORNERS),--liberty $(corner) @$(HANDOFF_OUT)/sdc/rx_timing_$(corner).liberty \
        $(foreach mode,func shift,--sdc $(corner) $(HANDOFF_OUT)/block/rx_timing_$(mode)_$(corner).sdc \
            constraints/rx_timing_$(mode).sdc)) \
    --source-lef $(HANDOFF_KIT_LEFS) $(HANDOFF_OUT)/tile/rx_timing_tile.lef --work $(HANDOFF_OUT)/check_views/block

check-views:
	@tile=0; block=0; \
	$(HANDOFF_RUN) $(PYTHON) scripts/check_views.py $(HANDOFF_TILE_CHECK) || tile=1; \
	$(HANDOFF_RUN) $(PYTHON) scripts/check_views.py $(HANDOFF_BLOCK_CHECK) || block=1; \
	exit $$(( tile || block ))

# A hand-written reduced tile with five defects must fail on each of them
# and on nothing else, a missing Liberty must fail the inputs, and the SDC
# and GDS cases below must fail too.
check-views-fails:
	@mkdir -p $(HANDOFF_OUT)/views_bad
	@if $(HANDOFF_RUN) $(PYTHON) scripts/check_views.py --module rx_timing_tile --netlist $(HANDOFF_BAD)/rx_timing_tile.v \
	        --lef $(HANDOFF_BAD)/rx_timing_tile.lef --lib $(HANDOFF_BAD)/rx_timing_tile_slow.lib \
	        --spef $(HANDOFF_BAD)/rx_timing_tile.spef > $(HANDOFF_OUT)/views_bad/bad.log 2>&1; then \
	    cat $(HANDOFF_OUT)/views_bad/bad.log; echo "check-views-fails: the check passed the bad views"; exit 1; \
	fi
	@grep '^FAIL' $(HANDOFF_OUT)/views_bad/bad.log
	@for expected in 'FAIL lef pins: adc_xi width' 'FAIL lib .* direction: out_valid' \
	        'FAIL lib .* arcs: adc_valid' 'FAIL lib .* arcs: outer_ft_out\[0\]' 'FAIL spef .* ports: scan_out'; do \
	    grep -q "^$$expected" $(HANDOFF_OUT)/views_bad/bad.log || \
	        { echo "check-views-fails: no '$$expected' in $(HANDOFF_OUT)/views_bad/bad.log"; exit 1; }; \
	done
	@failures=$$(grep -c '^FAIL' $(HANDOFF_OUT)/views_bad/bad.log); [ "$$failures" -eq 5 ] || \
	    { echo "check-views-fails: $$failures failures, exactly the 5 defects expected"; exit 1; }
	@if $(HANDOFF_RUN) $(PYTHON) scripts/check_views.py --module rx_timing_tile --netlist $(HANDOFF_BAD)/rx_timing_tile.v \
	        --lef $(HANDOFF_BAD)/rx_timing_tile.lef --lib $(HANDOFF_BAD)/absent.lib > $(HANDOFF_OUT)/views_bad/absent.log 2>&1; then \
	    echo "check-views-fails: the check passed a missing Liberty"; exit 1; \
	fi
	@grep '^FAIL input' $(HANDOFF_OUT)/views_bad/absent.log
	@$(MAKE) --no-print-directory check-sdc-fails check-gds-fails
	@echo "check-views-fails: every defect found, as it must be"

# ----------------------------------------------------------------------------
# SDC and GDS bad cases
# ----------------------------------------------------------------------------
# The reduced timed tile's constraints, resolved by the writer, must pass.
# The source constraints with their procedure call, and the resolved file
# without the lines of out_valid, must fail.
HANDOFF_BAD_OUT     := $(HANDOFF_OUT)/views_bad
HANDOFF_BAD_LIBERTY := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, AO_LVT_SS_nldm_211120.lib.gz \
                       INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib)
HANDOFF_BAD_LEFS    := $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef $(HANDOFF_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef
HANDOFF_BAD_TIMED   := --module rx_timing_tile --netlist $(HANDOFF_BAD)/timed_tile.v --spef $(HANDOFF_BAD)/timed_tile.spef \
                       --liberty SS $(HANDOFF_BAD_LIBERTY) --source-lef $(HANDOFF_BAD_LEFS) --work $(HANDOFF_BAD_OUT)/sdc

.PHONY: check-sdc-fails check-gds-fails
check-sdc-fails:
	@mkdir -p $(HANDOFF_BAD_OUT)/sdc
	@SDC_LIBERTY="$(HANDOFF_BAD_LIBERTY)" SDC_LEF="$(HANDOFF_BAD_LEFS)" SDC_NETLIST=$(HANDOFF_BAD)/timed_tile.v SDC_DESIGN=rx_timing_tile \
	    SDC_SPEF=$(HANDOFF_BAD)/timed_tile.spef $(HANDOFF_RUN) scripts/write_sdc.sh $(HANDOFF_BAD)/timed_tile_func.sdc SS \
	    $(HANDOFF_BAD_OUT)/timed_tile_func_SS.sdc $(HANDOFF_BAD_OUT)/sdc/write_sdc.log
	@grep -v '{out_valid}' $(HANDOFF_BAD_OUT)/timed_tile_func_SS.sdc > $(HANDOFF_BAD_OUT)/timed_tile_open_SS.sdc
	@$(HANDOFF_RUN) $(PYTHON) scripts/check_views.py $(HANDOFF_BAD_TIMED) \
	        --sdc SS $(HANDOFF_BAD_OUT)/timed_tile_func_SS.sdc $(HANDOFF_BAD)/timed_tile_func.sdc \
	        > $(HANDOFF_BAD_OUT)/sdc_good.log 2>&1 || \
	    { cat $(HANDOFF_BAD_OUT)/sdc_good.log; echo "check-sdc-fails: the resolved SDC failed"; exit 1; }
	@if $(HANDOFF_RUN) $(PYTHON) scripts/check_views.py $(HANDOFF_BAD_TIMED) \
	        --sdc SS $(HANDOFF_BAD)/timed_tile_func.sdc $(HANDOFF_BAD)/timed_tile_func.sdc \
	        --sdc SS $(HANDOFF_BAD_OUT)/timed_tile_open_SS.sdc $(HANDOFF_BAD)/timed_tile_func.sdc \
	        > $(HANDOFF_BAD_OUT)/sdc_bad.log 2>&1; then \
	    cat $(HANDOFF_BAD_OUT)/sdc_bad.log; echo "check-sdc-fails: the check passed the bad SDC"; exit 1; \
	fi
	@grep '^FAIL' $(HANDOFF_BAD_OUT)/sdc_bad.log
	@for expected in 'FAIL sdc timed_tile_func.sdc SS commands: line [0-9]*: source,' \
	        'FAIL sdc timed_tile_func.sdc SS commands: line [0-9]*: at_mean_arrival inside set' \
	        'FAIL sdc timed_tile_func.sdc SS constraints:' \
	        'PASS sdc timed_tile_open_SS.sdc SS commands' 'PASS sdc timed_tile_open_SS.sdc SS read' \
	        'FAIL sdc timed_tile_open_SS.sdc SS ports: out_valid has no set_output_delay' \
	        'FAIL sdc timed_tile_open_SS.sdc SS slack out_valid:'; do \
	    grep -q "^$$expected" $(HANDOFF_BAD_OUT)/sdc_bad.log || \
	        { echo "check-sdc-fails: no '$$expected' in $(HANDOFF_BAD_OUT)/sdc_bad.log"; exit 1; }; \
	done
	@echo "check-sdc-fails: the procedure call and the unconstrained port both fail, the resolved SDC passes"

# Generated layouts: the block streamed by the top's GDS script with every
# cell once must pass, and the same block with one cell's shapes twice must
# fail.
HANDOFF_BAD_GDS  := $(HANDOFF_BAD_OUT)/gds
HANDOFF_BAD_TECH := --tech $(HANDOFF_KIT)/KLayout/asap7.lyt \
                    --lef $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef $(HANDOFF_KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(HANDOFF_BAD_GDS)/tile.lef --cells $(HANDOFF_BAD_GDS)/cells.gds

check-gds-fails:
	@$(HANDOFF_RUN) $(PYTHON_EXE) $(HANDOFF_BAD)/make_gds.py $(HANDOFF_BAD_GDS)
	@$(HANDOFF_RUN) $(PYTHON_EXE) flow/top/gds.py --design rx_timing --def $(HANDOFF_BAD_GDS)/block.def \
	    --out $(HANDOFF_BAD_GDS)/block.gds $(HANDOFF_BAD_TECH) --macro rx_timing_tile $(HANDOFF_BAD_GDS)/tile.gds \
	    > $(HANDOFF_BAD_GDS)/block.log 2>&1 || { cat $(HANDOFF_BAD_GDS)/block.log; exit 1; }
	@$(HANDOFF_RUN) $(PYTHON_EXE) $(HANDOFF_BAD)/make_gds.py --double $(HANDOFF_BAD_GDS)/block.gds INVx1_ASAP7_75t_L \
	    $(HANDOFF_BAD_GDS)/block_doubled.gds
	@$(HANDOFF_RUN) $(PYTHON_EXE) scripts/check_gds.py --block $(HANDOFF_BAD_GDS)/block.gds --tile $(HANDOFF_BAD_GDS)/tile.gds \
	        --def $(HANDOFF_BAD_GDS)/block.def $(HANDOFF_BAD_TECH) > $(HANDOFF_BAD_OUT)/gds_good.log 2>&1 || \
	    { cat $(HANDOFF_BAD_OUT)/gds_good.log; echo "check-gds-fails: the good block GDS failed"; exit 1; }
	@if $(HANDOFF_RUN) $(PYTHON_EXE) scripts/check_gds.py --block $(HANDOFF_BAD_GDS)/block_doubled.gds \
	        --tile $(HANDOFF_BAD_GDS)/tile.gds --def $(HANDOFF_BAD_GDS)/block.def $(HANDOFF_BAD_TECH) \
	        > $(HANDOFF_BAD_OUT)/gds_bad.log 2>&1; then \
	    cat $(HANDOFF_BAD_OUT)/gds_bad.log; echo "check-gds-fails: the check passed the doubled shapes"; exit 1; \
	fi
	@grep '^FAIL' $(HANDOFF_BAD_OUT)/gds_bad.log
	@grep -q '^FAIL doubled shapes: INVx1_ASAP7_75t_L holds 2 shapes more often' $(HANDOFF_BAD_OUT)/gds_bad.log || \
	    { echo "check-gds-fails: no doubled INVx1_ASAP7_75t_L in $(HANDOFF_BAD_OUT)/gds_bad.log"; exit 1; }
	@echo "check-gds-fails: the doubled cell fails, the block GDS with every cell once passes"
