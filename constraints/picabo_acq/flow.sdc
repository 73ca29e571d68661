# =============================================================================
# flow.sdc
# Top level, place and route with test controls free
# =============================================================================
set sdc_mode flow
source [file join [file dirname [info script]] picabo_acq.sdc]
