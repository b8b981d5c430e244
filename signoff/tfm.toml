# ==============================================================================
# tfm.toml                     Sign-off configuration of the TFM engine
# ==============================================================================

include = ["signoff/tfm.limits.toml", "signoff/tfm.common.toml"]
design  = "design.json"

[vars]
base    = "build/flow/results/ihp-sg13g2/tfm/base"
results = "build/flow/results/ihp-sg13g2/tfm/eco"

[files]
synth = "$base/1_2_yosys.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"
