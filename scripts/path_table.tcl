# ============================================================================
# path_table.tcl  Path groups of one mode at one corner
# ============================================================================
# Run once a mode and corner. The groups, their exceptions, worst slack,
# the split of a pair into single-cycle and exception rows, the clk_core
# margin by module and the sign-off's figures go to TABLE_DATA, from which
# path_document.tcl writes the document.

set related_clocks {clk_core clk_half clk_quarter}
set exception_commands {set_multicycle_path set_false_path set_max_delay set_min_delay}

proc stop {message} {
  puts "FAIL path_table $message"
  exit 1
}

foreach name {CHECK_SIGNOFF CHECK_MODE CHECK_SDC TABLE_DATA} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set mode $::env(CHECK_MODE)

# A fault run drops the last row of each split pair (split) or the first
# module of the clk_core margin (module), so that their checks must fail.
set faults [expr {[info exists ::env(PATH_TABLE_FAULT)] ? $::env(PATH_TABLE_FAULT) : ""}]
foreach fault $faults {
  if {$fault ni {split module}} {
    stop "PATH_TABLE_FAULT names no fault '$fault'"
  }
}

# A failed consistency check is reported, and the run stops after all of them
set problems 0
proc problem {message} {
  puts "FAIL path_table $message"
  incr ::problems
}

proc differ {first second} {
  return [expr {$first eq "" || $second eq "" ? $first ne $second : abs($first - $second) > 0.01}]
}

# ============================================================================
# Exceptions and their reasons
# ============================================================================
# A reason is the comment of the paragraph that holds the exception, with
# ruled titles and a leading label left out. The text is read before the
# layout, so that a missing reason stops the run at once.

set handle [open $::env(CHECK_SDC)]
set sdc_lines [split [read $handle] \n]
close $handle

set statements {}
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
    lappend statements [list [string trim $statement] [join $lines " "]]
  }
  set statement ""
}

# ============================================================================
# Layout, constraints and parasitics
# ============================================================================

source [file join [file dirname [info script]] timing_setup.tcl]
puts "path_table: $mode, $def_file, $sdc_file, parasitics $parasitics, $clock_mode clocks"

set clocks [lmap clock [all_clocks] {get_full_name $clock}]
set mode_related [lmap clock $related_clocks {if {$clock ni $clocks} continue; set clock}]
if {[llength $mode_related] ni [list 0 [llength $related_clocks]]} {
  stop "$mode defines only [join $mode_related {, }] of the related clocks"
}

proc clock_name {end property} {
  set clock [get_property $end $property]
  if {$clock in {"" NULL}} {
    return ""
  }
  return [get_full_name $clock]
}

proc path_text {end} {
  return "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}

proc end_slack {end} {
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} {
    stop "slack of [path_text $end] reads '$slack'"
  }
  return $slack
}

# Worst slack and path of the ends that a query gives, or empty
proc worst_of {ends} {
  set worst {}
  foreach end $ends {
    set slack [end_slack $end]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [path_text $end]]
    }
  }
  return $worst
}

# ============================================================================
# Paths that each exception covers
# ============================================================================
# Each exception is run again in the constraints' own scope with a command
# that only returns its arguments, and its paths are searched with them.

