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
set mode   [setting MODE]
if {$mode ni {func capture shift}} {
  fail "mode $mode is none of capture func shift"
}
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

set libraries [list [cell_lib $corner]]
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
# The timer has no query for clock uncertainty, and the outputs' budgets
# need it, so the SDC's own values are recorded as it is read.
set uncertainty {}
rename set_clock_uncertainty sdc_set_clock_uncertainty
proc set_clock_uncertainty {args} {
  foreach check {setup hold} {
    if {"-$check" in $args} {
      dict set ::uncertainty $check [lindex $args end-1]
    }
  }
  sdc_set_clock_uncertainty {*}$args
}
read_sdc $sdc_file
rename set_clock_uncertainty {}
rename sdc_set_clock_uncertainty set_clock_uncertainty
foreach check {setup hold} {
  if {![dict exists $uncertainty $check] || ![string is double -strict [dict get $uncertainty $check]]} {
    fail "$sdc_file sets no plain $check uncertainty"
  }
}
set clock_period [get_property [get_clocks $top_clock] period]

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
# Mean clock arrival
# -----------------------------------------------------------------------------

# A property of a pin that no timed path reaches reads empty or infinite.
proc as_number {value} {
  if {[string is double -strict $value] && abs($value) < 1e6} {
    return $value
  }
  return ""
}

# Budgets count from the mean clock arrival at each block's registers,
# midway between early and late, as the sign-off helper takes it. Macros
# and clock gates are no sinks of the tree and are left out.
set arrivals {}
foreach pin [all_registers -edge_triggered -rise_clock $top_clock -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} {
    continue
  }
  set early [as_number [get_property $pin arrival_min_rise]]
  set late [as_number [get_property $pin arrival_max_rise]]
  if {$early ne "" && $late ne ""} {
    dict lappend arrivals [lane_of [get_full_name $pin]] [expr {($early + $late) / 2}]
  }
}
foreach region [concat $lanes top] {
  if {![dict exists $arrivals $region]} {
    fail "no register of $region has a clock arrival"
  }
  set values [dict get $arrivals $region]
  set clock_mean($region) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set register_count($region) [llength $values]
}

# -----------------------------------------------------------------------------
# Slack by region
# -----------------------------------------------------------------------------

proc leaf_cells {pattern} {
  return [get_cells -quiet $pattern -filter "is_hierarchical == false"]
}

proc path_rows {delay count args} {
  set rows {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count $count \
                 -endpoint_path_count 1 {*}$args] {
    lappend rows [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

set region_count 5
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
      [path_rows $delay $region_count -from $lane_cells($lane) -to $lane_cells($lane)]
    set crossing [concat \
      [path_rows $delay $region_count -from $lane_cells($lane) -to $others] \
      [path_rows $delay $region_count -from $others -to $lane_cells($lane)]]
    dict set regions "$lane boundary" $delay \
      [lrange [lsort -real -index 0 $crossing] 0 [expr {$region_count - 1}]]
  }
}
foreach delay {max min} {
  dict set regions "top inside" $delay [path_rows $delay $region_count -from $top_ends -to $top_ends]
}

# -----------------------------------------------------------------------------
# Lane ports
# -----------------------------------------------------------------------------

# Ports that carry no timed path in a mode, by delay, with the reason
set untimed {}
switch $mode {
  func {
    dict set untimed test_mode {max min} "case analysis"
    dict set untimed scan_en   {max min} "case analysis"
    dict set untimed rst_n     {min}     "asynchronous"
  }
  capture {
    dict set untimed test_mode {max min} "case analysis"
  }
  shift {
    dict set untimed test_mode {max min} "case analysis"
    dict set untimed scan_en   {max min} "case analysis"
  }
}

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

# The leaf pin or top port that drives a lane port's net
proc port_driver {lane port direction} {
  if {$direction eq "output"} {
    foreach pin [lane_side_pins $lane $port] {
      if {[get_property $pin direction] eq "output"} {
        return $pin
      }
    }
    return ""
  }
  set net [get_nets -quiet -of_objects [get_pins $lane/$port]]
  set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {$driver ne ""} {
    return $driver
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    if {![get_property $pin is_hierarchical]} {
      return $pin
    }
    set other [lane_of [get_full_name $pin]]
    if {$other ne "top" && $other ne $lane} {
      return [port_driver $other [get_property $pin name] output]
    }
  }
  return ""
}

proc extreme {side values} {
  set values [lmap value $values {as_number $value}]
  set values [lsearch -all -inline -not -exact $values ""]
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$values]
}

