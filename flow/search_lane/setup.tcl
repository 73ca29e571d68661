# =============================================================================
# setup.tcl
# Search lane settings by stage of the flow
# =============================================================================

set design      search_lane
set flow_lib    [file join [file dirname [info script]] .. lib]
set block_views {}

foreach file {kit.tcl stage.tcl macros.tcl scan.tcl density.tcl clock.tcl eco.tcl spares.tcl} {
  source [file join $flow_lib $file]
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Width: two working memories side by side and an 80 um channel, rounded up
# to the 3.36 um grid of lane origins (433 x 3.36 um). The height was fixed
# at RTL freeze, as the first multiple of 3.78 um that gave the start
# utilization then. An empty height is sized from the start utilization.
set lane_width          1454.88
set lane_height         899.64
set start_utilization   0.66
set row_height          3.78
set site_width          0.48

# Stack from the port edge up: u_acc, power unit band, u_wm0 and u_wm1,
# datapath band, u_wm2 and u_wm3.
# Rows end 2.88 um beside an SRAM, clear of the TopMetal1 strap at the
# right edge of u_acc, which would get a rail via of one cut there (minimum
# cut rule on TopVia1). Above and below an SRAM they keep 1.92 um, since a
# row 1.44 um above u_acc brought its N-well within 1.8 um of the memory's
# own (NW.b1).
set power_band_height   30.24
set sram_pin_halo       20.0
set sram_side_halo      1.92
set sram_row_gap        2.88
set sram_edge_gap       0.96
set row_min_width       10.0
set macro_orientation {
  u_wm0 MX
  u_wm1 MX
  u_wm2 R0
  u_wm3 R0
  u_acc MX
}

# All signal ports on the bottom edge, in a window at the right end
set port_edge           bottom
set port_window         {1250.88 1450.08}
set port_layers         {Metal2 Metal4}
set pin_strap_clearance 0.5

set scan_enable         scan_en

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set min_routing_layer   Metal2
set max_routing_layer   TopMetal1

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width          0.44
set strap_layer         TopMetal1
set strap_width         4.0
# Each strap takes tracks on every layer below it through its rail via
# stacks, so the straps stand twice as far apart as the top's columns and
# the stacks are two cuts wide, where ten took most of a gcell's Metal2 and
# Metal4 tracks. The lane's static drop was 0.046% of the 1.5% budget
# before, and must be checked again on this grid.
set strap_pitch         107.52
set strap_offset        6.72
set rail_via_columns    2
# Straps over the memories stand twice as far apart as the top's, to leave
# Metal5 to the wires that cross them. The lane's drop stays far inside its
# share of the budget.
set sram_strap_layer    Metal5
set sram_strap_width    2.0
set sram_strap_pitch    53.76
set sram_strap_offset   6.72

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density       uniform
set place_overflow      0.10
set sram_clock_advance  0.3
set density_bin         {60.48 37.8}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Chains of the lane's own flops, stitched after global placement
set scan_chains         4
set scan_input          scan_in
set scan_output         scan_out
set scan_output_buffer  sg13g2_buf_2

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Clusters for metal-only changes, inserted after the chains are stitched.
# 20 clusters of 11 cells make 0.7 % of the lane's cells, not 1 %, because
# the datapath band, which holds most of the room allowed to them, is the
# lane's densest band with the port band (86 % at global placement before
# them, 87 % with them).
# The flop's reset is tied high and its clock and data low.
set spare_clusters      20
set spare_prefix        spare
set spare_mix {
  sg13g2_nand2_1
  sg13g2_nor2_1
  sg13g2_a21o_1
  sg13g2_inv_1
  sg13g2_buf_1
  sg13g2_mux2_1
  sg13g2_xor2_1
  sg13g2_dfrbp_1
}
set spare_high_pins     {RESET_B}
set spare_tie_fanout    8
set spare_cluster_span  40.0
# The channel between u_wm2 and u_wm3 takes clusters only this far above
# its mouth, where the datapath's wires crowd in (run 12 and 15 records).
set spare_mouth_depth   40.0

# The datapath and power bands between their halos, and the channel between
# u_wm2 and u_wm3. The port band and the channel between u_wm0 and u_wm1
# take none.
proc spare_regions {} {
  lassign [die_size] width height
  lassign [macro_box u_acc] acc_x1 acc_y1 acc_x2 acc_y2
  lassign [macro_box u_wm0] wm0_x1 wm0_y1 wm0_x2 wm0_y2
  lassign [macro_box u_wm2] wm2_x1 wm2_y1 wm2_x2 wm2_y2
  lassign [macro_box u_wm3] wm3_x1 wm3_y1 wm3_x2 wm3_y2
  return [list \
    [list datapath   0 [expr {$wm0_y2 + $::sram_pin_halo}] $width [expr {$wm2_y1 - $::sram_pin_halo}]] \
    [list power_unit 0 [expr {$acc_y2 + $::sram_pin_halo}] $acc_x2 [expr {$wm0_y1 - $::sram_side_halo}]] \
    [list channel [expr {$wm2_x2 + $::sram_row_gap}] [expr {$wm2_y1 + $::spare_mouth_depth}] \
                  [expr {$wm3_x1 - $::sram_row_gap}] $height]]
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree's leaves too. Each SRAM is hung
# on the tap of the built tree that clocks it nearest the middle of the
# window ahead of its read-data registers, of the best few tried. Hold is
# repaired at both corners, with 0.1 ns in hand for the SRAM inputs, which
# missed by up to a third of a nanosecond on extracted wires. Setup keeps
# 0.03 ns in hand, a little over the flow's disagreement with the sign-off.
set timing_corners      {slow fast}
set cluster_size        8
set cluster_diameter    60.0
set clock_max_fanout    8
# The strongest buffer at the root shortens the lane's tree, which leaves
# the top room to hang each lane at the offset that the specification's
# clock window asks for (section 10.8). From the pin, the lane's registers
# were too late for any tap of the top's tree once the top's own tree came
# out 0.16 ns shorter.
set clock_root_buffer   sg13g2_buf_16
set sram_clock_window   {0.3 0.5}
set sram_tap_trials     12
set sram_clock_buffers  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set sram_clock_inverters {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
set setup_margin        0.03
set hold_margin         0.1
set hold_pad_cell       sg13g2_dlygate4sd3_1
set hold_pad_delay      0.5
set slew_limit          1.0
set slew_buffer_cell    sg13g2_buf_4

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Global routing holds back this share of each layer. Holding back more of
# Metal2 and Metal3 sent the wires that cross the memories up to Metal5 and
# TopMetal1, where they shorted at the memories' pin edge.
# TopMetal1 keeps its full capacity. It is the only vertical layer over the
# memories, and a 7.2 um gcell holds two of its 3.28 um tracks, so any share
# held back rounds down to one track and halves it there.
set layer_adjustments {
  Metal2    0.3
  Metal3    0.3
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.0
}

# Repair on global routes lets setup miss by up to 0.3 ns and leaves that
# to the ECO on extracted wires, which costs fewer cells. With a margin of
# 0.03 ns there, the lane ended with 30,456 cells instead of 30,175, and the
# top with 37,959 instead of 37,620.
set route_setup_margin  -0.3

# Incremental sessions at most for the edges that repair leaves crowded
set overflow_rounds     4
# Options of the router's own for each global route, which its hook sets
set global_route_args   {}
# The timing ECO on the routed layout aims at 0.03 ns of setup and 0.05 ns
# of hold on extracted wires, which read within 0.02 ns of the sign-off's.
set eco_setup_margin    0.03
set eco_hold_margin     0.05
# Each driver's load and slew stay under 90 % of their limits at the slow
# corner after the ECO. The flow's extraction reads single nets down to
# 0.95 of the sign-off's, and fill and antenna diodes come later.
set load_share          0.9
set corner_rounds       2
set antenna_diode       sg13g2_antennanp
set antenna_margin      10
set antenna_eco_margin  15
set route_iterations    64
set eco_rounds          2

# Fill cells only, since the decap cells break rule M1.b
set filler_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# -----------------------------------------------------------------------------
# Bands
# -----------------------------------------------------------------------------

# Bands of the lane, derived from where the memories stand
proc lane_bands {} {
  lassign [die_size] width height
  lassign [macro_box u_acc] acc_x1 acc_y1 acc_x2 acc_y2
  lassign [macro_box u_wm0] wm0_x1 wm0_y1 wm0_x2 wm0_y2
  lassign [macro_box u_wm2] wm2_x1 wm2_y1 wm2_x2 wm2_y2
  return [list \
    [list upper_srams 0 $wm2_y1 $width $height] \
    [list datapath    0 $wm0_y2 $width $wm2_y1] \
    [list lower_srams 0 $wm0_y1 $width $wm0_y2] \
    [list power_unit  0 $acc_y2 $acc_x2 $wm0_y1] \
    [list accumulator 0 0 $acc_x2 $acc_y2] \
    [list port_logic  $acc_x2 0 $width $wm0_y1]]
}
