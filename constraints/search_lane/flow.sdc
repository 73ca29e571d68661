# =============================================================================
# flow.sdc
# Search lane, place and route with test controls free
# =============================================================================
set sdc_mode flow
source [file join [file dirname [info script]] search_lane.sdc]
