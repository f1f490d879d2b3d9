# ============================================================================
# spares.tcl  Spare cell modules over the standard-cell rows
# ============================================================================

# ----------------------------------------------------------------------------
# Module contents
# ----------------------------------------------------------------------------
# The kit has no two-input multiplexer, so AO22 with an inverter on the
# select serves as one.
set spare_gates {
  INVx2_ASAP7_75t_L    2
  BUFx2_ASAP7_75t_L    2
  NAND2x1_ASAP7_75t_L  2
  NAND3x1_ASAP7_75t_L  1
  NOR2x1_ASAP7_75t_L   2
  NOR3x1_ASAP7_75t_L   1
  AOI21x1_ASAP7_75t_L  1
  OAI21x1_ASAP7_75t_L  1
  AOI22x1_ASAP7_75t_L  1
  OAI22x1_ASAP7_75t_L  1
  AO22x1_ASAP7_75t_L   1
  XOR2x1_ASAP7_75t_L   2
  XNOR2x1_ASAP7_75t_L  2
}
set spare_flop       SDFHx1_ASAP7_75t_L
set spare_flop_count 2
set spare_tie_low    TIELOx1_ASAP7_75t_L
set spare_tie_high   TIEHIx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The core is cut into tiles of about 30 x 30 um, and every tile whose rows
# cover at least a fifth of it gets one module, at the row point nearest its
# centre. No register is then more than about 30 um from a module.
set spare_pitch     30.0
set spare_min_cover 0.2

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set columns [expr {max(1, round(($core_x1 - $core_x0) / $spare_pitch))}]
set rows    [expr {max(1, round(($core_y1 - $core_y0) / $spare_pitch))}]
set tile_w  [expr {($core_x1 - $core_x0) / $columns}]
set tile_h  [expr {($core_y1 - $core_y0) / $rows}]

set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Clock of each tile
# ----------------------------------------------------------------------------
# A module's flip-flops join the domain that holds most registers in its
# tile, on the net that leaves the domain's divider gate (or its test mux),
# ahead of every functional clock gate. They become sinks of that tree like
# any register, and the chains take them in with the rest of the domain.
set flops       [scan_flops]
set domains     [flop_domains $flops $scan_mode_port $test_clocks]
set domain_nets {}
set flop_places {}
foreach flop $flops {
  set domain [dict get $domains $flop]
  if {![dict exists $domain_nets $domain]} {
    lassign [clock_root [pin_net $flop CLK] $scan_mode_port] root root_gate
    if {$root_gate ne ""} {
      dict set domain_nets $domain [$root_gate getNet]
    } elseif {[string match *dbNet* $root]} {
      dict set domain_nets $domain $root
    } else {
      dict set domain_nets $domain [$root getNet]
    }
  }
  lassign [$flop getLocation] x y
  lappend flop_places [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $domain
}

proc tile_domain {x0 y0 x1 y1 centre_x centre_y places} {
  set counts {}
  set nearest ""
  set nearest_distance 1e9
  foreach {x y domain} $places {
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict incr counts $domain
    }
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $domain
    }
  }
  if {[dict size $counts] == 0} {
    return $nearest
  }
  set best ""
  set best_count 0
  foreach domain [lsort [dict keys $counts]] {
    if {[dict get $counts $domain] > $best_count} {
      set best $domain
      set best_count [dict get $counts $domain]
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Module creation
# ----------------------------------------------------------------------------
# Every input is tied low and every output left open. The flip-flops take
# scan_en on SE like every scan flip-flop, so that the chains take them in.
proc place_spare_module {name x y clock_net} {
  global block dbu spare_gates spare_flop spare_flop_count spare_tie_low spare_tie_high
  set db  [ord::get_db]
  set px  [expr {round($x * $dbu)}]
  set py  [expr {round($y * $dbu)}]
  set low [odb::dbNet_create $block ${name}_tied_low]
  set cells {}

  foreach {master kind} [list $spare_tie_low tie_low $spare_tie_high tie_high] {
    set tie [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
    lappend cells $tie
  }
  [[lindex $cells 0] findITerm L] connect $low

  foreach {master count} $spare_gates {
    set kind [string tolower [lindex [split $master _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set gate [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_$index]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend cells $gate
    }
  }
  foreach cell $cells {
    $cell setDoNotTouch 1
  }

  set enable_net [port_net $::scan_enable_port]
  for {set index 0} {$index < $spare_flop_count} {incr index} {
    set flop [odb::dbInst_create $block [$db findMaster $spare_flop] ${name}_flop_$index]
    [$flop findITerm D] connect $low
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect $enable_net
    [$flop findITerm QN] connect [odb::dbNet_create $block ${name}_flop_${index}_qn]
    lappend cells $flop
  }

  $low setDoNotTouch 1
  # Legalization keeps cells outside a group out of its region, so a module
  # inside the pass-through strip joins the group of its stage.
  set group ""
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$px >= [$box xMin] && $px < [$box xMax] && $py >= [$box yMin] && $py < [$box yMax]} {
        set group [lindex [$region getGroups] 0]
      }
    }
  }
  foreach cell $cells {
    $cell setLocation $px $py
    $cell setPlacementStatus PLACED
    if {$group ne "" && $group ne "NULL"} {
      $group addInst $cell
    }
  }
  return [llength $cells]
}

# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------
set spare_modules 0
set spare_cells   0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {$core_x0 + $column * $tile_w}]
    set y0 [expr {$core_y0 + $row * $tile_h}]
    set x1 [expr {$x0 + $tile_w}]
    set y1 [expr {$y0 + $tile_h}]
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]

    set cover 0.0
    set best_distance 1e9
    foreach box $row_boxes {
      lassign $box bx0 by0 bx1 by1
      set ix0 [expr {max($bx0, $x0)}]
      set iy0 [expr {max($by0, $y0)}]
      set ix1 [expr {min($bx1, $x1)}]
      set iy1 [expr {min($by1, $y1)}]
      if {$ix1 <= $ix0 || $iy1 <= $iy0} {
        continue
      }
      set cover [expr {$cover + ($ix1 - $ix0) * ($iy1 - $iy0)}]
      set px [expr {min(max($centre_x, $ix0), $ix1 - 4.0)}]
      set py [expr {min(max($centre_y, $iy0), $iy1)}]
      set distance [expr {abs($px - $centre_x) + abs($py - $centre_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set point [list $px $iy0]
      }
    }
    if {$cover < $spare_min_cover * $tile_w * $tile_h} {
      continue
    }

    set domain [tile_domain $x0 $y0 $x1 $y1 $centre_x $centre_y $flop_places]
    set name [format "spare_x%d_y%d" $column $row]
    incr spare_cells [place_spare_module $name {*}$point [dict get $domain_nets $domain]]
    incr spare_modules
    puts [format "spares: %-14s at (%6.1f, %6.1f) um  %s" $name {*}$point $domain]
  }
}
puts "spares: $spare_modules modules, $spare_cells cells"
