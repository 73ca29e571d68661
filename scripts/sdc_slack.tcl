# =============================================================================
# sdc_slack.tcl
# Port slacks of one SDC on a routed netlist
# =============================================================================

source [file join [file dirname [info script]] .. flow lib kit.tcl]

proc fail {message} {
  puts "sdc slack: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc existing {path kind} {
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$kind $path is missing or empty"
  }
  return $path
}

set design  [setting DESIGN]
set corner  [setting CORNER]
set netlist [existing [setting NETLIST] netlist]
set spef    [existing [setting SPEF] SPEF]
set sdc     [existing [setting SDC] constraints]
set out     [setting OUT]
if {![info exists cell_corner($corner)]} {
  fail "corner $corner is none of [lsort [array names cell_corner]]"
}
set block_views {}
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views [string trim $::env(BLOCK_VIEWS)]
}
foreach view $block_views {
  existing ${view}_$corner.lib "$corner Liberty"
}

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------

read_libs $corner $block_views
read_verilog $netlist
link_design $design
read_spef $spef

# With FOLDER set, the SDC may source files inside it only
set problems {}
if {[info exists ::env(FOLDER)] && [string trim $::env(FOLDER)] ne ""} {
  set folder [file normalize [string trim $::env(FOLDER)]]
  rename source tcl_source
  proc source {args} {
    set path [file normalize [lindex $args end]]
    if {[string first $::folder/ $path] != 0} {
      lappend ::problems "sources $path, outside $::folder"
      return
    }
    uplevel 1 [list tcl_source {*}$args]
  }
}

# Every line is read, and each error or warning counts against the SDC
set ::clock_tree_built 1
set ::sta_continue_on_error 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
foreach line [split $log \n] {
  if {[regexp {^(Error|Warning)\M} $line]} {
    lappend problems [string trim $line]
  }
}
if {$failed} {
  lappend problems "does not read: $message"
}
foreach problem $problems {
  puts "sdc slack: FAIL $sdc $problem"
}
if {[llength $problems]} {
  exit 1
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Port slacks
# -----------------------------------------------------------------------------

# The worst slack of the paths that start at an input or end at an output,
# or - where no constrained path does
proc port_slack {port direction delay} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    lappend slacks [get_property $end slack]
  }
  if {![llength $slacks]} {
    return -
  }
  return [format %.6f [tcl::mathfunc::min {*}$slacks]]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_property $clock period]
  }
}

set rows {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[dict exists $clock_ports $name]} {
    lappend rows [list $name clock [dict get $clock_ports $name] -]
  } else {
    lappend rows [list $name $direction [port_slack $port $direction max] [port_slack $port $direction min]]
  }
}
lappend rows [list "(worst)" all [format %.6f [sta::worst_slack -max]] [format %.6f [sta::worst_slack -min]]]

set handle [open $out w]
puts $handle "# Port slacks (ns) of $sdc on $netlist, $corner corner"
puts $handle [format "# %-26s %-7s %12s %12s" port kind setup hold]
foreach row [lsort -index 0 $rows] {
  puts $handle [format "%-28s %-7s %12s %12s" {*}$row]
}
close $handle
puts "sdc slack: [llength $rows] rows in $out"
