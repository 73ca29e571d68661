# =============================================================================
# read_back.tcl
# Read-back of a block's LEF and Liberty views
# =============================================================================

proc fail {message} {
  puts "read back: FAIL $message"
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

set design   [setting DESIGN]
set tech_lef [existing [setting TECH_LEF] "technology LEF"]
set lef      [existing [setting LEF] LEF]
set netlist  [existing [setting NETLIST] netlist]

# LIBS holds corner and path pairs, such as "slow a_slow.lib fast a_fast.lib"
set libraries [setting LIBS]
if {[llength $libraries] == 0 || [llength $libraries] % 2} {
  fail "LIBS is not a list of corner and path pairs"
}
dict for {corner path} $libraries {
  existing $path "$corner Liberty"
}

# -----------------------------------------------------------------------------
# Netlist ports
# -----------------------------------------------------------------------------

# Ports of the written netlist's module, one bit a name, from its
# declarations (input [31:0] cmd_tdata;)
proc netlist_ports {path module} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp -indices "(?:^|\n)\\s*module\\s+$module\\s*\\(" $text found]} {
    fail "$path has no module $module"
  }
  set first [lindex $found 1]
  set last [string first endmodule $text $first]
  if {$last < 0} {
    fail "$path has no end to module $module"
  }
  set statements [split [string range $text $first $last] ";"]
  set listed {}
  foreach name [split [regsub -all {\s+} [lindex $statements 0] {}] ",()"] {
    if {$name ne ""} {
      lappend listed $name
    }
  }

  set ports {}
  set declared {}
  foreach statement [lrange $statements 1 end] {
    set statement [string trim $statement]
    if {![regexp {^(input|output|inout)\s+(?:wire\s+)?(?:\[(-?\d+):(-?\d+)\]\s*)?(.+)$} \
          $statement -> direction msb lsb names]} {
      continue
    }
    foreach name [split $names ,] {
      set name [string trim $name]
      dict set declared $name 1
      if {$msb eq ""} {
        dict set ports $name $direction
        continue
      }
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {1} {incr bit $step} {
        dict set ports "$name\[$bit\]" $direction
        if {$bit == $lsb} {
          break
        }
      }
    }
  }
  if {[dict size $ports] == 0} {
    fail "$path declares no port of $module"
  }
  foreach name $listed {
    if {![dict exists $declared $name]} {
      fail "$path lists port $name of $module without a declaration"
    }
  }
  return $ports
}

proc compare_ports {kind found expected} {
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned "$name [dict get $found $name]"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  set problems {}
  foreach {words names} [list "lacks" $missing "adds" $extra "turns" $turned] {
    if {[llength $names]} {
      lappend problems "$words [llength $names] ([join [lrange [lsort $names] 0 4] {, }])"
    }
  }
  if {[llength $problems]} {
    fail "$kind against the netlist: [join $problems {; }]"
  }
  puts "read back: $kind has the netlist's [dict size $expected] ports"
}

set ports [netlist_ports $netlist $design]

# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

if {[catch {read_lef $tech_lef} message]} {
  fail "technology LEF $tech_lef does not read: $message"
}
if {[catch {read_lef $lef} message]} {
  fail "LEF $lef does not read: $message"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "LEF $lef has no cell $design"
}

# Supply pins have no port in the netlist
set lef_ports {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
}
compare_ports "LEF $lef" $lef_ports $ports

# -----------------------------------------------------------------------------
# Orientations
# -----------------------------------------------------------------------------

# The cell is placed once in each orientation, side by side. Each instance
# must cover the LEF's size, and each pin shape must land where the
# orientation puts it, by the formulas below rather than the database's own
# transform. Supply pins may overhang the outline, as the lane's straps do.
set orientations {R0 MY MX R180}
set symmetry {}
foreach axis {X Y} {
  if {[$master getSymmetry$axis]} {
    lappend symmetry $axis
  }
}
if {$symmetry ne {X Y}} {
  fail "LEF $lef states SYMMETRY [expr {[llength $symmetry] ? $symmetry : {none}}], not X Y, so its cell can't be placed in [join $orientations {, }]"
}
if {[$master getOrigin] ne {0 0}} {
  fail "LEF $lef has its origin at [$master getOrigin], not 0 0"
}

set width [$master getWidth]
set height [$master getHeight]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chip [[ord::get_db] getChip]
if {$chip eq "NULL"} {
  set chip [odb::dbChip_create [ord::get_db]]
}
set block [odb::dbBlock_create $chip orientations]

