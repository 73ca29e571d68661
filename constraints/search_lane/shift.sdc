# =============================================================================
# shift.sdc
# Search lane, scan shift at 25 MHz
# =============================================================================
set sdc_mode shift
source [file join [file dirname [info script]] search_lane.sdc]
