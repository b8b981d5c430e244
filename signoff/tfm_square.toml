# ==============================================================================
# tfm_square.toml              Sign-off configuration of the square-outline part
# ==============================================================================

include = ["signoff/tfm_square.limits.toml", "signoff/tfm.common.toml"]
design  = "design_square.json"

[vars]
base    = "build/flow_square/results/ihp-sg13g2/tfm_square/base"
results = "build/flow_square/results/ihp-sg13g2/tfm_square/eco"

[files]
synth = "$base/1_2_yosys.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

# ------------------------------------------------------------------------------
# Goals of the square-outline part
# ------------------------------------------------------------------------------

# Marks as the bench reads them: IDENT 0x7F51 over the ring and IDCODE
# 0x10F33001 through the TAP, and pairs below sample 8 checked in the
# window run
[[goal]]
figure = "bench_ident"
min    = 32593
max    = 32593

[[goal]]
figure = "bench_idcode"
min    = 284372993
max    = 284372993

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
