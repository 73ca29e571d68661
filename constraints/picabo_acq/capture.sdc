# =============================================================================
# capture.sdc
# Top level, scan capture at 25 MHz
# =============================================================================
set sdc_mode capture
source [file join [file dirname [info script]] picabo_acq.sdc]
