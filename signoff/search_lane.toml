# =============================================================================
# search_lane.toml
# Sign-off configuration of the search lane partition
# =============================================================================
include = ["signoff/search_lane.limits.toml", "$feed"]
design  = "designs/search_lane.json"

# The lane is fed where the top's straps join its TopMetal1 pins, in one
# instance. Another instance's points can be given with -D feed=FILE.
[vars]
feed = "signoff/search_lane.feed.toml"

[files]
synth = "build/search_lane/synth/search_lane.v"
def   = "build/search_lane/pnr/6_final.def"
gds   = "build/search_lane/pnr/6_final.gds"

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------
# The layout is built on the kit's own LEFs. The flow platform's copy of the
# technology LEF names the TopMetal via rules differently (viagen56, viagen67
# against viaTop1Array, viaTop2Array), so a DEF of this layout reads only
# against the kit's.
[platform]
lef = [
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/search_lane/func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/search_lane/capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/search_lane/shift.sdc"]

# -----------------------------------------------------------------------------
# Port budget
# -----------------------------------------------------------------------------
# Revised from the flat timing of both levels (Search Lane Port Budget,
# section 4). The first entry that matches a port binds it, so the groups
# stand ahead of the "*" entries, which keep the first budget for the clock.

# Functional groups, the same in every mode
[[timing.port]]
name      = "hyp_*"
input_ns  = [-0.05, 2.95]
output_ns = [-0.22, 0.56]
driver    = "sg13g2_buf_1"
load_ff   = 150

[[timing.port]]
name      = "code_*"
input_ns  = [0.01, 2.97]
output_ns = [0.02, 1.35]
driver    = "sg13g2_buf_1"
load_ff   = 130

[[timing.port]]
name      = "rd_*"
input_ns  = [0.03, 3.01]
output_ns = [0.03, 3.59]
driver    = "sg13g2_buf_1"
load_ff   = 190

[[timing.port]]
name      = "pk_*"
input_ns  = [-0.04, 1.53]
output_ns = [-0.16, 4.20]
driver    = "sg13g2_buf_1"
load_ff   = 190

# Scan chains
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [-0.09, 5.08]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [-0.02, 5.27]
load_ff   = 65

[[timing.port]]
name      = "scan_in*"
modes     = ["capture", "shift"]
input_ns  = [-0.09, 11.18]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "scan_out*"
modes     = ["capture", "shift"]
output_ns = [-0.02, 11.37]
load_ff   = 65

# Test controls and reset. scan_en is timed only in capture, and test_mode
# in no mode, so both keep the first budget elsewhere. rst_n has a budget
# only under test, where the tester drives it on the scan clock.
[[timing.port]]
name      = "scan_en"
modes     = ["capture"]
input_ns  = [0.65, 13.90]
driver    = "sg13g2_buf_1"

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.0, 3.78]
driver    = "sg13g2_buf_1"

[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.0, 19.87]
driver    = "sg13g2_buf_1"

[[timing.port]]
name      = "test_mode"
modes     = ["func"]
input_ns  = [0.0, 3.78]
driver    = "sg13g2_buf_1"

[[timing.port]]
name      = "test_mode"
modes     = ["capture", "shift"]
input_ns  = [0.0, 19.87]
driver    = "sg13g2_buf_1"

[[timing.port]]
name      = "rst_n"
modes     = ["capture", "shift"]
input_ns  = [0.48, 12.58]
driver    = "sg13g2_buf_2"

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
driver    = "sg13g2_buf_2"

# First budget, for the clock
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 3.78]
output_ns = [0.0, 3.78]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "*"
modes     = ["capture", "shift"]
input_ns  = [0.0, 19.87]
output_ns = [0.0, 19.87]
driver    = "sg13g2_buf_4"
load_ff   = 20

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# -----------------------------------------------------------------------------
# Scan and reset
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset, released through the lane's own reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture", "shift"]
reason = "test_mode bypasses reset_sync, and the tester drives rst_n on the scan clock, where it is timed as an input"

# -----------------------------------------------------------------------------
# Decks
# -----------------------------------------------------------------------------
# The extra rules run on one core and are left out of a release over 10,000
# cells anyway.
[decks]
extra_rules = false
