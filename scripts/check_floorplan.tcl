# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets on a saved layout
# ============================================================================

# Layout and stage
set design      $::env(DESIGN_NAME)
set check_stage $::env(CHECK_STAGE)
set block_name  [expr {[info exists ::env(FLOW_BLOCK)] && $::env(FLOW_BLOCK) ne "" ? $::env(FLOW_BLOCK) : $design}]
set flow_dir    flow/$block_name

set views_only 1
source $flow_dir/setup.tcl
unset views_only
read_def $::env(CHECK_DEF)
source $flow_dir/setup.tcl
read_sdc $::env(SDC_FILE)

# A missed target prints FAIL and makes the exit status 1.
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-22s %s" $name $detail]
  } else {
    puts [format "FAIL %-22s %s" $name $detail]
    incr failures
  }
}

proc um {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# ============================================================================
# Targets
# ============================================================================
# From the block specification (Floorplan, Clocks and modes, Square
# derivative) and the plan's floorplan: outline, macro field, pins, scan
# and layers. The base (flow/bpm) holds release 1.3's outline at 1.2:1; the
# square derivative (flow/bpm_square) is square within 2 percent, at most
# 58,200 um2 and at least 60 percent starting utilization, with a 16 um
# strip, an east column of at least 15 um beside the weight macros, its
# pass-through pins over 30 um of the north and south edges, and a strap
# pair of each grid layer within 3 um of every core edge.
switch -- $block_name {
  bpm {
    set target_aspect        1.2
    set target_aspect_slack  0.01
    set target_die           {282.96 237.60}
    set target_strip         30.0
    set target_pass_pins     30.0
    set target_die_area      ""
    set target_start_util    ""
    set target_column        ""
    set target_edge_straps   ""
    set target_port_buffers  0
  }
  bpm_square {
    set target_aspect        1.0
    set target_aspect_slack  0.02
    set target_die           {241.92 239.76}
    set target_strip         16.0
    set target_pass_pins     30.0
    set target_die_area      58200.0
    set target_start_util    60.0
    set target_column        15.0
    set target_edge_straps   3.0
    set target_port_buffers  1
  }
  default {
    puts "FAIL block                   no targets for the block folder flow/$block_name"
    exit 1
  }
}
set target_channel       20.0
# After placement the global route leaves no overflow, and the band between
# the macro rows and the derivative's east column stay within the placer's
# target density.
set target_overflow      0
set target_area_density  60.0
set target_halo          2.0
set target_top_layer     M7
set target_chains        20
set target_chain_longest 1000
set layer_order          {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}

# ============================================================================
# Flow settings
# ============================================================================
# The settings are read from the flow's own files, as written.

proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^set $name +(\\S+)" $text -> value]} {
    # A derivative's file that sources the base's file of the same name
    # takes the settings that it leaves out from it.
    set base flow/bpm/[file tail $file]
    if {$file ne $base && [regexp -line "^source .* bpm [file tail $file]\\]\$" $text]} {
      return [setting $base $name]
    }
    error "no setting $name in $file"
  }
  return $value
}

set floorplan_file $flow_dir/floorplan.tcl
set setup_file     $flow_dir/setup.tcl

set outline_width  [setting $floorplan_file die_width]
set outline_height [setting $floorplan_file die_height]
verdict setting_aspect [near [expr {$outline_width / $outline_height}] $target_aspect $target_aspect_slack] \
  [format "outline %.2f x %.2f um" $outline_width $outline_height]
verdict setting_strip [near [setting $floorplan_file strip_width] $target_strip 2.0] \
  "pass-through strip [setting $floorplan_file strip_width] um"
verdict setting_channel [near [setting $floorplan_file channel_width] $target_channel 0.001] \
  "pin channel [setting $floorplan_file channel_width] um"
verdict setting_halo [expr {[setting $floorplan_file macro_halo] >= $target_halo}] \
  "macro halo [setting $floorplan_file macro_halo] um"
verdict setting_chains [expr {[setting $setup_file scan_chains] == $target_chains}] \
  "[setting $setup_file scan_chains] chains"
