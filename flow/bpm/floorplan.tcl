# ============================================================================
# floorplan.tcl  Outline, macros, pins and power grid of bpm
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The outline is fixed at RTL freeze, when the netlist gave 53 percent
# starting utilization at 1.2:1, so that a later netlist cannot move the
# die. Rows and the macros' M4 pins share a 2.16 um step in y, so edges that
# touch the core boundary stay on both grids.
set die_width    282.96
set die_height   237.60
set core_margin  2.16
set core_width   [expr {$die_width - 2 * $core_margin}]
set core_height  [expr {$die_height - 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

# Starting utilization
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "outline: cells %.1f um2, macros %.1f um2, utilization %.1f%% of the core" \
  $cell_area $macro_area $start_utilization]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Grid banks: layers 0 and 1 in the north row, 2 and 3 in the south row, both
# flush with the core edge. Bank a (MY) and bank b (R0) of a layer face each
# other across the pin channel, and neighbouring layers abut back to back.
# The weight store takes the north-east and south-east corners.
set strip_width    30.0
set channel_width  20.0
set grid_master    fakeram7_256x256
set weight_master  fakeram7_64x256

proc macros_of {master} {
  set found {}
  foreach inst [block_instances] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

set grid_macros   [macros_of $grid_master]
set weight_macros [macros_of $weight_master]
if {[llength $grid_macros] != 8 || [llength $weight_macros] != 2} {
  error "floorplan: expected 8 $grid_master and 2 $weight_master, found [llength $grid_macros] and [llength $weight_macros]"
}
set grid_width   [microns [[[lindex $grid_macros 0] getMaster] getWidth]]
set grid_height  [microns [[[lindex $grid_macros 0] getMaster] getHeight]]
set weight_width  [microns [[[lindex $weight_macros 0] getMaster] getWidth]]
set weight_height [microns [[[lindex $weight_macros 0] getMaster] getHeight]]

# The layer is the first index in a grid macro's path, the bank its a or b level.
proc grid_slot {inst} {
  set name [$inst getName]
  if {![regexp {(\d+)} $name -> layer] || ![regexp {bank_?([ab])} $name -> bank]} {
    error "floorplan: cannot tell layer and bank of $name"
  }
  return "$layer$bank"
}

set field_width [expr {$strip_width + 4 * $grid_width + 2 * $channel_width + $weight_width}]
if {$field_width + 14.0 > $core_width || 2 * $grid_height + 20.0 > $core_height} {
  error "floorplan: the macro field does not fit a core of $core_width x $core_height um"
}

set north_y [expr {$core_y1 - $grid_height}]
set south_y $core_y0
set column_x(a0) [expr {$core_x0 + $strip_width}]
set column_x(b0) [expr {$column_x(a0) + $grid_width + $channel_width}]
set column_x(a1) [expr {$column_x(b0) + $grid_width}]
set column_x(b1) [expr {$column_x(a1) + $grid_width + $channel_width}]

foreach inst $grid_macros {
  set slot [grid_slot $inst]
  scan $slot {%d%s} layer bank
  set column $bank[expr {$layer % 2}]
  set y [expr {$layer < 2 ? $north_y : $south_y}]
  set orientation [expr {$bank eq "a" ? "MY" : "R0"}]
  if {[info exists placed_slot($slot)]} {
    error "floorplan: [$inst getName] and $placed_slot($slot) both map to layer $layer bank $bank"
  }
  set placed_slot($slot) [$inst getName]
  place_macro -macro_name [$inst getName] -location [list $column_x($column) $y] \
    -orientation $orientation -exact
}

set weight_x [expr {$core_x1 - $weight_width}]
place_macro -macro_name [[lindex $weight_macros 0] getName] -orientation R0 -exact \
  -location [list $weight_x [expr {$core_y1 - $weight_height}]]
place_macro -macro_name [[lindex $weight_macros 1] getName] -orientation R0 -exact \
  -location [list $weight_x $core_y0]

foreach inst [block_instances] {
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Keep-outs, rows and taps
# ----------------------------------------------------------------------------
# A 2 um halo keeps rows off every macro edge that faces logic. The pin
# channels keep 16 um of rows, enough for taps and the hold buffers that
# the macro inputs will need.
set macro_halo 2.0

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pass-through strip
# ----------------------------------------------------------------------------
# Each pass-through stage keeps to its third of the strip: the first under
# the north pins, the second at mid-height, the third above the south pins.
# Only the crossing ingress buses share the strip with it.
set block [ord::get_db_block]
set stage_members {}
foreach inst [$block getInsts] {
  if {[regexp {^passthrough\.g_stage\\\[(\d+)\\\]\.} [$inst getName] -> stage]} {
    dict lappend stage_members $stage $inst
  }
}
if {[dict size $stage_members] != 3} {
  error "floorplan: found [dict size $stage_members] pass-through stages, not 3"
}
set stage_height [expr {($core_y1 - $core_y0) / 3.0}]
set strip_x1 [expr {$core_x0 + $strip_width}]
dict for {stage members} $stage_members {
  set top [expr {$core_y1 - $stage * $stage_height}]
  set region [odb::dbRegion_create $block passthrough_stage_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($core_x0 * 1000)}] [expr {round(($top - $stage_height) * 1000)}] \
    [expr {round(($strip_x1 - $macro_halo) * 1000)}] [expr {round($top * 1000)}]
  set group [odb::dbGroup_create $region passthrough_stage_$stage]
  foreach inst $members {
    $group addInst $inst
  }
}

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------
# The core clock's test mux and the three divider gates behind it sit side
# by side at the die centre, under the clk_core pin, so that the clk_core,
# clk_half and clk_quarter trees start at one point. They are found from
# the clk_core port: the mux is its only load, the gates load the mux and
# take scan_mode as their test enable.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $loads} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc driver_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        return [driver_port [[$inst findITerm A] getNet]]
      }
    }
  }
  return ""
}

