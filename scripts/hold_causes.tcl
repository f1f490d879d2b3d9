# ============================================================================
# hold_causes.tcl  Where the hold padding of three endpoint classes comes from
# ============================================================================
# A report, not one of the own checks. At one scene it gives, for three
# classes of hold endpoint, the hold slack of each endpoint's worst path
# with the hold buffers on it and with their delay taken out, and the clock
# figures that set the hold requirement:
#
#   crossing     the core word register's D pins, launched by the half
#                capture registers (clk_half to clk_core);
#   weight_cache the weight cache's current_vector D pins, launched by its
#                next_vector registers;
#   macro        the SRAM inputs, and each SRAM's clock lead over the mean
#                arrival at the registers that drive its inputs.
#
# Clock figures are mean rising arrivals, midway between the early and the
# late one, so that they carry no derate. The derate of the separate paths
# is the early-late spread at the two clock pins less the common path's
# (its reconvergence credit), from the pin where the two clock paths part.
# The slack without hold buffers takes out the delay from the input of each
# hold buffer (holdN) on the path to its output; the wires stay.
#
# HOLD_VIEW selects how the layout is timed:
#   check  one corner in the session, the own checks' setup (timing_setup.tcl:
#          CHECK_DEF, CHECK_SDC, CHECK_SPEF or estimated, CHECK_SCENE);
#   flow   as the flow's stages time it: both corners loaded, the flow
#          constraints (FLOW_SDC_FILE), estimated parasitics, the layout
#          CHECK_DEF (a stage's DEF), CHECK_SCENE the corner reported.
# The report fails when a class has no endpoint, a clock pin no arrival or
# a path no common clock pin.

set view [expr {[info exists ::env(HOLD_VIEW)] ? $::env(HOLD_VIEW) : "check"}]
set shown 5

proc stop {message} {
  puts "FAIL hold_causes $message"
  exit 1
}

if {$view eq "check"} {
  source [file join [file dirname [info script]] timing_setup.tcl]
  set source "$def_file, $sdc_file, parasitics $parasitics, one corner"
} elseif {$view eq "flow"} {
  foreach name {CHECK_DEF FLOW_SDC_FILE CHECK_SCENE} {
    if {![info exists ::env($name)]} {
      stop "HOLD_VIEW flow needs $name"
    }
  }
  set scene $::env(CHECK_SCENE)
  set views_only 1
  source flow/$::env(FLOW_BLOCK)/setup.tcl
  unset views_only
  read_def $::env(CHECK_DEF)
  source flow/$::env(FLOW_BLOCK)/setup.tcl
  set clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set source "$::env(CHECK_DEF), $::env(FLOW_SDC_FILE), estimated parasitics, both corners loaded"
} else {
  stop "HOLD_VIEW is '$view', not check or flow"
}
puts "hold_causes: $scene, $source"

proc ps {seconds} {
  return [expr {1e12 * $seconds}]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Early and late rising arrival of one clock at a pin in this scene, from the
# timer's graph. A tag reads "index scene ^min clock ^ (clock prop)"; an
# ideal clock's arrival is not taken.
proc arrival_pair {pin clock} {
  set found {}
  set vertex [lindex [sta::Pin_vertices [get_pins $pin]] 0]
  foreach minmax {min max} {
    set paths [sta::Vertex_path_iterator $vertex rise $minmax]
    while {[sta::VertexPathIterator_has_next $paths]} {
      set path [sta::VertexPathIterator_next $paths]
      if {[regexp "^\\d+ $::scene \\^$minmax $clock \\^ \\(clock prop\\)" [sta::Path_tag $path]]} {
        dict set found $minmax [ps [sta::Path_arrival $path]]
      }
    }
    sta::VertexPathIterator_finish $paths
  }
  if {[dict size $found] != 2} {
    stop "no early and late arrival of $clock at $pin in $::scene"
  }
  return [list [dict get $found min] [dict get $found max]]
}

# The functional clock that reaches a clock pin in this scene
proc pin_clock {pin} {
  set vertex [lindex [sta::Pin_vertices [get_pins $pin]] 0]
  set paths [sta::Vertex_path_iterator $vertex rise max]
  set found ""
  while {[sta::VertexPathIterator_has_next $paths]} {
    set path [sta::VertexPathIterator_next $paths]
    if {[regexp "^\\d+ $::scene \\^max (clk_core|clk_half|clk_quarter|ul_clk) \\^ \\(clock prop\\)" [sta::Path_tag $path] -> clock]} {
      set found $clock
    }
  }
  sta::VertexPathIterator_finish $paths
  if {$found eq ""} {
    stop "no functional clock arrives at $pin in $::scene"
  }
  return $found
}

proc mean_arrival {pin clock} {
  lassign [arrival_pair $pin $clock] early late
  return [expr {($early + $late) / 2.0}]
}

# Clock pins from a register's clock pin up to the port: through buffers,
# inverters and clock gates (by their CLK input), ending at the output of
# the first cell with more than one input that is not a clock gate.
proc clock_pins_up {pin} {
  set pins {}
  for {set depth 0} {$depth < 60} {incr depth} {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    lappend pins [get_full_name $driver]
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      lappend pins [get_full_name $pin]
      continue
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      break
    }
    set pin $inputs
    lappend pins [get_full_name $pin]
  }
  return $pins
}

