# =============================================================================
# picabo_acq.global_route.tcl
# Router options of the top's global route
# =============================================================================

# Sourced inside a procedure, so the flow's settings are set as globals.
# Upper layers stay on their tracks, as in the lane. At placement seed 5 the
# router turned to routing them off their tracks after nine rounds with 4
# tracks over (GRT-9013) and ended the first route at 2; kept on its tracks,
# the same placement routed to 0 at round 18.
set ::global_route_args -keep_to_tracks
