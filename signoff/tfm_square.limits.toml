# ==============================================================================
# tfm_square.limits.toml     Sign-off limits of the square-outline derivative
# ==============================================================================

kind  = "block"
kit   = "ihp-sg13g2"
cells = 23000                     # size bar at 1.5 times this, twice the planned 17,300

[limits]
ir_drop_pct = 1.6                 # 2% at 1.25 times the peak draw

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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

# sample stream, south
[[timing.port]]
name      = "s_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 4.3]

# pixel stream, north
[[timing.port]]
name      = "p_*"
modes     = ["func", "mbist"]
output_ns = [0.0, 4.3]

# register ring, west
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

# Square outline at 53% utilization, about 2,366.9 by 2,366.3 um, until
# the outline is frozen
[[goal]]
figure = "die_area_um2"
min    = 5550000
max    = 5660000
