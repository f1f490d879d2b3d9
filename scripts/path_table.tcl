# ============================================================================
# path_table.tcl  Path groups of the related clocks at one corner
# ============================================================================
# Run once a corner. The groups, their exceptions and worst slack go to
# TABLE_DATA, from which path_document.tcl writes the document.

set related_clocks {clk_core clk_half clk_quarter}
set exception_commands {set_multicycle_path set_false_path set_max_delay set_min_delay}

proc stop {message} {
  puts "FAIL path_table $message"
  exit 1
}

# ============================================================================
# Layout, constraints and parasitics
# ============================================================================

source [file join [file dirname [info script]] timing_setup.tcl]
puts "path_table: $def_file, $sdc_file, parasitics $parasitics, $clock_mode clocks"

# ============================================================================
# Exceptions and their reasons
# ============================================================================
# A reason is the comment of the paragraph that holds the exception, with
# ruled titles and a leading label left out. Each exception is run again in
# the constraints' own scope with a command that only returns its arguments,
# so that its objects can be traced to their clocks.

proc capture_arguments {args} {
  return $args
}

# The timer's object handles end in their type, such as _p_Instance
proc object_clocks {objects} {
  set clocks {}
  foreach object $objects {
    switch [lindex [split $object _] end] {
      Clock {
        lappend clocks [get_full_name $object]
      }
      Instance {
        foreach pin [get_pins -of_objects $object -filter "is_register_clock == 1"] {
          lappend clocks {*}[lmap clock [get_property $pin clocks] {get_full_name $clock}]
        }
      }
      Pin {
        set cell [get_cells -of_objects $object]
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
          lappend clocks {*}[lmap clock [get_property $pin clocks] {get_full_name $clock}]
        }
      }
      default {
        lappend clocks port
      }
    }
  }
  return [lsort -unique $clocks]
}

proc describe {command arguments} {
  set words {}
  switch $command {
    set_multicycle_path {
      lappend words multicycle
      foreach flag {-setup -hold -start -end} {
        if {$flag in $arguments} {
          lappend words [string range $flag 1 end]
        }
      }
      lappend words [lindex [lsearch -all -inline -regexp $arguments {^\d+$}] 0]
    }
    set_false_path {
      lappend words "false path"
      foreach flag {-setup -hold} {
        if {$flag in $arguments} {
          lappend words [string range $flag 1 end]
        }
      }
    }
    default {
      lappend words [string map {set_ "" _ " "} $command]
      lappend words [lindex [lsearch -all -inline -regexp $arguments {^[\d.]+$}] 0]
    }
  }
  return [join $words " "]
}

set handle [open $sdc_file]
set sdc_lines [split [read $handle] \n]
close $handle

set exceptions {}
set reason {}
set statement ""
foreach line $sdc_lines {
  set text [string trim $line]
  if {$statement eq ""} {
    if {$text eq ""} {
      set reason {}
      continue
    }
    if {[string match "#*" $text]} {
      if {![regexp {^#\s*=+$} $text]} {
        lappend reason [string trim [string range $text 1 end]]
      }
      continue
    }
  }
  append statement " " [string trimright $text \\]
  if {[string index $text end] eq "\\" || ![info complete $statement]} {
    continue
  }
  set command [lindex [regexp -inline {^\s*(\S+)} $statement] 1]
  if {$command in $exception_commands} {
    if {[llength $reason] == 0} {
      stop "no reason is written above '[string trim $statement]'"
    }
    set lines $reason
    if {[llength $lines] > 1 && [string first . [lindex $lines 0]] < 0} {
      set lines [lrange $lines 1 end]
    }
    set call [regsub {^\s*\S+} $statement ::capture_arguments]
    if {[catch {uplevel #0 $call} arguments]} {
      stop "cannot trace '[string trim $statement]': $arguments"
    }
    foreach option {-from -to} {
      set at [lsearch -exact $arguments $option]
      set ends($option) [expr {$at < 0 ? $related_clocks : [object_clocks [lindex $arguments $at+1]]}]
    }
    set groups {}
    foreach from $ends(-from) {
      foreach to $ends(-to) {
        if {$from in $related_clocks && $to in $related_clocks} {
          lappend groups "$from $to"
        }
      }
    }
    lappend exceptions [list [describe $command $arguments] [join $lines " "] $groups]
    puts "path_table: [describe $command $arguments] on [llength $groups] groups: [join $lines { }]"
  }
  set statement ""
}

# ============================================================================
# Worst slack of each group
# ============================================================================

proc worst_slack {from to delay scene} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
              -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set slack [get_property [lindex $ends 0] slack]
  if {![string is double -strict $slack]} {
    stop "slack of $from to $to ($delay, $scene) reads '$slack'"
  }
  return $slack
}

proc relation {from to} {
  if {$from eq $to} {
    return "same clock"
  }
  set core_period [get_property [get_clocks clk_core] period]
  set ratios [lsort -integer [lmap clock [list $from $to] \
    {expr {round([get_property [get_clocks $clock] period] / $core_period)}}]]
  return "synchronous [join $ratios :]"
}

set rows {}
foreach from $related_clocks {
  foreach to $related_clocks {
    set endpoints [llength [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
                              -path_delay max -group_path_count 100000000 -endpoint_path_count 1]]
    set slacks {}
    foreach delay {max min} {
      set slack [worst_slack $from $to $delay $scene]
      lappend slacks $slack
      set kind [expr {$delay eq "max" ? "setup" : "hold"}]
      if {$slack ne ""} {
        puts [format "FIGURE path_%s_%s_%s_%s_ps %.1f" $from $to $kind $scene $slack]
      }
    }
    set notes {}
    foreach exception $exceptions {
      lassign $exception description reason groups
      if {"$from $to" in $groups} {
        lappend notes $description
      }
    }
    lappend rows [list $from $to [relation $from $to] $endpoints [join $notes ", "] {*}$slacks]
    puts [format "path_table: %-5s %-12s %-12s %-18s %6d endpoints  setup %s  hold %s" $scene $from $to \
      [relation $from $to] $endpoints \
      {*}[lmap slack $slacks {expr {$slack eq "" ? "none" : [format %.1f $slack]}}]]
  }
}

# ============================================================================
# Measured data
# ============================================================================

set out [open $::env(TABLE_DATA) w]
puts $out [list scene $scene]
puts $out [list run "$def_file with the constraints $sdc_file, $clock_mode clocks and parasitics $parasitics"]
puts $out [list rows $rows]
puts $out [list exceptions $exceptions]
close $out

puts "FIGURE path_groups_$scene [llength $rows]"
puts "FIGURE path_exceptions_$scene [llength $exceptions]"
puts "PASS path_table $scene: [llength $rows] groups measured into $::env(TABLE_DATA)"
