# =============================================================================
# macros.tcl
# Macro queries and keep-outs
# =============================================================================

# A macro is found by the instance name of its wrapper at any depth
# (u_wm0 finds u_fft_engine.u_wm0.u_sram) or by its own name.
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}(\[./\]|\$)" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro under $wrapper"
}

proc dbu_to_um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc box_in_um {box} {
  return [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}

proc macro_box {wrapper} {
  return [box_in_um [[find_macro $wrapper] getBBox]]
}

proc macro_size {wrapper} {
  set master [[find_macro $wrapper] getMaster]
  return [list [dbu_to_um [$master getWidth]] [dbu_to_um [$master getHeight]]]
}

proc die_size {} {
  set die [[ord::get_db_block] getDieArea]
  return [list [dbu_to_um [$die xMax]] [dbu_to_um [$die yMax]]]
}

proc on_grid {value pitch} {
  return [expr {round(floor($value / $pitch + 1e-6)) * $pitch}]
}

proc place_fixed {wrapper location orientation} {
  place_macro -macro_name [[find_macro $wrapper] getName] -location $location \
    -orientation $orientation -exact
  [find_macro $wrapper] setPlacementStatus FIRM
}

# The SRAM pins lie along the bottom edge of the master, so they face down
# in R0 and MY and up in MX and R180.
proc keep_out_pin_edge {wrapper orientation depth} {
  lassign [macro_box $wrapper] x1 y1 x2 y2
  if {$orientation in {MX R180}} {
    create_blockage -region [list $x1 $y2 $x2 [expr {$y2 + $depth}]]
  } else {
    create_blockage -region [list $x1 [expr {$y1 - $depth}] $x2 $y1]
  }
}

# Supply shapes that touch the die edge below the pin layer become pins as
# well. Only the pin layer's shapes stay pins, so that the level above joins
# the grid there alone.
proc keep_supply_pins_on {layer} {
  set removed 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] != $layer} {
          odb::dbBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "pdn: $removed supply pin shapes off $layer removed"
}

# Clock pins of the SRAMs (A_CLK, B_CLK), found by query
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match RM_IHPSG13_* [$master getName]]} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[regexp {^[AB]_CLK$} [$mterm getName]]} {
        lappend pins [get_pins [$inst getName]/[$mterm getName]]
      }
    }
  }
  return $pins
}

# -----------------------------------------------------------------------------
# Antenna diodes at hardened blocks
# -----------------------------------------------------------------------------

proc place_beside {inst x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# A block's abstract states no antenna values, so a net across its edge can
# break the rule unseen. Each of its inputs and each gate that its outputs
# drive gets a diode beside it.
proc protect_block_pins {block_master diode} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $diode]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] != $block_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set places {}
      if {[$iterm isInputSignal]} {
        lappend places [iterm_center $iterm]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend places [iterm_center $load]
          }
        }
      }
      foreach place $places {
        set diode_inst [odb::dbInst_create $block $diode_master "antenna_[incr count]"]
        [$diode_inst findITerm A] connect $net
        place_beside $diode_inst {*}$place
      }
    }
  }
  puts "antenna: $count diodes at the pins of $block_master"
  global_connect
  detailed_placement
}
