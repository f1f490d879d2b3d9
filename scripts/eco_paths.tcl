# ============================================================================
# eco_paths.tcl  Worst paths through the change order's gates
# ============================================================================
# ECO_USED names the file of spare cells that the change order took. One
# session gives one mode at one corner: setup at the slow corner, hold at the
# fast one, each through every output of those cells.

source [file join [file dirname [info script]] timing_setup.tcl]

set handle [open $::env(ECO_USED)]
set used [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $used] == 0} {
  timing_stop "$::env(ECO_USED) names no cell"
}

set outputs {}
foreach name $used {
  set pins [get_pins -quiet $name/* -filter "direction == output"]
  if {[llength $pins] == 0} {
    timing_stop "$name has no output pin in the layout"
  }
  lappend outputs {*}$pins
}

set mode  $::env(CHECK_MODE)
set delay [expr {$scene eq "slow" ? "max" : "min"}]
set check [expr {$scene eq "slow" ? "setup" : "hold"}]
set paths [find_timing_paths -path_delay $delay -through $outputs -group_path_count 1000 \
  -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  timing_stop "no timed path runs through the change order's cells in $mode at $scene"
}

# The path ends are read before the report, which searches again and leaves
# them dangling.
set worst    [lindex $paths 0]
set slack    [get_property $worst slack]
set start    [get_full_name [get_property $worst startpoint]]
set end      [get_full_name [get_property $worst endpoint]]
set endpoints [llength $paths]

report_checks -path_delay $delay -through $outputs -group_path_count 3 -fields {slew capacitance fanout}
puts [format "FIGURE eco_%s_%s_%s_ps %.1f %s to %s" $check $mode $scene $slack $start $end]
puts [format "FIGURE eco_%s_%s_%s_endpoints %d" $check $mode $scene $endpoints]
puts "PASS eco paths $mode $scene"