# Puts a cell on the nearest free sites of the row under (x, y) and fixes it.
proc place_root_cell {inst x y} {
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set x [expr {round($x * 1000)}]
  set y [expr {round($y * 1000)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      set left [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
      set right [expr {$left + $width}]
      if {$left < [$box xMin] || $right > [$box xMax]} {
        continue
      }
      set free 1
      foreach other [$block getInsts] {
        if {![$other isPlaced] || $other eq $inst} {
          continue
        }
        set used [$other getBBox]
        if {$left < [$used xMax] && [$used xMin] < $right && [$box yMin] < [$used yMax] && [$used yMin] < [$box yMax]} {
          set free 0
          break
        }
      }
      if {$free} {
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        return
      }
    }
  }
  error "floorplan: no free sites for [$inst getName] near ($x, $y)"
}

set clock_net [[$block findBTerm clk_core] getNet]
set root_mux [loads_of $clock_net]
if {[llength $root_mux] != 1} {
  error "floorplan: clk_core drives [llength $root_mux] cells, not one test clock mux"
}
set root_output [[lindex $root_mux 0] getFirstOutput]
set root_cells $root_mux
foreach iterm [[lindex $root_mux 0] getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend root_cells [$driver getInst]
      }
    }
  }
}
set root_gates {}
foreach inst [loads_of [$root_output getNet]] {
  if {[string match ICG* [[$inst getMaster] getName]]
      && [driver_port [[$inst findITerm SE] getNet]] eq $scan_mode_port} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] != 3} {
  error "floorplan: found [llength $root_gates] divider gates on the core clock root, not 3"
}

