# ==============================================================================
# tfm.part.toml                Memory and marks of release 2.2's part
# ==============================================================================

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

# ------------------------------------------------------------------------------
# Goals of revision 2.0, which both grades carry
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