# The required time at the lane's driver of an output, on the worst path
# from it to the top's loads
proc required_at {delay driver loads} {
  set name [get_full_name $driver]
  set times {}
  foreach end [find_timing_paths -path_delay $delay -through $driver -through $loads \
                 -group_path_count 1] {
    foreach point [get_property $end points] {
      if {[get_full_name [get_property $point pin]] eq $name} {
        lappend times [get_property $point required]
      }
    }
  }
  return [extreme [expr {$delay eq "max" ? "min" : "max"}] $times]
}

proc worst_slack {delay pins} {
  if {![llength $pins]} {
    return ""
  }
  return [lindex [path_rows $delay 1 -through $pins] 0]
}

# The delay outside the lane, against the lane's mean clock arrival: the
# arrival at the lane's loads of an input; for an output, the part of the
# period that the top's side takes after the lane's driver.
set port_rows {}
foreach lane $lanes {
  set groups {}
  set directions {}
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
      continue
    }
    set pins {}
    set outside {max {} min {}}
    set drive {}
    set load {}
    set slew {}
    foreach bit $bits {
      set far [far_side_pins $lane $bit $direction]
      lappend pins {*}$far
      set driver [port_driver $lane $bit $direction]
      if {$driver eq "" || ![llength $far]} {
        continue
      }
      if {[get_property $driver is_port]} {
        lappend drive [list 0 port]
      } else {
        set library_port [get_property $driver liberty_port]
        lappend drive [list [get_property $library_port drive_resistance] \
          [get_property [get_property $library_port lib_cell] name]]
      }
      lappend load [get_property [get_nets -of_objects $driver] capacitance]
      if {$direction eq "input"} {
        foreach pin $far {
          lappend slew [get_property $pin slew_max]
          foreach delay {max min} {
            set arrival [as_number [get_property $pin arrival_$delay]]
            if {$arrival ne ""} {
              dict lappend outside $delay [expr {$arrival - $clock_mean($lane)}]
            }
          }
        }
      } else {
        lappend slew [get_property $driver slew_max]
        set required [required_at max $driver $far]
        if {$required ne ""} {
          dict lappend outside max [expr {$clock_period - [dict get $uncertainty setup] \
            + $clock_mean($lane) - $required}]
        }
        set required [required_at min $driver $far]
        if {$required ne ""} {
          dict lappend outside min [expr {$clock_mean($lane) + [dict get $uncertainty hold] - $required}]
        }
      }
    }
    set weakest [lindex [lsort -real -decreasing -index 0 $drive] 0]
    lappend port_rows [dict create lane $lane group $group direction $direction width [llength $bits] \
      max [worst_slack max $pins] min [worst_slack min $pins] \
      outside_max [extreme max [dict get $outside max]] outside_min [extreme min [dict get $outside min]] \
      driver [lindex $weakest 1] drive [lindex $weakest 0] load [extreme max $load] slew [extreme max $slew]]
  }
}

# -----------------------------------------------------------------------------
# Worst flat paths
# -----------------------------------------------------------------------------

proc worst_paths {delay count} {
  set rows {}
  foreach row [path_rows $delay $count] {
    lassign $row slack start finish
    set from [lane_of $start]
    set to [lane_of $finish]
    lappend rows [list $slack [expr {$from eq $to ? "$from inside" : "$from to $to"}] $start $finish]
  }
  return $rows
}