verdict setting_chain_length [expr {[setting $setup_file scan_chain_longest] <= $target_chain_longest}] \
  "chains of at most [setting $setup_file scan_chain_longest]"

foreach name {signal_layers clock_layers} {
  set range [setting $setup_file $name]
  set top [lindex [split $range -] 1]
  verdict setting_$name [expr {[lsearch $layer_order $top] <= [lsearch $layer_order $target_top_layer]}] \
    "$name $range"
}

# ============================================================================
# Outline and utilization
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

set aspect [expr {$die_width / $die_height}]
verdict outline_aspect [near $aspect $target_aspect $target_aspect_slack] [format "die %.2f x %.2f um, %.3f:1" $die_width $die_height $aspect]
if {$target_die_area ne ""} {
  set die_area [expr {$die_width * $die_height}]
  verdict outline_area [expr {$die_area <= $target_die_area}] \
    [format "die %.0f um2, at most %.0f um2" $die_area $target_die_area]
}

# The outline was set at RTL freeze by 53 percent starting utilization and
# is held since, so the utilization of a later netlist is reported only.
lassign $target_die target_width target_height
verdict outline_size [expr {[near $die_width $target_width 0.001] && [near $die_height $target_height 0.001]}] \
  [format "die %.2f x %.2f um, held at %.2f x %.2f um" $die_width $die_height $target_width $target_height]

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [string match DECAP* [$master getName]] || [string match FILL* [$master getName]]}]
}

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![is_physical $master]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$check_stage eq "floorplan" && $target_start_util ne ""} {
  verdict utilization_start [expr {$utilization >= $target_start_util}] \
    [format "%.1f%% of the core, macros included, at least %.0f%%" $utilization $target_start_util]
} elseif {$check_stage eq "floorplan"} {
  puts [format "NOTE %-22s %.1f%% of the core, macros included" utilization_start $utilization]
} else {
  puts [format "NOTE %-22s %.1f%% of the core after scan and repair" utilization_placed $utilization]
}

# ============================================================================
# Macros
# ============================================================================
# Grid banks: layers 0 and 1 flush with the north core edge, 2 and 3 with the
# south edge, bank a MY and bank b R0 across the pin channel, layers abutting
# back to back, the field starting east of the pass-through strip. Weight
# store: R0 in the north-east and south-east corners.

set grid {}
set weights {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x256"} {
    if {![regexp {(\d+)} [$inst getName] -> layer] || ![regexp {bank_?([ab])} [$inst getName] -> bank]} {
      verdict macro_names 0 "cannot tell layer and bank of [$inst getName]"
      continue
    }
    dict set grid $layer$bank $inst
  } elseif {$master eq "fakeram7_64x256"} {
    lappend weights $inst
  }
}
verdict macro_count [expr {[dict size $grid] == 8 && [llength $weights] == 2}] \
  "[dict size $grid] grid banks, [llength $weights] weight macros"

proc box {inst} {
  set bbox [$inst getBBox]
  return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}

set tolerance 0.001
foreach layer {0 1 2 3} {
  foreach bank {a b} {
    if {![dict exists $grid $layer$bank]} {
      continue
    }
    set inst [dict get $grid $layer$bank]
    lassign [box $inst] x0 y0 x1 y1
    set orientation [$inst getOrient]
    set wanted [expr {$bank eq "a" ? "MY" : "R0"}]
    verdict macro_orientation_$layer$bank [expr {$orientation eq $wanted}] \
      "[$inst getName] $orientation, wanted $wanted"
    if {$layer < 2} {
      verdict macro_row_$layer$bank [near $y1 $core_y1 $tolerance] [format "top edge %.3f, core %.3f" $y1 $core_y1]
    } else {
      verdict macro_row_$layer$bank [near $y0 $core_y0 $tolerance] [format "bottom edge %.3f, core %.3f" $y0 $core_y0]
    }
  }
  if {[dict exists $grid ${layer}a] && [dict exists $grid ${layer}b]} {
    lassign [box [dict get $grid ${layer}a]] a0 - a1
    lassign [box [dict get $grid ${layer}b]] b0 - b1
    verdict pin_channel_$layer [near [expr {$b0 - $a1}] $target_channel $tolerance] \
      [format "%.3f um between banks a and b" [expr {$b0 - $a1}]]
  }
}
foreach {west east} {0b 1a 2b 3a} {
  if {[dict exists $grid $west] && [dict exists $grid $east]} {
    lassign [box [dict get $grid $west]] - - w1
    lassign [box [dict get $grid $east]] e0
    verdict macro_abutment_$west$east [near $w1 $e0 $tolerance] [format "%.3f against %.3f" $w1 $e0]
  }
}
foreach first {0a 2a} {
  if {[dict exists $grid $first]} {
    lassign [box [dict get $grid $first]] x0
    verdict pass_through_strip_$first [near [expr {$x0 - $core_x0}] $target_strip 2.0] \
      [format "macro field starts %.3f um east of the core edge" [expr {$x0 - $core_x0}]]
  }
}

