# =============================================================================
# flat_timing.tcl
# Flat timing of the top with its four lanes
# =============================================================================

source [file join [file dirname [info script]] .. flow lib kit.tcl]

set started     [clock seconds]
set design      picabo_acq
set lane_module search_lane
set lanes       {u_lane0 u_lane1 u_lane2 u_lane3}
set lane_clock  clk
set top_clock   clk
set path_count  10

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

proc fail {message} {
  puts stderr "flat timing: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc existing {paths kind} {
  foreach path $paths {
    if {![file isfile $path] || ![file readable $path]} {
      fail "$kind $path is missing"
    }
  }
  return $paths
}

set corner [setting CORNER]
if {![info exists cell_corner($corner)]} {
  fail "corner $corner is none of [lsort [array names cell_corner]]"
}
set top_netlist  [existing [setting TOP_NETLIST] netlist]
set lane_netlist [existing [setting LANE_NETLIST] netlist]
set sdc_file     [existing [setting SDC] constraints]
set report_file  [setting REPORT]

# One extraction serves every lane instance, unless each has its own.
set lane_spefs [existing [setting LANE_SPEF] parasitics]
if {[llength $lane_spefs] == 1} {
  set lane_spefs [lrepeat [llength $lanes] $lane_spefs]
}
if {[llength $lane_spefs] != [llength $lanes]} {
  fail "LANE_SPEF names [llength $lane_spefs] files, not 1 or [llength $lanes]"
}

# A top that is only placed has neither parasitics nor a clock tree. It is
# then timed with its clock ideal up to each lane's clock port and its wires
# unannotated, so that the lanes' own trees and wires are still seen.
set top_spef {}
if {[info exists ::env(TOP_SPEF)] && [string trim $::env(TOP_SPEF)] ne ""} {
  set top_spef [existing [string trim $::env(TOP_SPEF)] parasitics]
}
set placed_top [expr {$top_spef eq ""}]

set libraries [list $kit_ref/sg13g2_stdcell/lib/$cell_corner($corner).lib]
foreach master $sram_masters {
  lappend libraries [sram_lib $master $corner]
}
existing $libraries library

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

foreach library $libraries {
  read_liberty $library
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design $design

# Cells that no library holds are linked as empty boxes, which would time as
# open paths, so any of them stops the run.
set unresolved {}
foreach cell [get_cells -hierarchical * -filter "is_hierarchical == false"] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    dict incr unresolved [get_property $cell ref_name]
  }
}
if {[dict size $unresolved]} {
  fail "cells without a library after linking: $unresolved"
}

foreach lane $lanes {
  set instance [get_cells -quiet $lane]
  if {$instance eq "" || [get_property $instance ref_name] ne $lane_module} {
    fail "$design has no $lane_module instance $lane"
  }
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

if {!$placed_top} {
  read_spef $top_spef
}
foreach lane $lanes spef $lane_spefs {
  read_spef -path $lane $spef
}

# -----------------------------------------------------------------------------
# Constraints and clock
# -----------------------------------------------------------------------------

# The placed top has no clock tree yet. Its clock stays ideal, and each
# lane's tree is propagated from the lane's clock port on. The top's clock
# port is read without its driving cell, which would otherwise drive the
# whole unbuffered clock net and delay every lane's clock by nanoseconds.
set ::clock_tree_built [expr {!$placed_top}]
if {$placed_top} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ne $::top_clock} {
        lappend ports $port
      }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
read_sdc $sdc_file

proc lane_side_pins {lane port} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $lane/$port]] {
    if {![get_property $pin is_hierarchical]} {
      lappend pins $pin
    }
  }
  return $pins
}

