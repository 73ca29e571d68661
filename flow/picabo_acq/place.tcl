# =============================================================================
# place.tcl
# Top level global and detailed placement
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

open_stage 2_pdn slow
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook place

# The clock tree is to reach the SRAMs this much ahead of the registers, so
# that read data (up to 6.9 ns at the slow corner) meets the next edge.
# Placement times the ideal clock with that offset.
set_clock_latency -$sram_clock_advance [sram_clock_pins]

# -----------------------------------------------------------------------------
# Crossbar registers
# -----------------------------------------------------------------------------

# Each lane's return registers (rd_data, rd_data_valid) are held to a box in
# the hub beside the lane's rd_data pins, and the grant pipeline that selects
# their banks to a box in the middle of the hub. Left free, the grant pipeline
# followed the arbiter to the east end and drew the return multiplexers of
# all four lanes after it, so that every return word crossed the right
# corridor. The boxes bind global placement only, because the placer keeps
# every other cell out of them.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [lsearch -index 0 -inline [spine_bands] hub] band hub_x1 hub_y1 hub_x2 hub_y2

set boxes {}
lassign $return_box_size box_width box_depth
foreach lane {0 1 2 3} {
  set lane_inst [find_macro u_lane$lane]
  set pin_xs {}
  foreach iterm [$lane_inst getITerms] {
    if {[string match {rd_data\[*} [[$iterm getMTerm] getName]]} {
      lappend pin_xs [lindex [iterm_center $iterm] 0]
    }
  }
  set center [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2.0}]
  if {[dbu_to_um [[$lane_inst getBBox] yMin]] > $hub_y1} {
    set y1 [expr {$hub_y2 - $box_depth}]
  } else {
    set y1 $hub_y1
  }
  dict set boxes return_$lane [list [expr {$center - $box_width / 2.0}] $y1 \
    [expr {$center + $box_width / 2.0}] [expr {$y1 + $box_depth}]]
}
lassign $grant_box_size box_width box_height
set center_x [expr {($hub_x1 + $hub_x2) / 2.0}]
set center_y [expr {($hub_y1 + $hub_y2) / 2.0}]
dict set boxes grant [list [expr {$center_x - $box_width / 2.0}] [expr {$center_y - $box_height / 2.0}] \
  [expr {$center_x + $box_width / 2.0}] [expr {$center_y + $box_height / 2.0}]]

# -----------------------------------------------------------------------------
# Code generator
# -----------------------------------------------------------------------------

# Each gate takes the unit that most of its neighbours have, starting from the
# registers, whose names keep their module. Nets of more pins than
# unit_net_limit (clock, reset, scan enable) carry no unit.
set members {}
set cell_nets {}
set labels {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend cells [$inst getName]
    }
  }
  set count [llength $cells]
  if {$count < 2 || $count > $unit_net_limit} continue
  set weight [expr {1.0 / ($count - 1)}]
  set index [llength $members]
  lappend members $cells
  foreach cell $cells {
    dict lappend cell_nets $cell [list $index $weight]
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    dict set labels $name $unit
  }
}
set seeds $labels

for {set round 0} {$round < $unit_rounds} {incr round} {
  set tallies [lmap cells $members {
    set tally {}
    foreach cell $cells {
      if {[dict exists $labels $cell]} {
        dict incr tally [dict get $labels $cell]
      }
    }
    set tally
  }]
  set changes 0
  dict for {cell nets} $cell_nets {
    if {[dict exists $seeds $cell]} continue
    array unset score
    foreach pair $nets {
      lassign $pair index weight
      dict for {unit count} [lindex $tallies $index] {
        set score($unit) [expr {[info exists score($unit)] ? $score($unit) + $count * $weight : $count * $weight}]
      }
    }
    if {[array size score] == 0} continue
    set best [lindex [lsort -stride 2 -index 1 -real -decreasing [array get score]] 0]
    if {![dict exists $labels $cell] || [dict get $labels $cell] ne $best} {
      dict set labels $cell $best
      incr changes
    }
  }
  if {$changes == 0} break
}
puts "units: settled after $round rounds"

# The code generator and the command parser are held to the west end and to
# a strip on the west side of the hub, beside the lanes' code ports, around
# the grant box. Left free, the placer spread the code generator over the
# whole spine, and its nets were most of the traffic through both corridors.
# The left corridor is left out because the banks block Metal2 to Metal4, so
# nets from cells in it are held to the corridor's few tracks. Nets between
# the west end and the hub take the Metal5 over the banks instead.
lassign [lsearch -index 0 -inline [spine_bands] west] band west_x1 west_y1 west_x2 west_y2
lassign $return_box_size box_width box_depth
set strip_x2 [expr {$hub_x1 + $west_strip_width}]
set strip_y1 [expr {$hub_y1 + $box_depth}]
set strip_y2 [expr {$hub_y2 - $box_depth}]
lassign [dict get $boxes grant] grant_x1 grant_y1 grant_x2 grant_y2
set west_boxes [list \
  [list $west_x1 $west_y1 $west_x2 $west_y2] \
  [list $hub_x1 $strip_y1 $grant_x1 $strip_y2] \
  [list $grant_x1 $strip_y1 $strip_x2 $grant_y1] \
  [list $grant_x1 $grant_y2 $strip_x2 $strip_y2]]