set weights [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $weights]
foreach inst $weights corner {north_east south_east} {
  if {$inst eq ""} {
    continue
  }
  lassign [box $inst] x0 y0 x1 y1
  set flush_y [expr {$corner eq "north_east" ? [near $y1 $core_y1 $tolerance] : [near $y0 $core_y0 $tolerance]}]
  verdict weight_$corner [expr {[near $x1 $core_x1 $tolerance] && $flush_y && [$inst getOrient] eq "R0"}] \
    "[$inst getName] at ($x0, $y0) [$inst getOrient]"
}

# Legal: inside the core, on the manufacturing grid, no overlap.
set grid_step [[ord::get_db_tech] getManufacturingGrid]
set legal 1
set detail "inside the core, on the grid, apart"
foreach inst $macros {
  lassign [box $inst] x0 y0 x1 y1
  lassign [$inst getOrigin] ox oy
  if {$x0 < $core_x0 - $tolerance || $y0 < $core_y0 - $tolerance || $x1 > $core_x1 + $tolerance || $y1 > $core_y1 + $tolerance
      || $ox % $grid_step != 0 || $oy % $grid_step != 0} {
    set legal 0
    set detail "[$inst getName] off the core or grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    lassign [box $other] u0 v0 u1 v1
    if {$x0 < $u1 - $tolerance && $u0 < $x1 - $tolerance && $y0 < $v1 - $tolerance && $v0 < $y1 - $tolerance} {
      set legal 0
      set detail "[$inst getName] overlaps [$other getName]"
    }
  }
}
verdict macro_legal $legal $detail

# The derivative's east column lies between the last grid column and the
# weight macros, and holds their pin wires, registers and hold cells.
if {$target_column ne ""} {
  set grid_east 0.0
  foreach slot {1b 3b} {
    if {[dict exists $grid $slot]} {
      set grid_east [expr {max($grid_east, [lindex [box [dict get $grid $slot]] 2])}]
    }
  }
  set weight_west $core_x1
  foreach inst $weights {
    set weight_west [expr {min($weight_west, [lindex [box $inst] 0])}]
  }
  set column [expr {$weight_west - $grid_east}]
  verdict east_column [expr {$column >= $target_column - $tolerance}] \
    [format "%.2f um between the grid field and the weight macros, at least %.2f" $column $target_column]
}

