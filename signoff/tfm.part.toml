# ==============================================================================
# tfm.part.toml                Memory and marks of the base part
# ==============================================================================

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

# ------------------------------------------------------------------------------
# Goals of revision 4.0, which both grades carry
# ------------------------------------------------------------------------------

# Revision marks and the near-field dead zone, as the bench reads them:
# IDENT 0x7F34 over the ring, IDCODE 0x40F31001 through the TAP, and pairs
# below sample 8 checked in the window run
[[goal]]
figure = "bench_ident"
min    = 32564
max    = 32564

[[goal]]
figure = "bench_idcode"
min    = 1089671169
max    = 1089671169

[[goal]]
figure = "bench_dead_zone_pairs"
min    = 1
