# ==============================================================
# nosean_ctd.limits.toml  Nosean-CTD sign-off limits
# ==============================================================

kind = "block"
kit  = "asap7"

# Twice the planned 47,000 cells, since synthesis settings alone move the count by half
cells = 94000

[limits]
# Static drop at most 3% per rail at 1.25 times the workload power.
# Static drop is linear in current, so at the workload power itself the limit is 3 / 1.25.
ir_drop_pct = 2.4

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# --------------------------------------------------------------
# Clocks
# --------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name           = "apb_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name           = "test_clk"
modes          = ["shift"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name           = "shift_clk*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# --------------------------------------------------------------
# Ports, functional mode
# --------------------------------------------------------------

# Section stream, and the loosest functional budget
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# Coefficient ports
[[timing.port]]
name      = "coef*"
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]

# APB
[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 5.5]
output_ns = [0.0, 5.5]

# --------------------------------------------------------------
# Ports, scan shift
# --------------------------------------------------------------

# Scan ports are timed against their own shift phase clock
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 4

# --------------------------------------------------------------
# Throughput
# --------------------------------------------------------------

# 1.52 G tokens/s at 800 MHz is 1.9 tokens per core cycle over both lanes
[[goal]]
figure = "bench_tokens_per_kcycle"
min    = 1900

# --------------------------------------------------------------
# Outline
# --------------------------------------------------------------

# Fixed at RTL freeze: 1.6:1 at 52% utilization of the frozen cells
# and macros, a die of 269.568 x 168.480 um
[[goal]]
figure = "die_area_um2"
min    = 45400
max    = 45430

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.595
max    = 1.605
