# ==============================================================================
# reasm.limits.toml
# Sign-off limits of the reassembly block
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# ------------------------------------------------------------------------------
# Macro power for the static drop
# ------------------------------------------------------------------------------
[power]
macro_mw.fakeram7_256x256   = 6.0
macro_mw.fakeram_256x128    = 3.0
macro_mw.fakeram7_64x256    = 3.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x28     = 1.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.150]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# Ingress from the abutting classifier
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 1.5

# Egress to the inspection engine across the die
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Register port
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Clocks, resets and test pins in functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# Every pin in scan shift, from the tester
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

# ------------------------------------------------------------------------------
# Throughput on the sustained run
# ------------------------------------------------------------------------------
[[goal]]
figure = "bench_ingress_stall_cycles"
max    = 0.0

[[goal]]
figure = "bench_egress_cycles_per_beat"
max    = 1.0

# ------------------------------------------------------------------------------
# Outline at 62% starting utilisation, fixed at RTL freeze
# ------------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"
max    = 129500.0
