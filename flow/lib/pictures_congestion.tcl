# ============================================================================
# pictures_congestion.tcl  Global-route congestion picture of a placed layout
# ============================================================================

# The views come first so that the DEF can be read, and the whole setup
# after it for the routing layers, which need the design in place.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set block_dir $flow_dir/[expr {[info exists ::env(FLOW_BLOCK)] && $::env(FLOW_BLOCK) ne "" ? $::env(FLOW_BLOCK) : $::env(DESIGN_NAME)}]
set views_only 1
source $block_dir/setup.tcl
read_def $::env(PICTURE_DEF)
unset views_only
source $block_dir/setup.tcl

set picture_dir $::env(PICTURE_DIR)
set width       $::env(PICTURE_WIDTH)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The route is made as in the placement stage but without constraints, so no
# net is weighted as critical, which would only cost time.
set_routing_layers -signal $signal_layers -clock $clock_layers
set start [clock milliseconds]
global_route -allow_congestion -critical_nets_percentage 0
puts [format "route: global route %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
gui::show {
  # Placement under the map
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Layers/*" visible false

  # Congestion of 50 percent and more
  # Only the fuller half of the range is drawn, so that the placement stays
  # visible and the file small. The colors then span 50 to 100 percent.
  gui::set_heatmap Routing DisplayMin 50
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true

  # save_image only warns when it cannot write, so the file is checked.
  set file [file join $picture_dir bpm_congestion.png]
  file delete $file
  set start [clock milliseconds]
  save_image -width $width $file
  if {![file exists $file]} {
    error "bpm_congestion.png was not written"
  }
  puts [format "picture: %-22s %5.1f s %6d kB" bpm_congestion.png \
    [expr {([clock milliseconds] - $start) / 1000.0}] [expr {[file size $file] / 1024}]]
} false