proc common_pin {launch capture} {
  set above [clock_pins_up $launch]
  foreach pin [clock_pins_up $capture] {
    if {$pin in $above} {
      return $pin
    }
  }
  stop "the clock paths of $launch and $capture share no pin"
}

# ----------------------------------------------------------------------------
# One endpoint
# ----------------------------------------------------------------------------
proc clock_pin_of {pin} {
  set pins [get_pins -of_objects [get_cells -of_objects [get_pins $pin]] -filter "is_register_clock == 1"]
  if {[llength $pins] != 1} {
    stop "no single clock pin beside $pin"
  }
  return [get_full_name $pins]
}

# Slack, hold-buffer count and delay, slack without them, the derate-free
# skew (capture less launch), the derate of the separate paths, the two
# separate path delays and the capture pin's mean arrival.
proc end_figures {end} {
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} {
    stop "slack at [get_full_name [get_property $end endpoint]] reads '$slack'"
  }
  set buffers 0
  set delay 0.0
  set last ""
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold\d+)/(\S+)$} $name -> cell port]} {
      if {$port eq "A"} {
        set entered $arrival
      } elseif {[info exists entered]} {
        set delay [expr {$delay + $arrival - $entered}]
        incr buffers
        unset entered
      }
    }
  }
  set launch_clock  [get_full_name [get_property $end startpoint_clock]]
  set capture_clock [get_full_name [get_property $end endpoint_clock]]
  set launch  [clock_pin_of [get_full_name [get_property $end startpoint]]]
  set capture [clock_pin_of [get_full_name [get_property $end endpoint]]]
  set common  [common_pin $launch $capture]
  lassign [arrival_pair $launch $launch_clock] launch_early launch_late
  lassign [arrival_pair $capture $capture_clock] capture_early capture_late
  lassign [arrival_pair $common $capture_clock] common_early common_late
  set launch_mean  [expr {($launch_early + $launch_late) / 2.0}]
  set capture_mean [expr {($capture_early + $capture_late) / 2.0}]
  set common_mean  [expr {($common_early + $common_late) / 2.0}]
  set skew [expr {$capture_mean - $launch_mean}]
  set derate [expr {($capture_late - $launch_early) - $skew - ($common_late - $common_early)}]
  return [dict create slack $slack buffers $buffers buffer_delay $delay \
    unbuffered [expr {$slack - $delay}] skew $skew derate $derate \
    launch_path [expr {$launch_mean - $common_mean}] capture_path [expr {$capture_mean - $common_mean}] \
    capture_mean $capture_mean capture_clock $capture_clock hold [ps [$end margin]] common $common \
    endpoint [get_full_name [get_property $end endpoint]] startpoint [get_full_name [get_property $end startpoint]]]
}

proc stats {values} {
  set sorted [lsort -real $values]
  set sum [tcl::mathop::+ 0.0 {*}$values]
  return [format "min %7.1f  mean %7.1f  max %7.1f" [lindex $sorted 0] [expr {$sum / [llength $values]}] \
            [lindex $sorted end]]
}

