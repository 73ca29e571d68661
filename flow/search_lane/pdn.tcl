# =============================================================================
# pdn.tcl
# Search lane power grid
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 1_floorplan slow
run_hook pdn

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# TopMetal1 straps are the lane's supply pins, joined from above at the top.
define_pdn_grid -name lane -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid lane -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers [list Metal1 $strap_layer] -max_columns $rail_via_columns

# -----------------------------------------------------------------------------
# Memory grid
# -----------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns. Metal5
# straps cross them and join the TopMetal1 straps above.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid srams -layer $sram_strap_layer -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid srams -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid srams -layers [list $sram_strap_layer $strap_layer]

pdngen
keep_supply_pins_on $strap_layer

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
