# =============================================================================
# search_lane_transform.toml
# Power of the workload run's transform window
# =============================================================================
# Bounds are the phase boundaries of the workload run, printed by the phase
# probe (make phase-probe), in ns from the start of the run.
include = ["signoff/search_lane.toml"]
name    = "search_lane_transform"

[power]
from_ns = 32103.414
to_ns   = 209138.958
