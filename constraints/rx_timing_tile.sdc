# ============================================================================
# rx_timing_tile.sdc : tile constraints, flow mode with scan enable free
# ============================================================================

# The mode files set sdc_mode to func or shift before sourcing this file.
if {![info exists sdc_mode]} { set sdc_mode flow }
set period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
set setup_uncertainty 30
set hold_uncertainty  10

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional operation holds scan_enable low, so only functional paths count.
if {$sdc_mode eq "func"} { set_case_analysis 0 [get_ports scan_enable] }
# Shift holds scan_enable high, so only the chains and the port links count.
if {$sdc_mode eq "shift"} { set_case_analysis 1 [get_ports scan_enable] }

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set side_outputs [get_ports {outer_xchg_out* outer_xchg_early* outer_ft_out* outer_phase_out* inner_xchg_out* inner_ft_out* inner_error_out*}]
set edge_outputs [get_ports {out_* scan_out*}]

set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 2.0 $side_outputs
set_load 3.0 $edge_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set launch_budget   145
set capture_budget  220
set crossing_budget 60
set hold_budget     40
set launch_delay    [expr {$period - $setup_uncertainty - $launch_budget}]
set capture_delay   [expr {$period - $setup_uncertainty - $capture_budget}]
set link_hold_delay [expr {$hold_uncertainty - $hold_budget}]

# Sample streams and bins
# The block balances its strip to the tiles at SS, which leaves the strip's
# clock, and so the block's input delays, about 10 ps before the tiles'
# registers at FF. The sample and bin inputs therefore keep 35 ps of hold
# padding inside the tile, where the rows are, and none in the bands.
set input_hold_padding 35
set_input_delay  {*}$outside -max 450 [get_ports adc_*]
set_input_delay  {*}$outside -min [expr {-$input_hold_padding}] [get_ports adc_*]
set_input_delay  {*}$outside -max 550 [get_ports bin_*]
set_input_delay  {*}$outside -min [expr {-$input_hold_padding}] [get_ports bin_*]

# adc_valid is the one input that the block broadcasts to every tile. Its
# buffers along half the row take about 240 ps at SS to the end tiles, so
# the tile gets what is left of the cycle. At FF they delay it by 19 ps or
# more before the tiles next to the strip, which covers the strip's lead,
# so it takes no hold padding in the tile.
set broadcast_delay 240
set_input_delay  {*}$outside -max [expr {400 + $broadcast_delay}] [get_ports adc_valid]
set_input_delay  {*}$outside -min 0 [get_ports adc_valid]
set_output_delay {*}$outside -max 500 [get_ports out_*]
set_output_delay {*}$outside -min 0   [get_ports out_*]

# Port registers
# Launch and capture ports must each hold 40 ps at FF, so a neighbour link
# keeps 80 ps of minimum delay against the hold uncertainty and the clock
# difference between neighbouring tiles. The capture budget holds the hold
# padding between the R or phase pin and its register.
# Slot 0 of the error chain is the tile's own register, the rest feed through.
set slot_bits [expr {[llength [get_ports inner_error_out*]] - [llength [get_ports outer_error_in*]]}]
set own_slot {}
for {set bit 0} {$bit < $slot_bits} {incr bit} { lappend own_slot "inner_error_out\[$bit\]" }
set launch_ports  [get_ports [concat outer_xchg_out* inner_xchg_out* outer_xchg_early* $own_slot]]
set capture_ports [get_ports {outer_xchg_in* inner_xchg_in* inner_phase_in*}]
set_output_delay {*}$outside -max $launch_delay    $launch_ports
set_output_delay {*}$outside -min $link_hold_delay $launch_ports
set_input_delay  {*}$outside -max $capture_delay   $capture_ports
set_input_delay  {*}$outside -min $link_hold_delay $capture_ports

# Feedthroughs
# A feedthrough input arrives the crossing budget before the launch budget
# ends, so every port-to-port crossing is held to 60 ps. The outward phase
# starts from the capture arrival of inner_phase_in, so its output delay is
# what the capture budget leaves after the crossing. Its minimum arrival
# becomes the next tile's inner_phase_in, which allows -30 ps. The -min is
# kept equal to the -max, which asks the crossing for 5 ps at FF.
set feed_delay [expr {$period - $setup_uncertainty - $crossing_budget - $launch_delay}]
set_input_delay  {*}$outside -max $feed_delay [get_ports {outer_ft_in* inner_ft_in* outer_error_in*}]
set_input_delay  {*}$outside -min 0           [get_ports {outer_ft_in* inner_ft_in* outer_error_in*}]
set feed_outputs {outer_ft_out* inner_ft_out*}
for {set bit $slot_bits} {$bit < [llength [get_ports inner_error_out*]]} {incr bit} { lappend feed_outputs "inner_error_out\[$bit\]" }
set_output_delay {*}$outside -max $launch_delay [get_ports $feed_outputs]
set_output_delay {*}$outside -min 0             [get_ports $feed_outputs]
set phase_delay [expr {$capture_budget - $crossing_budget}]
set_output_delay {*}$outside -max $phase_delay [get_ports outer_phase_out*]
set_output_delay {*}$outside -min $phase_delay [get_ports outer_phase_out*]

# Scan
# Chains link tile to tile through the north band like the exchange, so the
# scan ports keep the same 40 ps of minimum delay each.
# With scan_enable free in the flow, it reaches every scan mux and clock
# gate at 1 GHz, a path that only shift has, at 10 ns. The flow gives it
# 100 ps so that its fanout tree is not sized for half a cycle.
set enable_delay [expr {$sdc_mode eq "flow" ? 100 : $period / 2}]
set_input_delay  {*}$outside -max $enable_delay        [get_ports scan_enable]
set_input_delay  {*}$outside -max [expr {$period / 2}] [get_ports scan_in*]
set_input_delay  {*}$outside -min 0                    [get_ports scan_enable]
set_input_delay  {*}$outside -min $link_hold_delay     [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$period / 2}] [get_ports scan_out*]
set_output_delay {*}$outside -min $link_hold_delay     [get_ports scan_out*]
