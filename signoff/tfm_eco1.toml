# ==============================================================================
# tfm_eco1.toml                Sign-off configuration of metal-only ECO 1
# ==============================================================================

include = ["signoff/tfm.limits.toml", "signoff/tfm.common.toml"]
name    = "tfm-eco1"
design  = "build/eco1/src/design.json"

[vars]
start   = "build/flow/results/ihp-sg13g2/tfm/eco"
results = "build/flow/results/ihp-sg13g2/tfm/eco1"

[files]
synth = "build/eco1/synth/synth.v"
def   = "$results/6_final.def"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen base layers
# ------------------------------------------------------------------------------

# TopMetal1 and TopVia1 carry only the grid's trunks and straps. On Metal1
# to Metal5 the grid shares the layers with signal wiring, which the change
# reroutes, so there the grid is held by the comparison of its special
# wiring (make eco1-grid)
[frozen]
start  = "$start/6_final.def"
keep   = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1"]
reason = "release 1.0 is taped in: the change uses spare cells and new wiring below the grid"

# ------------------------------------------------------------------------------
# Goals of the change
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Revision marks and the near-field dead zone, as the patched bench reads
# them: IDENT 0x7F32 over the ring, IDCODE 0x20F31001 through the TAP, and
# pairs below sample 8 checked in the window run
[[goal]]
figure = "bench_ident"
min    = 32562
max    = 32562

[[goal]]
figure = "bench_idcode"
min    = 552800257
max    = 552800257

[[goal]]
figure = "bench_dead_zone_pairs"
min    = 1
