# =============================================================================
# density.tcl
# Local density of placed cells by band and bin
# =============================================================================

proc overlap_area {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

# Boxes that hold no standard cells: macros and hard blockages
proc blocked_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [box_in_um [$inst getBBox]]
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      lappend boxes [box_in_um [$blockage getBBox]]
    }
  }
  return $boxes
}

# Standard cells as {x y area}, each counted at its centre
proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
      continue
    }
    lassign [box_in_um [$inst getBBox]] x1 y1 x2 y2
    lappend cells [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] \
                        [expr {($x2 - $x1) * ($y2 - $y1)}]]
  }
  return $cells
}

proc free_area {box blocked} {
  lassign $box x1 y1 x2 y2
  set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
  foreach other $blocked {
    set area [expr {$area - [overlap_area $box $other]}]
  }
  return [expr {max($area, 0.0)}]
}

# -----------------------------------------------------------------------------
# Band and bin report
# -----------------------------------------------------------------------------

# Bands are {name x1 y1 x2 y2} in microns. Returns the largest band density.
proc report_density {name bands bin_width bin_height} {
  set blocked [blocked_boxes]
  set cells [placed_cells]
  set out [open $::reports_dir/$name.density.rpt w]

  puts $out "Band density (cell area over free area)"
  puts $out [format "%-12s %9s %9s %9s %9s %11s %11s %7s" band x1 y1 x2 y2 free_um2 cells_um2 density]
  set worst 0.0
  foreach band $bands {
    lassign $band band_name x1 y1 x2 y2
    set free [free_area [list $x1 $y1 $x2 $y2] $blocked]
    set used 0.0
    foreach cell $cells {
      lassign $cell x y area
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set used [expr {$used + $area}]
      }
    }
    set density [expr {$free > 0 ? $used / $free : 0.0}]
    set worst [expr {max($worst, $density)}]
    set line [format "%-12s %9.2f %9.2f %9.2f %9.2f %11.0f %11.0f %6.1f%%" \
      $band_name $x1 $y1 $x2 $y2 $free $used [expr {100.0 * $density}]]
    puts $out $line
    puts "density: $line"
  }

  # Bin map, top row first
  lassign [die_size] die_width die_height
  set columns [expr {int(ceil($die_width / $bin_width))}]
  set rows [expr {int(ceil($die_height / $bin_height))}]
  array set bin_used {}
  foreach cell $cells {
    lassign $cell x y area
    set key [expr {int($x / $bin_width)}],[expr {int($y / $bin_height)}]
    if {![info exists bin_used($key)]} {
      set bin_used($key) 0.0
    }
    set bin_used($key) [expr {$bin_used($key) + $area}]
  }
  puts $out ""
  puts $out [format "Bin map, %.2f x %.2f um bins, percent of free area (-- fully blocked)" $bin_width $bin_height]
  for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line [format "%8.1f " [expr {$row * $bin_height}]]
    for {set column 0} {$column < $columns} {incr column} {
      set box [list [expr {$column * $bin_width}] [expr {$row * $bin_height}] \
                    [expr {min(($column + 1) * $bin_width, $die_width)}] \
                    [expr {min(($row + 1) * $bin_height, $die_height)}]]
      set free [free_area $box $blocked]
      if {$free < 0.05 * $bin_width * $bin_height} {
        append line "  --"
        continue
      }
      set area [expr {[info exists bin_used($column,$row)] ? $bin_used($column,$row) : 0.0}]
      append line [format " %3.0f" [expr {min(999.0, 100.0 * $area / $free)}]]
    }
    puts $out $line
  }
  close $out
  return $worst
}