# Summary of a class: the ends of a search, each endpoint once.
proc report_class {class ends margins} {
  set records {}
  set seen {}
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    if {[dict exists $seen $endpoint]} {
      continue
    }
    dict set seen $endpoint 1
    lappend records [end_figures $end]
  }
  if {[llength $records] == 0} {
    stop "$class: no hold endpoint found"
  }
  set records [lsort -real -command {apply {{a b} {
    expr {[dict get $a slack] < [dict get $b slack] ? -1 : [dict get $a slack] > [dict get $b slack]}}}} $records]
  set buffered 0
  set buffers 0
  foreach record $records {
    incr buffers [dict get $record buffers]
    if {[dict get $record buffers] > 0} {
      incr buffered
    }
  }
  puts [format "hold_causes: %s %s %d endpoints, %d with hold buffers on the worst path, %d buffers" \
          $::scene $class [llength $records] $buffered $buffers]
  foreach key {slack unbuffered buffer_delay skew derate launch_path capture_path hold} {
    puts [format "hold_causes: %s %s %-12s %s ps" $::scene $class $key \
            [stats [lmap record $records {dict get $record $key}]]]
  }
  foreach margin $margins {
    set under [llength [lsearch -all -inline -not [lmap record $records {
      expr {[dict get $record unbuffered] < $margin}}] 0]]
    puts [format "hold_causes: %s %s %d endpoints below %.1f ps without hold buffers" $::scene $class $under $margin]
  }
  set by_unbuffered [lsort -real -command {apply {{a b} {
    expr {[dict get $a unbuffered] < [dict get $b unbuffered] ? -1 : [dict get $a unbuffered] > [dict get $b unbuffered]}}}} $records]
  foreach record [lrange $by_unbuffered 0 [expr {$::shown - 1}]] {
    puts [format "hold_causes: %s %s worst unbuffered %6.1f (slack %6.1f, %d buffers %5.1f ps) skew %6.1f derate %5.1f paths %6.1f / %6.1f from %s, %s to %s" \
      $::scene $class [dict get $record unbuffered] [dict get $record slack] [dict get $record buffers] \
      [dict get $record buffer_delay] [dict get $record skew] [dict get $record derate] \
      [dict get $record launch_path] [dict get $record capture_path] [dict get $record common] \
      [dict get $record startpoint] [dict get $record endpoint]]
  }
  return $records
}

proc hold_ends {args} {
  return [find_timing_paths {*}$args -path_delay min -corner $::scene -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack]
}

set margins {0 5 10}

# ----------------------------------------------------------------------------
# The 1,024-bit crossing
# ----------------------------------------------------------------------------
set word_pins [get_pins -hierarchical -filter "lib_pin_name == D" grid_capture.word_data*]
if {[llength $word_pins] == 0} {
  stop "crossing: no word register D pins"
}
report_class crossing [hold_ends -from [get_clocks clk_half] -to $word_pins] $margins

# ----------------------------------------------------------------------------
# The weight cache
# ----------------------------------------------------------------------------
set cache_pins [get_pins -hierarchical -filter "lib_pin_name == D" weight_cache.current_vector*]
if {[llength $cache_pins] == 0} {
  stop "weight_cache: no current_vector D pins"
}
set records [report_class weight_cache [hold_ends -to $cache_pins] $margins]
# The gated branch: from each capture register's clock gate input to its pin
set cache_clock [dict get [lindex $records 0] capture_clock]
set gate_delays {}
foreach pin [lrange $cache_pins 0 end] {
  set clock_pin [clock_pin_of [get_full_name $pin]]
  set up [clock_pins_up $clock_pin]
  set gate [lsearch -inline -glob $up */CLK]
  if {$gate eq ""} {
    continue
  }
  lappend gate_delays [expr {[mean_arrival $clock_pin $cache_clock] - [mean_arrival $gate $cache_clock]}]
}
if {[llength $gate_delays] == 0} {
  stop "weight_cache: no current_vector register behind a clock gate"
}
puts [format "hold_causes: %s weight_cache gate-to-register branch %s ps (%d registers behind a gate)" \
        $scene [stats $gate_delays] [llength $gate_delays]]

# ----------------------------------------------------------------------------
# The SRAMs
# ----------------------------------------------------------------------------
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
if {[llength $macros] == 0} {
  stop "macro: no SRAMs"
}
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && lib_pin_name != clk"]
report_class macro [hold_ends -to $macro_inputs] $margins
foreach macro $macros {
  set name [get_full_name $macro]
  set clock_pin $name/clk
  set clock [pin_clock $clock_pin]
  set arrivals {}
  foreach pin [get_fanin -to [get_pins -of_objects $macro -filter "direction == input && lib_pin_name != clk"] \
                 -startpoints_only -flat] {
    if {[string match */CLK [get_full_name $pin]]} {
      lappend arrivals [mean_arrival [get_full_name $pin] $clock]
    }
  }
  if {[llength $arrivals] == 0} {
    stop "macro: no registers drive $name"
  }
  set registers [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set pin_arrival [mean_arrival $clock_pin $clock]
  puts [format "hold_causes: %s macro lead %-36s %s %6.1f ps (pin %6.1f, %d registers at %6.1f)" $scene $name $clock \
          [expr {$registers - $pin_arrival}] $pin_arrival [llength $arrivals] $registers]
}

puts "DONE hold_causes $scene"
