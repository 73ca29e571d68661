# =============================================================================
# search_lane.global_route.tcl
# Router options of the lane's global route
# =============================================================================

# Sourced inside a procedure, so the flow's settings are set as globals.
# Upper layers stay on their tracks. The router's last resort of routing
# them off their tracks ended the lane's first route at 1 track, where the
# same route on its tracks reached 0.
set ::global_route_args -keep_to_tracks
