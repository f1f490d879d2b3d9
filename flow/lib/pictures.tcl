# ============================================================================
# pictures.tcl  Die, density and clock tree pictures of a layout
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set block_dir $flow_dir/[expr {[info exists ::env(FLOW_BLOCK)] && $::env(FLOW_BLOCK) ne "" ? $::env(FLOW_BLOCK) : $::env(DESIGN_NAME)}]
set views_only 1
source $block_dir/setup.tcl
set_thread_count $::env(NUM_CORES)
read_def $::env(PICTURE_DEF)

set block       [ord::get_db_block]
set picture_dir $::env(PICTURE_DIR)
set width       $::env(PICTURE_WIDTH)

# ----------------------------------------------------------------------------
# Saving and clock tree tracing
# ----------------------------------------------------------------------------
# save_image only warns when it cannot write, so each file is checked.
proc save_picture {name} {
  set file [file join $::picture_dir $name]
  file delete $file
  set start [clock milliseconds]
  save_image -width $::width $file
  if {![file exists $file]} {
    error "$name was not written"
  }
  puts [format "picture: %-22s %5.1f s %6d kB" $name \
    [expr {([clock milliseconds] - $start) / 1000.0}] [expr {[file size $file] / 1024}]]
}

proc clock_outputs {inst} {
  set nets {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend nets $net
    }
  }
  return $nets
}

# The walk goes through every cell that a clock net drives and that drives a
# clock net in turn, and stops at the instances named by stop_patterns.
proc clock_tree_nets {roots stop_patterns} {
  set tree  {}
  set queue $roots
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net in $tree} {
      continue
    }
    lappend tree $net
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [lsearch -glob $stop_patterns [$inst getName]] < 0} {
        lappend queue {*}[clock_outputs $inst]
      }
    }
  }
  return $tree
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Core tree from its port to the divider gates
set core_port [$block findBTerm clk_core]
if {$core_port eq "NULL"} {
  error "no port clk_core"
}
set tree(clk_core) [clock_tree_nets [list [$core_port getNet]] {*half_gate* *quarter_gate*}]

# Divided trees below their gates
set instance_names [lmap inst [$block getInsts] {$inst getName}]
foreach {clock pattern} {clk_half *half_gate* clk_quarter *quarter_gate*} {
  set roots {}
  foreach name [lsearch -all -inline -glob $instance_names $pattern] {
    lappend roots {*}[clock_outputs [$block findInst $name]]
  }
  if {[llength $roots] == 0} {
    error "no clock net leaves an instance matching $pattern (a DEF from before the clock tree?)"
  }
  set tree($clock) [clock_tree_nets $roots {}]
}

# Tree sizes
foreach clock {clk_core clk_half clk_quarter} {
  set sinks 0
  foreach net $tree($clock) {
    foreach pin [$net getITerms] {
      incr sinks [$pin isInputSignal]
    }
  }
  puts [format "tree: %-12s %5d nets %6d pins" $clock [llength $tree($clock)] $sinks]
}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
gui::show {
  # Common view
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Shape Types/Routing/Vias" visible false
  gui::set_display_controls "Shape Types/Special Routing/Vias" visible false

  # Die
  # M1 and M2 carry the row rails, which would hide every cell, so they are
  # left out. The other layers are drawn translucent to keep the rows visible.
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Layers/M3" color "#8080ff20"
  gui::set_display_controls "Layers/M4" color "#40ffc020"
  gui::set_display_controls "Layers/M5" color "#ff606028"
  gui::set_display_controls "Layers/M6" color "#40c0ff28"
  gui::set_display_controls "Layers/M7" color "#ffd04028"
  gui::set_display_controls "Layers/M8" color "#c060ff60"
  gui::set_display_controls "Layers/M9" color "#60ff6060"
  save_picture bpm_die.png

  # Placement density
  gui::set_display_controls "Layers/*" visible false
  gui::set_heatmap Placement GridX 5
  gui::set_heatmap Placement GridY 5
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_picture bpm_density.png
  gui::set_display_controls "Heat Maps/Placement Density" visible false

  # Dimmed layout under the trees
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" color "#60606030"
  }

  # Core clock tree (green)
  foreach net $tree(clk_core) {
    gui::highlight_net [$net getName] 0
  }
  save_picture bpm_clock_core.png
  gui::clear_highlights -1

  # Divided trees (clk_half yellow, clk_quarter cyan)
  foreach net $tree(clk_half) {
    gui::highlight_net [$net getName] 1
  }
  foreach net $tree(clk_quarter) {
    gui::highlight_net [$net getName] 2
  }
  save_picture bpm_clock_divided.png
} false
