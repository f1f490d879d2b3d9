# ============================================================================
# picture_eco.tcl  Where a change order lies in the layout
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set views_only 1
source $flow_dir/$::env(DESIGN_NAME)/setup.tcl
read_def $::env(PICTURE_DEF)

proc lines_of {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return $lines
}

# Changed nets in one colour group, taken spare cells in another
set box {}
foreach name [lines_of $::env(PICTURE_NETS)] {
  select -type Net -name $name -highlight 0
}
foreach name [lines_of $::env(PICTURE_CELLS)] {
  select -type Inst -name $name -highlight 1
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in $::env(PICTURE_DEF)"
  }
  lappend box [$inst getBBox]
}

# Whole die, then a 60 um square around the taken cells
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set x [expr {[[lindex $box 0] xMin] / double($dbu)}]
set y [expr {[[lindex $box 0] yMin] / double($dbu)}]
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}}
file delete $::env(PICTURE_DIR)/eco_die.png $::env(PICTURE_DIR)/eco_detail.png
set die [[ord::get_db_block] getDieArea]
save_image -width 800 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  {*}$options $::env(PICTURE_DIR)/eco_die.png
save_image -width 800 -area [list [expr {$x - 30}] [expr {$y - 30}] [expr {$x + 30}] [expr {$y + 30}]] \
  {*}$options $::env(PICTURE_DIR)/eco_detail.png
foreach name {eco_die.png eco_detail.png} {
  if {![file exists $::env(PICTURE_DIR)/$name]} {
    error "$name was not written"
  }
  puts "picture: $name"
}
exit
