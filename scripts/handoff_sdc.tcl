# =============================================================================
# handoff_sdc.tcl
# Flat hand-off SDC of one mode, with its reference pin
# =============================================================================

source [file join [file dirname [info script]] .. flow lib kit.tcl]

proc fail {message} {
  puts "handoff sdc: FAIL $message"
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
set netlist [existing [setting NETLIST] netlist]
set sdc     [existing [setting SDC] constraints]
set out     [setting OUT]

# SPEFS holds corner and path pairs. Blocks inside the design are read by
# their Liberty, BLOCK_VIEWS naming each as PATH, for PATH_CORNER.lib.
set spefs [setting SPEFS]
if {[llength $spefs] == 0 || [llength $spefs] % 2} {
  fail "SPEFS is not a list of corner and path pairs"
}
set corners [dict keys $spefs]
set block_views {}
if {[info exists ::env(BLOCK_VIEWS)]} {
  set block_views [string trim $::env(BLOCK_VIEWS)]
}
foreach corner $corners {
  if {![info exists cell_corner($corner)]} {
    fail "corner $corner is none of [lsort [array names cell_corner]]"
  }
  existing [dict get $spefs $corner] "$corner SPEF"
  foreach view $block_views {
    existing ${view}_$corner.lib "$corner Liberty"
  }
}

# -----------------------------------------------------------------------------
# Timer session
# -----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
  read_libs $corner $block_views 1
}
read_verilog $netlist
link_design $design
foreach corner $corners {
  read_spef -corner $corner [dict get $spefs $corner]
}

set ::clock_tree_built 1
set ::sta_continue_on_error 0
if {[catch {read_sdc $sdc} message]} {
  fail "$sdc does not read: $message"
}
set_propagated_clock [all_clocks]
if {[info commands at_mean_arrival] eq ""} {
  fail "$sdc defines no at_mean_arrival"
}

# -----------------------------------------------------------------------------
# Reference pin
# -----------------------------------------------------------------------------

# Arrival of the clock's rising edge at a pin, midway between early and late
proc rise_arrival {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] \
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no rising $clock arrival at [get_full_name $pin] in corner $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

set references {}

# The words of at_mean_arrival, with the pin as its query
proc resolve_reference {clock} {
  set words [at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
    fail "at_mean_arrival $clock gave '$words', with no reference pin"
  }
  set name [get_full_name [lindex $words 3]]
  set clock_name [lindex $words 1]
  foreach corner $::corners {
    dict set ::references $clock_name $corner [list [mean_clock_arrival $clock_name $corner] \
      [rise_arrival $clock_name [lindex $words 3] $corner]]
  }
  dict set ::references $clock_name pin $name
  return [list -clock $clock_name -reference_pin [query get_pins [list $name]]]
}

# With REFERENCE_PIN set, the session writes only that pin's arrival at
# each loaded corner, against the mean there.
if {[info exists ::env(REFERENCE_PIN)]} {
  set pin [get_pins -quiet $::env(REFERENCE_PIN)]
  if {[llength $pin] != 1 || [llength [all_clocks]] != 1} {
    fail "no single pin $::env(REFERENCE_PIN) or no single clock in $design"
  }
  set clock [get_full_name [all_clocks]]
  set handle [open $out w]
  puts $handle "# Arrivals (ns) of $clock at [get_full_name $pin] in $design, against the mean at the registers"
  puts $handle [format "# %-8s %10s %10s %10s" corner mean pin offset]
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    set arrival [rise_arrival $clock $pin $corner]
    puts $handle [format "%-10s %10.4f %10.4f %+10.4f" $corner $mean $arrival [expr {$arrival - $mean}]]
  }
  close $handle
  puts "handoff sdc: arrivals at [get_full_name $pin] in $out"
  exit 0
}

# -----------------------------------------------------------------------------
# Flattening
# -----------------------------------------------------------------------------

# The mode file is read again in an interpreter of its own, where object
# queries return tokens and every other unknown command is recorded with its
# words. Each token stands for its query, written out again in the output.
set queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins
             all_inputs all_outputs all_clocks all_registers}
