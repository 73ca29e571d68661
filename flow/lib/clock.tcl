# =============================================================================
# clock.tcl
# SRAM clock taps and clock tree reports
# =============================================================================

proc is_sram {inst} {
  return [string match RM_IHPSG13_* [[$inst getMaster] getName]]
}

# SRAM instances with their clock terminals (A_CLK, B_CLK)
proc sram_clock_terms {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_sram $inst]} {
      continue
    }
    set terms {}
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
        lappend terms $iterm
      }
    }
    lappend found [list $inst $terms]
  }
  return $found
}

# The tree is built for the registers alone. Each SRAM is hung on it later,
# at a tap that clocks it ahead of its read-data registers.
proc detach_sram_clocks {} {
  set detached {}
  foreach item [sram_clock_terms] {
    lassign $item inst terms
    foreach iterm $terms {
      $iterm disconnect
    }
    lappend detached $item
  }
  return $detached
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrival of the clock's rising edge at a pin, midway between early and
# late, as a rise or behind an inversion as a fall. Empty where the clock
# does not reach the pin.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return {}
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# -----------------------------------------------------------------------------
# Read-data registers
# -----------------------------------------------------------------------------

# Registers whose D an SRAM output reaches, through buffers at most
proc read_data_registers {inst} {
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set registers {}
  set visited {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isSequential] && $pin == "D"} {
        lappend registers $load
      } elseif {[string match sg13g2_buf_* [$master getName]]} {
        set out [output_net $load]
        if {$out != "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return [lsort -unique $registers]
}

proc register_arrival {registers corner} {
  set arrivals {}
  foreach inst $registers {
    lappend arrivals {*}[clock_arrival [$inst getName]/CLK $corner]
  }
  if {[llength $arrivals] == 0} {
    error "clock: no clock reaches [[lindex $registers 0] getName] and the rest"
  }
  return [mean $arrivals]
}

proc pin_arrival {pin corner} {
  set arrival [clock_arrival $pin $corner]
  if {$arrival == {}} {
    error "clock: no clock arrival at $pin"
  }
  return $arrival
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# Ungated nets of the built tree as {net inverted driver_pin x y}. The root
# net counts with arrival 0 at its port.
proc clock_taps {root_net} {
  set taps {}
  set pending [list [list $root_net 0 {}]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inverted driver
    if {$driver == {}} {
      lassign [bterm_center [lindex [$net getBTerms] 0]] x y
      lappend taps [list $net $inverted {} $x $y]
    } else {
      lassign [inst_center [$driver getInst]] x y
      lappend taps [list $net $inverted [pin_name $driver] $x $y]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [[[$iterm getInst] getMaster] getName]
      if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]} {
        continue
      }
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          lappend pending [list [$out getNet] \
            [expr {[string match sg13g2_inv_* $cell] ? !$inverted : $inverted}] $out]
        }
      }
    }
  }
  return $taps
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [dbu_to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Taps that have room for one more load, nearest in expected arrival first.
# The expected arrival counts 0.15 ns for the driver and 0.3 ns per
# millimetre of wire to the SRAM.
proc ranked_taps {taps arrivals x y wanted max_fanout} {
  set ranked {}
  foreach tap $taps arrival $arrivals {
    lassign $tap net inverted driver tap_x tap_y
    if {[load_count $net] >= $max_fanout} {
      continue
    }
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    set expected [expr {$arrival + 0.15 + 0.0003 * $distance}]
    lappend ranked [list [expr {abs($expected - $wanted)}] $tap $arrival]
  }
  if {[llength $ranked] == 0} {
    error "clock: no tap with room for another load"
  }
  return [lmap item [lsort -real -index 0 $ranked] {lrange $item 1 2}]
}

# The driver's size is one of the buffers or inverters given, by index
proc connect_clock_driver {name tap size sram_net buffers inverters x y} {
  set block [ord::get_db_block]
  set old [$block findInst "${name}_clock_driver"]
  if {$old != "NULL"} {
    odb::dbInst_destroy $old
  }
  lassign $tap tap_net inverted
  set master [lindex [expr {$inverted ? $inverters : $buffers}] $size]
  set output [expr {$inverted ? "Y" : "X"}]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${name}_clock_driver"]
  [$driver findITerm A] connect $tap_net
  [$driver findITerm $output] connect $sram_net
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $driver setPlacementStatus PLACED
  return $driver
}

# Gives each SRAM a clock driver of its own beside its clock pins, a buffer
# on an upright tap or an inverter on an inverted one, so that every tap
# carries one small load more at most. Of the taps whose expected arrival is
# nearest, the one that times closest to the wanted advance on the SRAM's
# read-data registers is kept. Each new load shifts the registers behind its
# tap a little, so a second pass corrects the first.
proc hang_sram_clocks {srams root_net advance corner max_fanout trials buffers inverters} {
  set block [ord::get_db_block]
  foreach item $srams {
    lassign $item inst terms
    set name [$inst getName]
    set sram_net [odb::dbNet_create $block "${name}_clock"]
    $sram_net setSigType CLOCK
    foreach iterm $terms {
      $iterm connect $sram_net
    }
    dict set sram_nets $name $sram_net
    dict set registers $name [read_data_registers $inst]
    if {[llength [dict get $registers $name]] == 0} {
      error "clock: $name has no read-data registers"
    }
  }

  foreach pass {1 2} {
    # The port's own net is left out, since a load there delays the whole
    # tree, and so are the SRAMs' own nets.
    set taps {}
    foreach tap [lrange [clock_taps $root_net] 1 end] {
      if {[lindex $tap 0] ni [dict values $sram_nets]} {
        lappend taps $tap
      }
    }
    set arrivals [lmap tap $taps {pin_arrival [lindex $tap 2] $corner}]

    foreach item $srams {
      lassign $item inst terms
      set name [$inst getName]
      set sram_net [dict get $sram_nets $name]
      lassign [iterm_center [lindex $terms 0]] x y
      set clock_pin [pin_name [lindex $terms 0]]

      set old [$block findInst "${name}_clock_driver"]
      if {$old != "NULL"} {
        odb::dbInst_destroy $old
        estimate_parasitics -placement
      }
      set wanted [expr {[register_arrival [dict get $registers $name] $corner] - $advance}]

      set best {}
      foreach candidate [lrange [ranked_taps $taps $arrivals $x $y $wanted $max_fanout] 0 [expr {$trials - 1}]] {
        set tap [lindex $candidate 0]
        for {set size 0} {$size < [llength $buffers]} {incr size} {
          connect_clock_driver $name $tap $size $sram_net $buffers $inverters $x $y
          estimate_parasitics -placement
          set ahead [expr {[register_arrival [dict get $registers $name] $corner] \
                           - [pin_arrival $clock_pin $corner]}]
          set error [expr {abs($ahead - $advance)}]
          if {$best == {} || $error < [lindex $best 0]} {
            set best [list $error $tap $size $ahead]
          }
        }
      }
      lassign $best error tap size ahead
      set driver [connect_clock_driver $name $tap $size $sram_net $buffers $inverters $x $y]
      puts [format "clock: pass %d, %s from %s by %s, %.3f ns ahead" $pass $name \
        [[lindex $tap 0] getName] [[$driver getMaster] getName] $ahead]
    }
  }

  foreach item $srams {
    set_dont_touch [get_cells "[[lindex $item 0] getName]_clock_driver"]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Hardened blocks
# -----------------------------------------------------------------------------

# Clock terminals of the instances of a hardened block, as {inst iterm}
proc block_clock_terms {master pin} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list $inst [$inst findITerm $pin]]
    }
  }
  if {[llength $found] == 0} {
    error "clock: no instance of $master"
  }
  return $found
}

