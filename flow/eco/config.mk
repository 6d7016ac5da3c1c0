# ============================================================================
# config.mk : ORFS synthesis settings for the ECO logic
# ============================================================================

export DESIGN_NAME      = rx_timing_limit_logic
export DESIGN_NICKNAME  = rx_timing_limit_logic
export PLATFORM         = asap7

# Sources
ifeq ($(strip $(ECO_RTL)),)
$(error ECO_RTL is empty: run synthesis through flow/eco.mk)
endif
export VERILOG_FILES      = $(ECO_RTL)
export SYNTH_HDL_FRONTEND = slang

# The top's settings, so that the ECO logic maps as the strip did
export SDC_FILE               = /dev/null
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER                 = WC
# SLVT cells are allowed besides LVT (the flip-flops stay LVT): the hold
# decision runs from the freq register through a comparison with the limit
# to the fint registers' enables within one cycle. With LVT gates alone and
# an unbuffered enable it missed setup at SS by 133 ps after routing.
export ASAP7_USE_VT           = LVT SLVT
export DFF_LIB_FILE           = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ADDER_MAP_FILE         =
export SYNTH_ARGS            ?= -noabc
export ABC_AREA              ?= 0
export SYNTH_HIERARCHICAL     = 0