# Density of the band between the macro rows and of the derivative's east
# column: standard cells over the rows whose centre lies in the area, after
# placement.
proc area_density {name x0 y0 x1 y1} {
  global block cells target_area_density
  set rows 0.0
  foreach row [$block getRows] {
    lassign [box $row] u0 v0 u1 v1
    if {($v0 + $v1) / 2.0 > $y0 && ($v0 + $v1) / 2.0 < $y1} {
      set rows [expr {$rows + max(0.0, min($u1, $x1) - max($u0, $x0)) * ($v1 - $v0)}]
    }
  }
  set used 0.0
  foreach inst $cells {
    lassign [box $inst] u0 v0 u1 v1
    set cx [expr {($u0 + $u1) / 2.0}]
    set cy [expr {($v0 + $v1) / 2.0}]
    if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
      set used [expr {$used + ($u1 - $u0) * ($v1 - $v0)}]
    }
  }
  set density [expr {$rows > 0 ? 100.0 * $used / $rows : 100.0}]
  verdict density_$name [expr {$rows > 0 && $density <= $target_area_density}] \
    [format "%.0f um2 of cells on %.0f um2 of rows, %.1f%%, at most %.0f%%" $used $rows $density $target_area_density]
}
if {$check_stage eq "placed" && [dict size $grid] == 8} {
  area_density band $core_x0 [lindex [box [dict get $grid 2a]] 3] $core_x1 [lindex [box [dict get $grid 0a]] 1]
  if {$target_column ne ""} {
    area_density east_column [lindex [box [dict get $grid 1b]] 2] $core_y0 [lindex [box [lindex $weights 0]] 0] $core_y1
  }
}

# The placement's global route: its overflow after the last round, from the
# final congestion report of the placement log, and its tightest area.
if {$check_stage eq "placed"} {
  set log_file [expr {[info exists ::env(CHECK_LOG)] ? $::env(CHECK_LOG) : ""}]
  set overflow ""
  set tightest ""
  if {$log_file ne "" && [file readable $log_file]} {
    set handle [open $log_file]
    set text [read $handle]
    close $handle
    set report [string range $text [string last "Final congestion report" $text] end]
    regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $report -> overflow
    regexp -line {GRT-9011\] (Tightest area .*)$} $report -> tightest
  }
  verdict route_overflow [expr {$overflow ne "" && $overflow <= $target_overflow}] \
    [expr {$overflow eq "" ? "no final congestion report in '$log_file'" : "placement's global route overflow $overflow, $tightest"}]
}

# ============================================================================
# Pass-through strip and clock root
# ============================================================================
# Stage k of the pass-through lies in the k-th third of the strip from the
# north. The core clock's test mux and divider gates sit at the die centre.

set third [expr {($core_y1 - $core_y0) / 3.0}]
set misplaced 0
set staged 0
set example ""
foreach inst $cells {
  if {![regexp {^passthrough\.g_stage\\\[(\d+)\\\]\.} [$inst getName] -> pass_stage] || ![$inst isPlaced]} {
    continue
  }
  incr staged
  lassign [box $inst] x0 y0 x1 y1
  set top [expr {$core_y1 - $pass_stage * $third}]
  if {$x1 > $core_x0 + $target_strip + $tolerance || $y0 < $top - $third - $tolerance || $y1 > $top + $tolerance} {
    incr misplaced
    set example "[$inst getName] at ($x0, $y0)"
  }
}
if {$check_stage eq "placed"} {
  verdict pass_through_stages [expr {$staged > 0 && $misplaced == 0}] \
    "$misplaced of $staged stage cells outside their third of the strip $example"
}

# The derivative's pass-through port buffers lie in the strip, the input
# buffers in its north third and the output buffers in its south third
# (design review F1).
if {$check_stage eq "placed" && $target_port_buffers} {
  set buffered 0
  set astray 0
  set example ""
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match ul_in_* $name] && ![string match ul_out_* $name]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      incr buffered
      lassign [box $inst] x0 y0 x1 y1
      set north [string match ul_in_* $name]
      if {$x1 > $core_x0 + $target_strip + $tolerance
          || ($north && $y0 < $core_y1 - $third - $tolerance) || (!$north && $y1 > $core_y0 + $third + $tolerance)} {
        incr astray
        set example "[$inst getName] of $name at ($x0, $y0)"
      }
    }
  }
  verdict pass_through_port_buffers [expr {$buffered > 0 && $astray == 0}] \
    "$astray of $buffered cells on the pass-through ports outside their end of the strip $example"
}

