# ---------------------------------------------------------------------------
# glarus_cfr.limits.toml    Sign-off limits of the Glarus-CFR block
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 104000                      # twice the 52,000-cell estimate

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "M7"                    # M8 and M9 carry the SoC's power

[power.macro_mw]
fakeram7_256x32   = 2.0
fakeregfile_64x64 = 2.5

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[timing]
max_delay_ns = 0.889                # crossings and asynchronous inputs

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk_cfg"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

[[timing.port]]
name     = ["s_axis_*"]
modes    = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_samples_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_latency_cycles"
max    = 80

# Frozen outline: 203.04 x 103.68 um die, 2:1 core at 53% of the first synthesis
[[goal]]
figure = "die_area_um2"
max    = 21051.2
