# ============================================================================
# macro_clocks.tcl  SRAM clock lead over the driving registers
# ============================================================================

proc stop {message} {
  puts "FAIL macro_clocks $message"
  exit 1
}

proc figure {name value} {
  puts [format "FIGURE %s %.1f" $name $value]
}

if {![info exists ::env(CHECK_MODE)]} {
  stop "CHECK_MODE is not set"
}
set mode $::env(CHECK_MODE)
set clock_pin clk

# ============================================================================
# Layout, constraints and parasitics
# ============================================================================

source [file join [file dirname [info script]] timing_setup.tcl]
puts "macro_clocks: $mode, $def_file, $sdc_file, parasitics $parasitics, $clock_mode clocks"

# ============================================================================
# Clock arrivals
# ============================================================================
# As the flow's macro clock report reads them: the mean of the early and
# late rising arrival of the first functional clock at the pin. The shift
# mode defines test clocks alone, so those are taken there. The paths are
# read from the timer's graph, because report_arrival writes nothing into a
# variable in this timer. A tag reads "index scene ^max clock ^ (clock prop)".

set measured_clocks [lmap clock [all_clocks] {
  expr {[get_name $clock] in $test_clocks ? [continue] : [get_name $clock]}
}]
if {[llength $measured_clocks] == 0} {
  set measured_clocks [lmap clock [all_clocks] {get_name $clock}]
}
if {[llength $measured_clocks] == 0} {
  stop "$sdc_file defines no clock"
}

proc clock_arrival {pin} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set found {}
  foreach min_max {min max} {
    set paths [sta::Vertex_path_iterator $vertex rise $min_max]
    while {[sta::VertexPathIterator_has_next $paths]} {
      set path [sta::VertexPathIterator_next $paths]
      if {![regexp "^\\d+ $::scene \\^$min_max (\\S+) \\^ \\(clock" [sta::Path_tag $path] -> clock]} {
        continue
      }
      set time [expr {1e12 * [sta::Path_arrival $path]}]
      if {![dict exists $found $clock $min_max]} {
        dict set found $clock $min_max $time
      } elseif {$min_max eq "min"} {
        dict set found $clock min [expr {min($time, [dict get $found $clock min])}]
      } else {
        dict set found $clock max [expr {max($time, [dict get $found $clock max])}]
      }
    }
    sta::VertexPathIterator_finish $paths
  }
  foreach clock $::measured_clocks {
    if {[dict exists $found $clock min] && [dict exists $found $clock max]} {
      return [expr {([dict get $found $clock min] + [dict get $found $clock max]) / 2.0}]
    }
  }
  return ""
}

# Registers whose outputs reach the macro's inputs, by their CLK pins
proc driving_arrivals {cell} {
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set arrivals {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[string match */CLK [get_full_name $pin]]} {
      set arrival [clock_arrival $pin]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  return $arrivals
}

# Worst slack into the data inputs, with the pin, or nothing if none is
# constrained
proc input_slack {cell property} {
  set worst {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq $::clock_pin} {
      continue
    }
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && abs($slack) < 1e20 &&
        ([llength $worst] == 0 || $slack < [lindex $worst 0])} {
      set worst [list $slack [get_property $pin lib_pin_name]]
    }
  }
  return $worst
}

proc macro_label {name} {
  if {[regexp {weight_store\.g_macro\\?\[(\d+)\\?\]} $name -> index]} {
    return weight_store_$index
  }
  if {[regexp {g_layer\\?\[(\d+)\\?\]\.grid_bank\.bank_([a-z])} $name -> layer bank]} {
    return grid_${layer}_$bank
  }
  return [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}

# ============================================================================
# Macros
# ============================================================================
# The weight store comes first.

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [macro_label [$inst getName]] [$inst getName]]
  }
}
if {[llength $macros] == 0} {
  stop "$def_file holds no macros"
}
set macros [concat [lsort -index 0 [lsearch -all -inline -index 0 $macros weight_store_*]] \
                   [lsort -index 0 [lsearch -all -inline -not -index 0 $macros weight_store_*]]]

foreach macro $macros {
  lassign $macro label name
  set cell [get_cells $name]
  set pin_arrival [clock_arrival [get_pins $name/$clock_pin]]
  if {$pin_arrival eq ""} {
    stop "$mode $scene: no arrival of [join $measured_clocks {, }] at $name/$clock_pin"
  }
  set arrivals [driving_arrivals $cell]
  if {[llength $arrivals] == 0} {
    stop "$mode $scene: no clocked registers drive $name"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set lead [expr {$mean - $pin_arrival}]

  set hold  [input_slack $cell slack_min]
  set setup [input_slack $cell slack_max]
  if {[llength $hold] == 0 || [llength $setup] == 0} {
    stop "$mode $scene: no constrained input of $name"
  }

  puts [format "macro_clocks: %-5s %-5s %-14s pin %6.1f ps, %4d registers %6.1f ps (%6.1f to %6.1f), lead %6.1f ps,\
    hold %6.1f ps (%s), setup %6.1f ps (%s)" $mode $scene $label $pin_arrival [llength $arrivals] $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $lead \
    [lindex $hold 0] [lindex $hold 1] [lindex $setup 0] [lindex $setup 1]]
  figure macro_clock_${label}_${mode}_${scene}_ps $pin_arrival
  figure macro_registers_${label}_${mode}_${scene}_ps $mean
  figure macro_lead_${label}_${mode}_${scene}_ps $lead
  figure macro_hold_${label}_${mode}_${scene}_ps [lindex $hold 0]
  figure macro_setup_${label}_${mode}_${scene}_ps [lindex $setup 0]
}

puts "PASS macro_clocks [llength $macros] macros measured in $mode at $scene"
