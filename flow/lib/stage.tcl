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

proc read_constraints {} {
  read_sdc $::env(SDC)
  source $::rc_script
}

# Settings that only one place-and-route tool takes are kept outside these
# scripts, in FLOW_HOOKS/LEVEL.STAGE.tcl, and sourced when a stage begins.
proc run_hook {stage} {
  if {![info exists ::env(FLOW_HOOKS)]} {
    return
  }
  set hook $::env(FLOW_HOOKS)/$::design.$stage.tcl
  if {[file exists $hook]} {
    source $hook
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
# against -1.419 ns). The extraction is written and read back for each.
proc annotate_extraction {spef corners} {
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  report_parasitic_annotation
}
