# =============================================================================
# eco.tcl
# Timing ECO on the routed top, then fill
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
open_stage 5_5_route {*}$timing_corners
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# -----------------------------------------------------------------------------
# Repair on extracted wires
# -----------------------------------------------------------------------------

# The repair on extracted wires is the router's own command, so it stands in
# the stage's hook. It sizes and buffers against the extraction, routes the
# changes and undoes a round that made timing worse. It extracts with the
# slow corner's capacitance, so that setup and loads are judged as the
# sign-off's maximum RC corner judges them.
set eco_rules [scale_rules $rcx_rules $results_dir/rcx_slow.rules [rc_factor slow]]
run_hook eco

# Cells that the repair left short on a path it did not reach, each given
# its new cell; the placement is legalized and the touched nets routed
# again. A name that the layout lacks stops the stage.
if {[llength $eco_sizes] > 0} {
  global_route -start_incremental
  foreach {name master} $eco_sizes {
    set inst [get_cells -quiet $name]
    if {[llength $inst] != 1} {
      error "eco: no instance $name in the layout"
    }
    replace_cell $inst $master
    puts "eco: $name sized to $master"
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  reroute_violations $reports_dir/5_6_size $eco_rounds $min_routing_layer $max_routing_layer
}

# The repair judges hold at the fast corner on the slow corner's wires too,
# and takes each load up to its limit. Loads are then held a share under
# their limits, and hold is met, on each corner's own capacitance.
repair_corner_limits $results_dir/5_6_eco.spef $timing_corners $load_share $eco_hold_margin \
  $hold_pad_cell $hold_pad_delay $corner_rounds $min_routing_layer $max_routing_layer

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# Each listed input pin gets a diode beside it, joined to its net in the
# lower metals; the net is routed again. A name that the layout lacks stops
# the stage.
if {[llength $eco_diodes] > 0} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  global_route -start_incremental
  foreach name $eco_diodes {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      error "eco: no input pin $name in the layout"
    }
    set net [$iterm getNet]
    set diode [odb::dbInst_create $block $diode_master "eco_antenna_[string map {/ _} $name]"]
    [$diode findITerm A] connect $net
    place_beside $diode {*}[iterm_center $iterm]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: diode beside $name on net [$net getName]"
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
  reroute_violations $reports_dir/5_7_diode $eco_rounds $min_routing_layer $max_routing_layer
}

# Every gate is held a share under the kit's antenna ratios on the final
# wires. Earlier repairs keep that share only up to detailed routing, and the
# layout's worst gate then came within 1 % of the ratio on a deck that
# counts a diode only below the layer that it checks.
repair_antennas $antenna_diode -ratio_margin $antenna_eco_margin
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
reroute_violations $reports_dir/5_8_eco $eco_rounds $min_routing_layer $max_routing_layer
check_antennas -report_file $reports_dir/5_6_eco.antenna.rpt

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement $filler_cells
global_connect
check_placement -verbose

# The count after fill is the layout's own
detailed_route -check_only -output_drc $reports_dir/route_final.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
puts "route: [violation_count $reports_dir/route_final.rpt] violations left"
save_stage 6_final
write_verilog $results_dir/6_final.v
