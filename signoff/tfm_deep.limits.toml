# ==============================================================================
# tfm_deep.limits.toml       Sign-off limits of the deep-capture derivative
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 25000                     # size bar at 1.5 times this, twice the planned 18,600

[limits]
ir_drop_pct = 1.6                 # 2% at 1.25 times the peak draw

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func", "mbist"]
period_ns      = 8.696
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "mbist"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name           = "tck"
modes          = ["func", "mbist"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# scan clocks at 25 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# sample stream, west
[[timing.port]]
name      = "s_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 4.3]

# pixel stream, east
[[timing.port]]
name      = "p_*"
modes     = ["func", "mbist"]
output_ns = [0.0, 4.3]

# register ring, north
[[timing.port]]
name       = "ring_*"
modes      = ["func", "mbist"]
input_pct  = [0, 45]
output_pct = [0, 45]

# test ports, and every port in the scan modes
[[timing.port]]
name       = "*"
modes      = ["func", "shift", "capture", "mbist"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "sg13g2_buf_4"
load_ff    = 10

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_cycles_per_pixel"
max    = 32

# Frozen outline, 4,271.40 by 2,135.70 um at 53% utilization
[[goal]]
figure = "die_area_um2"
min    = 9120000
max    = 9130000