proc capture_arguments {args} {
  return $args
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

proc end_names {ends} {
  return [lsort -unique [lmap end $ends {get_full_name [get_property $end endpoint]}]]
}

# Launch and capture of every path end: a clock, or an unclocked port
proc end_pair {end} {
  set launch [clock_name $end startpoint_clock]
  if {$launch eq ""} {
    set launch [get_full_name [get_property $end startpoint]]
  }
  set capture [clock_name $end endpoint_clock]
  if {$capture eq ""} {
    set capture [get_full_name [get_property $end endpoint]]
  }
  return "$launch $capture"
}

set exceptions {}
set exception_queries {}
foreach entry $statements {
  lassign $entry statement reason
  set command [lindex $statement 0]
  if {[catch {uplevel #0 [regsub {^\S+} $statement ::capture_arguments]} arguments]} {
    stop "cannot trace '$statement': $arguments"
  }
  set query {}
  foreach option {-from -to -through} {
    foreach at [lsearch -all -exact $arguments $option] {
      lappend query $option [lindex $arguments $at+1]
    }
  }
  set ends [find_timing_paths {*}$query -path_delay min_max -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    set ends [find_timing_paths {*}$query -unconstrained -group_path_count 100000 -endpoint_path_count 1]
  }
  set pairs [lsort -unique [lmap end $ends {end_pair $end}]]
  set endpoints [llength [end_names $ends]]
  if {$endpoints == 0} {
    stop "'$statement' covers no path in $mode"
  }
  lappend exceptions [list [describe $command $arguments] $reason $pairs $endpoints]
  lappend exception_queries $query
  puts "path_table: [describe $command $arguments] on $endpoints endpoints of [join $pairs {, }]: $reason"
}

# ============================================================================
# Worst slack of each clock pair
# ============================================================================
# A pair of the related clocks, or a clock with itself, always has a row.
# Paths between a related and any other clock must not exist, because the
# other clocks are asynchronous to them and share no path.

proc relation {from to} {
  if {$from eq $to} {
    return "same clock"
  }
  if {$from in $::related_clocks && $to in $::related_clocks} {
    set core_period [get_property [get_clocks clk_core] period]
    set ratios [lsort -integer [lmap clock [list $from $to] \
      {expr {round([get_property [get_clocks $clock] period] / $core_period)}}]]
    return "synchronous [join $ratios :]"
  }
  return asynchronous
}

set rows {}
set pair_endpoints {}
set core_ends {}
foreach from $clocks {
  foreach to $clocks {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                -group_path_count 100000000 -endpoint_path_count 1]
    set endpoints [llength $ends]
    set relation [relation $from $to]
    if {$relation eq "asynchronous"} {
      if {$endpoints > 0} {
        stop "$endpoints endpoints of $from to $to, which are asynchronous, e.g. [path_text [lindex $ends 0]]"
      }
      continue
    }
    set setup [worst_of $ends]

    # The next search frees these ends, so their figures are read before it
    dict set pair_endpoints "$from $to" [end_names $ends]
    if {$from eq "clk_core" && $to eq "clk_core"} {
      set core_ends [lmap end $ends {list [get_full_name [get_property $end endpoint]] [end_slack $end] \
                                       [path_text $end]}]
    }

    set hold [worst_of [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
                          -group_path_count 1 -endpoint_path_count 1]]
    set notes [lmap exception $exceptions {
      if {"$from $to" ni [lindex $exception 2]} continue
      lindex $exception 0
    }]
    lappend rows [list $from $to $relation $endpoints [join $notes ", "] $setup $hold]
    if {$from eq "clk_core" && $to eq "clk_core"} {
      set core_row [lindex $rows end]
    }
    foreach kind {setup hold} worst [list $setup $hold] {
      if {$worst ne ""} {
        puts [format "FIGURE path_%s_%s_%s_%s_%s_ps %.1f" $mode $from $to $kind $scene [lindex $worst 0]]
      }
    }
  }
}

# ============================================================================
# Setup margin of clk_core by module
# ============================================================================
# An endpoint belongs to the module instance at the first level of its
# name. A generate scope such as g_layer[1] is joined to the instance in it.

set margin_limits {25 50 100}

proc module_of {name} {
  if {[regexp {^((?:g_\w+\[\d+\]\.)*[^./]+)\.} $name - module]} {
    return $module
  }
  return "top level"
}

set module_ends {}
foreach end $core_ends {
  dict lappend module_ends [module_of [lindex $end 0]] [lrange $end 1 2]
}
set spread {}
dict for {module ends} $module_ends {
  set slacks [lmap end $ends {lindex $end 0}]
  set worst [lindex [lsort -real -index 0 $ends] 0]
  set under [lmap limit $margin_limits {
    set count 0
    foreach slack $slacks {
      if {$slack < $limit} {
        incr count
      }
    }
    set count
  }]
  lappend spread [list $module [llength $ends] {*}$worst {*}$under]
}
set spread [lsort -real -index 2 $spread]
if {"module" in $faults} {
  set spread [lrange $spread 1 end]
}

# The modules must hold every endpoint and the worst path of the pair
if {[llength $core_ends]} {
  set total [::tcl::mathop::+ {*}[lmap entry $spread {lindex $entry 1}]]
  if {$total != [lindex $core_row 3]} {
    problem "the modules of clk_core to clk_core hold $total endpoints, not [lindex $core_row 3]"
  }
  set worst [expr {[llength $spread] ? [lindex $spread 0 2] : ""}]
  if {[differ $worst [lindex $core_row 5 0]]} {
    problem "the worst module of clk_core to clk_core reads '$worst' ps, the pair [lindex $core_row 5 0] ps"
  }
  foreach entry $spread {
    set counts [lrange $entry 4 end]
    if {[lsort -integer $counts] ne $counts || [lindex $counts end] > [lindex $entry 1]} {
      problem "the endpoint counts of [lindex $entry 0] under $margin_limits ps read $counts of [lindex $entry 1]"
    }
  }
}

# ============================================================================
# Path groups of the timer and the sign-off
# ============================================================================
# The sign-off's path report of the mode and corner gives the worst path of
# each of its path groups, in ns. This session's worst path of the same
# group, and of the output ports, which the sign-off reports apart, are
# taken beside it.

proc read_path_report {file} {
  if {![file readable $file]} {
    stop "no sign-off path report $file"
  }
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set groups {}
  set block {}
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)(.*)$} $line - start rest]} {
      set block [dict create start $start end "" group "" launch "" port ""]
      if {[string match "*input port*" $rest]} {
        dict set block port "input port $start"
      }
      if {[regexp {clocked by (\S+?)\)} $rest - launch]} {
        dict set block launch $launch
      }
    } elseif {$block eq ""} {
      continue
    } elseif {[regexp {^Endpoint: (\S+)(.*)$} $line - end rest]} {
      dict set block end $end
      if {[dict get $block launch] eq ""} {
        dict set block launch none
      }
      if {[string match "*output port*" $rest]} {
        dict set block port "output port $end"
      }
    } elseif {[dict get $block launch] eq "" && [regexp {clocked by (\S+?)\)} $line - clock]} {
      dict set block launch $clock
    } elseif {[regexp {^Path Group: (.+)$} $line - group]} {
      dict set block group $group
    } elseif {[string match "*slack (*" $line]} {
      if {![regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line - slack] || [dict get $block group] eq ""} {
        stop "unreadable line in $file: '[string trim $line]'"
      }
      set group [dict get $block group]
      set slack [expr {1000.0 * $slack}]
      if {![dict exists $groups $group] || $slack < [dict get $groups $group slack]} {
        dict set groups $group [dict merge $block [dict create slack $slack]]
      }
      set block {}
    }
  }
  if {[dict size $groups] == 0} {
    stop "$file holds no path"
  }
  return $groups
}

