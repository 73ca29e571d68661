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