set root_x [expr {$die_width / 2.0}]
set root_y [expr {($core_y0 + $core_y1) / 2.0}]
set root_cells 0
set far ""
foreach inst $cells {
  if {![regexp {^clocks\.(core_mux\.|core_gate\.|half_gate\.|quarter_gate\.)} [$inst getName]]} {
    continue
  }
  incr root_cells
  lassign [box $inst] x0 y0 x1 y1
  if {abs(($x0 + $x1) / 2.0 - $root_x) > 3.0 || abs(($y0 + $y1) / 2.0 - $root_y) > 3.0} {
    set far "[$inst getName] at ($x0, $y0)"
  }
}
verdict clock_root [expr {$root_cells >= 4 && $far eq ""}] \
  "$root_cells mux and gate cells within 3 um of ([format %.1f $root_x], [format %.1f $root_y]) $far"

# ============================================================================
# Keep-outs
# ============================================================================
# No standard cell, tap or rows within the halo of a macro edge.

set intruders 0
set example ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box $inst] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box $macro] u0 v0 u1 v1
    if {$x0 < $u1 + $target_halo - $tolerance && $u0 - $target_halo + $tolerance < $x1
        && $y0 < $v1 + $target_halo - $tolerance && $v0 - $target_halo + $tolerance < $y1} {
      incr intruders
      set example "[$inst getName] beside [$macro getName]"
    }
  }
}
verdict keep_out_cells [expr {$intruders == 0}] "$intruders cells within $target_halo um of a macro $example"

set row_intrusions 0
foreach row [$block getRows] {
  set bbox [$row getBBox]
  lassign [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box $macro] u0 v0 u1 v1
    if {$x0 < $u1 + $target_halo - $tolerance && $u0 - $target_halo + $tolerance < $x1
        && $y0 < $v1 + $target_halo - $tolerance && $v0 - $target_halo + $tolerance < $y1} {
      incr row_intrusions
    }
  }
}
verdict keep_out_rows [expr {$row_intrusions == 0}] "$row_intrusions rows within $target_halo um of a macro"

# ============================================================================
# Pins
# ============================================================================

proc pin_place {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
      set y [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]
      return [list $x $y [[$shape getTechLayer] getName]]
    }
  }
  return {}
}

proc edge_of {x y} {
  global die_width die_height
  set margin 0.5
  if {$y >= $die_height - $margin} { return top }
  if {$y <= $margin} { return bottom }
  if {$x <= $margin} { return left }
  if {$x >= $die_width - $margin} { return right }
  return inside
}

set die_x_middle [expr {$die_width / 2.0}]
set pass_x1 [expr {$core_x0 + $target_pass_pins}]
set pin_rules {
  ul_in_*   top    {$x >= $core_x0 && $x <= $pass_x1}
  ul_out_*  bottom {$x >= $core_x0 && $x <= $pass_x1}
  up_*      left   1
  cp_*      left   1
  scan_*    left   1
  eg_*      right  {$y >= $die_height / 3.0 && $y <= 2.0 * $die_height / 3.0}
  clk_core  top    {abs($x - $die_x_middle) <= 1.0}
  rst_n     top    {abs($x - $die_x_middle) <= 15.0}
  ul_clk    top    {$x >= $core_x0 && $x <= $pass_x1 + 15.0}
  ul_rst_n  top    {$x >= $core_x0 && $x <= $pass_x1 + 15.0}
}

set unsided {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set place [pin_place $bterm]
  set matched 0
  foreach {pattern edge rule} $pin_rules {
    if {![string match $pattern $name]} {
      continue
    }
    set matched 1
    if {$place eq ""} {
      dict lappend pin_faults $pattern "$name unplaced"
      break
    }
    lassign $place x y layer
    if {[edge_of $x $y] ne $edge || ![expr $rule]} {
      dict lappend pin_faults $pattern "$name at ($x, $y)"
    }
    if {[lsearch $layer_order $layer] > [lsearch $layer_order $target_top_layer]} {
      dict lappend pin_faults $pattern "$name on $layer"
    }
    dict lappend pin_members $pattern [list $name $x $y]
    break
  }
  if {!$matched && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unsided $name
  }
}
foreach {pattern edge rule} $pin_rules {
  set faults [expr {[info exists pin_faults] && [dict exists $pin_faults $pattern] ? [dict get $pin_faults $pattern] : {}}]
  set count [expr {[info exists pin_members] && [dict exists $pin_members $pattern] ? [llength [dict get $pin_members $pattern]] : 0}]
  verdict pins_$pattern [expr {[llength $faults] == 0 && $count > 0}] \
    "$count pins on the $edge edge [lrange $faults 0 2]"
}
verdict pins_all_sided [expr {[llength $unsided] == 0}] "ports without a side: [lrange $unsided 0 4]"

