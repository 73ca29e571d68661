# =============================================================================
# pdn.tcl
# Top level power grid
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

# The TopMetal2 lines are shifted to keep clear of the ends of the spine's
# TopMetal1 columns, where a line across a column's last microns gets no via.
set spine_y [lindex [macro_box u_lane2] 3]
set column_ends [list [expr {$spine_y + $column_end_gap}] \
                      [expr {$spine_y + $spine_height - $column_end_gap}]]
set period [expr {$horizontal_pitch / 2.0}]
set track_step 0.21
set best_clearance -1.0
for {set step 0} {$step * $track_step < $period} {incr step} {
  set phase [expr {$step * $track_step}]
  set clearance $period
  foreach end $column_ends {
    set offset [expr {fmod($end - $phase + 10 * $period, $period)}]
    if {$offset <= $horizontal_width} {
      set distance 0.0
    } else {
      set distance [expr {min($offset - $horizontal_width, $period - $offset)}]
    }
    set clearance [expr {min($clearance, $distance)}]
  }
  if {$clearance > $best_clearance} {
    set best_clearance $clearance
    set horizontal_offset $phase
  }
}
puts [format "pdn: %s lines from %.2f um, %.2f um clear of the column ends" \
  $horizontal_layer $horizontal_offset $best_clearance]

# TopMetal2 lines run across the whole die and are the supply pins. The
# TopMetal1 columns feed the spine's rails and stop at the lanes.
define_pdn_grid -name top -voltage_domains CORE -pins $horizontal_layer
add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer $vertical_layer -width $vertical_width \
  -pitch $vertical_pitch -offset $vertical_offset
add_pdn_stripe -grid top -layer $horizontal_layer -width $horizontal_width \
  -pitch $horizontal_pitch -offset $horizontal_offset
add_pdn_connect -grid top -layers [list Metal1 $vertical_layer]
add_pdn_connect -grid top -layers [list $vertical_layer $horizontal_layer]

# -----------------------------------------------------------------------------
# Bank grid
# -----------------------------------------------------------------------------

define_pdn_grid -name banks -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid banks -layer $sram_strap_layer -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid banks -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid banks -layers [list $sram_strap_layer $vertical_layer]

# -----------------------------------------------------------------------------
# Lane grid
# -----------------------------------------------------------------------------

# The lanes bring their supply pins up on TopMetal1, so their grid adds vias only.
define_pdn_grid -name lanes -macro -cells {search_lane} -grid_over_boundary
add_pdn_connect -grid lanes -layers [list $vertical_layer $horizontal_layer]

pdngen
keep_supply_pins_on $horizontal_layer

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
