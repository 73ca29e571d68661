# =============================================================================
# setup.tcl
# Top level settings by stage of the flow
# =============================================================================

set design      picabo_acq
set flow_lib    [file join [file dirname [info script]] .. lib]
set block_views [list $::env(LANE_VIEWS)/search_lane]

foreach file {kit.tcl stage.tcl macros.tcl scan.tcl density.tcl clock.tcl eco.tcl spares.tcl} {
  source [file join $flow_lib $file]
}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# Lane origins and the die edge stay on the 3.36 x 3.78 um grid, so that the
# pins of mirrored lanes stay on the top's Metal2 and Metal4 tracks.
set grid_x              3.36
set grid_y              3.78
set site_width          0.48
set row_height          3.78
set edge_margin         {3.36 3.78}
set lane_channel        36.96
set spine_height        551.88
set lane_orientation {
  u_lane0 R0
  u_lane1 MY
  u_lane2 MX
  u_lane3 R180
}

# Banks in two rows with their pins on the corridor between them. The hub
# column between the left and right pairs spans both lane port windows.
set hub_width           480.0
# The bank edges that face the hub and the corridor stand on the global
# router's gcell grid (15 Metal2 pitches). An edge inside a gcell left the
# gcells beside each bank corner a sliver of their tracks, where the
# corridor's nets turn into the hub.
set gcell_size          7.2
set bank_orientation {
  u_bank0 R0
  u_bank1 R0
  u_bank2 MX
  u_bank3 MX
}
set sram_pin_halo       20.0
# Rows keep 2.88 um beside a bank and 1.92 um above and below it, since
# closer rows brought their N-wells within 1.8 um of the bank's own (NW.b1).
set sram_row_gap        2.88
set sram_side_halo      1.92

# A bank flush with the spine's edge met the lane's u_acc across it, and the
# two memories' N-wells came within 1.8 um at the bank's corners (NW.b1).
set bank_lane_gap       3.78
set row_min_width       10.0

# All ports on the west edge of the spine
set port_edge           left
set port_layers         {Metal3 Metal5}

set scan_enable         scan_en

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set min_routing_layer   Metal2
set max_routing_layer   TopMetal2

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

# TopMetal2 lines stay at most 5 um wide, so that the wide-line spacing rule
# (TM2.bR) never applies between them. The spine's TopMetal1 columns stop
# column_end_gap short of the lanes.
set rail_width          0.44
set vertical_layer      TopMetal1
set vertical_width      4.0
set vertical_pitch      53.76
set vertical_offset     6.72
set horizontal_layer    TopMetal2
set horizontal_width    4.0
set horizontal_pitch    30.24
set column_end_gap      3.15
# Rail stacks up to the TopMetal1 columns are two cuts wide, since ten cuts
# took most of a column gcell's Metal2 and Metal4 tracks
set rail_via_columns    2
# Each rail is fed at every fourth column of its net (215 um). At every
# second column, single horizontal edges on the columns still overflowed in
# the corridors, and the top's drop was 0.116 % of the 1.5 % budget.
set rail_stack_step     4
# Rails through the corridors at every eighth column, since with every fourth
# the stacks left the corridors' horizontal edges one track over at other
# placement seeds (run 22 record)
set corridor_stack_step 8
# Columns closer than two gcells to a bank's edge at a corridor's end carry
# no stacks
set hub_stack_clearance 14.4
set sram_strap_layer    Metal5
set sram_strap_width    2.0
set sram_strap_pitch    26.88
set sram_strap_offset   6.72

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set place_density       0.66
set place_overflow      0.05
set density_limit       0.75
set sram_clock_advance  0.3
set density_bin         {60.48 37.8}
# Boxes in the hub for the crossbar's registers, each filled to about half
# at global placement: 65 return registers beside a lane's rd_data pins,
# and the 24 registers of the grant pipeline in the middle
set return_box_size     {161.28 45.36}
set grant_box_size      {60.48 45.36}
# Bank output registers stand in the second row from the pin halo
set bank_register_rows  2
# Units held to the west end and a strip on the west side of the hub
set west_units          {u_code_gen u_cmd_parser}
set west_strip_width    252.0
set unit_net_limit      60
set unit_rounds         20
# Density cap of the corridors and ten gcells past their ends at global
# placement, in percent
set corridor_density    40
set corridor_mouth_depth 72.0
# The read crossbar's return multiplexers of all four lanes meet in the
# middle of the hub. One site of padding a side spreads their return bits
# over more gcell columns.
set return_padding      1

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Chains of the top's own flops. The lanes' chains pass straight from the
# top's ports through the lane ports.
set scan_chains         4
set scan_input          scan_in
set scan_output         scan_out
set scan_output_buffer  sg13g2_buf_2

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Clusters for metal-only changes, inserted after the chains are stitched.
# 35 clusters of 11 cells make 1 % of the top's cells. The flop's reset is
# tied high and its clock and data low.
set spare_clusters      35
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
# No cluster within ten gcells of a corridor's end, where the corridor's
# nets turn into the hub or the end parts (run 07 and 17 records), nor in
# the strips of hub_stack_clearance beside the banks' hub-side edges. The hub
# between the corridors takes none either: with clusters there, one of four
# other placement seeds left a vertical edge in it one track over.
set spare_mouth_depth   72.0

