# =============================================================================
# search_lane_tail.toml
# Power of the workload run's tail window
# =============================================================================
# Bounds are the phase boundaries of the workload run, printed by the phase
# probe (make phase-probe), in ns from the start of the run.
include = ["signoff/search_lane.toml"]
name    = "search_lane_tail"

[power]
from_ns = 401806.314
to_ns   = 403323.795
