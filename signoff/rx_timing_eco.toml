# =============================================================================
# rx_timing_eco.toml : sign-off configuration of release 1.1, the ECO block
# =============================================================================

include = ["signoff/rx_timing.limits.toml", "signoff/rx_timing_power.toml"]
name    = "rx_timing-eco"
design  = "build/eco/design.json"
patience = 4

# The patched copy's synthesis is the netlist that the ECO must equal.
[files]
synth = "build/eco/1_synth.v"
odb   = "build/eco/final.odb"
gds   = "build/eco/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rx_timing_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rx_timing_shift.sdc"]

# -----------------------------------------------------------------------------
# Port drivers, loads and the budgets the limits leave open
# -----------------------------------------------------------------------------
[[timing.port]]
name    = ["*"]
driver  = "BUFx4f_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = ["adc_*"]
modes    = ["shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name     = ["bin_*"]
modes    = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name      = ["out_*"]
modes     = ["shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["freq_*"]
modes     = ["shift"]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = ["mgmt_in_*", "mgmt_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# -----------------------------------------------------------------------------
# Hardened tile
# -----------------------------------------------------------------------------
[[macro]]
name = "rx_timing_tile"
lef  = "build/tile/views/rx_timing_tile.lef"
gds  = "build/tile/final.gds"
lib  = { slow = "build/tile/views/rx_timing_tile_slow.lib", typical = "build/tile/views/rx_timing_tile_typical.lib", fast = "build/tile/views/rx_timing_tile_fast.lib" }

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "mgmt_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous pins, each released through its own synchronizer in both clock domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_strip.*request_level*", "u_strip.*acknowledge_level*", "u_strip.*alive*"]
reason = "request, acknowledge and alive levels of the packet handshake, two flip-flops each"

[[crossing]]
scheme = "qualified"
from   = ["u_strip.u_packet_port.request_data*", "u_strip.u_packet_port.request_address*",
          "u_strip.u_packet_port.request_opcode*", "u_strip.u_packet_port.request_tag*",
          "u_strip.u_registers.response_data*", "u_strip.u_registers.response_header*"]
reason = "request and response words are held stable from before the level that announces them until the far side acknowledges"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the strip's scan flip-flops are swapped in and stitched after global placement"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------
[[coverage.exclude]]
module = "rx_timing_packet_port"
text   = ["if (~acknowledge_synced)"]
reason = "at 1.0 GHz against 250 MHz the synchronized acknowledge is low from the second mgmt_clk edge after a response is taken, while the next request reaches RAISE_REQUEST no earlier than the fourth, so the else arm is never taken"

# -----------------------------------------------------------------------------
# Release 1.0.1 kept
# -----------------------------------------------------------------------------
# The ECO adds cells around release 1.0.1's routed block and moves none of
# them. Fill and decap cells next to a new cell were removed to make room,
# and new fill took the gaps that were left; sign-off's frozen check counted
# none of them as a change on the stitched database.
[frozen]
start  = "build/top/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_06344_", "_06384_", "_06386_", "_06387_", "_06388_", "_06389_", "_06390_", "_06394_", "_06395_", "fanout5185"]
reason = "the nine inverters that drove freq_word's port buffers from the freq register lost every load to the registered word, and the buffer fanout5185, which carried the update flag only to fint registers' logic, lost every load to the ECO's enable, and all ten were removed"

# -----------------------------------------------------------------------------
# Targets of the ECO
# -----------------------------------------------------------------------------
# The ECO logic's synthesis gives 482 cells with 33 flip-flops, the stitch
# adds 69 buffers, and its routing takes the nets that it touches and the
# neighbours over its cells (specification, section 12).
[[goal]]
figure = "cells_added"
max    = 1500

[[goal]]
figure = "nets_rerouted"
max    = 3500

[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.0

[[goal]]
figure = "drc_violations"
max    = 0
