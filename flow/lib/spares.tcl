# =============================================================================
# spares.tcl
# Spare cell clusters for metal-only changes
# =============================================================================

# -----------------------------------------------------------------------------
# Cluster centres
# -----------------------------------------------------------------------------

# Clusters of each region in proportion to its area, the largest remainders
# rounded up. Regions are {name x1 y1 x2 y2} in microns.
proc spare_shares {regions count} {
  set total 0.0
  foreach region $regions {
    lassign $region name x1 y1 x2 y2
    set total [expr {$total + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set shares {}
  set remainders {}
  set given 0
  foreach region $regions {
    lassign $region name x1 y1 x2 y2
    set exact [expr {$count * ($x2 - $x1) * ($y2 - $y1) / $total}]
    lappend shares [expr {int(floor($exact))}]
    lappend remainders [list [llength $remainders] [expr {$exact - floor($exact)}]]
    incr given [expr {int(floor($exact))}]
  }
  foreach item [lsort -real -decreasing -index 1 $remainders] {
    if {$given >= $count} {
      break
    }
    set index [lindex $item 0]
    lset shares $index [expr {[lindex $shares $index] + 1}]
    incr given
  }
  return $shares
}

# Centres of count clusters in one region: rows as near square cells as the
# count allows, each row's clusters in the middle of equal parts of its width
proc spare_centres {region count} {
  lassign $region name x1 y1 x2 y2
  if {$count == 0} {
    return {}
  }
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  set rows [expr {max(1, min($count, round(sqrt(double($count) * $height / $width))))}]
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    set in_row [expr {($row + 1) * $count / $rows - $row * $count / $rows}]
    set y [expr {$y1 + ($row + 0.5) * $height / $rows}]
    for {set column 0} {$column < $in_row} {incr column} {
      lappend centres [list [expr {$x1 + ($column + 0.5) * $width / $in_row}] $y]
    }
  }
  return $centres
}

# -----------------------------------------------------------------------------
# One cluster
# -----------------------------------------------------------------------------

proc input_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# The cells of one cluster in two rows about its centre, on the site grid.
# Detailed placement then legalizes them with the rest.
proc place_cluster {insts x y site_width row_height} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [dbu_to_um [[$inst getMaster] getWidth]]}]
  }
  set rows [list {} {}]
  set used 0.0
  foreach inst $insts {
    set row [expr {$used < $total / 2.0 ? 0 : 1}]
    lset rows $row [concat [lindex $rows $row] [list $inst]]
    set used [expr {$used + [dbu_to_um [[$inst getMaster] getWidth]]}]
  }
  set base_y [expr {floor($y / $row_height) * $row_height}]
  foreach row {0 1} {
    set width 0.0
    foreach inst [lindex $rows $row] {
      set width [expr {$width + [dbu_to_um [[$inst getMaster] getWidth]]}]
    }
    set cell_x [expr {floor(($x - $width / 2.0) / $site_width) * $site_width}]
    set cell_y [expr {$base_y + ($row - 1) * $row_height}]
    foreach inst [lindex $rows $row] {
      $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
      $inst setPlacementStatus PLACED
      set cell_x [expr {$cell_x + [dbu_to_um [[$inst getMaster] getWidth]]}]
    }
  }
}

# A cluster holds one cell of each master of the mix with its outputs open,
# and the tie cells that hold its inputs: pins named in high_pins on tiehi
# cells, the rest on tielo cells, no tie driving more than tie_fanout pins.
# Every cell and net is kept from the repairs.
proc insert_cluster {name mix high_pins tie_fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set gates {}
  set low {}
  set high {}
  foreach master_name $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set kind [regsub {^sg13g2_} $master_name {}]
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    lappend gates $inst
    foreach pin [input_pins $master] {
      if {$pin in $high_pins} {
        lappend high [$inst findITerm $pin]
      } else {
        lappend low [$inst findITerm $pin]
      }
    }
  }

  set ties {}
  foreach {level pins tie_master output} [list low $low sg13g2_tielo L_LO high $high sg13g2_tiehi L_HI] {
    for {set first 0; set index 0} {$first < [llength $pins]} {incr first $tie_fanout; incr index} {
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${name}_tie${level}_$index]
      set net [odb::dbNet_create $block ${name}_$level$index]
      [$tie findITerm $output] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend ties $tie
    }
  }

  set insts [concat $ties $gates]
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  return $insts
}

# -----------------------------------------------------------------------------
# Clusters of a level
# -----------------------------------------------------------------------------

# Inserted after the scan chains are stitched, so that the spare flops stay
# plain and on no chain. Their clock pins hang on tie cells, so the clock
# tree never sees them.
proc insert_spares {regions count mix high_pins tie_fanout prefix site_width row_height} {
  set shares [spare_shares $regions $count]
  set index 0
  set cells 0
  foreach region $regions share $shares {
    foreach centre [spare_centres $region $share] {
      lassign $centre x y
      set name [format "%s_%02d" $prefix $index]
      set insts [insert_cluster $name $mix $high_pins $tie_fanout]
      place_cluster $insts $x $y $site_width $row_height
      incr cells [llength $insts]
      puts [format "spares: %s at %.2f %.2f in %s, %d cells" $name $x $y [lindex $region 0] [llength $insts]]
      incr index
    }
  }
  global_connect
  puts "spares: $index clusters, $cells cells"
  return $cells
}
