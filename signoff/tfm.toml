# ==============================================================================
# tfm.toml                     Sign-off configuration of the 115 MHz grade
# ==============================================================================

include = ["signoff/tfm.limits.toml", "signoff/tfm.part.toml", "signoff/tfm.common.toml"]
design  = "design.json"

[vars]
base    = "build/flow/results/ihp-sg13g2/tfm/base"
results = "build/flow/results/ihp-sg13g2/tfm/eco"

[files]
synth = "$base/1_2_yosys.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------------------
# Modes, with clk at 8.696 ns in func and mbist
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]
