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

# ------------------------------------------------------------------------------
# Goals of revision 2.0
# ------------------------------------------------------------------------------

# Revision marks and the near-field dead zone, as the bench reads them:
# IDENT 0x7F33 over the ring, IDCODE 0x30F31001 through the TAP, and pairs
# below sample 8 checked in the window run
[[goal]]
figure = "bench_ident"
min    = 32563
max    = 32563

[[goal]]
figure = "bench_idcode"
min    = 821235713
max    = 821235713

[[goal]]
figure = "bench_dead_zone_pairs"
min    = 1