# An item's text reads '0.25376 ns (at least 0), A to B'
proc signoff_item {kind} {
  set name $kind/$::mode/[dict get $::signoff corner]
  set texts [lmap item [dict get $::report checks slack items] {
    if {[dict get $item name] ne $name} continue
    dict get $item text
  }]
  if {[llength $texts] != 1 || ![regexp {^(-?[0-9.eE+-]+) ns \([^)]*\), (.+)$} [lindex $texts 0] - value path]} {
    stop "$::report_file holds no readable item $name"
  }
  return [list [expr {1000.0 * $value}] $path]
}

set corner [dict get $signoff corner]
set compared {}
foreach kind {setup hold} delay {max min} {
  set groups [read_path_report [file join $signoff_dir timing $mode $corner $kind.rpt]]
  foreach clock $clocks {
    if {![dict exists $groups $clock]} {
      stop "the sign-off's $kind report of $mode at $corner has no path group $clock"
    }
  }
  dict for {group block} $groups {
    set session [worst_of [find_timing_paths -path_group [list $group] -path_delay $delay \
                             -group_path_count 1 -endpoint_path_count 1]]
    dict set compared $kind groups $group [dict merge $block [dict create session $session]]
  }
  set session [worst_of [find_timing_paths -to [all_outputs] -path_delay $delay \
                           -group_path_count 1 -endpoint_path_count 1]]
  dict set compared $kind outputs [list [signoff_item output_$kind] $session]
  dict set compared $kind figure [signoff_figure ${kind}_slack_${mode}_${corner}_ns]
  dict set compared $kind item [signoff_item $kind]
}

# ============================================================================
# Single-cycle and exception paths of each pair
# ============================================================================
# The paths of an exception are those that its own -from, -to and -through
# select, and exceptions with the same selection share a row. They are
# measured first. Every selection is then set false, so that the pair's
# remaining paths are its single-cycle paths. This comes last, because the
# false paths change every later measurement of the session.

proc pair_only {pair ends} {
  return [lmap end $ends {if {[end_pair $end] ne $pair} continue; set end}]
}

set selections {}
foreach exception $exceptions query $exception_queries {
  dict lappend selections $query [lindex $exception 0]
  dict set selection_pairs $query [lindex $exception 2]
}