# The pass-through pins stay on M5, at the 0.096 um pitch of release 1.0.
set off_layer {}
foreach bterm [$block getBTerms] {
  if {[string match ul_in_* [$bterm getName]] || [string match ul_out_* [$bterm getName]]} {
    set place [pin_place $bterm]
    if {$place ne "" && [lindex $place 2] ne "M5"} {
      lappend off_layer "[$bterm getName] on [lindex $place 2]"
    }
  }
}
verdict pins_pass_through_m5 [expr {[llength $off_layer] == 0}] "pass-through pins off M5: [lrange $off_layer 0 2]"

# Every side holds the pins of release 1.0's table, in the same order along
# it, whatever the outline: the chip tiles the slices by that order.
set base_sides {}
set base_table [open flow/bpm/pins.csv]
foreach line [split [read $base_table] \n] {
  if {$line eq "" || [string match #* $line] || [string match pin,* $line]} {
    continue
  }
  lassign [split $line ,] pin side layer x y
  dict lappend base_sides [dict get {north top south bottom west left east right} $side] \
    [list $pin [expr {$side in {north south} ? $x : $y}]]
}
close $base_table
set order_faults {}
foreach edge {top bottom left right} {
  set placed {}
  foreach bterm [$block getBTerms] {
    set place [pin_place $bterm]
    if {$place ne "" && [edge_of {*}[lrange $place 0 1]] eq $edge} {
      lassign $place x y
      lappend placed [list [$bterm getName] [expr {$edge in {top bottom} ? $x : $y}]]
    }
  }
  set wanted [lmap item [lsort -real -index 1 [dict get $base_sides $edge]] {lindex $item 0}]
  set found  [lmap item [lsort -real -index 1 $placed] {lindex $item 0}]
  if {$wanted ne $found} {
    lappend order_faults "$edge edge"
  }
}
verdict pins_base_order [expr {[llength $order_faults] == 0}] \
  "sides and order of release 1.0's pin table [expr {[llength $order_faults] ? "differ on $order_faults" : "kept"}]"

# Each bus runs in bit order along its edge.
set disordered {}
foreach {pattern edge rule} $pin_rules {
  if {![info exists pin_members] || ![dict exists $pin_members $pattern]} {
    continue
  }
  set buses {}
  foreach member [dict get $pin_members $pattern] {
    lassign $member name x y
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      set along [expr {$edge in {top bottom} ? $x : $y}]
      dict lappend buses $bus [list $bit $along]
    }
  }
  dict for {bus bits} $buses {
    set positions [lmap item [lsort -integer -index 0 $bits] {lindex $item 1}]
    set rising  [expr {$positions eq [lsort -real -increasing $positions]}]
    set falling [expr {$positions eq [lsort -real -decreasing $positions]}]
    if {!$rising && !$falling} {
      lappend disordered $bus
    }
  }
}
verdict pins_bit_order [expr {[llength $disordered] == 0}] "buses out of order: [lrange $disordered 0 4]"

# ============================================================================
# Layers
# ============================================================================
# Signals stay at or below M7, and M8 and M9 hold supply wires only.

set high_signals 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [lsearch $layer_order [[$shape getTechLayer] getName]] > [lsearch $layer_order $target_top_layer]} {
        incr high_signals
      }
    }
  }
}
verdict layers_signal [expr {$high_signals == 0}] "$high_signals signal shapes above $target_top_layer"

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $supply_layers} {
          lappend supply_layers $layer
        }
      }
    }
  }
}
set supply_layers [lsort $supply_layers]
verdict layers_supply [expr {"M8" in $supply_layers && "M9" in $supply_layers}] "supply wires on $supply_layers"

