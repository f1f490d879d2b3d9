# ============================================================================
# timing_setup.tcl  Layout, constraints and parasitics for own timing checks
# ============================================================================
# Sourced by the clock and path table scripts. CHECK_SCENE names the
# corner. CHECK_SPEF names extracted parasitics; without it they are
# estimated from placement. CHECK_CLOCKS is propagated (default) or ideal,
# for a database without a clock tree.

set design     $::env(DESIGN_NAME)
set def_file   $::env(CHECK_DEF)
set sdc_file   $::env(CHECK_SDC)
set spef_file  [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set clock_mode [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : "propagated"}]
set scene      $::env(CHECK_SCENE)

foreach file [list $def_file $sdc_file {*}$spef_file] {
  if {![file readable $file]} {
    puts "FAIL timing cannot read $file"
    exit 1
  }
}
if {$clock_mode ni {propagated ideal}} {
  puts "FAIL timing CHECK_CLOCKS is '$clock_mode', not propagated or ideal"
  exit 1
}

set views_only 1
source flow/$design/setup.tcl
unset views_only
read_def $def_file
suppress_message STA 1212
suppress_message STA 1140

# One corner a session. With both corners loaded the timer gives a
# generated clock one source latency for both, the slowest and the fastest
# of the two, so clk_half and clk_quarter would read the slow corner's
# insertion at the fast one. The flow's setup is read with its corner
# definition and Liberty reads narrowed to the corner asked for.
rename define_corners ::timing_define_corners
rename read_liberty   ::timing_read_liberty
proc define_corners {args} {
  if {$::scene ni $args} {
    error "the flow defines no corner $::scene"
  }
  ::timing_define_corners $::scene
}
proc read_liberty {args} {
  set at [lsearch -exact $args -corner]
  if {$at < 0 || [lindex $args $at+1] eq $::scene} {
    ::timing_read_liberty {*}$args
  }
}
source flow/$design/setup.tcl
rename define_corners {}
rename read_liberty {}
rename ::timing_define_corners define_corners
rename ::timing_read_liberty read_liberty

# The constraints go first, because reading them after the parasitics
# crashes the timer. The port budgets count from the built tree.
set clock_tree_built [expr {$clock_mode eq "propagated"}]
read_sdc $sdc_file
if {$clock_mode eq "propagated"} {
  set_propagated_clock [all_clocks]
}

if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "extracted ($spef_file)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The worst slack runs the full arrival search
sta::worst_slack_cmd max
