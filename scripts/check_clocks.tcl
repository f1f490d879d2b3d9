# ============================================================================
# check_clocks.tcl  Clock skew and insertion delay at one corner
# ============================================================================

# ============================================================================
# Targets
# ============================================================================
# From the block specification, Targets: skew in each domain and between
# clk_core and the divided clocks at every crossing register, and insertion
# delay from the clock's own input pin.

set skew_limit 80.0
set insertion_limit {clk_core 350.0 ul_clk 350.0 clk_half 420.0 clk_quarter 420.0}
set related_clocks {clk_core clk_half clk_quarter}

# A leaf net of a built tree drives a few dozen clock pins. More than this
# means that the database has no tree.
set leaf_fanout_limit 200

set failures 0

proc fail {message} {
  global failures
  puts "FAIL clocks $message"
  incr failures
}

proc stop {message} {
  puts "FAIL clocks $message"
  exit 1
}

proc figure {name value} {
  puts [format "FIGURE %s %.1f" $name $value]
}

# ============================================================================
# Layout, constraints and parasitics
# ============================================================================

source [file join [file dirname [info script]] timing_setup.tcl]
puts "clocks: $def_file, $sdc_file, parasitics $parasitics, $clock_mode clocks"

# ============================================================================
# Clock arrival at every register and macro
# ============================================================================
# The late rising arrival of each clock pin is read from the clock's rising
# edge at its input pin, so the divided clocks count from clk_core. A tag
# reads "index scene ^max clock ^ (clock prop) ...".

set scenes [sta::scenes]
set sinks [get_pins -hierarchical -filter "is_register_clock == 1" *]
if {[llength $sinks] == 0} {
  stop "no register clock pins in $def_file"
}

set leaf_fanout {}
set clock_of {}
set arrival {}
foreach pin $sinks {
  set name [get_full_name $pin]
  dict incr leaf_fanout [get_full_name [get_nets -of_objects $pin]]
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set paths [sta::Vertex_path_iterator $vertex rise max]
  while {[sta::VertexPathIterator_has_next $paths]} {
    set path [sta::VertexPathIterator_next $paths]
    set tag [sta::Path_tag $path]
    if {![regexp {^\d+ (\S+) \^max (\S+) \^ \(clock (ideal|prop)\)} $tag -> scene clock kind]} {
      continue
    }
    set kind [string map {prop propagated} $kind]
    if {$kind ne $clock_mode} {
      stop "$name has an $kind clock in a $clock_mode run"
    }
    if {[dict exists $clock_of $name] && [dict get $clock_of $name] ne $clock} {
      stop "$name is reached by [dict get $clock_of $name] and $clock"
    }
    dict set clock_of $name $clock
    dict set arrival $scene $name [expr {1e12 * [sta::Path_arrival $path]}]
  }
  sta::VertexPathIterator_finish $paths
  foreach scene $scenes {
    if {![dict exists $arrival $scene $name]} {
      stop "$name has no rising clock arrival in scene $scene"
    }
  }
}

set largest_leaf [tcl::mathfunc::max {*}[dict values $leaf_fanout]]
puts "clocks: [llength $sinks] clock pins, largest leaf net drives $largest_leaf"

# ============================================================================
# Crossing registers
# ============================================================================
# A crossing register captures a timed path from another related clock. It
# is paired with every register of that clock in its D fan-in cone.

set crossing {}
set crossing_paths {}
foreach from $related_clocks {
  foreach to $related_clocks {
    if {$from eq $to} {
      continue
    }
    set pair [join [lsort [list $from $to]] _]
    set endpoints 0
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                        -group_path_count 10000000 -endpoint_path_count 1] {
      set capture [get_full_name [get_property $path_end endpoint_clock_pin]]
      if {![dict exists $clock_of $capture]} {
        continue
      }
      incr endpoints
      dict set crossing $pair $capture 1
      foreach pin [get_fanin -to [get_property $path_end endpoint] -startpoints_only -flat] {
        set start [get_full_name $pin]
        if {[dict exists $clock_of $start] && [dict get $clock_of $start] eq $from} {
          dict set crossing $pair $start 1
          dict set crossing_paths $pair "$start $capture" 1
        }
      }
    }
    puts "clocks: $from to $to, $endpoints capture registers"
  }
}

# ============================================================================
# Figures
# ============================================================================

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

foreach scene $scenes {
  set by_clock {}
  dict for {name time} [dict get $arrival $scene] {
    dict lappend by_clock [dict get $clock_of $name] $time
  }

  dict for {clock limit} $insertion_limit {
    if {![dict exists $by_clock $clock]} {
      fail "$scene: no clock pin of $clock"
      continue
    }
    set times [dict get $by_clock $clock]
    set insertion [tcl::mathfunc::max {*}$times]
    set skew [spread $times]
    puts [format "clocks: %-5s %-12s %6d pins  insertion %6.1f to %6.1f ps  skew %6.1f ps" \
      $scene $clock [llength $times] [tcl::mathfunc::min {*}$times] $insertion $skew]
    figure clock_insertion_${clock}_${scene}_ps $insertion
    figure clock_skew_${clock}_${scene}_ps $skew
    if {$insertion > $limit} {
      fail [format "%s: insertion delay of %s %.1f ps is over %.0f ps" $scene $clock $insertion $limit]
    }
    if {$skew > $skew_limit} {
      fail [format "%s: skew of %s %.1f ps is over %.0f ps" $scene $clock $skew $skew_limit]
    }
  }

  # Skew at a crossing register is taken against every register that it
  # exchanges data with. The spread over all crossing registers of a pair is
  # given as well, as the balance that the tree was built to.
  foreach pair {clk_core_clk_half clk_core_clk_quarter clk_half_clk_quarter} {
    if {![dict exists $crossing_paths $pair]} {
      fail "$scene: no crossing registers between the clocks of $pair"
      continue
    }
    set worst 0.0
    foreach key [dict keys [dict get $crossing_paths $pair]] {
      lassign $key start capture
      set skew [expr {abs([dict get $arrival $scene $capture] - [dict get $arrival $scene $start])}]
      set worst [expr {max($worst, $skew)}]
    }
    set times [lmap name [dict keys [dict get $crossing $pair]] {dict get $arrival $scene $name}]
    puts [format "clocks: %-5s %-22s %6d registers  worst path skew %6.1f ps  spread %6.1f ps" \
      $scene $pair [llength $times] $worst [spread $times]]
    figure crossing_skew_${pair}_${scene}_ps $worst
    figure crossing_spread_${pair}_${scene}_ps [spread $times]
    if {$worst > $skew_limit} {
      fail [format "%s: skew at the %s crossing registers %.1f ps is over %.0f ps" $scene $pair $worst $skew_limit]
    }
  }
}

if {$clock_mode ne "propagated"} {
  fail "ideal clocks give no verdict"
} elseif {$largest_leaf > $leaf_fanout_limit} {
  fail "a leaf net drives $largest_leaf clock pins, so the database has no clock tree"
}

if {$failures > 0} {
  puts "FAIL clocks $failures targets missed or unmeasured"
  exit 1
}
puts "PASS clocks skew and insertion within the targets at [join $scenes { and }]"
