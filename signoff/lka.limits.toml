# ----------------------------------------------------------------------------
# lka.limits.toml
# Sign-off limits of the lookahead engine
# ----------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Planned size 51,000 cells: synthesis may hold 1.5 x 68,000 = 102,000 cells,
# twice the plan, because synthesis settings alone move the count by half.
cells = 68000

[limits]
# 3% per rail at 1.25 x full-load power is 2.4% at the full-load workload
ir_drop_pct = 2.4

[power]
# Targets are judged at SS, 0.63 V, 100 C
corner = "SS"

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func", "mbist"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["clk_fab"]
modes          = ["func", "mbist"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name           = ["clk_core"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["clk_fab"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.035]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Input stream, west edge, fabric stop abutting
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Output stream, north edge, rate control across a channel
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Scan shift at 100 MHz, every port
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# Clocks, resets and static test pins
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Full load, 32 streams of 2160p60: one block every 16 core cycles
[[goal]]
figure = "bench_block_cycles"
max    = 16.0

# Frozen outline: 53% starting utilization at 1.3:1 gives a die of
# 209.250 x 161.460 um
[[goal]]
figure = "die_area_um2"
max    = 33786
