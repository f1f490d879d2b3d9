# ============================================================================
# handoff_sdc.tcl  Stand-alone constraints of one mode and corner
# ============================================================================

set mode        $::env(HANDOFF_MODE)
set source_file $::env(HANDOFF_SDC)
set out_file    $::env(HANDOFF_OUT)
set digits      4

source [file join [file dirname [info script]] views_session.tcl]

proc stop {message} {
  puts "FAIL handoff $message"
  exit 1
}

set unmatched [read_counted_sdc $source_file]
foreach item $unmatched {
  puts "unmatched: $item"
}
if {[llength $unmatched] > 0} {
  stop "[llength $unmatched] objects in $source_file matched nothing"
}
sta::worst_slack_cmd max

# ============================================================================
# Clock latency
# ============================================================================
# Early and late latency of a clock's rising edge at a pin, from the edge at
# the clock's source, in ps
proc latency {clock pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set edge_time [[sta::find_clock $clock] time rise]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
        dict set found $side [sta::time_sta_ui [expr {[$path arrival] - $edge_time}]]
      }
    }
    $paths finish
  }
  if {[dict size $found] != 2} {
    stop "no propagated arrival of $clock at $pin"
  }
  return $found
}

# A port delay without a reference pin counts from the clock's edge plus the
# insertion delay up to the clock's own source, which is that of the master
# clock for a generated clock and nothing for a clock on a port.
proc insertion {clock} {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  if {[get_property $source is_port]} {
    return {min 0.0 max 0.0}
  }
  return [latency $clock [get_full_name $source]]
}

# ============================================================================
# Resolved constraints
# ============================================================================

set raw_file $out_file.raw
write_sdc -no_timestamp -digits $digits $raw_file
set raw [open $raw_file r]
set lines [split [string trimright [read $raw] \n] \n]
close $raw

# A reference pin gives a port delay the clock's latency at that register,
# the late one for -max and the early one for -min. The timer takes the
# capture edge of an output on the same side as the data, with or without a
# reference pin, so outputs shift the other way by the same amount.
set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set resolved {}
set references {}
foreach line $lines {
  if {![regexp $pattern $line -> command direction value clock options pin ports]} {
    if {[string match *-reference_pin* $line]} {
      stop "unparsed reference pin in: $line"
    }
    lappend resolved $line
    continue
  }
  if {"-max" in $options} {
    set side max
  } elseif {"-min" in $options} {
    set side min
  } else {
    stop "port delay without -min or -max: $line"
  }
  if {![dict exists $references $clock,$pin]} {
    dict set references $clock,$pin [list [latency $clock $pin] [insertion $clock]]
    lassign [dict get $references $clock,$pin] at_pin at_source
    puts [format "handoff: %s at %s, latency %.4f to %.4f ps, source insertion %.4f to %.4f ps" \
      $clock $pin [dict get $at_pin min] [dict get $at_pin max] \
      [dict get $at_source min] [dict get $at_source max]]
  }
  lassign [dict get $references $clock,$pin] at_pin at_source
  set shift [expr {[dict get $at_pin $side] - [dict get $at_source $side]}]
  if {$direction eq "output"} {
    set shift [expr {-$shift}]
  }
  set value [format "%.${digits}f" [expr {$value + $shift}]]
  lappend resolved "$command $value -clock \[get_clocks {$clock}\] [string trimright $options] $ports"
}
if {[dict size $references] == 0} {
  stop "$source_file has no port delay with a reference pin"
}

# ============================================================================
# Reasons of the exceptions
# ============================================================================
# Each exception and mode setting takes the comment block that stands above
# it in the sign-off constraints.

set exceptions {set_case_analysis set_false_path set_multicycle_path set_max_delay set_min_delay
                set_disable_timing set_clock_groups}
set source_channel [open $source_file r]
set block {}
set after_comment 0
set reasons {}
foreach line [split [read $source_channel] \n] {
  if {[regexp {^\s*#} $line]} {
    if {!$after_comment} {
      set block {}
    }
    lappend block $line
    set after_comment 1
    continue
  }
  set after_comment 0
  set command [lindex [regexp -inline {^\s*(\S+)} $line] 1]
  if {$command in $exceptions && [llength $block] > 0
      && (![dict exists $reasons $command] || $block ni [dict get $reasons $command])} {
    dict lappend reasons $command $block
  }
}
close $source_channel

# ============================================================================
# Stand-alone file
# ============================================================================

set mode_names   {func "functional (1105.92 MHz)" func_1228 "functional (1228.8 MHz)" shift "scan shift"}
set corner_names {ss slow ff fast}
set title [format "%s  Stand-alone %s constraints, %s corner" [file tail $out_file] \
  [dict get $mode_names $mode] [dict get $corner_names $corner]]
set rule "# [string repeat = 76]"
set text [list $rule "# $title" $rule \
  "# Generated by scripts/handoff_sdc.tcl through make views from" \
  "# $source_file on the final layout. Do not edit by hand." \
  "# Times in ps, capacitances in fF. Each port delay counts from its clock's" \
  "# edge at the clock's source and holds this layout's mean register arrival" \
  "# at this corner, where the sign-off constraints name a reference register."]

set heading 0
set given {}
foreach line $resolved {
  if {[regexp {^#+$} $line]} {
    set heading [expr {!$heading}]
    continue
  }
  if {$heading} {
    set name [string trim [string trimleft $line #]]
    if {$name ne "Created by write_sdc"} {
      lappend text "" $rule "# $name" $rule
    }
    continue
  }
  set command [lindex [regexp -inline {^(\S+)} $line] 1]
  if {[dict exists $reasons $command]} {
    foreach block [dict get $reasons $command] {
      if {$block ni $given} {
        lappend given $block
        lappend text "" {*}$block
      }
    }
  }
  lappend text $line
}

# A title that heads nothing is dropped.
if {[lindex $text end] eq $rule} {
  set text [lrange $text 0 end-4]
}

# Only plain constraint commands may stand at the start of a line, and no
# word outside braces may name a file, a variable or the helper.
set allowed [concat $exceptions {current_design create_clock create_generated_clock
  set_clock_uncertainty set_propagated_clock set_clock_latency set_clock_transition
  set_input_delay set_output_delay set_load set_driving_cell set_input_transition
  set_timing_derate set_max_transition set_max_capacitance set_max_fanout
  set_clock_gating_check set_sense}]
set continued 0
foreach line $text {
  set bare [regsub -all {\{[^{}]*\}} $line {}]
  if {!$continued && ![regexp {^\s*(#|$)} $line] && [lindex [split [string trim $line]] 0] ni $allowed} {
    stop "command outside the plain constraints: $line"
  }
  if {[regexp {(^|[\[;])\s*(source|glob|exec|open|read_\w+)\M|::|\$|reference_pin|mean_clock|at_mean|(^|\s)/} $bare]
      && ![regexp {^\s*#} $line]} {
    stop "reference outside the file: $line"
  }
  set continued [string match {*\\} $line]
}

set channel [open $out_file w]
puts $channel [join $text \n]
close $channel
file delete $raw_file
puts "handoff: [file tail $out_file] written, reference registers resolved: [dict size $references]"
puts "PASS handoff [file tail $out_file]"
