# =============================================================================
# picabo_acq_ready.toml
# Power of the workload run's ready window
# =============================================================================
# Bounds are the phase boundaries of the workload run, printed by the phase
# probe (make phase-probe), in ns from the start of the run.
include = ["signoff/picabo_acq.toml"]
name    = "picabo_acq_ready"

[power]
from_ns = 209138.958
to_ns   = 216802.530
