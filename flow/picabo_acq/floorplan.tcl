# =============================================================================
# floorplan.tcl
# Top level outline, lanes, banks, ports and scan flops
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_netlist slow
read_constraints
run_hook floorplan

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

lassign [macro_size u_lane0] lane_width lane_height
lassign $edge_margin margin_x margin_y

set right_lane_x [expr {$margin_x + $lane_width + $lane_channel}]
set spine_y      [expr {$margin_y + $lane_height}]
set upper_lane_y [expr {$spine_y + $spine_height}]
set die_width    [expr {$right_lane_x + $lane_width + $margin_x}]
set die_height   [expr {$upper_lane_y + $lane_height + $margin_y}]
puts [format "outline: %.2f x %.2f um (%.3f mm2), spine %.2f um high" \
  $die_width $die_height [expr {$die_width * $die_height * 1e-6}] $spine_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] -site CoreSite

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------

set lane_location [dict create \
  u_lane0 [list $margin_x     $upper_lane_y] \
  u_lane1 [list $right_lane_x $upper_lane_y] \
  u_lane2 [list $margin_x     $margin_y] \
  u_lane3 [list $right_lane_x $margin_y]]

dict for {lane location} $lane_location {
  place_fixed $lane $location [dict get $lane_orientation $lane]
}

# The channels between neighbouring lanes carry wires only
foreach {left right} {u_lane0 u_lane1 u_lane2 u_lane3} {
  lassign [macro_box $left] left_x1 left_y1 left_x2 left_y2
  lassign [macro_box $right] right_x1 right_y1 right_x2 right_y2
  create_blockage -region [list $left_x2 $left_y1 $right_x1 $left_y2]
}

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------

lassign [macro_size u_bank0] bank_width bank_height
set center_x     [expr {$die_width / 2.0}]
set left_edge    [on_grid [expr {$center_x - $hub_width / 2.0}] $gcell_size]
set left_bank_x  [on_grid [expr {$left_edge - $bank_width}] $site_width]
set right_bank_x [expr {ceil(($center_x + $hub_width / 2.0) / $gcell_size) * $gcell_size}]
set upper_bank_y [expr {floor(($upper_lane_y - $bank_height - $bank_lane_gap) / $gcell_size) * $gcell_size}]
set lower_bank_y [expr {ceil(($spine_y + $bank_lane_gap + $bank_height) / $gcell_size) * $gcell_size - $bank_height}]

place_fixed u_bank0 [list $left_bank_x  $upper_bank_y] [dict get $bank_orientation u_bank0]
place_fixed u_bank1 [list $right_bank_x $upper_bank_y] [dict get $bank_orientation u_bank1]
place_fixed u_bank2 [list $left_bank_x  $lower_bank_y] [dict get $bank_orientation u_bank2]
place_fixed u_bank3 [list $right_bank_x $lower_bank_y] [dict get $bank_orientation u_bank3]

cut_rows -halo_width_x $sram_row_gap -halo_width_y $sram_side_halo -row_min_width $row_min_width
dict for {bank orientation} $bank_orientation {
  keep_out_pin_edge $bank $orientation $sram_pin_halo
}

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

set signal_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $signal_ports \
  -region $port_edge:[expr {$spine_y + 10}]-[expr {$upper_lane_y - 10}]
place_pins -hor_layers $port_layers -ver_layers Metal2

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

swap_scan_flops $scan_enable

report_stage_cells 1_floorplan
save_stage 1_floorplan