set worst_setup [worst_paths max $path_count]
set worst_hold [worst_paths min $path_count]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set failures {}
foreach region [dict keys $regions] {
  foreach delay {max min} check {setup hold} {
    set rows [dict get $regions $region $delay]
    if {![llength $rows]} {
      if {[string match "* boundary" $region] || $delay eq "max"} {
        lappend failures "$corner $mode $check $region  no path"
      }
      continue
    }
    lassign [lindex $rows 0] slack start finish
    if {$slack < 0} {
      lappend failures [format "%s %s %s %s  %.3f ns, %s -> %s" $corner $mode $check $region $slack $start $finish]
    }
  }
}
foreach row $port_rows {
  foreach delay {max min} check {setup hold} {
    set worst [dict get $row $delay]
    set where "[dict get $row lane] [dict get $row group]"
    if {$worst eq ""} {
      if {![dict exists $untimed [dict get $row group]] \
          || $delay ni [lindex [dict get $untimed [dict get $row group]] 0]} {
        lappend failures "$corner $mode $check $where  no timed path through the port"
      }
    } elseif {[lindex $worst 0] < 0} {
      lappend failures [format "%s %s %s %s  %.3f ns through the port" $corner $mode $check $where [lindex $worst 0]]
    }
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc number {value {digits 3}} {
  if {$value eq ""} {
    return -
  }
  return [format %.${digits}f $value]
}

proc slack_text {rows group delay} {
  if {[llength $rows]} {
    return [number [lindex $rows 0 0]]
  }
  if {[dict exists $::untimed $group] && $delay in [lindex [dict get $::untimed $group] 0]} {
    return [lindex [dict get $::untimed $group] 1]
  }
  return "no path"
}

set out [open $report_file w]
puts $out "Flat timing of $design, mode $mode, corner $corner"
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
puts $out [format "%-18s %.4f ns, uncertainty %.3f ns setup and %.3f ns hold" "Clock" $clock_period \
  [dict get $uncertainty setup] [dict get $uncertainty hold]]
foreach library $libraries {
  puts $out [format "%-18s %s" "Library" $library]
}
set drives {}
foreach size {1 2 4 8 16} {
  set library_port [get_lib_pins -quiet */sg13g2_buf_$size/X]
  if {$library_port ne ""} {
    lappend drives [format "sg13g2_buf_%d %.2f" $size [get_property [lindex $library_port 0] drive_resistance]]
  }
}
puts $out [format "%-18s %s" "Buffer drive" [join $drives ", "]]
if {$placed_top} {
  puts $out [format "%-18s %d drivers without loads, %d top and boundary drivers without parasitics" \
    "Annotation" $dangling $excused]
} else {
  puts $out [format "%-18s %d drivers without loads, every other driver annotated" "Annotation" $dangling]
}
puts $out ""

puts $out "1 Mean clock arrival at the registers (ns)"
puts $out ""
puts $out [format "%-18s %9s %9s" region registers mean]
foreach region [concat $lanes top] {
  puts $out [format "%-18s %9d %9.3f" $region $register_count($region) $clock_mean($region)]
}
puts $out ""

set order {}
foreach lane $lanes {
  lappend order "$lane inside"
}
lappend order "top inside"
foreach lane $lanes {
  lappend order "$lane boundary"
}

puts $out "2 Worst slack by region (ns)"
puts $out ""
puts $out [format "%-18s %9s %9s  %s" region setup hold "worst setup path"]
foreach region $order {
  set setup [dict get $regions $region max]
  set hold [dict get $regions $region min]
  set path [expr {[llength $setup] ? "[lindex $setup 0 1] -> [lindex $setup 0 2]" : ""}]
  puts $out [format "%-18s %9s %9s  %s" $region [slack_text $setup {} max] [slack_text $hold {} min] $path]
}
puts $out ""

puts $out "3 Lane ports (ns, fF)"
puts $out ""
puts $out "Slack is the worst of the paths through the port. Outside is the top's side of"
puts $out "them against the lane's mean clock arrival, the latest (max) and earliest (min)."
puts $out "Driver is the weakest cell that drives the port's net (drive in kOhm), load"
puts $out "the largest capacitance of that net and slew the worst at the lane's side."
puts $out ""
puts $out [format "%-9s %-13s %-6s %4s %13s %13s %8s %8s  %-22s %6s %7s %6s" \
  instance port dir bits setup hold out_max out_min driver drive load slew]
foreach row $port_rows {
  dict with row {
    puts $out [format "%-9s %-13s %-6s %4d %13s %13s %8s %8s  %-22s %6s %7s %6s" \
      $lane $group $direction $width [slack_text $max $group max] [slack_text $min $group min] \
      [number $outside_max] [number $outside_min] [expr {$driver eq "" ? "-" : $driver}] \
      [number $drive 2] [number [expr {$load eq "" ? "" : $load * 1000}] 1] [number $slew]]
  }
}
puts $out ""

puts $out "4 The $region_count worst paths of each region (ns)"
foreach region $order {
  foreach delay {max min} check {setup hold} {
    puts $out ""
    puts $out "$region, $check"
    set rows [dict get $regions $region $delay]
    if {![llength $rows]} {
      puts $out [format "%9s" "no path"]
    }
    foreach row $rows {
      lassign $row slack start finish
      puts $out [format "%9.3f  %s -> %s" $slack $start $finish]
    }
  }
}
puts $out ""

foreach {number title rows} [list 5 setup $worst_setup 6 hold $worst_hold] {
  puts $out "$number The $path_count worst flat $title paths (ns)"
  puts $out ""
  puts $out [format "%9s  %-26s %s" slack region "startpoint -> endpoint"]
  foreach row $rows {
    lassign $row slack region start finish
    puts $out [format "%9.3f  %-26s %s -> %s" $slack $region $start $finish]
  }
  puts $out ""
}

puts $out "7 Verdict"
puts $out ""
foreach failure $failures {
  puts $out "FAIL $failure"
}
puts $out "Run time [expr {[clock seconds] - $started}] s"
puts $out "flat timing: [llength $failures] failed"
close $out

puts "flat timing: mode $mode, corner $corner, setup [number [lindex $worst_setup 0 0]] ns,\
  hold [number [lindex $worst_hold 0 0]] ns, [llength $failures] failed, report $report_file"
