# ==============================================================================
# tmap.limits.toml : sign-off limits of the tone mapper
# ==============================================================================

kind  = "block"
kit   = "asap7"

# Twice the planned 80,000 cells, so that the size check is only a ceiling.
# The planned size itself is measured on the placed design by the project.
cells = 160000

# ==============================================================================
# Power, drop and layers
# ==============================================================================

[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeram7_256x256 = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ==============================================================================
# Clocks
# ==============================================================================

# functional mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 1.3558
uncertainty_ns = [0.008, 0.040]

# scan shift mode
[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.040]

# ==============================================================================
# Port budgets, functional mode
# ==============================================================================

# coded bits
[[timing.port]]
name     = "s_axis_t*"
modes    = ["func"]
input_ns = [0.0, 0.240]

# symbol strobe
[[timing.port]]
name     = "sym_strobe"
modes    = ["func"]
input_ns = [0.0, 0.270]

# tones
[[timing.port]]
name      = "m_axis_t*"
modes     = ["func"]
output_ns = [0.0, 0.340]

# AXI4-Lite, against cfg_clk
[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]

# ==============================================================================
# Goals
# ==============================================================================

# shortest symbol, 13.6 us at 1.475 GHz
[[goal]]
figure = "bench_symbol_cycles"
max    = 20060

# outline fixed at RTL freeze: 62% of the frozen netlist's cells, scan flops
# and macros, 1.2 to 1, a core of 328.104 x 273.51 um inside the pin margin
[[goal]]
figure = "die_area_um2"
max    = 92360
