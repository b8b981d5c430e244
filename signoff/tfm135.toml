# ==============================================================================
# tfm135.toml                  Sign-off configuration of the 135 MHz grade
# ==============================================================================

include = ["signoff/tfm135.limits.toml", "signoff/tfm.part.toml", "signoff/tfm.common.toml"]
design  = "design135.json"

[vars]
base    = "build/flow/results/ihp-sg13g2/tfm/base"
results = "build/flow/results/ihp-sg13g2/tfm/eco"

[files]
synth = "$base/1_2_yosys.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------------------
# Modes, with clk at 7.407 ns in func and mbist; the scan clocks stay at
# 25 MHz, so shift and capture are those of the 115 MHz grade
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func135.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist135.sdc"]