# Takes the blocks' clock pins off the built tree. A buffer or inverter left
# with no load goes too, back along the tree, so that nothing is left
# driving an empty net.
proc detach_block_clocks {master pin} {
  set found [block_clock_terms $master $pin]
  set block [ord::get_db_block]
  foreach item $found {
    set iterm [lindex $item 1]
    set net [$iterm getNet]
    $iterm disconnect
    while {$net != "NULL" && [load_count $net] == 0} {
      set driver {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver == {} || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        break
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
      set net $input
    }
  }
  return $found
}

# Mean clock arrival at the top's own registers. Spare flops, whose clock is
# tied, have no arrival and drop out.
proc top_register_arrival {corner} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      lappend arrivals {*}[clock_arrival [$inst getName]/CLK $corner]
    }
  }
  return [mean $arrivals]
}

# Puts a buffer between the clock port and the built tree, so that
# everything on the tree arrives later while a load on the port's own net
# does not.
proc delay_tree_root {root_net cell index} {
  set block [ord::get_db_block]
  lassign [bterm_center [lindex [$root_net getBTerms] 0]] x y
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "clock_root_delay_$index"]
  set next [odb::dbNet_create $block "clock_root_delay_net_$index"]
  $next setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $next
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $next
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
}

# Gives each instance of a hardened block a clock driver of its own beside
# its clock pin, at the tap and size that put the block's registers nearest
# the wanted offset from the top's registers. The block's registers arrive
# its own mean clock latency after its pin. The top's tree is built for its
# registers and the lanes' pins together, and the lanes are then hung again
# where the offset is met, since the tree builder's own balance moved it by
# 0.05 ns with placement alone. Where even the earliest tap leaves a block
# later than wanted, the tree behind the port is delayed by one buffer more
# and the blocks hung again on the port's own net. A branch buffer of their
# own at the port cost them 0.4 ns on its wires to the four lanes.
proc hang_block_clocks {blocks root_net latency offsets corner max_fanout trials buffers inverters
                        delay_cell max_delays tolerance} {
  set block [ord::get_db_block]
  foreach item $blocks {
    lassign $item inst iterm
    set name [$inst getName]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    $iterm connect $net
    dict set block_nets $name $net
  }

  set delays 0
  while 1 {
    set late 0
    foreach pass {1 2} {
      set taps {}
      if {$delays == 0} {
        foreach tap [lrange [clock_taps $root_net] 1 end] {
          if {[lindex $tap 0] ni [dict values $block_nets]} {
            lappend taps $tap
          }
        }
        set arrivals [lmap tap $taps {pin_arrival [lindex $tap 2] $corner}]
      } else {
        lassign [bterm_center [lindex [$root_net getBTerms] 0]] x y
        set taps [list [list $root_net 0 {} $x $y]]
        set arrivals {0.0}
      }
      set top_mean [top_register_arrival $corner]
      set late 0

      foreach item $blocks {
        lassign $item inst iterm
        set name [$inst getName]
        set net [dict get $block_nets $name]
        lassign [iterm_center $iterm] x y
        set clock_pin [pin_name $iterm]
        set offset [dict get $offsets $name]

        set old [$block findInst "${name}_clock_driver"]
        if {$old != "NULL"} {
          odb::dbInst_destroy $old
          estimate_parasitics -placement
        }
        set wanted [expr {$top_mean + $offset - $latency}]

        set best {}
        foreach candidate [lrange [ranked_taps $taps $arrivals $x $y $wanted $max_fanout] 0 [expr {$trials - 1}]] {
          set tap [lindex $candidate 0]
          for {set size 0} {$size < [llength $buffers]} {incr size} {
            connect_clock_driver $name $tap $size $net $buffers $inverters $x $y
            estimate_parasitics -placement
            set found [expr {[pin_arrival $clock_pin $corner] + $latency - $top_mean}]
            set error [expr {abs($found - $offset)}]
            if {$best == {} || $error < [lindex $best 0]} {
              set best [list $error $tap $size $found]
            }
          }
        }
        lassign $best error tap size found
        set driver [connect_clock_driver $name $tap $size $net $buffers $inverters $x $y]
        puts [format "clock: root delay %d, pass %d, %s from %s by %s, offset %.3f ns for %.3f ns" $delays \
          $pass $name [[lindex $tap 0] getName] [[$driver getMaster] getName] $found $offset]
        if {$found > $offset + $tolerance} {
          set late 1
        }
      }
    }
    if {!$late || $delays >= $max_delays} {
      break
    }
    incr delays
    foreach item $blocks {
      odb::dbInst_destroy [$block findInst "[[lindex $item 0] getName]_clock_driver"]
    }
    foreach net [dict values $block_nets] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          error "clock: [$net getName] still has a driver"
        }
      }
    }
    delay_tree_root $root_net $delay_cell $delays
    global_connect
    estimate_parasitics -placement
  }
  if {$late} {
    puts "clock: the blocks stay later than wanted after $delays root delays"
  }

  foreach item $blocks {
    set_dont_touch [get_cells "[[lindex $item 0] getName]_clock_driver"]
  }
  if {$delays > 0} {
    set_dont_touch [get_cells clock_root_delay_*]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Each block instance's offset from the top's registers, at each corner
proc report_block_clocks {name blocks latencies corners} {
  set out [open $::reports_dir/$name.block_clock.rpt w]
  puts $out [format "%-10s %-7s %9s %9s %9s %9s" instance corner pin_ns block_ns top_ns offset_ns]
  foreach corner $corners {
    set top_mean [top_register_arrival $corner]
    foreach item $blocks {
      set pin [pin_arrival [pin_name [lindex $item 1]] $corner]
      set mean [expr {$pin + [dict get $latencies $corner]}]
      puts $out [format "%-10s %-7s %9.3f %9.3f %9.3f %9.3f" [[lindex $item 0] getName] $corner \
        $pin $mean $top_mean [expr {$mean - $top_mean}]]
      puts [format "clock: %-10s %-5s offset %.3f ns from the top's registers" \
        [[lindex $item 0] getName] $corner [expr {$mean - $top_mean}]]
    }
  }
  close $out
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Each SRAM's clock arrival against its read-data registers, at each corner
proc report_sram_clocks {name corners} {
  set out [open $::reports_dir/$name.sram_clock.rpt w]
  puts $out [format "%-44s %-7s %9s %9s %9s" sram corner sram_ns regs_ns ahead_ns]
  set worst {}
  foreach item [sram_clock_terms] {
    lassign $item inst terms
    set registers [read_data_registers $inst]
    foreach corner $corners {
      set sram [pin_arrival [pin_name [lindex $terms 0]] $corner]
      set regs [register_arrival $registers $corner]
      set ahead [expr {$regs - $sram}]
      puts $out [format "%-44s %-7s %9.3f %9.3f %9.3f" [$inst getName] $corner $sram $regs $ahead]
      puts [format "clock: %-44s %-5s %.3f ns ahead of %d read-data registers" \
        [$inst getName] $corner $ahead [llength $registers]]
    }
  }
  close $out
}

# Registers' clock arrival spread and the largest fanout in the tree
proc report_clock_tree {name corners} {
  set out [open $::reports_dir/$name.clock.rpt w]
  foreach corner $corners {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        lappend arrivals {*}[clock_arrival [$inst getName]/CLK $corner]
      }
    }
    set line [format "%-5s registers %6d   latency %.3f to %.3f ns   mean %.3f ns" $corner \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
    puts $out $line
    puts "clock: $line"
  }

  set worst 0
  set worst_net {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] != "CLOCK"} {
      continue
    }
    set count [load_count $net]
    if {$count > $worst} {
      set worst $count
      set worst_net [$net getName]
    }
  }
  set line "largest clock fanout $worst ($worst_net)"
  puts $out $line
  puts "clock: $line"
  close $out
  report_clock_skew >> $::reports_dir/$name.clock.rpt
  return $worst
}
