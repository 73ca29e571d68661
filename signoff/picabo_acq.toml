# =============================================================================
# picabo_acq.toml
# Sign-off configuration of the top level
# =============================================================================
include = ["signoff/picabo_acq.limits.toml", "signoff/picabo_acq.feed.toml"]
design  = "designs/picabo_acq.json"

# The die is 7 mm2 with four lanes merged into its GDS, so DRC and the
# netlist simulations take longer than the default time-outs allow.
patience = 2

[files]
synth = "build/picabo_acq/synth/picabo_acq.v"
def   = "build/picabo_acq/pnr/6_final.def"
gds   = "build/picabo_acq/pnr/6_final.gds"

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
sdc  = ["constraints/picabo_acq/func.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/picabo_acq/capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/picabo_acq/shift.sdc"]

# -----------------------------------------------------------------------------
# Memories and the hardened lane
# -----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "search_lane"
lef  = "build/search_lane/pnr/search_lane.lef"
gds  = "build/search_lane/pnr/6_final.gds"
lib  = { slow = "build/search_lane/pnr/search_lane_slow.lib", typical = "build/search_lane/pnr/search_lane_typ.lib", fast = "build/search_lane/pnr/search_lane_fast.lib" }

# -----------------------------------------------------------------------------
# Scan and reset
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_lane0.rst_n", "u_lane1.rst_n", "u_lane2.rst_n", "u_lane3.rst_n"]
modes  = ["func"]
reason = "each lane synchronizes rst_n in its own reset_sync, whose structure the lane's sign-off checks"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset, released through the top's own reset_sync; each lane synchronizes its own"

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
