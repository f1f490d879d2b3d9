# ============================================================================
# floorplan.tcl  Outline, macros, pins and power grid of the square derivative
# ============================================================================
# The derivative is the base's design in a square tile (specification,
# section 17). This script is the base's floorplan with the outline, the
# strip, the east column's fit check, the pin regions and the power grid's
# offsets of the derivative; everything else is the base's.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# A square tile of at most 58,200 um2 at a starting utilization of at least
# 60 percent: the base's cells and macros (about 33,670 um2) ask for a core
# of at most about 56,100 um2. Rows and the macros' M4 pins share a 2.16 um
# step in y, so the core height is a multiple of it: a core of 237.60 x
# 235.44 um in a die of 241.92 x 239.76 um, 0.9 percent off square.
set die_width    241.92
set die_height   239.76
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
set strip_width    16.0
set channel_width  20.0
# Between the last grid column and the weight macros: their pin wires, the
# weight store's registers and the macro-input hold cells, with at least
# 11 um of rows inside the halos.
set column_min     15.0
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

# Fit check: the field (16 + 4 x 33.25 + 2 x 20 + 33.25 = 222.25 um) and
# the east column must fit the core's width, and the two macro rows leave
# a band of at least 60 um.
set field_width  [expr {$strip_width + 4 * $grid_width + 2 * $channel_width + $weight_width}]
set column_width [expr {$core_width - $field_width}]
puts [format "outline: macro field %.2f um, east column %.2f um, band %.2f um" $field_width $column_width \
  [expr {$core_height - 2 * $grid_height}]]
if {$column_width < $column_min || 2 * $grid_height + 60.0 > $core_height} {
  error "floorplan: the macro field ($field_width um) and east column ($column_min um) do not fit a core of $core_width x $core_height um"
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
# Buses are kept together and in bit order. The pass-through enters on the
# north edge over the strip and the west part of the first grid column, with
# its clock and reset beside it, and leaves on the south edge below the
# same span. The U-plane, C-plane and scan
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

set pass_pins_x1 [expr {$core_x0 + 30.0}]
pin_group $ul_input_ports  top    $core_x0 $pass_pins_x1
pin_group $ul_output_ports bottom $core_x0 $pass_pins_x1
pin_group $uplane_ports    left   $band_y_middle $band_y1
pin_group $cplane_ports    left   $band_y0 $band_y_middle
pin_group $scan_ports      left   $band_y1 [expr {$core_y1 - 10.0}]
pin_group $egress_ports    right  [expr {$band_y_middle - 40.0}] [expr {$band_y_middle + 40.0}]
pin_group $uplink_ports    top    $pass_pins_x1 [expr {$pass_pins_x1 + 10.0}]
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

# Pins of the derivative
# Every pin is put where the derivative's pin table has it: the base's
# sides and order, moved to the new edges (scripts/square_pins.py). The
# groups above still check that each port belongs to its edge. A pin that
# is already in place, and clk_core, keep their shapes.
set pin_sizes {M4 {0.084 0.024} M5 {0.024 0.084} M7 {0.032 0.069}}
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
# The base's straps, widths, pitches and via pitches, with a strap pair of
# each layer within 3 um of every core edge: the first pair lies 1 um
# inside the west or south edge, and one added pair 1 um inside the east or
# north edge, since neither core side is a whole number of pitches plus a
# pair's width (237.60 um is 22 pitches of 10.8 um). The worst IR node of
# release 1.2 lay at the top of a pin channel fed only through strap ends.
set strap_edge_inset 1.0

proc edge_straps {layer width spacing pitch extent} {
  set pair [expr {2 * $width + $spacing}]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset $::strap_edge_inset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
    -offset [format %.3f [expr {$extent - $::strap_edge_inset - $pair}]] -number_of_straps 1
}

edge_straps M5 0.12  0.072 10.8 $core_width
edge_straps M6 0.288 0.096 10.8 $core_height
edge_straps M7 0.544 0.544 21.6 $core_width
edge_straps M8 1.6   1.6   21.6 $core_height
edge_straps M9 1.6   1.6   21.6 $core_width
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
