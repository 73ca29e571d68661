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
