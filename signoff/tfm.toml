# ==============================================================================
# tfm.toml                     Sign-off configuration of the TFM engine
# ==============================================================================

include = "signoff/tfm.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/tfm/base/1_2_yosys.v"
def   = "build/flow/results/ihp-sg13g2/tfm/base/6_final.def"
gds   = "build/flow/results/ihp-sg13g2/tfm/base/6_final.gds"

[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_model.sv"]

# ------------------------------------------------------------------------------
# Modes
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

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The all-write element of the memory test draws more than imaging, so the
# drop is judged in its window; scripts/ir_peak.py takes the imaging peak.
[power]
workload = "test=mbist"
from_ns  = "mbist_write_from_ns"
to_ns    = "mbist_write_to_ns"

# ------------------------------------------------------------------------------
# Scan, inserted by the flow
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in placement order after the first global placement"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------

[[coverage.exclude]]
module = "tfm_sequencer"
text   = ["default: begin"]
reason = "the state register holds one of the five listed codes from reset on, so the default item of the state case is never selected"
