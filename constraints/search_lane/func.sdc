# =============================================================================
# func.sdc
# Search lane, functional mode at 128 MHz
# =============================================================================
set sdc_mode func
source [file join [file dirname [info script]] search_lane.sdc]