if {$placed_top} {
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
  foreach lane $lanes {
    set_propagated_clock [lane_side_pins $lane $lane_clock]
  }
} else {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Annotation
# -----------------------------------------------------------------------------

proc lane_of {name} {
  foreach lane $::lanes {
    if {[string match $lane/* $name]} {
      return $lane
    }
  }
  return top
}

# Drivers of lane output ports, whose nets end in the top's wires
set port_drivers {}
foreach lane $lanes {
  foreach port [get_pins $lane/*] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    foreach pin [lane_side_pins $lane [get_property $port name]] {
      if {[get_property $pin direction] eq "output"} {
        dict set port_drivers [get_full_name $pin] 1
      }
    }
  }
}

# A driver whose net has no load needs no parasitics. With a placed top, the
# top's drivers and the lane drivers of boundary nets are expected to lack
# them; every other driver without them stops the run.
proc has_load {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_full_name $other] ne [get_full_name $pin]} {
      return 1
    }
  }
  return [expr {[get_ports -quiet -of_objects $net] ne ""}]
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set kind {}
set missing {}
set excused 0
set dangling 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
    set kind [expr {$partial eq "" ? "unannotated" : "partially annotated"}]
    continue
  }
  set name [string trim $line]
  if {$name eq "" || $kind eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin ne ""} {
    set name [get_full_name $pin]
  }
  if {$pin ne "" && ![has_load $pin]} {
    incr dangling
  } elseif {$placed_top && ([lane_of $name] eq "top" || [dict exists $port_drivers $name])} {
    incr excused
  } else {
    lappend missing "$name ($kind)"
  }
}
if {[llength $missing]} {
  fail "drivers without parasitics: [llength $missing], among them [lrange $missing 0 9]"
}

# -----------------------------------------------------------------------------
# Slack by region
# -----------------------------------------------------------------------------

proc leaf_cells {pattern} {
  return [get_cells -quiet $pattern -filter "is_hierarchical == false"]
}

proc worst_path {delay args} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

proc worse {first second} {
  if {$first eq ""} {
    return $second
  }
  if {$second eq "" || [lindex $first 0] <= [lindex $second 0]} {
    return $first
  }
  return $second
}

set top_ends [concat [leaf_cells *] [all_inputs] [all_outputs]]
foreach lane $lanes {
  set lane_cells($lane) [leaf_cells $lane/*]
}

set regions {}
foreach lane $lanes {
  set others $top_ends
  foreach other $lanes {
    if {$other ne $lane} {
      set others [concat $others $lane_cells($other)]
    }
  }
  foreach delay {max min} {
    dict set regions "$lane inside" $delay \
      [worst_path $delay -from $lane_cells($lane) -to $lane_cells($lane)]
    dict set regions "$lane boundary" $delay [worse \
      [worst_path $delay -from $lane_cells($lane) -to $others] \
      [worst_path $delay -from $others -to $lane_cells($lane)]]
  }
}
foreach delay {max min} {
  dict set regions "top inside" $delay [worst_path $delay -from $top_ends -to $top_ends]
}

# -----------------------------------------------------------------------------
# Slack by lane port
# -----------------------------------------------------------------------------

# Paths through a port are those through its net's pins on the far side: the
# lane's loads of an input, the top's loads of an output (and the loads in
# another lane, should an output feed one directly).
proc far_side_pins {lane port direction} {
  set pins {}
  if {$direction eq "input"} {
    foreach pin [lane_side_pins $lane $port] {
      if {[get_property $pin direction] eq "input"} {
        lappend pins $pin
      }
    }
    return $pins
  }
  set net [get_nets -quiet -of_objects [get_pins $lane/$port]]
  lappend pins {*}[get_ports -quiet -of_objects $net]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical]} {
      if {[get_property $pin direction] eq "input"} {
        lappend pins $pin
      }
    } elseif {[get_property $pin direction] eq "input"} {
      set other [lane_of [get_full_name $pin]]
      if {$other ne "top" && $other ne $lane} {
        lappend pins {*}[far_side_pins $other [get_property $pin name] input]
      }
    }
  }
  return $pins
}

set port_rows {}
foreach lane $lanes {
  set groups {}
  foreach port [get_pins $lane/*] {
    set name [get_property $port name]
    regsub {\[\d+\]$} $name {} group
    dict lappend groups $group $name
    dict set directions $group [get_property $port direction]
  }
  foreach group [lsort [dict keys $groups]] {
    set bits [dict get $groups $group]
    set direction [dict get $directions $group]
    if {$group eq $lane_clock} {
      lappend port_rows [list $lane $group $direction [llength $bits] clock clock]
      continue
    }
    set pins {}
    foreach bit $bits {
      lappend pins {*}[far_side_pins $lane $bit $direction]
    }
    set setup {}
    set hold {}
    if {[llength $pins]} {
      set setup [worst_path max -through $pins]
      set hold [worst_path min -through $pins]
    }
    lappend port_rows [list $lane $group $direction [llength $bits] $setup $hold]
  }
}

# -----------------------------------------------------------------------------
# Worst flat paths
# -----------------------------------------------------------------------------

proc worst_paths {delay count} {
  set rows {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count $count \
                 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set from [lane_of $start]
    set to [lane_of $finish]
    set region [expr {$from eq $to ? "$from inside" : "$from to $to"}]
    lappend rows [list [get_property $end slack] $region $start $finish]
  }
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

set worst_setup [worst_paths max $path_count]
set worst_hold [worst_paths min $path_count]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc slack_text {worst} {
  if {$worst eq ""} {
    return "no path"
  }
  if {$worst eq "clock"} {
    return clock
  }
  return [format %.3f [lindex $worst 0]]
}

set out [open $report_file w]
puts $out "Flat timing of $design, corner $corner"
puts $out ""
puts $out [format "%-18s %s" "Top netlist" $top_netlist]
puts $out [format "%-18s %s" "Lane netlist" $lane_netlist]
if {$placed_top} {
  puts $out [format "%-18s %s" "Top parasitics" "none: the top's wires are not annotated"]
  puts $out [format "%-18s %s" "Top clock" "no tree and no driving cell, so ideal up to each lane's clock port"]
} else {
  puts $out [format "%-18s %s" "Top parasitics" $top_spef]
  puts $out [format "%-18s %s" "Top clock" "propagated"]
}
foreach lane $lanes spef $lane_spefs {
  puts $out [format "%-18s %s" "$lane parasitics" $spef]
}
puts $out [format "%-18s %s" "Constraints" $sdc_file]
foreach library $libraries {
  puts $out [format "%-18s %s" "Library" $library]
}
if {$placed_top} {
  puts $out [format "%-18s %d drivers without loads, %d top and boundary drivers without parasitics" \
    "Annotation" $dangling $excused]
} else {
  puts $out [format "%-18s %d drivers without loads, every other driver annotated" "Annotation" $dangling]
}
puts $out ""

puts $out "1 Worst slack by region (ns)"
puts $out ""
puts $out [format "%-18s %9s %9s  %s" region setup hold "worst setup path"]
set order {}
foreach lane $lanes {
  lappend order "$lane inside"
}
lappend order "top inside"
foreach lane $lanes {
  lappend order "$lane boundary"
}
foreach region $order {
  set setup [dict get $regions $region max]
  set hold [dict get $regions $region min]
  set path [expr {$setup eq "" ? "" : "[lindex $setup 1] -> [lindex $setup 2]"}]
  puts $out [format "%-18s %9s %9s  %s" $region [slack_text $setup] [slack_text $hold] $path]
}
puts $out ""

puts $out "2 Worst slack of paths through each lane port (ns)"
puts $out ""
puts $out [format "%-9s %-13s %-6s %5s %9s %9s" instance port dir bits setup hold]
foreach row $port_rows {
  lassign $row lane group direction width setup hold
  puts $out [format "%-9s %-13s %-6s %5d %9s %9s" $lane $group $direction $width \
    [slack_text $setup] [slack_text $hold]]
}
puts $out ""

foreach {title rows} [list setup $worst_setup hold $worst_hold] {
  puts $out "[expr {$title eq "setup" ? 3 : 4}] The $path_count worst flat $title paths (ns)"
  puts $out ""
  puts $out [format "%9s  %-26s %s" slack region "startpoint -> endpoint"]
  foreach row $rows {
    lassign $row slack region start finish
    puts $out [format "%9.3f  %-26s %s -> %s" $slack $region $start $finish]
  }
  puts $out ""
}
puts $out "Run time [expr {[clock seconds] - $started}] s"
close $out

puts "flat timing: corner $corner, setup [slack_text [lindex $worst_setup 0]] ns,\
  hold [slack_text [lindex $worst_hold 0]] ns, report $report_file"
