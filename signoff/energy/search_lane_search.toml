# =============================================================================
# search_lane_search.toml
# Power of the workload run's search window
# =============================================================================
# Bounds are the phase boundaries of the workload run, printed by the phase
# probe (make phase-probe), in ns from the start of the run.
include = ["signoff/search_lane.toml"]
name    = "search_lane_search"

[power]
from_ns = 216802.530
to_ns   = 401806.314
