# =============================================================================
# rx_timing.toml : sign-off configuration of the block
# =============================================================================

include = ["signoff/rx_timing.limits.toml", "signoff/rx_timing_power.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/top/1_synth.v"
odb   = "build/top/final.odb"
gds   = "build/top/final.gds"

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
# Faults
# -----------------------------------------------------------------------------
[[fault]]
name  = "acknowledge_single_flop"
patch = "tests/faults/acknowledge_single_flop.patch"
build = "make build/top/1_synth.v && openroad -no_init -no_splash -threads 1 -exit tests/faults/top_netlist_db.tcl"
needs = ["build/tile/views/rx_timing_tile.lef"]
fails = "crossings:synchroniser/u_strip.*request_level*"

[[fault]]
name    = "east_pin_moved"
build   = "openroad -python -no_init -no_splash -exit tests/faults/move_east_pin.py"
needs   = ["build/top/final.odb"]
command = "make check-pin-alignment"
says    = "FAIL heights"

[[fault]]
name    = "scan_link_open"
build   = "python3 tests/faults/open_scan_link.py"
needs   = ["build/top/final.v", "build/tile/final.v"]
command = "make scan-shift-top"
says    = "open after"