set query_texts {}
set query_words {}
set statements {}

proc query {command words} {
  set token "\x01[llength $::query_texts]\x01"
  set words [lmap word $words {word_text $word}]
  lappend ::query_texts "\[[list $command {*}$words]\]"
  lappend ::query_words [list $command $words]
  return $token
}

# A word made of tokens only is an object list. Several port queries without
# options merge into one.
proc word_text {word} {
  set tokens [regexp -all -inline {\x01\d+\x01} $word]
  if {![llength $tokens]} {
    return $word
  }
  if {[string trim [regsub -all {\x01\d+\x01} $word {}]] ne ""} {
    fail "a word mixes objects with text: [string map {\x01 |} $word]"
  }
  set indices [lmap token $tokens {string trim $token \x01}]
  set texts [lmap index $indices {lindex $::query_texts $index}]
  if {[llength $texts] == 1} {
    return [lindex $texts 0]
  }
  set patterns {}
  foreach index $indices {
    lassign [lindex $::query_words $index] command words
    if {$command ne "get_ports" || [llength [lsearch -all -inline -glob $words -*]]} {
      return "\[concat [join $texts]\]"
    }
    foreach word $words {
      lappend patterns {*}$word
    }
  }
  if {[regexp {[\s{}\\"]} [join $patterns {}]]} {
    return "\[[list get_ports $patterns]\]"
  }
  return "\[get_ports {[join $patterns]}\]"
}

proc record {frame command args} {
  if {$command in $::queries} {
    return [query $command $args]
  }
  set words [list $command]
  foreach word $args {
    set word [word_text $word]
    if {[string index $word 0] ne "\["} {
      set word [list $word]
    }
    lappend words $word
  }
  set text [join $words]
  lappend ::statements [list statement [dict get $frame file] [dict get $frame line] $text]
  return ""
}

proc refuse_mean {args} {
  fail "mean_clock_arrival gives one corner's number, which a hand-off SDC can't hold"
}

# The sign-off's procedures are left out, and their port budget reference
# comes from the timer session above.
proc outside_source {frame path} {
  lappend ::statements [list reference [dict get $frame file] [dict get $frame line] $path]
}

set folder [file normalize [file dirname $sdc]]
interp create flat
flat alias record_command record
flat alias record_source outside_source
flat alias at_mean_arrival resolve_reference
flat alias mean_clock_arrival refuse_mean
flat eval [list set folder $folder]
flat eval {
  rename source tcl_source
  proc source {path} {
    if {[file dirname [file normalize $path]] eq $::folder} {
      return [uplevel 1 [list tcl_source $path]]
    }
    record_source [info frame -1] $path
  }

  # A bus index such as scan_in[*] is read as a command by Tcl, and as
  # itself by the timer.
  proc unknown {args} {
    if {[llength $args] == 1 && [regexp {^(\*|\d+|\d+:\d+)$} [lindex $args 0]]} {
      return "\[[lindex $args 0]\]"
    }
    return [record_command [info frame -1] {*}$args]
  }
}
if {[catch {flat eval [list source $sdc]} message]} {
  fail "$sdc does not flatten: $message"
}
if {![dict size $references]} {
  fail "$sdc sets no port delay against at_mean_arrival"
}

# -----------------------------------------------------------------------------
# Comments
# -----------------------------------------------------------------------------

array set file_lines {}
proc source_lines {path} {
  if {![info exists ::file_lines($path)]} {
    set handle [open $path]
    set ::file_lines($path) [split [read $handle] \n]
    close $handle
  }
  return $::file_lines($path)
}

proc is_ruler {line} {
  return [regexp {^# ([-=])\1{19,}$} $line]
}

# The comment right above a line, or above the if that opens its branch,
# as a list of lines and the number of its first line
proc comment_above {path number} {
  set lines [source_lines $path]
  set index [expr {$number - 2}]
  if {$index >= 0 && [regexp {^\s*(if|\}\s*elseif|\}\s*else)\M.*\{\s*$} [lindex $lines $index]]} {
    if {![regexp {^\s*if\M} [lindex $lines $index]]} {
      return {}
    }
    incr index -1
  }
  set block {}
  while {$index >= 0 && [regexp {^\s*#} [lindex $lines $index]] && ![is_ruler [string trim [lindex $lines $index]]]} {
    set block [linsert $block 0 [string trim [lindex $lines $index]]]
    incr index -1
  }
  return [list $block [expr {$index + 2}]]
}

# Ruled titles between two lines of one file
proc titles_between {path first last} {
  set lines [source_lines $path]
  set titles {}
  for {set index [expr {max($first, 0)}]} {$index + 2 < $last - 1} {incr index} {
    if {[is_ruler [lindex $lines $index]] && [is_ruler [lindex $lines $index+2]]
        && [regexp {^# \S} [lindex $lines $index+1]]} {
      lappend titles [lindex $lines $index+1]
    }
  }
  return $titles
}

# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

proc ruled {title} {
  set rule "# [string repeat - 77]"
  return [list $rule $title $rule]
}

# The mode file's own title line names the mode
set mode_title [lindex [source_lines [file normalize $sdc]] 2]
if {![regexp {^# (.+)$} $mode_title -> mode_title]} {
  fail "$sdc has no title under its file name"
}

set lines [list "# [string repeat = 77]" "# [file tail $out]" "# $mode_title, hand-off" "# [string repeat = 77]"]
lappend lines "# Generated by scripts/handoff_sdc.tcl (make handoff) from $sdc." \
  "# Every file that it sources is read in, so this one needs no other."

# A blank line goes before each group, but not between a title and the
# comment under it
proc separate {} {
  set last [lindex $::lines end]
  if {$last ne "" && ![is_ruler $last]} {
    lappend ::lines ""
  }
}

set previous {}
set shown {}
set propagated 0
foreach item $statements {
  lassign $item kind path number text
  lassign $previous previous_path previous_number
  set first [expr {$previous_path eq $path ? $previous_number : 0}]
  set titles [titles_between $path $first $number]
  if {[llength $titles]} {
    separate
    lappend lines {*}[ruled [lindex $titles end]]
  }
  lassign [comment_above $path $number] block start
  if {[llength $block] && ![dict exists $shown $path:$start]} {
    dict set shown $path:$start 1
    separate
    lappend lines {*}$block
  } elseif {$previous_path eq $path && [lsearch -exact [lrange [source_lines $path] $previous_number $number-2] ""] >= 0} {
    separate
  }
  set previous [list $path $number]

  if {$kind eq "statement"} {
    lappend lines $text
    if {!$propagated && [string match "create_clock *" $text]} {
      set propagated 1
      lappend lines "# The hand-off is routed with its tree built, so the clock is propagated." \
        "set_propagated_clock \[all_clocks\]"
    }
    continue
  }

  # Reference pin and its arrivals
  if {[string match "#*" [lindex $lines end]] && ![is_ruler [lindex $lines end]]} {
    lappend lines "#"
  } else {
    separate
  }
  dict for {clock found} $references {
    lappend lines "# Port delays count from the mean arrival of $clock at the registers, and" \
      "# are set against the register clock pin nearest that mean at the corners" \
      "# below. The pin was found on the hand-off netlist, Liberty and SPEF with" \
      "# the clock propagated, so that the port slacks there equal those of the" \
      "# project's constraints. Arrivals in ns:" "#" \
      [format "#   %-8s %10s %10s %10s" corner mean pin offset]
    foreach corner $corners {
      lassign [dict get $found $corner] mean arrival
      lappend lines [format "#   %-8s %10.4f %10.4f %+10.4f" $corner $mean $arrival [expr {$arrival - $mean}]]
    }
    lappend lines "#" "# Reference pin [dict get $found pin]"
  }
}

set handle [open $out w]
puts $handle [join $lines \n]
close $handle
dict for {clock found} $references {
  puts "handoff sdc: $out against [dict get $found pin] ([join [lmap corner $corners {
    format {%s %+.1f ps} $corner [expr {([lindex [dict get $found $corner] 1] - [lindex [dict get $found $corner] 0]) * 1e3}]
  }] {, }] from the mean)"
}
