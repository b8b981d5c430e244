# ==============================================================================
# tfm.common.toml              Sign-off settings of every layout of the engine
# ==============================================================================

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

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Names start with * so that they match below the derivative's wrapper too

# Test modes come first: the reset synchronizers are bypassed and the SCAN
# instruction arms test mode, both static while the tester runs patterns
[[crossing]]
scheme = "other"
modes  = ["shift", "capture"]
from   = ["rst_n", "ring_rst_n", "trst_n"]
reason = "test mode bypasses the reset synchronizers so that the tester drives each reset directly, and holds it during a pattern"

[[crossing]]
scheme = "static"
modes  = ["shift", "capture"]
from   = ["*u_tap.select_scan"]
reason = "the SCAN instruction is loaded before test mode is used and held while the TAP rests in Run-Test/Idle"

# In capture the chain ends reach the scan outputs through the test_mode
# gate, and a chain that ends on a ring or TAP register then crosses into
# the clk budget of its port
[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["*u_ring.*", "*u_tap_data.*"]
to     = ["scan_out"]
reason = "the tester strobes the scan outputs only while shifting, when the three scan clocks share one waveform and the chain ends are timed as synchronous paths; capture cycles leave them unread"

[[crossing]]
scheme = "synchroniser"
from   = ["*u_config.commit_ack", "*u_config.counts_zero", "*u_config.frames_gray", "*u_config.generation_gray",
          "*u_config.resend_req", "*u_mbist.done", "*u_ring.commit_req", "*u_tap.mbist_run"]
reason = "handshake levels and Gray-coded counts, each bit through a two-stage synchronizer; a count changes one bit at a time, beside the zero flag where it steps at the edge at which a core reset raises the flag, or in several bits only while the flag has been high for a clk cycle and stays high for another"

[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["rst_n"]
to     = ["*u_core_reset.stage1", "*u_ring.u_core_reset_sync.stage1"]
reason = "the core reset pin, sampled by the core's reset synchronizer and, for the held set's defaults, by one in the ring domain"

[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["ring_rst_n"]
to     = ["*u_ring_reset.stage1"]
reason = "the ring reset pin into the ring domain's reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["trst_n"]
to     = ["*u_tck_reset.stage1"]
reason = "the TAP reset pin into the TAP data registers' reset synchronizer"

[[crossing]]
scheme = "other"
modes  = ["func", "mbist"]
from   = ["trst_n"]
to     = ["*u_tap.*"]
reason = "IEEE 1149.1 clears the controller and instruction register asynchronously; trst_n rises with tms high, so the controller stays in Test-Logic-Reset at whichever edge first sees the release"

[[crossing]]
scheme = "qualified"
from   = ["*u_ring.held_config"]
reason = "the held set is frozen while the commit request is high and is loaded into the adopted set only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["*u_mbist.fail_mask"]
reason = "the fail mask, and the lowest failing macro decoded from it, change only at a run's start, which clears done, and during the run, and a core reset keeps them, so they are stable while done is high and are captured only while the synchronized done is high; a start follows MBIST_RUN's update by a few clk cycles, far inside the eight tck cycles that the next instruction update takes, so done is seen low before MBIST_STATUS can capture"