# The derivative's grid puts a strap pair of each layer from M5 to M9
# within 3 um of every core edge that the layer runs along: the nearer
# strap of the pair lies within 3 um of the edge, and its partner of the
# other supply follows at no more than the strap width of spacing. A strap
# is a supply wire at least 10 um long; vertical layers serve the west and
# east edges, horizontal ones the south and north edges.
if {$target_edge_straps ne ""} {
  set far {}
  foreach layer {M5 M6 M7 M8 M9} {
    set gaps [dict create]
    set strap_width 0.0
    foreach net_name {VDD VSS} {
      foreach edge {west east south north} {
        dict set gaps $net_name $edge 1e9
      }
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
            continue
          }
          set x0 [um [$shape xMin]]; set y0 [um [$shape yMin]]
          set x1 [um [$shape xMax]]; set y1 [um [$shape yMax]]
          if {$y1 - $y0 >= 10.0 && $y1 - $y0 > $x1 - $x0} {
            set strap_width [expr {max($strap_width, $x1 - $x0)}]
            dict set gaps $net_name west [expr {min([dict get $gaps $net_name west], $x0 - $core_x0)}]
            dict set gaps $net_name east [expr {min([dict get $gaps $net_name east], $core_x1 - $x1)}]
          } elseif {$x1 - $x0 >= 10.0} {
            set strap_width [expr {max($strap_width, $y1 - $y0)}]
            dict set gaps $net_name south [expr {min([dict get $gaps $net_name south], $y0 - $core_y0)}]
            dict set gaps $net_name north [expr {min([dict get $gaps $net_name north], $core_y1 - $y1)}]
          }
        }
      }
    }
    foreach edge [expr {$layer in {M5 M7 M9} ? {west east} : {south north}}] {
      set power  [dict get $gaps VDD $edge]
      set ground [dict get $gaps VSS $edge]
      set near [expr {min($power, $ground)}]
      set step [expr {abs($power - $ground)}]
      lappend edge_gaps [format "%s %s %.2f" $layer $edge $near]
      if {$near > $target_edge_straps || $step > 2 * $strap_width + $tolerance} {
        lappend far [format "%s %s: VDD %s, VSS %s" $layer $edge \
          [expr {$power > 1e8 ? "none" : [format "%.2f um" $power]}] \
          [expr {$ground > 1e8 ? "none" : [format "%.2f um" $ground]}]]
      }
    }
  }
  set widest [lindex [lsort -real -index 2 -decreasing $edge_gaps] 0]
  verdict power_edge_straps [expr {[llength $far] == 0}] \
    "strap pairs of M5 to M9 within $target_edge_straps um of every core edge, farthest [lrange $widest 0 1] at [lindex $widest 2] um [expr {[llength $far] ? "missed: [lrange $far 0 3]" : ""}]"
}

# ============================================================================
# Scan chains
# ============================================================================
# Each chain is traced from scan_in[i] through SI and QN to scan_out[i]. Every
# flip-flop is a scan flip-flop in exactly one chain, a chain holds one
# functional clock, and no chain ends on a synchronizer's first stage.

