# =============================================================================
# scan.tcl
# Scan flop swap on the database
# =============================================================================

# The scan twin of sg13g2_dfrbp_1 is sg13g2_sdfrbp_1, and so on. Its extra
# pins are SCD and SCE. The swap keeps name, place and nets of each flop,
# joins SCE to the scan enable and holds SCD on the flop's own Q, so that
# the netlist keeps its function until the chains are stitched.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set enable_net [$block findNet $scan_enable]
  if {$enable_net == "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    [$block findBTerm $scan_enable] connect $enable_net
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {^sg13g2_df} $name]} {
      continue
    }
    set twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
    if {$twin == "NULL"} {
      continue
    }

    # Connections of the plain flop
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    if {![dict exists $nets Q]} {
      set q_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
      dict set nets Q $q_net
    }
    dict set nets SCE $enable_net
    dict set nets SCD [dict get $nets Q]

    # New instance of the twin
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    incr swapped
  }

  puts "scan: $swapped flops swapped for their scan twins"
  return $swapped
}

# Standard-cell area in um2 with every flop counted at its scan twin's area
proc scan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[regexp {^sg13g2_df} $name]} {
      set twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
      if {$twin != "NULL"} {
        set master $twin
      }
    }
    set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  }
  return $area
}

# -----------------------------------------------------------------------------
# Chain stitching
# -----------------------------------------------------------------------------

proc is_scan_flop {inst} {
  return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A synchronizer's first stage samples a constant: its D is driven by a tie cell.
proc is_synchronizer_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net == "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc inst_center {inst} {
  lassign [box_in_um [$inst getBBox]] x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}

# Serpentine order over horizontal bands. A band height of sqrt(3 A / N)
# gives the shortest mean hop for N flops spread over an area A.
proc serpentine_order {flops} {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, ($x_max - $x_min) * ($y_max - $y_min))}]
  set band_height [expr {sqrt(3.0 * $area / [llength $flops])}]

  set keyed {}
  foreach inst $flops x $xs y $ys {
    set band [expr {int(($y - $y_min) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  # lsort is stable, so the second sort keeps the order along each band
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

proc bterm_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc has_loads {net} {
  if {$net == "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

# Removes the cells that tied an output port low, once nothing reads them.
proc remove_dead_drivers {insts} {
  while {[llength $insts] > 0} {
    set next {}
    foreach inst $insts {
      if {[has_loads [output_net $inst]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        $iterm disconnect
        if {[$iterm isInputSignal]} {
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
              lappend next [$driver getInst]
            }
          }
        } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      puts "scan: removed [$inst getName] ([[$inst getMaster] getName])"
      odb::dbInst_destroy $inst
    }
    set insts [lsort -unique $next]
  }
}

# Stitches every scan flop into one of the chains scan_in[k] -> scan_out[k],
# in serpentine order and cut into runs of equal length.
proc stitch_scan_chains {chain_count scan_in scan_out output_buffer} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  set ordered [serpentine_order $flops]
  set total [llength $ordered]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members [lrange $ordered $first $last]

    # A chain must not end on a synchronizer's first stage
    if {[is_synchronizer_first_stage [lindex $members end]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }

    set previous [bterm_net $block "$scan_in\[$chain\]"]
    foreach inst $members {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # Scan output buffer beside the last flop, in place of the tie
    set out_net [bterm_net $block "$scan_out\[$chain\]"]
    set old_drivers {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        lappend old_drivers [$iterm getInst]
      }
    }
    remove_dead_drivers $old_drivers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $output_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set location [[lindex $members end] getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED

    puts [format "scan: chain %d, %d flops, %s -> %s" $chain [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
  global_connect
}