proc placed_box {orient x width height box} {
  lassign $box left bottom right top
  switch $orient {
    R0   { return [list [expr {$x + $left}] $bottom [expr {$x + $right}] $top] }
    MY   { return [list [expr {$x + $width - $right}] $bottom [expr {$x + $width - $left}] $top] }
    MX   { return [list [expr {$x + $left}] [expr {$height - $top}] [expr {$x + $right}] [expr {$height - $bottom}]] }
    R180 { return [list [expr {$x + $width - $right}] [expr {$height - $top}] \
                        [expr {$x + $width - $left}] [expr {$height - $bottom}]] }
  }
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {inner outer} {
  lassign $inner left bottom right top
  lassign $outer outer_left outer_bottom outer_right outer_top
  return [expr {$left >= $outer_left && $bottom >= $outer_bottom && $right <= $outer_right && $top <= $outer_top}]
}

set outlines {}
set overhang 0
foreach orient $orientations index {0 1 2 3} {
  set x [expr {$index * ($width + 10 * $dbu)}]
  set inst [odb::dbInst_create $block $master u_$orient]
  $inst setOrient $orient
  $inst setLocation $x 0
  set outline [list $x 0 [expr {$x + $width}] $height]
  if {[$inst getOrient] ne $orient || [box_list [$inst getBBox]] ne $outline} {
    fail "$orient instance of $design has [$inst getOrient] and box [box_list [$inst getBBox]], not $outline"
  }
  foreach other $outlines {
    lassign $other left bottom right top
    if {$left < [lindex $outline 2] && [lindex $outline 0] < $right} {
      fail "$orient instance of $design overlaps another"
    }
  }
  lappend outlines $outline

  set signal_pins 0
  foreach mterm [$master getMTerms] {
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend shapes [placed_box $orient $x $width $height [box_list $shape]]
      }
    }
    if {![llength $shapes]} {
      fail "LEF pin [$mterm getName] of $design has no shape"
    }
    set union [list [tcl::mathfunc::min {*}[lmap box $shapes {lindex $box 0}]] \
                    [tcl::mathfunc::min {*}[lmap box $shapes {lindex $box 1}]] \
                    [tcl::mathfunc::max {*}[lmap box $shapes {lindex $box 2}]] \
                    [tcl::mathfunc::max {*}[lmap box $shapes {lindex $box 3}]]]
    set iterm [$inst findITerm [$mterm getName]]
    if {[box_list [$iterm getBBox]] ne $union} {
      fail "pin [$mterm getName] of the $orient instance lies at [box_list [$iterm getBBox]], not $union"
    }
    foreach shape $shapes {
      if {[inside $shape $outline]} {
        continue
      }
      if {!$supply} {
        fail "pin [$mterm getName] of the $orient instance reaches out of the outline ($shape against $outline)"
      }
      lassign $shape left bottom right top
      set overhang [expr {max($overhang, [lindex $outline 1] - $bottom, $top - [lindex $outline 3], \
                              [lindex $outline 0] - $left, $right - [lindex $outline 2])}]
    }
    incr signal_pins [expr {!$supply}]
  }
}
puts [format "read back: LEF states SYMMETRY X Y and places in %s with %d signal pins inside each outline,\
  supply pins overhanging by up to %.2f um" [join $orientations {, }] $signal_pins [expr {double($overhang) / $dbu}]]

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

# Each library is named DESIGN_CORNER, so a file of another corner or
# another block fails here.
dict for {corner path} $libraries {
  if {[catch {read_liberty $path} message]} {
    fail "$corner Liberty $path does not read: $message"
  }
  set library ${design}_$corner
  if {[get_libs -quiet $library] eq ""} {
    fail "$corner Liberty $path has no library $library"
  }
  if {[get_lib_cells -quiet $library/$design] eq ""} {
    fail "$corner Liberty $path has no cell $design"
  }
  set lib_ports {}
  foreach pin [get_lib_pins -quiet $library/$design/*] {
    dict set lib_ports [get_property $pin name] [get_property $pin direction]
  }
  compare_ports "$corner Liberty $path" $lib_ports $ports
}

# -----------------------------------------------------------------------------
# Corner order
# -----------------------------------------------------------------------------

# Clock-to-output of each output pin from the Liberty text, as the first
# cell_rise value of its rising_edge groups, the least and the largest
proc clock_to_output {path} {
  set handle [open $path]
  set pin {}
  set edge {}
  set table 0
  set found {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(?:pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set edge {}
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set edge {}
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      set edge $type
    } elseif {$edge eq "rising_edge" && [regexp {^\s*cell_rise\s*\(} $line]} {
      set table 1
    }
    if {$table && [regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> value]} {
      set table 0
      if {[dict exists $found $pin]} {
        lassign [dict get $found $pin] least largest
        dict set found $pin [list [expr {min($least, $value)}] [expr {max($largest, $value)}]]
      } else {
        dict set found $pin [list $value $value]
      }
    }
  }
  close $handle
  return $found
}

# The fast view must be clearly quicker than the slow one on every output,
# because a view written with several corners loaded repeats the slow
# corner's clock-to-output at the fast one. The typical view lies between.
set quicker 0.8
if {[dict exists $libraries slow] && [dict exists $libraries fast]} {
  dict for {corner path} $libraries {
    set delays($corner) [clock_to_output $path]
  }
  if {[dict size $delays(slow)] == 0} {
    fail "slow Liberty [dict get $libraries slow] has no clock-to-output arc"
  }
  set ratios {}
  dict for {pin slow} $delays(slow) {
    foreach corner {fast typ} {
      if {![info exists delays($corner)]} {
        continue
      }
      if {![dict exists $delays($corner) $pin]} {
        fail "$corner Liberty [dict get $libraries $corner] has no clock-to-output arc at $pin"
      }
      foreach bound {0 1} {
        set ratio [expr {[lindex [dict get $delays($corner) $pin] $bound] / double([lindex $slow $bound])}]
        set limit [expr {$corner eq "fast" ? $quicker : 1.0}]
        if {$ratio >= $limit} {
          fail [format "%s clock-to-output at %s is %.3f of the slow one, not below %.2f" \
            $corner $pin $ratio $limit]
        }
        if {$corner eq "typ" && [dict exists $delays(fast) $pin] \
            && [lindex [dict get $delays(fast) $pin] $bound] >= [lindex [dict get $delays(typ) $pin] $bound]} {
          fail "fast clock-to-output at $pin is not below the typical one"
        }
        dict lappend ratios $corner $ratio
      }
    }
  }
  foreach corner [dict keys $ratios] {
    set values [dict get $ratios $corner]
    puts [format "read back: %s clock-to-output %.3f to %.3f of the slow one on %d outputs" $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict size $delays(slow)]]
  }
}

puts "read back: $design passed"