if {$check_stage eq "placed"} {
  set plain 0
  set scan_flops {}
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      incr plain
    }
  }
  verdict scan_all_flops [expr {$plain == 0}] "$plain registers without scan, [dict size $scan_flops] scan flip-flops"

  proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }

  proc clocks_of {inst} {
    set names {}
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
      set name [get_full_name $clock]
      if {$name ni $::test_clocks} {
        lappend names $name
      }
    }
    return [lsort $names]
  }

  # An AND gate with one input on the scan enable passes a chain's end.
  proc enable_gate_output {iterm} {
    set inst [$iterm getInst]
    if {![string match AND2* [[$inst getMaster] getName]]} {
      return "NULL"
    }
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && $other ne $iterm && [on_scan_enable [$other getNet]]} {
        return [net_of $inst Y]
      }
    }
    return "NULL"
  }

  proc on_scan_enable {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [expr {[$bterm getName] eq $::scan_enable_port}]
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB\d)} [[$driver getMaster] getName]]} {
        return 0
      }
      set net [net_of $driver A]
    }
    return 0
  }

  # The next SI on a net, looked for through repeaters that repair put in.
  proc next_in_chain {net} {
    set found {}
    set work [list $net 0]
    while {[llength $work] > 0} {
      set work [lassign $work net depth]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $inst
        } elseif {$depth < 8 && [regexp {^(BUF|HB\d|INV)} [[$inst getMaster] getName]]} {
          lappend work [net_of $inst Y] [expr {$depth + 1}]
        } elseif {$depth < 8 && [enable_gate_output $iterm] ne "NULL"} {
          lappend work [enable_gate_output $iterm] [expr {$depth + 1}]
        }
      }
    }
    return $found
  }

  # The scan output port on a net, looked for through repeaters likewise.
  proc reaches_port {net port} {
    set work [list $net 0]
    while {[llength $work] > 0} {
      set work [lassign $work net depth]
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && $depth < 8 && [regexp {^(BUF|HB\d|INV)} [[$inst getMaster] getName]]} {
          lappend work [net_of $inst Y] [expr {$depth + 1}]
        } elseif {[$iterm isInputSignal] && $depth < 8 && [enable_gate_output $iterm] ne "NULL"} {
          lappend work [enable_gate_output $iterm] [expr {$depth + 1}]
        }
      }
    }
    return 0
  }

  set chain_faults {}
  set lengths {}
  set chain 0
  while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    while {$net ne "NULL" && $length <= 2 * $target_chain_longest} {
      set next [next_in_chain $net]
      if {[llength $next] == 0} {
        break
      }
      if {[llength $next] > 1} {
        lappend chain_faults "chain $chain forks after $length flip-flops"
        break
      }
      set name [$next getName]
      if {![dict exists $scan_flops $name]} {
        lappend chain_faults "chain $chain reaches $name"
        break
      }
      dict incr scan_flops $name
      foreach clock [clocks_of $next] {
        if {$clock ni $clocks} {
          lappend clocks $clock
        }
      }
      incr length
      set last $next
      set net [net_of $next QN]
    }
    if {$net eq "NULL" || ![reaches_port $net "scan_out\[$chain\]"]} {
      lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[llength $clocks] != 1} {
      lappend chain_faults "chain $chain mixes clocks {$clocks}"
    }
    if {$last ne "" && [string match *first_stage [$last getName]]} {
      lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
    puts [format "NOTE %-22s %4d flip-flops on %s" scan_chain_$chain $length [join $clocks ,]]
    incr chain
  }

  verdict scan_chain_count [expr {$chain == $target_chains}] "$chain chains"
  set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
  verdict scan_chain_length [expr {$longest <= $target_chain_longest && $longest > 0}] "longest chain $longest"
  set missing 0
  set repeated 0
  dict for {name count} $scan_flops {
    if {$count == 0} { incr missing }
    if {$count > 1} { incr repeated }
  }
  verdict scan_coverage [expr {$missing == 0 && $repeated == 0}] "$missing scan flip-flops in no chain, $repeated in two"
  verdict scan_chains [expr {[llength $chain_faults] == 0}] "[lrange $chain_faults 0 3]"

  # A synchronizer's first stage keeps its second stage as its only load.
  set shared 0
  foreach inst $cells {
    if {[string match *first_stage [$inst getName]]} {
      set loads {}
      foreach iterm [[net_of $inst QN] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $loads} {
          lappend loads [[$iterm getInst] getName]
        }
      }
      if {[llength $loads] != 1 || [llength [[net_of $inst QN] getBTerms]] > 0} {
        incr shared
      }
    }
  }
  verdict scan_synchronizers [expr {$shared == 0}] "$shared synchronizer first stages with a second load"
}

# ============================================================================
# Verdict
# ============================================================================
if {$failures > 0} {
  puts "check_floorplan: $failures targets missed"
  exit 1
}
puts "check_floorplan: every target met"
exit 0