set groups {}
dict for {name box} $boxes {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  dict set groups $name [odb::dbGroup_create $region $name]
}
set region [odb::dbRegion_create $block west_units]
foreach box $west_boxes {
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
}
dict set groups west_units [odb::dbGroup_create $region west_units]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_read_xbar\.rd_data\\?\[(\d+)\\?\]} $name -> bit]} {
    [dict get $groups return_[expr {$bit / 64}]] addInst $inst
  } elseif {[regexp {^u_read_xbar\.rd_data_valid\\?\[(\d+)\\?\]} $name -> lane]} {
    [dict get $groups return_$lane] addInst $inst
  } elseif {[regexp {^u_read_xbar\.(access|data)_(valid|lane)} $name]} {
    [dict get $groups grant] addInst $inst
  } elseif {[dict exists $labels $name] && [dict get $labels $name] in $west_units} {
    [dict get $groups west_units] addInst $inst
  }
}
dict for {name box} $boxes {
  puts [format "crossbar: %d registers held to %s at %.2f %.2f %.2f %.2f" \
    [llength [[dict get $groups $name] getInsts]] $name {*}$box]
}
puts [format "units: %d cells of %s held west of x = %.2f" \
  [llength [[dict get $groups west_units] getInsts]] [join $west_units { and }] [expr {$hub_x1 + $west_strip_width}]]

# -----------------------------------------------------------------------------
# Return multiplexers
# -----------------------------------------------------------------------------

set return_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} continue
  set name [$inst getName]
  if {[dict exists $labels $name] && [dict get $labels $name] eq "u_read_xbar"} {
    lappend return_gates $name
  }
}
set_placement_padding -instances [get_cells $return_gates] -left $return_padding -right $return_padding
puts "crossbar: [llength $return_gates] return gates padded by $return_padding sites a side"

# -----------------------------------------------------------------------------
# Corridor density
# -----------------------------------------------------------------------------

# Global placement fills each corridor and corridor_mouth_depth beyond its
# ends to corridor_density at most, and the limit is lifted before the cells
# are legalized. At some 60 % the corridors' own cells took the horizontal
# tracks that the nets between the hub and the end parts need, and two of
# four other placement seeds overflowed at the east corridor's mouth (run 22
# record).
set corridor_blockages {}
foreach band [spine_bands] {
  lassign $band name x1 y1 x2 y2
  if {$name ne "corridor"} continue
  lappend corridor_blockages [create_blockage -max_density $corridor_density \
    -region [list [expr {$x1 - $corridor_mouth_depth}] $y1 [expr {$x2 + $corridor_mouth_depth}] $y2]]
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# The placer judges routes on the global router's track shares
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -timing_driven -density $place_density -overflow $place_overflow

foreach blockage $corridor_blockages {
  odb::dbBlockage_destroy $blockage
}

# -----------------------------------------------------------------------------
# Bank output registers
# -----------------------------------------------------------------------------

# Each bank output register is moved beside its read data pin, just clear of
# the pin halo. Under the corridor's density cap the placer spread some of
# them up to a millimetre from the pins, on the path of least slack.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_read_xbar\.bank_data\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
  set bank [expr {$bit / 64}]
  set iterm [[find_macro u_bank$bank] findITerm "A_DOUT\[[expr {$bit % 64}]\]"]
  set pin_x [lindex [iterm_center $iterm] 0]
  lassign [macro_box u_bank$bank] bank_x1 bank_y1 bank_x2 bank_y2
  if {$bank_y1 > $hub_y1 + ($hub_y2 - $hub_y1) / 2.0} {
    set y [expr {floor(($bank_y1 - $sram_pin_halo) / $row_height - $bank_register_rows) * $row_height}]
  } else {
    set y [expr {(ceil(($bank_y2 + $sram_pin_halo) / $row_height) + $bank_register_rows - 1) * $row_height}]
  }
  set x [expr {floor(($pin_x - [dbu_to_um [[$inst getMaster] getWidth]] / 2.0) / $site_width) * $site_width}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr moved
}
puts "crossbar: $moved bank output registers moved beside their read data pins"

dict for {name group} $groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

stitch_scan_chains $scan_chains $scan_input $scan_output $scan_output_buffer

# Every switching port meets a buffer first
buffer_ports -inputs -outputs

# The buffers at the ports are kept from later repairs, which removed those
# of two lightly loaded sample inputs at the clock tree stage.
set port_buffers 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
    incr port_buffers
  }
}
puts "place: $port_buffers port buffers kept"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

insert_spares [spare_regions] $spare_clusters $spare_mix $spare_high_pins $spare_tie_fanout $spare_prefix \
  $site_width $row_height

set worst [report_density 3_1_global [spine_bands] {*}$density_bin]
puts [format "density: worst band %.1f%%, limit %.1f%%" [expr {100.0 * $worst}] [expr {100.0 * $density_limit}]]
save_stage 3_1_global

# -----------------------------------------------------------------------------
# Repair and detailed placement
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 3_place
report_stage_cells 3_place
report_density 3_place [spine_bands] {*}$density_bin
save_stage 3_place
