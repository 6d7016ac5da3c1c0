# ============================================================================
# rx_timing.sdc : block constraints, flow mode with scan enable free
# ============================================================================

# The mode files set sdc_mode to func or shift before sourcing this file.
if {![info exists sdc_mode]} { set sdc_mode flow }
set core_period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
set port_period [expr {$sdc_mode eq "shift" ? 10000 : 4000}]
set setup_uncertainty 30
set hold_uncertainty  10

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name mgmt_clk -period $port_period [get_ports mgmt_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks {clk mgmt_clk}]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks {clk mgmt_clk}]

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
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set port_clock [at_mean_arrival mgmt_clk]

# Sample streams, bins and frequency word on clk
set_input_delay  {*}$core_clock -max 400 [get_ports adc_*]
set_input_delay  {*}$core_clock -min 0   [get_ports adc_*]
set_input_delay  {*}$core_clock -max 500 [get_ports bin_*]
set_input_delay  {*}$core_clock -min 0   [get_ports bin_*]
set_output_delay {*}$core_clock -max 450 [get_ports out_*]
set_output_delay {*}$core_clock -min 0   [get_ports out_*]
set_output_delay {*}$core_clock -max 550 [get_ports freq_*]
set_output_delay {*}$core_clock -min 0   [get_ports freq_*]

# Packet port on mgmt_clk
set packet_inputs  [get_ports {mgmt_in_data* mgmt_in_valid mgmt_out_ready}]
set packet_outputs [get_ports {mgmt_in_ready mgmt_out_data* mgmt_out_valid}]
set_input_delay  {*}$port_clock -max 2000 $packet_inputs
set_input_delay  {*}$port_clock -min 0    $packet_inputs
set_output_delay {*}$port_clock -max 2000 $packet_outputs
set_output_delay {*}$port_clock -min 0    $packet_outputs

# Scan: chains 0 to 8 hold clk registers, chain 9 the mgmt_clk registers
# The ports are used only in shift. In func the chains' last flip-flops still
# drive scan_out, so a short 100 ps budget leaves the return path from the
# row-end tiles most of the cycle.
set core_scan_delay [expr {$sdc_mode eq "func" ? 100 : $core_period / 2}]
set port_scan_delay [expr {$sdc_mode eq "func" ? 100 : $port_period / 2}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
# With scan_enable free in the flow, it reaches every synchronous reset
# through the reset synchronizers' test hold. Those paths exist only in
# shift, at 10 ns, so the flow gives scan_enable the func budget.
set enable_delay [expr {$sdc_mode eq "shift" ? $core_period / 2 : 100}]
set_input_delay  {*}$core_clock -max $enable_delay [get_ports scan_enable]
set_input_delay  {*}$core_clock -min 0                [get_ports scan_enable]
set_input_delay  {*}$core_clock -max $core_scan_delay $core_scan_in
set_input_delay  {*}$core_clock -min 0                $core_scan_in
set_output_delay {*}$core_clock -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_clock -min 0                $core_scan_out
set_input_delay  {*}$port_clock -max $port_scan_delay [get_ports {scan_in[9]}]
set_input_delay  {*}$port_clock -min 0                [get_ports {scan_in[9]}]
set_output_delay {*}$port_clock -max $port_scan_delay [get_ports {scan_out[9]}]
set_output_delay {*}$port_clock -min 0                [get_ports {scan_out[9]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and mgmt_rst_n are asynchronous and reach only the clear pins of the
# reset synchronizers, which take metastability out. A synchronizer's output
# falls with its reset, so in the clk domain it feeds only a register: the
# broadcast stage for rst_n and the crossing's own register for mgmt_rst_n.
# Their delay is bounded to one clk period without clock latency, and hold
# is not checked.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$port_clock 0 [get_ports mgmt_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {rst_n mgmt_rst_n}]

# ----------------------------------------------------------------------------
# clk and mgmt_clk crossing
# ----------------------------------------------------------------------------
# Every crossing is a toggle or level handshake through two-flop
# synchronizers, with the data held stable until acknowledged. The data
# and request paths are bounded to one clk period without clock latency, so
# the held data settles before the synchronized request can be seen; hold
# across the asynchronous clocks is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Scan enable into the packet port
# ----------------------------------------------------------------------------
# With scan_enable free, the flow sees it hold the reset synchronizers'
# outputs inactive and reach mgmt_in_ready and mgmt_out_valid, a clk to
# mgmt_clk crossing that the 1,000 ps bound cannot fit beside the 2,000 ps
# output delay. scan_enable changes only on entering or leaving shift, when
# the packet port is idle, so this path is bounded to one mgmt_clk period
# instead, as are its paths into the mgmt_clk registers. The sign-off modes
# hold scan_enable constant and have no such path.
if {$sdc_mode eq "flow"} {
    set_max_delay $port_period -ignore_clock_latency \
        -from [get_ports scan_enable] -to [get_ports {mgmt_in_ready mgmt_out_valid}]
    set_max_delay $port_period -ignore_clock_latency -from [get_ports scan_enable] -to [get_clocks mgmt_clk]
}
