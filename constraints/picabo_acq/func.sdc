# =============================================================================
# func.sdc
# Top level, functional mode at 128 MHz
# =============================================================================
set sdc_mode func
source [file join [file dirname [info script]] picabo_acq.sdc]
