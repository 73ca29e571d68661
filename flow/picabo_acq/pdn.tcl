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
add_pdn_connect -grid top -layers [list Metal1 $vertical_layer] -max_columns $rail_via_columns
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

# -----------------------------------------------------------------------------
# Rail via stacks
# -----------------------------------------------------------------------------

# Each rail of a net keeps the stacks of one column in rail_stack_step of
# that net, the next rail those of the next column, so that every rail is
# fed at every rail_stack_step-th column. A stack at every rail cut the
# global router's tracks in every gcell of a column, and the nets through a
# corridor cross all of its columns. A rail piece whose columns would all
# lose their stacks keeps the one nearest its middle.
set stacks {}
set rails {}
set segments {}
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "Metal1"} {
          dict lappend rails $net $x $y
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal1"} {
        dict lappend segments $net,$y [$box xMin] [$box xMax]
        continue
      } elseif {[[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} {
        continue
      }
      dict lappend stacks [list $net $x $y] $box
    }
  }
}

proc rail_piece {segments net x y} {
  foreach {x1 x2} [dict get $segments $net,$y] {
    if {$x >= $x1 && $x <= $x2} {
      return [list $net $y $x1]
    }
  }
  return {}
}

# No stacks on the columns beside the banks' edges that face the hub, where
# the corridors' nets turn up into the hub and a stack took the gcells'
# last Metal4 tracks, nor beside the edges at the corridors' outer ends,
# where a stack on the east column took horizontal tracks of the mouth.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bank_end_edges [list [lindex [macro_box u_bank0] 2] [lindex [macro_box u_bank2] 2] \
                         [lindex [macro_box u_bank1] 0] [lindex [macro_box u_bank3] 0] \
                         [lindex [macro_box u_bank0] 0] [lindex [macro_box u_bank2] 0] \
                         [lindex [macro_box u_bank1] 2] [lindex [macro_box u_bank3] 2]]
proc beside_bank_end {x} {
  foreach edge $::bank_end_edges {
    if {abs($x - $edge * $::dbu) < $::hub_stack_clearance * $::dbu} {
      return 1
    }
  }
  return 0
}

# Rails through the corridors are fed at every corridor_stack_step-th column
# there, since each stack also takes horizontal tracks from the nets that
# run the corridor's length.
lassign [macro_box u_bank0] bank0_x1 corridor_y2 bank0_x2
lassign [macro_box u_bank1] bank1_x1 bank1_y1 bank1_x2
set corridor_y1 [lindex [macro_box u_bank2] 3]
proc in_corridor {x y} {
  set x [expr {$x / double($::dbu)}]
  set y [expr {$y / double($::dbu)}]
  if {$y <= $::corridor_y1 || $y >= $::corridor_y2} {
    return 0
  }
  return [expr {($x > $::bank0_x1 && $x < $::bank0_x2) || ($x > $::bank1_x1 && $x < $::bank1_x2)}]
}

set removed 0
dict for {net points} $rails {
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]

  set pieces {}
  foreach {x y} $points {
    set step [expr {[in_corridor $x $y] ? $corridor_stack_step : $rail_stack_step}]
    set phase [expr {([lsearch -exact -sorted -integer $xs $x] - [lsearch -exact -sorted -integer $ys $y]) % $step}]
    dict lappend pieces [rail_piece $segments $net $x $y] [list $x $y $phase]
  }
  dict for {piece members} $pieces {
    set free {}
    foreach member $members {
      if {![beside_bank_end [lindex $member 0]]} {
        lappend free $member
      }
    }
    set kept [lsearch -all -inline -index 2 -integer $free 0]
    if {[llength $kept] == 0} {
      if {[llength $free] == 0} {
        set free $members
      }
      set kept [list [lindex [lsort -index 0 -integer $free] [expr {[llength $free] / 2}]]]
    }
    foreach member $members {
      if {$member in $kept} continue
      lassign $member x y
      foreach box [dict get $stacks [list $net $x $y]] {
        odb::dbSBox_destroy $box
      }
      incr removed
    }
  }
}
puts "pdn: $removed rail via stacks removed"

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
