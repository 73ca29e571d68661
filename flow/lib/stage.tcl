# =============================================================================
# stage.tcl
# Opening, saving and timing the database of a stage
# =============================================================================

set results_dir $::env(RESULTS_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# -----------------------------------------------------------------------------
# Databases
# -----------------------------------------------------------------------------

proc open_netlist {corner} {
  read_lefs $::block_views
  read_libs $corner $::block_views
  read_verilog $::env(NETLIST)
  link_design $::design
}

proc open_stage {name corner args} {
  set corners [list $corner {*}$args]
  set tagged [expr {[llength $corners] > 1}]
  if {$tagged} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    read_libs $corner $::block_views $tagged
  }
  read_db $::results_dir/$name.odb
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

# Wire estimates and extraction follow the extraction rules and the via
# resistances of the technology LEF, which the sign-off extracts with. The
# platform's setRC.tcl is not read: it wrote its Via1 to Via4 values (2 ohms,
# a tenth of the LEF's) into the database, where the extraction took them.
proc read_constraints {} {
  read_sdc $::env(SDC)
  run_hook parasitics
}

# Settings that only one place-and-route tool takes are kept outside these
# scripts, in FLOW_HOOKS/STAGE.tcl for both levels and FLOW_HOOKS/LEVEL.STAGE.tcl,
# and sourced when a stage begins.
proc run_hook {stage} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  foreach hook [list $::env(FLOW_HOOKS)/$stage.tcl $::env(FLOW_HOOKS)/$::design.$stage.tcl] {
    if {[file exists $hook]} {
      source $hook
    }
  }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

proc report_stage_timing {name} {
  set report $::reports_dir/$name.timing.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
  report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
  report_tns -digits 3 >> $report
  report_worst_slack -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report

  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "%-12s WNS %8.3f ns   TNS %10.3f ns   hold %8.3f ns" $name $wns $tns $hold]
  return $wns
}

proc report_stage_cells {name} {
  set cells 0
  set flops 0
  set macros 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {![$master isFiller]} {
      incr cells
      set area [expr {$area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
      if {[$master isSequential]} {
        incr flops
      }
    }
  }
  set line [format "%-12s cells %7d   registers %6d   cell area %10.0f um2   macros %d" \
    $name $cells $flops $area $macros]
  puts $line
  set out [open $::reports_dir/$name.cells.rpt w]
  puts $out $line
  close $out
}

# With several corners loaded, extract_parasitics annotates none of them for
# the timer (32,489 drivers unannotated on the lane, +0.502 ns reported
# against -1.419 ns). The extraction is written and read back for each
# corner, with its capacitance unit scaled to that corner's RC and to the
# sign-off's extraction.
proc annotate_extraction {spef corners} {
  write_spef $spef
  foreach corner $corners {
    set copy [file rootname $spef].$corner.spef
    scale_spef $spef $copy [rc_factor $corner]
    read_spef -corner $corner $copy
  }
  report_parasitic_annotation
}

proc scale_spef {spef copy factor} {
  set source [open $spef]
  set target [open $copy w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      puts $target "*C_UNIT [expr {$value * $factor}] $unit"
      set scaled 1
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if {!$scaled} {
    error "scale_spef: no capacitance unit in $spef"
  }
}

# Extraction rules of one corner, with the coupling and fringe columns of
# every capacitance table scaled. The resistance tables stay as they are.
proc scale_rules {rules copy factor} {
  set number {-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}
  set row "^(\\s*)($number)(\\s+)($number)(\\s+)($number)(\\s+)($number)(\\s*)\$"
  set source [open $rules]
  set target [open $copy w]
  set kind {}
  set rows 0
  while {[gets $source line] >= 0} {
    regexp {^Metal\s+[0-9]+\s+([A-Z]+)} $line -> kind
    if {$kind ni {{} RESOVER} && [regexp $row $line -> lead distance gap1 coupling gap2 fringe gap3 rest tail]} {
      set line "$lead$distance$gap1[format %.6g [expr {$coupling * $factor}]]$gap2"
      append line "[format %.6g [expr {$fringe * $factor}]]$gap3$rest$tail"
      incr rows
    }
    puts $target $line
  }
  close $source
  close $target
  if {$rows == 0} {
    error "scale_rules: no capacitance rows in $rules"
  }
  return $copy
}

# -----------------------------------------------------------------------------
# Figures by corner
# -----------------------------------------------------------------------------

proc corner_slack {corner delay} {
  with_output_to_variable text {
    report_checks -path_delay $delay -corner $corner -format end -group_path_count 1 -digits 3
  }
  set worst {}
  foreach {-> slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    error "corner_slack: no $delay path at the $corner corner"
  }
  return $worst
}

# Setup and hold of each corner, the worst driver's load and slew as a
# share of its limits, and the drivers over their fanout limit
proc report_corner_figures {name corners} {
  set line [format "%-12s" $name]
  foreach corner $corners {
    append line [format "   %s setup %7.3f hold %7.3f" $corner \
      [corner_slack $corner max] [corner_slack $corner min]]
  }
  set load [expr {100.0 * (1.0 - [sta::max_capacitance_check_slack_limit])}]
  set slew [expr {100.0 * (1.0 - [sta::max_slew_check_slack_limit])}]
  with_output_to_variable text {report_check_types -max_fanout -violators}
  set fanout [regexp -all -line {\(VIOLATED\)} $text]
  append line [format "   load %5.1f %%   slew %5.1f %%   fanout over %d" $load $slew $fanout]
  puts $line
  set out [open $::reports_dir/$name.corners.rpt w]
  puts $out $line
  close $out
  return [list $load $slew $fanout]
}

# -----------------------------------------------------------------------------
# Global-route overflow
# -----------------------------------------------------------------------------

# Tracks over capacity in a global route's congestion report, which the
# router writes only where edges overflow. The figure is kept in a report of
# its own, which the route check reads.
# The router writes its congestion report from the edges that it marks in the
# database, and a route that leaves no edge over capacity wrote an earlier
# route's marks again. Each route therefore starts with none.
proc clear_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL" && $category ne ""} {
    odb::dbMarkerCategory_destroy $category
  }
}

proc report_overflow {name report} {
  set tracks 0
  set edges 0
  file delete -force [file rootname $report].$name.rpt
  if {[file exists $report]} {
    set handle [open $report]
    foreach {-> count} [regexp -all -inline -line {congestion:([0-9]+)\s*$} [read $handle]] {
      incr tracks $count
      incr edges
    }
    close $handle
    file rename -force $report [file rootname $report].$name.rpt
  }
  set line [format "overflow %-8s %5d tracks on %4d gcell edges" $name $tracks $edges]
  puts $line
  set out [open $::reports_dir/5_1_grt.overflow.rpt [expr {$name eq "first" ? "w" : "a"}]]
  puts $out $line
  close $out
}

# Detailed routing starts from the global routes that the repairs and the
# antenna diodes leave. Each further incremental session gives the router
# more passes over the edges that are still over capacity, up to rounds.
proc settle_overflow {report rounds {route_args {}}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    file delete -force $report
    clear_route_markers
    global_route -start_incremental
    global_route -end_incremental {*}$route_args
    if {![file exists $report]} {
      break
    }
  }
  report_overflow repair $report
}
