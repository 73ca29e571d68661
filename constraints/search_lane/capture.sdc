# =============================================================================
# capture.sdc
# Search lane, scan capture at 25 MHz
# =============================================================================
set sdc_mode capture
source [file join [file dirname [info script]] search_lane.sdc]