# The spine outside the banks, their pin halos, the corridor mouths, the
# hub-side strips and the hub between the corridors: the end parts, both
# corridors, and the hub above and below the corridors
proc spare_regions {} {
  lassign [die_size] width height
  set spine_y1 [lindex [macro_box u_lane2] 3]
  set spine_y2 [lindex [macro_box u_lane0] 1]
  lassign [macro_box u_bank0] bank0_x1 bank0_y1 bank0_x2 bank0_y2
  lassign [macro_box u_bank1] bank1_x1 bank1_y1 bank1_x2 bank1_y2
  lassign [macro_box u_bank2] bank2_x1 bank2_y1 bank2_x2 bank2_y2
  set corridor_y1 [expr {$bank2_y2 + $::sram_pin_halo}]
  set corridor_y2 [expr {$bank0_y1 - $::sram_pin_halo}]
  set mouth $::spare_mouth_depth
  set strip $::hub_stack_clearance
  return [list \
    [list west          0 $spine_y1 [expr {$bank0_x1 - $mouth}] $spine_y2] \
    [list corridor_west [expr {$bank0_x1 + $mouth}] $corridor_y1 [expr {$bank0_x2 - $mouth}] $corridor_y2] \
    [list hub_north     [expr {$bank0_x2 + $strip}] $bank0_y1 [expr {$bank1_x1 - $strip}] $spine_y2] \
    [list hub_south     [expr {$bank0_x2 + $strip}] $spine_y1 [expr {$bank1_x1 - $strip}] $bank2_y2] \
    [list corridor_east [expr {$bank1_x1 + $mouth}] $corridor_y1 [expr {$bank1_x2 - $mouth}] $corridor_y2] \
    [list east          [expr {$bank1_x2 + $mouth}] $spine_y1 $width $spine_y2]]
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The kit's fanout limit of 8 binds the tree's leaves too. Each SRAM is hung
# on the tap of the built tree that clocks it nearest the middle of the
# window ahead of its read-data registers, of the best few tried. Hold is
# repaired at both corners, with 0.1 ns in hand for the SRAM inputs.
set timing_corners      {slow fast}
set cluster_size        8
set cluster_diameter    60.0
set clock_max_fanout    8
set sram_clock_window   {0.3 0.5}
set sram_tap_trials     12
set sram_clock_buffers  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set sram_clock_inverters {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}

# Each lane's clock pin is hung on the built tree like an SRAM, at the tap
# that puts the lane's registers (its pin plus its own mean clock latency)
# nearest the wanted offset from the top's registers. Where no tap is early
# enough, the tree behind the clock port is delayed one buffer at a time.
# The flat timing read the lanes 0.04 to 0.12 ns later against the top than
# this estimate on placed wires at the slow corner and about 0.11 ns later at
# the fast corner, where the window is narrowest. The offsets are set 0.085
# ns earlier than release 1.1's. Lanes that landed 0.05 ns earlier than
# run 21's took the top's side of their scan_out past its budget in the flat
# timing (run 22 record). The window of the specification (section 10.8)
# allows 40 ps later and 240 ps earlier at the slow corner.
set lane_clock_offsets {
  u_lane0 -0.461
  u_lane1 -0.462
  u_lane2 -0.481
  u_lane3 -0.481
}
set lane_tap_trials     12
set lane_clock_buffers  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set lane_clock_inverters {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
set lane_clock_tolerance 0.03
set clock_root_delay_cell sg13g2_buf_8
set clock_root_delays   12
# Repair aims 0.1 ns past zero at every stage. The top's output ports and
# the lanes' ports are read flat against the mean of every register, lanes
# included, and with 0.03 ns the flat timing of the gated top missed by
# 0.05 ns on res_tdata.
set setup_margin        0.1
set hold_margin         0.1
set hold_pad_cell       sg13g2_dlygate4sd3_1
set hold_pad_delay      0.5
set slew_limit          1.0
set slew_buffer_cell    sg13g2_buf_4

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Global routing holds back this share of each layer, rounded down to whole
# tracks of a 7.2 um gcell. The banks block Metal2 to Metal4, so the corridors
# carry all the spine's Metal3 and meet the banks' Metal2 pins, about three
# to a gcell. Shares of 0.65 and 0.5 left five Metal2 and eight Metal3
# tracks a gcell there, and global routing overflowed along the corridors.
# Metal3 then keeps 13 of its 17 tracks a gcell: at 0.3 single edges in the
# corridors stayed one track over after repair, and at 0.25 a single Metal3
# edge at a corridor's mouth into the hub. TopMetal1 keeps its full capacity,
# because a gcell holds only two of its tracks and any share rounds one of
# them away. TopMetal2 holds back half, since global routing puts almost no
# signal wire on it (0.44 % of its capacity, run 17 record), so that its
# counted capacity only hid the crowding of the layers below.
set layer_adjustments {
  Metal2    0.3
  Metal3    0.2
  Metal4    0.15
  Metal5    0.15
  TopMetal1 0.0
  TopMetal2 0.5
}

# Repair on global routes aims at the same margin as before the tree. Left
# to miss by up to 0.3 ns there, the chip's scan inputs to the lanes, long
# wires across the die, ended 0.17 ns short after the ECO, which sizes more
# than it buffers.
set route_setup_margin  0.1

# Incremental sessions at most for the edges that repair leaves crowded
set overflow_rounds     4
# Options of the router's own for each global route, which its hook sets
set global_route_args   {}
# The timing ECO on the routed layout aims at 0.1 ns of setup and 0.05 ns
# of hold on extracted wires.
set eco_setup_margin    0.1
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

# Cells sized after the routed repair, each given with its new cell, as
# names of this netlist and layout. The stage stops on a name that the
# layout lacks. The layout of the present netlist needs none; the list that
# the layout of commit 89c9bbe took is kept, outside the build, in
# flow/picabo_acq/eco_sizes_89c9bbe.tcl.
set eco_sizes {}

# Input pins that get an antenna diode beside them after the routed repair,
# as names of this netlist and layout. The stage stops on a name that the
# layout lacks. The strict antenna deck, which counts a diode only below the
# layer that it checks, read load_slew7672/A at 189.6 of 200 on TopMetal1
# without it, over the target of 180 (run 29 record, section 4).
set eco_diodes {load_slew7672/A}

# Fill cells only, since the decap cells break rule M1.b
set filler_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# -----------------------------------------------------------------------------
# Bands
# -----------------------------------------------------------------------------

# Parts of the spine, derived from where the banks stand
proc spine_bands {} {
  lassign [die_size] width height
  lassign [macro_box u_bank0] bank0_x1 bank0_y1 bank0_x2 bank0_y2
  lassign [macro_box u_bank1] bank1_x1 bank1_y1 bank1_x2 bank1_y2
  lassign [macro_box u_bank2] bank2_x1 bank2_y1 bank2_x2 bank2_y2
  return [list \
    [list west     0         $bank2_y1 $bank0_x1 $bank0_y2] \
    [list corridor $bank0_x1 $bank2_y2 $bank0_x2 $bank0_y1] \
    [list hub      $bank0_x2 $bank2_y1 $bank1_x1 $bank0_y2] \
    [list corridor $bank1_x1 $bank2_y2 $bank1_x2 $bank0_y1] \
    [list east     $bank1_x2 $bank2_y1 $width    $bank0_y2]]
}
