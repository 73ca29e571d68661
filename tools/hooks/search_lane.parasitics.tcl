# =============================================================================
# search_lane.parasitics.tcl
# Lane extraction against the sign-off's
# =============================================================================

# The router's extraction of the lane reads 1.7 to 2.1 % more wire
# capacitance than the sign-off's on the same wires (290.1 against 285.2 pF
# at slow on the layout of release 1.1), most of it on short nets. Timing
# divides it out.
set ::extraction_excess 1.02
