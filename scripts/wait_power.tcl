# =============================================================================
# wait_power.tcl
# Power of one level over a simulated window
# =============================================================================

source [file join [file dirname [info script]] .. flow lib kit.tcl]

proc fail {message} {
  puts stderr "wait power: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc existing {path kind} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$kind $path is missing"
  }
  return $path
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set level [setting LEVEL]
if {$level ni {search_lane picabo_acq}} {
  fail "level $level is neither search_lane nor picabo_acq"
}
set netlist     [existing [setting NETLIST] netlist]
set spef        [existing [setting SPEF] parasitics]
set vcd         [existing [setting VCD] activity]
set scope       [setting SCOPE]
set from_ns     [setting FROM_NS]
set to_ns       [setting TO_NS]
set report_file [setting REPORT]
set period_ns   7.8125
set started     [clock seconds]

# -----------------------------------------------------------------------------
# Libraries and netlist
# -----------------------------------------------------------------------------

# The sign-off reads the flow platform's typical cell library, a different
# release from the kit's, so this read takes the same file.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $sram_masters {
  read_liberty [sram_lib $master typ]
}
if {$level eq "picabo_acq"} {
  read_liberty [existing [setting LANE_LIB] "lane library"]
}
read_verilog $netlist
link_design $level

# -----------------------------------------------------------------------------
# Constraints, parasitics and activity
# -----------------------------------------------------------------------------

# The mode's SDC serves the layout before its clock tree as well, so the
# routed tree is taken as propagated here, as in the sign-off's power read.
# An ideal clock gives every clock pin a zero slew and changes the cells'
# internal power by about 2 %.
source [file join [file dirname [info script]] .. constraints $level func.sdc]
set_propagated_clock [all_clocks]
if {[get_property [get_clocks clk] period] != $period_ns} {
  fail "func.sdc sets clk to [get_property [get_clocks clk] period] ns, not $period_ns"
}
read_spef $spef
read_vcd -scope $scope $vcd

# Pins in the fanout of an SRAM or lane output that hold still through the
# window keep no activity after read_vcd (origin unknown, duty 0), although
# the dump has their value. They count no transition, as in the sign-off, but
# a register held at 1 is read as held at 0. More than 5 % of such pins points
# to a wrong scope or netlist instead.
set pins 0
set missed {}
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical]} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ni {vcd clock}} {
      lappend missed [get_full_name $pin]
    }
  }
}
if {$pins == 0 || [llength $missed] > 0.05 * $pins} {
  fail "[llength $missed] of $pins pins have no activity from $vcd under $scope, first [lrange $missed 0 4]"
}

# -----------------------------------------------------------------------------
# Power by class
# -----------------------------------------------------------------------------

# design_power gives internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups.
set scene  [sta::cmd_scene]
set design [sta::design_power $scene]
set groups {total registers logic clock macros pads}
foreach group $groups index {0 1 2 3 4 5} {
  set power($group) [lrange $design [expr {$index * 4}] [expr {$index * 4 + 3}]]
}

# A hardened lane counts with the figure of its own run, so its instances
# leave the top's macro group, which then holds the SRAMs alone.
set lanes [get_cells -quiet -filter "ref_name == search_lane" *]
set lane_power {0 0 0 0}
foreach lane $lanes {
  set lane_power [lmap sum $lane_power value [sta::instance_power $lane $scene] {expr {$sum + $value}}]
}
set power(macros) [lmap value $power(macros) lane $lane_power {expr {$value - $lane}}]
set power(total)  [lmap value $power(total) lane $lane_power {expr {$value - $lane}}]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set cycles [expr {($to_ns - $from_ns) / $period_ns}]
set out [open $report_file w]
puts $out [format "%-12s %s" level $level]
puts $out [format "%-12s %s" netlist $netlist]
puts $out [format "%-12s %s" parasitics $spef]
puts $out [format "%-12s %s under %s" activity $vcd $scope]
puts $out [format "%-12s %.3f to %.3f ns, %.1f cycles of %.4f ns" window $from_ns $to_ns $cycles $period_ns]
puts $out [format "%-12s %d of %d pins, the rest held still and read as 0" annotated \
    [expr {$pins - [llength $missed]}] $pins]
if {[llength $lanes] > 0} {
  puts $out [format "%-12s %d lane instances left out, %.3f mW in this read" lanes [llength $lanes] \
      [expr {[lindex $lane_power 3] * 1e3}]]
}
puts $out ""
puts $out [format "%-16s %10s %10s %10s %10s" "class (mW)" internal switching leakage total]
foreach group {clock registers macros logic total} name {"clock network" registers SRAMs logic total} {
  puts $out [format "%-16s %10.3f %10.3f %10.4f %10.3f" $name {*}[lmap value $power($group) {expr {$value * 1e3}}]]
}
close $out
puts "wait power: $level [format %.3f [expr {[lindex $power(total) 3] * 1e3}]] mW in [expr {[clock seconds] - $started}] s"
