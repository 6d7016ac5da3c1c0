# =============================================================================
# rx_timing_tile.toml : sign-off configuration of the hardened tile
# =============================================================================

include = "signoff/rx_timing_tile.limits.toml"
design  = "designs/rx_timing_tile.json"

[files]
synth = "build/tile/1_synth.v"
odb   = "build/tile/final.odb"
gds   = "build/tile/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rx_timing_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rx_timing_tile_shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
[[timing.port]]
name    = ["*"]
driver  = "BUFx4f_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name    = ["out_*", "scan_out*"]
load_ff = 3

# Samples and bins: 35 ps of hold padding at FF
[[timing.port]]
name     = ["adc_xi*", "adc_xq*", "adc_yi*", "adc_yq*"]
input_ns = [-0.035, 0.450]

# Valid bit: the block's broadcast takes 240 ps at SS and carries its hold
[[timing.port]]
name     = ["adc_valid"]
input_ns = [0.0, 0.640]

[[timing.port]]
name     = ["bin_*"]
input_ns = [-0.035, 0.550]

[[timing.port]]
name      = ["out_*"]
output_ns = [0.0, 0.500]

# Pin to R or phase register: 220 ps at SS, 40 ps at FF
[[timing.port]]
name     = ["outer_xchg_in*", "inner_xchg_in*", "inner_phase_in*"]
input_ns = [-0.030, 0.750]

# S, early and error slot 0: 145 ps at SS, 40 ps at FF
[[timing.port]]
name      = ["outer_xchg_out*", "inner_xchg_out*", "outer_xchg_early*",
             "inner_error_out[0]", "inner_error_out[1]", "inner_error_out[2]", "inner_error_out[3]", "inner_error_out[4]", "inner_error_out[5]", "inner_error_out[6]", "inner_error_out[7]", "inner_error_out[8]", "inner_error_out[9]", "inner_error_out[10]", "inner_error_out[11]", "inner_error_out[12]", "inner_error_out[13]", "inner_error_out[14]", "inner_error_out[15]", "inner_error_out[16]"]
output_ns = [-0.030, 0.825]

# Feedthroughs: 60 ps pin to pin
[[timing.port]]
name     = ["outer_ft_in*", "inner_ft_in*", "outer_error_in*"]
input_ns = [0.0, 0.085]

[[timing.port]]
name      = ["outer_ft_out*", "inner_ft_out*", "inner_error_out*"]
output_ns = [0.0, 0.825]

# The outward phase: 60 ps after the 750 ps capture arrival
[[timing.port]]
name      = ["outer_phase_out*"]
output_ns = [0.160, 0.160]

[[timing.port]]
name     = ["scan_enable"]
input_ns = [0.0, 0.500]

[[timing.port]]
name     = ["scan_in*"]
input_ns = [-0.030, 0.500]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [-0.030, 0.500]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after global placement"

# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------
[[fault]]
name  = "tile_phase_unregistered"
patch = "tests/faults/tile_phase_unregistered.patch"
fails = "bench"