set parts {}
foreach row $rows {
  set pair [lrange $row 0 1]
  dict for {query notes} $selections {
    if {$pair ni [dict get $selection_pairs $query]} {
      continue
    }
    set setup_ends [pair_only $pair [find_timing_paths {*}$query -path_delay max \
                                       -group_path_count 100000000 -endpoint_path_count 1]]
    set part [list [join $notes ", "] [end_names $setup_ends] [worst_of $setup_ends]]
    lappend part [worst_of [pair_only $pair [find_timing_paths {*}$query -path_delay min \
                                               -group_path_count 100000000 -endpoint_path_count 1]]]
    dict lappend parts $pair $part
  }
}

foreach query [dict keys $selections] {
  set_false_path {*}$query
}

set splits {}
dict for {pair exception_parts} $parts {
  lassign $pair from to
  set setup_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                    -group_path_count 100000000 -endpoint_path_count 1]
  set part [list "" [end_names $setup_ends] [worst_of $setup_ends]]
  lappend part [worst_of [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
                            -group_path_count 1 -endpoint_path_count 1]]
  set pair_parts $exception_parts
  if {[llength [lindex $part 1]] || [lindex $part 3] ne ""} {
    set pair_parts [linsert $pair_parts 0 $part]
  }
  if {[llength $pair_parts] < 2} {
    continue
  }
  if {"split" in $faults} {
    set pair_parts [lrange $pair_parts 0 end-1]
  }

  # The rows must hold the pair's endpoints and worst paths between them
  set row [lsearch -exact -inline -index 1 [lsearch -exact -all -inline -index 0 $rows $from] $to]
  set names [dict get $pair_endpoints $pair]
  set union [lsort -unique [concat {*}[lmap part $pair_parts {lindex $part 1}]]]
  set counts [lmap part $pair_parts {llength [lindex $part 1]}]
  if {$union ne $names} {
    problem "the rows of $from to $to ([join $counts { + }] endpoints) cover [llength $union] of its\
      [llength $names] endpoints"
  }
  foreach kind {setup hold} column {2 3} row_column {5 6} {
    set worst [lmap part $pair_parts {
      if {[lindex $part $column] eq ""} continue
      lindex $part $column 0
    }]
    set worst [expr {[llength $worst] ? [tcl::mathfunc::min {*}$worst] : ""}]
    if {[differ $worst [lindex $row $row_column 0]]} {
      problem "the worst $kind of the rows of $from to $to reads '$worst' ps, the pair\
        '[lindex $row $row_column 0]' ps"
    }
  }
  set shared [expr {[::tcl::mathop::+ {*}$counts] - [llength $union]}]
  lappend splits $pair [dict create shared $shared parts [lmap part $pair_parts {
    lassign $part part_notes part_ends part_setup part_hold
    list $part_notes [llength $part_ends] $part_setup $part_hold
  }]]
  puts "path_table: $from to $to in [llength $pair_parts] rows of [join $counts { + }] endpoints, $shared in two"
}

if {$problems} {
  stop "$problems consistency checks failed"
}

# ============================================================================
# Measured data
# ============================================================================

set out [open $::env(TABLE_DATA) w]
puts $out [list scene $scene]
puts $out [list mode $mode]
puts $out [list run "$def_file with the constraints $sdc_file, $clock_mode clocks and parasitics $parasitics"]
puts $out [list sdc $sdc_file]
puts $out [list clocks [lmap clock $clocks {list $clock [get_property [get_clocks $clock] period]}]]
puts $out [list rows $rows]
puts $out [list exceptions $exceptions]
puts $out [list splits $splits]
puts $out [list spread [dict create limits $margin_limits modules $spread]]
puts $out [list compared $compared]
puts $out [list signoff $signoff]
puts $out [list overall [dict create setup [signoff_figure setup_slack_ns] hold [signoff_figure hold_slack_ns]]]
puts $out [list figures [dict get $report figures]]
close $out

puts "FIGURE path_groups_${mode}_$scene [llength $rows]"
puts "FIGURE path_exceptions_${mode}_$scene [llength $exceptions]"
puts "FIGURE path_split_pairs_${mode}_$scene [dict size $splits]"
puts "FIGURE path_core_modules_${mode}_$scene [llength $spread]"
puts "PASS path_table $mode $scene: [llength $rows] groups measured into $::env(TABLE_DATA)"
