# =============================================================================
# shift.sdc
# Top level, scan shift at 25 MHz
# =============================================================================
set sdc_mode shift
source [file join [file dirname [info script]] picabo_acq.sdc]
