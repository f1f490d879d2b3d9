# ============================================================================
# clock_sinks.tcl  Where a clock's skew comes from, at one corner
# ============================================================================
# A report, not a check: for each clock named in CHECK_CLOCK_NAMES it gives
# the late rising arrival at the clock pins of each top-level module, the
# spread of the registers alone and of the macros alone, and the clock path
# of the earliest and the latest pins, cell by cell up to the clock's gate
# in the clocks module or its port; then the register pair with the worst
# skew of one crossing (CHECK_CROSSING, its two clocks) with both
# clock paths. It fails when it cannot read a clock's arrivals or finds no
# register pair of the crossing.

source [file join [file dirname [info script]] timing_setup.tcl]

set clock_names [expr {[info exists ::env(CHECK_CLOCK_NAMES)] ? $::env(CHECK_CLOCK_NAMES) : "clk_half"}]
# The two clocks of the crossing whose worst register pair is shown.
set crossing_pair [expr {[info exists ::env(CHECK_CROSSING)] ? $::env(CHECK_CROSSING) : "clk_core clk_half"}]
set shown 6

proc stop {message} {
  puts "FAIL clock_sinks $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Arrival at every clock pin, as check_clocks.tcl reads it
# ----------------------------------------------------------------------------
set arrival {}
set is_macro {}
foreach pin [get_pins -hierarchical -filter "is_register_clock == 1" *] {
  set name [get_full_name $pin]
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set paths [sta::Vertex_path_iterator $vertex rise max]
  while {[sta::VertexPathIterator_has_next $paths]} {
    set path [sta::VertexPathIterator_next $paths]
    if {[regexp {^\d+ \S+ \^max (\S+) \^ \(clock prop\)} [sta::Path_tag $path] -> clock]
        && ($clock in $clock_names || $clock in $crossing_pair)} {
      dict set arrival $clock $name [expr {1e12 * [sta::Path_arrival $path]}]
      set master [get_property [get_cells -of_objects $pin] ref_name]
      dict set is_macro $name [expr {[string match fakeram* $master] ? 1 : 0}]
    }
  }
  sta::VertexPathIterator_finish $paths
}

# The clock path of a pin, from its leaf driver up to the clock gate or port.
proc clock_path {pin_name} {
  set cells {}
  set pin [get_pins $pin_name]
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      lappend cells "port [get_full_name [get_ports -of_objects $net]]"
      break
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    lappend cells "[get_full_name $cell] ($master)"
    # The clock's own gates in the clocks module end the path; an inferred
    # clock gate is passed through its clock input.
    if {[string match clocks.* [get_full_name $cell]]} {
      break
    }
    if {[string match ICG* $master]} {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      continue
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      break
    }
    set pin $inputs
  }
  return $cells
}

proc spread {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  return [format "%.1f to %.1f ps (%.1f)" [tcl::mathfunc::min {*}$values] \
            [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

foreach clock [lsort -unique [concat $clock_names $crossing_pair]] {
  if {![dict exists $arrival $clock]} {
    stop "no clock pin of $clock has a propagated arrival"
  }
  set times [dict get $arrival $clock]
  set registers {}
  set macros {}
  set by_module {}
  dict for {name time} $times {
    regexp {^([A-Za-z_]+)} [string map {\\ ""} $name] -> module
    dict lappend by_module $module $time
    if {[dict get $is_macro $name]} {
      lappend macros $time
    } else {
      lappend registers $time
    }
  }
  puts "clock_sinks: $scene $clock [dict size $times] clock pins"
  puts "clock_sinks: $scene $clock all       [spread [dict values $times]]"
  puts "clock_sinks: $scene $clock registers [spread $registers] ([llength $registers] pins)"
  puts "clock_sinks: $scene $clock macros    [spread $macros] ([llength $macros] pins)"
  foreach module [lsort [dict keys $by_module]] {
    set values [dict get $by_module $module]
    puts [format "clock_sinks: %s %s module %-16s %5d pins  %s" $scene $clock $module \
            [llength $values] [spread $values]]
  }
  set sorted [lsort -real -stride 2 -index 1 $times]
  foreach {end list} [list earliest [lrange $sorted 0 [expr {2 * $shown - 1}]] \
                        latest [lrange $sorted end-[expr {2 * $shown - 1}] end]] {
    foreach {name time} $list {
      puts [format "clock_sinks: %s %s %-8s %6.1f ps  %s" $scene $clock $end $time $name]
      puts "clock_sinks:     [join [clock_path $name] { <- }]"
    }
  }
}
# ----------------------------------------------------------------------------
# Worst register pair of one crossing
# ----------------------------------------------------------------------------
# As check_clocks.tcl pairs them, in both directions: each capture register
# of a timed path from one clock with every register of the other clock in
# its D fan-in cone.
set worst -1.0
set worst_pair {}
foreach {from to} [concat $crossing_pair [lreverse $crossing_pair]] {
  set captures 0
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 10000000 -endpoint_path_count 1] {
    set capture [get_full_name [get_property $path_end endpoint_clock_pin]]
    if {![dict exists $arrival $to $capture]} {
      continue
    }
    incr captures
    foreach pin [get_fanin -to [get_property $path_end endpoint] -startpoints_only -flat] {
      set start [get_full_name $pin]
      if {[dict exists $arrival $from $start]} {
        set skew [expr {abs([dict get $arrival $to $capture] - [dict get $arrival $from $start])}]
        if {$skew > $worst} {
          set worst $skew
          set worst_pair [list $from $start $to $capture]
        }
      }
    }
  }
  puts "clock_sinks: $scene crossing $from to $to, $captures capture registers"
}
if {$worst < 0} {
  stop "no register pair between [join $crossing_pair { and }]"
}
lassign $worst_pair from start to capture
puts [format "clock_sinks: %s crossing worst pair skew %.1f ps, %s to %s" $scene $worst $from $to]
puts [format "clock_sinks: %s crossing launch  %6.1f ps  %s" $scene [dict get $arrival $from $start] $start]
puts "clock_sinks:     [join [clock_path $start] { <- }]"
puts [format "clock_sinks: %s crossing capture %6.1f ps  %s" $scene [dict get $arrival $to $capture] $capture]
puts "clock_sinks:     [join [clock_path $capture] { <- }]"

puts "DONE clock_sinks [join [lsort -unique [concat $clock_names $crossing_pair]] {, }] at $scene"
