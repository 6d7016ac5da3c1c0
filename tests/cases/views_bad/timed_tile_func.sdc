# ============================================================================
# timed_tile_func.sdc : reduced tile constraints with the mean-arrival procedure
# ============================================================================

set period 1000

# ----------------------------------------------------------------------------
# Clock and mode
# ----------------------------------------------------------------------------
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]
set_case_analysis 0 [get_ports scan_enable]

# ----------------------------------------------------------------------------
# Variation, drivers and loads
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 450 [get_ports adc_*]
set_input_delay  {*}$outside -min 0   [get_ports adc_*]
set_output_delay {*}$outside -max 500 [get_ports out_*]
set_output_delay {*}$outside -min 0   [get_ports out_*]
set_input_delay  {*}$outside -max [expr {$period / 2}] [get_ports {scan_enable scan_in}]
set_input_delay  {*}$outside -min 0                    [get_ports {scan_enable scan_in}]
set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports scan_out]
set_output_delay {*}$outside -min 0                    [get_ports scan_out]