set root_x [expr {$die_width / 2.0}]
set root_y [expr {($core_y0 + $core_y1) / 2.0}]
foreach inst $root_cells {
  place_root_cell $inst $root_x $root_y
}
foreach inst $root_gates {
  place_root_cell $inst $root_x [expr {$root_y - 0.27}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Buses are kept together and in bit order. The pass-through enters over the
# west strip on the north edge, with its clock and reset beside it, and
# leaves below the strip on the south edge. The U-plane, C-plane and scan
# ports face the west band, egress faces the middle of the east edge, and
# clk_core and rst_n enter above the die centre, over the clock root.
proc ports_like {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc pin_group {names edge from to} {
  if {[llength $names] == 0} {
    error "floorplan: no ports for the $edge edge from $from to $to"
  }
  set_io_pin_constraint -pin_names $names -region $edge:$from-$to -group -order
}

set die_x_middle  [expr {$die_width / 2.0}]
set band_y0       [expr {$core_y0 + $grid_height}]
set band_y1       [expr {$core_y1 - $grid_height}]
set band_y_middle [expr {($band_y0 + $band_y1) / 2.0}]

set ul_input_ports  [ports_like ul_in_*]
set ul_output_ports [ports_like ul_out_*]
set uplane_ports    [ports_like up_*]
set cplane_ports    [ports_like cp_*]
set scan_ports      [ports_like scan_*]
set egress_ports    [ports_like eg_*]
set uplink_ports    [ports_like {ul_clk ul_rst_n}]
set reset_ports     [ports_like rst_n]

pin_group $ul_input_ports  top    $core_x0 $strip_x1
pin_group $ul_output_ports bottom $core_x0 $strip_x1
pin_group $uplane_ports    left   $band_y_middle $band_y1
pin_group $cplane_ports    left   $band_y0 $band_y_middle
pin_group $scan_ports      left   $band_y1 [expr {$core_y1 - 10.0}]
pin_group $egress_ports    right  [expr {$band_y_middle - 40.0}] [expr {$band_y_middle + 40.0}]
pin_group $uplink_ports    top    $strip_x1 [expr {$strip_x1 + 10.0}]
pin_group $reset_ports     top    [expr {$die_x_middle - 10.0}] [expr {$die_x_middle - 2.0}]

place_pin -pin_name clk_core -layer M7 -location [list $die_x_middle $die_height] -force_to_die_boundary

set sided [concat $ul_input_ports $ul_output_ports $uplane_ports $cplane_ports \
  $scan_ports $egress_ports $uplink_ports $reset_ports clk_core]
foreach port [ports_like *] {
  if {$port ni $sided} {
    error "floorplan: port $port has no side"
  }
}
place_pins -hor_layers $pin_layers_across -ver_layers $pin_layers_down

# Pins of release 1.0
# The chip placed its blocks against the pin table of release 1.0, so every
# pin is put back where that table has it. The groups above still check
# that each port belongs to its edge. A pin that is already in place, and
# clk_core, keep their shapes.
set pin_sizes {M4 {0.084 0.024} M5 {0.024 0.084} M7 {0.032 0.069}}

# An M7 pin of release 1.0 is 0.069 um tall from the die's top edge down, as
# the pin placer drew it. place_pin centres that size on the location, which
# the database rounds to 0.070 um, 1 nm lower at the bottom, so an M7 pin
# put back gets release 1.0's shape, and the abstract stays release 1.0's.
proc release_shape_m7 {pin} {
  set block  [ord::get_db_block]
  set bterm  [$block findBTerm $pin]
  set bpins  [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "floorplan: $pin has [llength $bpins] pin shapes, not one"
  }
  set bpin   [lindex $bpins 0]
  set box    [$bpin getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set top    [[$block getDieArea] yMax]
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M7] [expr {$middle - 16}] [expr {$top - 69}] \
    [expr {$middle + 16}] $top
  $bpin setPlacementStatus $status
}
set pin_table [open [file join [file dirname [info script]] pins.csv]]
set pin_count 0
foreach line [split [read $pin_table] \n] {
  if {$line eq "" || [string match #* $line] || [string match pin,* $line]} {
    continue
  }
  lassign [split $line ,] pin side layer x y
  incr pin_count
  set box [[[ord::get_db_block] findBTerm $pin] getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  if {$pin eq "clk_core" || (abs($centre_x - $x) < 0.001 && abs($centre_y - $y) < 0.001)} {
    continue
  }
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [dict get $pin_sizes $layer] \
    -force_to_die_boundary
  if {$layer eq "M7"} {
    release_shape_m7 $pin
  }
}
close $pin_table
if {$pin_count != [llength [ports_like *]]} {
  error "floorplan: the pin table places $pin_count of [llength [ports_like *]] ports"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M1 and M2 rails climb by stacked vias to M5 straps, M6 straps tie the M5
# straps across, and M7 straps carry the M8/M9 mesh. The macros' M4 rails
# are joined by the M5 straps that cross each macro.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# A stack from M5 straight to M8 leaves M6 and M7 landing pads as tall as an
# M8 strap, which break the M6 width and V7 enclosure rules, so M7 straps
# take the mesh. The default V6 and V8 arrays break the cut spacing rules,
# so their pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $grid_master $weight_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
