# ==============================================================================
# tfm_deep.toml                Sign-off configuration of the deep-capture part
# ==============================================================================

include = ["signoff/tfm_deep.limits.toml", "signoff/tfm.common.toml"]
design  = "design_deep.json"

[vars]
base    = "build/flow_deep/results/ihp-sg13g2/tfm_deep/base"
results = "build/flow_deep/results/ihp-sg13g2/tfm_deep/eco"

[files]
synth = "$base/1_2_yosys.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

[[macro]]
name  = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["tb/sram_model_1024.sv"]

# ------------------------------------------------------------------------------
# Goals of the derivative
# ------------------------------------------------------------------------------

# Marks as the bench reads them: IDENT 0x7F41 over the ring and IDCODE
# 0x10F32001 through the TAP, and pairs below sample 8 checked in the
# window run
[[goal]]
figure = "bench_ident"
min    = 32577
max    = 32577

[[goal]]
figure = "bench_idcode"
min    = 284368897
max    = 284368897

[[goal]]
figure = "bench_dead_zone_pairs"
min    = 1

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
