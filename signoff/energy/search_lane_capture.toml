# =============================================================================
# search_lane_capture.toml
# Power of the workload run's capture window
# =============================================================================
# Bounds are the phase boundaries of the workload run, printed by the phase
# probe (make phase-probe), in ns from the start of the run.
include = ["signoff/search_lane.toml"]
name    = "search_lane_capture"

[power]
from_ns = 66.402
to_ns   = 32103.414
