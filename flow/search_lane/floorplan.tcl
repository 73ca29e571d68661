# =============================================================================
# floorplan.tcl
# Search lane outline, memories, ports and scan flops
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_netlist slow
read_constraints
run_hook floorplan

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set sram_area 0.0
foreach wrapper [dict keys $macro_orientation] {
  lassign [macro_size $wrapper] width height
  set sram_area [expr {$sram_area + $width * $height}]
}
set cell_area [scan_cell_area]

if {$lane_height == {}} {
  set core_area [expr {$cell_area / $start_utilization + $sram_area}]
  set lane_height [expr {ceil($core_area / $lane_width / $row_height) * $row_height}]
}
set lane_height [format %.2f $lane_height]
set utilization [expr {$cell_area / ($lane_width * $lane_height - $sram_area)}]
puts [format "outline: %.2f x %.2f um, cells with scan flops %.0f um2, SRAMs %.0f um2, utilization %.1f%%" \
  $lane_width $lane_height $cell_area $sram_area [expr {100.0 * $utilization}]]

initialize_floorplan -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list 0 0 $lane_width $lane_height] -site CoreSite

# Tracks on the cells' grid, so that mirrored instances keep them at the top
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

lassign [macro_size u_wm0] wm_width wm_height
lassign [macro_size u_acc] acc_width acc_height

set left_x  $sram_edge_gap
set right_x [on_grid [expr {$lane_width - $sram_edge_gap - $wm_width}] $site_width]
set lower_y [expr {ceil(($acc_height + $sram_pin_halo + $power_band_height) / $row_height) * $row_height}]
set upper_y [on_grid [expr {$lane_height - $wm_height}] $row_height]

place_fixed u_acc [list $left_x 0]        [dict get $macro_orientation u_acc]
place_fixed u_wm0 [list $left_x $lower_y]  [dict get $macro_orientation u_wm0]
place_fixed u_wm1 [list $right_x $lower_y] [dict get $macro_orientation u_wm1]
place_fixed u_wm2 [list $left_x $upper_y]  [dict get $macro_orientation u_wm2]
place_fixed u_wm3 [list $right_x $upper_y] [dict get $macro_orientation u_wm3]

set datapath_height [expr {$upper_y - $lower_y - $wm_height - 2 * $sram_pin_halo}]
puts [format "floorplan: datapath band %.2f um between halos, power band %.2f um" \
  $datapath_height [expr {$lower_y - $acc_height - $sram_pin_halo}]]

cut_rows -halo_width_x $sram_row_gap -halo_width_y $sram_side_halo -row_min_width $row_min_width
dict for {wrapper orientation} $macro_orientation {
  keep_out_pin_edge $wrapper $orientation $sram_pin_halo
}

# The channel between the lower working memories carries the wires between
# the datapath and the port and power bands. Cells placed in it left the
# router 12 shorts at the pin edge of u_wm1, so it holds no cells.
lassign [macro_box u_wm0] wm0_x1 wm0_y1 wm0_x2 wm0_y2
lassign [macro_box u_wm1] wm1_x1 wm1_y1 wm1_x2 wm1_y2
create_blockage -region [list $wm0_x2 $wm0_y1 $wm1_x1 $wm0_y2]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------

set signal_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$bterm getName]
  }
}
lassign $port_window window_start window_end
set_io_pin_constraint -pin_names $signal_ports -region $port_edge:$window_start-$window_end

# Each strap has a stack of supply vias on the edge rail, which a pin
# under it would short.
set strap_gaps {}
for {set center $strap_offset} {$center < $lane_width} {set center [expr {$center + $strap_pitch / 2.0}]} {
  set reach [expr {$strap_width / 2.0 + $pin_strap_clearance}]
  lappend strap_gaps -exclude $port_edge:[expr {$center - $reach}]-[expr {$center + $reach}]
}
place_pins -hor_layers Metal3 -ver_layers $port_layers {*}$strap_gaps

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

swap_scan_flops $scan_enable

report_stage_cells 1_floorplan
save_stage 1_floorplan
