# =============================================================================
# eco.tcl
# Reroute of the nets that the router left in violation
# =============================================================================

proc violation_count {report} {
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# Signal nets named in a router violation report
proc violating_nets {report} {
  set nets {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend nets [string map {\\ {}} $name]
      }
    }
  }
  close $handle
  return [lsort -unique $nets]
}

# Each round counts what is left, takes the wires off every signal net in a
# violation and routes them again around the rest. The supply nets stay.
proc reroute_violations {report_base rounds min_layer max_layer} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    set report $report_base.$round.rpt
    detailed_route -check_only -output_drc $report \
      -bottom_routing_layer $min_layer -top_routing_layer $max_layer
    set nets [violating_nets $report]
    if {[violation_count $report] == 0} {
      puts "eco: round $round, no violations left"
      return 0
    }

    set cleared 0
    foreach name $nets {
      set net [$block findNet $name]
      if {$net == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "eco: round $round, [llength $nets] nets in violation, wires of $cleared taken off"
    if {$cleared == 0} {
      break
    }
    detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
  }

  set report $report_base.final.rpt
  detailed_route -check_only -output_drc $report \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer
  set left [violation_count $report]
  puts "eco: $left violations left"
  return $left
}

# -----------------------------------------------------------------------------
# Hold padding on extracted wires
# -----------------------------------------------------------------------------

# The timing repair knows only estimated wires, on which the memories' data
# and address pins met hold. Extracted, some miss by up to a third of a
# nanosecond, since the memories want about 1 ns of hold. Each pin that
# misses gets delay cells in front of it, as many as its miss asks for at the
# slow corner.
proc pad_hold_pins {margin cell cell_delay} {
  set padded 0
  set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  set misses {}
  foreach path_end $ends {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    dict set misses [get_full_name $pin] [$path_end slack]
  }
  dict for {pin slack} $misses {
    set count [expr {int(ceil(($margin - $slack) / $cell_delay))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name hold_pad -net_name hold_pad
      incr padded
    }
  }
  puts "eco: [dict size $misses] pins under $margin ns of hold slack, $padded delay cells"
  return $padded
}

# -----------------------------------------------------------------------------
# Buffers on slow nets
# -----------------------------------------------------------------------------

# Cells that spill across a memory row leave single gates driving a millimetre
# of wire, which the timing repair does not see on estimated wires. Each
# driver whose extracted output slew passes the limit gets a buffer behind it.
proc buffer_slow_nets {limit cell {with_capacitance 0}} {
  set_max_transition $limit [current_design]
  with_output_to_variable report {report_check_types -max_slew -violators -digits 3}
  # A loose design limit leaves the library's own limits in force again
  set_max_transition 100.0 [current_design]

  # Drivers over their Liberty load limit, a memory output among them
  if {$with_capacitance} {
    with_output_to_variable loads {report_check_types -max_capacitance -violators -digits 3}
    append report "\n" $loads
  }

  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin == {} || [get_property $pin direction] ne "output"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net != {}} {
      dict set nets [get_full_name $net] 1
    }
  }

  # A kept port buffer may drive such a net. It stays, and the new buffer
  # goes behind it.
  foreach net [dict keys $nets] {
    set kept {}
    foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
        lappend kept [$iterm getInst]
        [$iterm getInst] setDoNotTouch 0
      }
    }
    insert_buffer -buffer_cell $cell -net $net -buffer_name slew_buffer -net_name slew_net
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
  }
  puts "eco: [dict size $nets] nets over $limit ns of slew or over their load limit, buffered"
  return [dict size $nets]
}

# -----------------------------------------------------------------------------
# Loads and hold on the sign-off's corners
# -----------------------------------------------------------------------------

# Extracts the routed layout, reads it at each corner's capacitance and, while
# a driver passes the share of its load or slew limit or its fanout limit, or
# an end misses the hold margin, buffers and sizes those drivers, pads those
# ends and routes the touched nets again. The routed repair's hold buffers
# can take over a whole net (fanout 15 against 8 at the top).
proc repair_corner_limits {spef corners share hold_margin pad_cell pad_delay rounds min_layer max_layer} {
  set margin [expr {100.0 * (1.0 - $share)}]
  for {set round 1} {$round <= $rounds} {incr round} {
    extract_parasitics -ext_model_file $::rcx_rules
    annotate_extraction $spef $corners
    lassign [report_corner_figures eco_$round $corners] load slew fanout
    set hold [sta::worst_slack -min]
    if {$load <= 100.0 * $share && $slew <= 100.0 * $share && $fanout == 0 && $hold >= 0.0} {
      puts "eco: round $round, loads and hold within their margins"
      return
    }

    global_route -start_incremental
    extract_parasitics -ext_model_file $::rcx_rules
    annotate_extraction $spef $corners
    repair_design -cap_margin $margin -slew_margin $margin
    if {[sta::worst_slack -min] < 0.0} {
      pad_hold_pins $hold_margin $pad_cell $pad_delay
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
    reroute_violations $::reports_dir/5_7_eco_$round $::eco_rounds $min_layer $max_layer
  }
  extract_parasitics -ext_model_file $::rcx_rules
  annotate_extraction $spef $corners
  report_corner_figures eco_final $corners
}
