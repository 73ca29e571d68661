# =============================================================================
# picabo_acq.parasitics.tcl
# Top extraction against the sign-off's
# =============================================================================

# The router's extraction of the top reads 0.4 % more wire capacitance than
# the sign-off's on the same wires (589.1 against 586.5 pF at slow on the
# layout of release 1.1). Timing divides it out.
set ::extraction_excess 1.004
