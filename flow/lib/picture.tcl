# ============================================================================
# picture.tcl  Layout picture from a saved DEF
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set block_dir $flow_dir/[expr {[info exists ::env(FLOW_BLOCK)] && $::env(FLOW_BLOCK) ne "" ? $::env(FLOW_BLOCK) : $::env(DESIGN_NAME)}]
set views_only 1
source $block_dir/setup.tcl
read_def $::env(PICTURE_DEF)

# Supply straps would hide the cells, so only cells, macros and pins show.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
