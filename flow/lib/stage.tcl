# ============================================================================
# stage.tcl  Opening, checking and saving flow stages
# ============================================================================

set flow_dir    [file dirname [file dirname [file normalize [info script]]]]
set design      $::env(DESIGN_NAME)
# The block folder holds an outline's setup, floorplan, clock, spare and ECO
# files: flow/bpm for the base outline, flow/bpm_square for the derivative.
# FLOW_BLOCK names it; without it the folder takes the design's name.
set block_dir   $flow_dir/[expr {[info exists ::env(FLOW_BLOCK)] && $::env(FLOW_BLOCK) ne "" ? $::env(FLOW_BLOCK) : $design}]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

# ----------------------------------------------------------------------------
# Open and save
# ----------------------------------------------------------------------------
proc open_stage {previous {constraints ""}} {
  global flow_dir block_dir design results_dir
  if {$previous ne ""} {
    read_db $results_dir/$previous.odb
  }
  uplevel #0 [list source $block_dir/setup.tcl]
  # The router's own options, by variable, from the file that FLOW_HOOKS
  # names; a named file that is missing stops the stage.
  if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    uplevel #0 [list source $::env(FLOW_HOOKS)]
  }
  if {$previous eq ""} {
    read_verilog $results_dir/1_synth.v
    link_design $design
  }
  if {$constraints eq ""} {
    set constraints $::env(SDC_FILE)
  }
  read_strict_sdc $constraints
  if {$previous ne ""} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
  }
}

# The database goes on to the next stage, the DEF to sign-off and pictures,
# and the netlist, without taps and fill, to the equivalence check.
proc save_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
  write_verilog -remove_cells [concat $::tap_master $::fill_cells] $results_dir/$name.v
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# An object query in the constraints' own lines that finds nothing stops the
# read, so that a constraint never silently drops out. Queries given -quiet,
# and those made inside procedures the constraints source, are left alone.
proc read_strict_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      set caller [dict get [info frame -1] type]
      if {[llength $found] == 0 && "-quiet" ni $args && $caller ne "proc"} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "constraints $file: $message"
  }
}

# A warning of check_setup fails the stage: unconstrained endpoints, ports
# without delay, unclocked registers, loops, clocks without master and
# ungated clock meets. Registers reached by two clocks are expected, because
# the flow leaves scan_mode free and scan_clk shares the trees.
proc check_constraints {report} {
  sta::with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
      -no_clock -loops -generated_clocks -clock_gating
  }
  set file [open $report w]
  puts $file $text
  close $file
  set faults 0
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) } $line -> count]} {
      puts $line
      incr faults $count
    }
  }
  if {$faults > 0} {
    error "check_setup: $faults faults, listed in $report"
  }
  puts "check_setup: clean"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc block_instances {} {
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks $inst
    }
  }
  return $blocks
}

# Each macro must be placed, lie inside the core, sit on the manufacturing
# grid with its signal pins on their layer's tracks, and overlap no other
# macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [block_instances] {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $corners x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] ox oy
    if {$grid > 0 && ($ox % $grid != 0 || $oy % $grid != 0)} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {![pins_on_tracks $inst]} {
      lappend faults "$name has pins off the routing tracks"
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $corners
  }
  foreach fault $faults {
    puts "macro fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] illegal macro placements"
  }
  puts "macros: [expr {[llength $boxes] / 2}] placed legally"
}

# Checks the first signal pin of a macro against the tracks of its layer,
# across the layer's direction.
proc pins_on_tracks {inst} {
  set block [$inst getBlock]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      set tracks [$block findTrackGrid $layer]
      if {$tracks eq "NULL"} {
        return 0
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set positions [$tracks getGridY]
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set positions [$tracks getGridX]
      }
      return [expr {$centre in $positions}]
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Joins every supply pin to its net, fails on any pin left open, then
# checks that each supply net's shapes form one grid.
proc check_supplies {args} {
  global reports_dir
  global_connect
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open_pins < 20} {
          puts "open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open_pins
      }
    }
  }
  if {$open_pins > 0} {
    error "$open_pins supply pins are not connected"
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      set name [$net getName]
      check_power_grid -net $name -error_file $reports_dir/grid_$name.rpt {*}$args
    }
  }
  puts "supplies: every supply pin connected"
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Sizes, utilization and cell counts, with fill, taps and decaps left out of
# the count of placed cells, so that it compares with the planned count.
proc report_figures {stage} {
  set block [ord::get_db_block]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set cells 0
  set physical 0
  set macros 0
  set cell_area 0.0
  set physical_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
              || [string match DECAP* [$master getName]] || [string match FILL* [$master getName]]} {
      incr physical
      set physical_area [expr {$physical_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
  puts [format "%s: die %.2f x %.2f um, core %.2f x %.2f um" $stage \
    [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
  puts [format "%s: %d cells (%.1f um2) and %d macros (%.1f um2), %d taps and fill (%.1f um2)" $stage \
    $cells $cell_area $macros $macro_area $physical $physical_area]
  puts [format "%s: utilization %.1f%% with macros, %.1f%% with taps as well" $stage \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($cell_area + $macro_area + $physical_area) / $core_area}]]
}

# Worst setup slack of each path group (one for each clock, and those of
# clock gating checks and path delays) at the slow corner, and once the
# tree is built, worst hold slack at each corner of the session.
proc report_clock_slack {stage} {
  if {"slow" in $::flow_corners} {
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 1] {
      puts [format "%s: setup slack %-12s %8.1f ps at %s" $stage [$path_end path_group_name] \
        [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    return
  }
  foreach corner [lsort -decreasing $::flow_corners] {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1] {
      puts [format "%s: hold slack %-4s %-12s %8.1f ps at %s" $stage $corner [$path_end path_group_name] \
        [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Rising-edge arrival of a clock at a pin in one scene, midway between
# early and late; of the first functional clock if none is named, and empty
# where none arrives.
proc clock_arrival {pin scene {clock ""}} {
  sta::with_output_to_variable text {
    report_arrival -scene $scene $pin
  }
  foreach {match name early late} [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text] {
    if {$name eq $clock || ($clock eq "" && $name ni $::test_clocks)} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

# Insertion delay from the clock's source pin and spread of the arrivals at
# the registers of each functional clock (macros left out), in each scene.
# The related clocks are also taken together, which bounds the skew at their
# crossing registers.
proc report_clock_tree {stage related} {
  set domains {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set clocks {}
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] ni $::test_clocks} {
        lappend clocks [get_name $clock]
      }
    }
    if {[llength $clocks] != 1} {
      error "$stage: [get_full_name $pin] has functional clocks {$clocks}, not one"
    }
    dict lappend domains [lindex $clocks 0] $pin
  }
  foreach scene [sta::scenes] {
    set scene [$scene name]
    set together {}
    foreach name [lsort [dict keys $domains]] {
      set arrivals {}
      foreach pin [dict get $domains $name] {
        set arrival [clock_arrival $pin $scene $name]
        if {$arrival eq ""} {
          error "$stage: $name has no arrival at [get_full_name $pin]"
        }
        lappend arrivals $arrival
      }
      report_spread $stage $scene $name $arrivals
      if {$name in $related} {
        lappend together {*}$arrivals
      }
    }
    report_spread $stage $scene [join $related +] $together
  }
}

proc report_spread {stage scene name arrivals} {
  set least [tcl::mathfunc::min {*}$arrivals]
  set most  [tcl::mathfunc::max {*}$arrivals]
  set mean  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "%s: clock %-34s %-4s %5d registers, insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
    $stage $name $scene [llength $arrivals] $least $most $mean [expr {$most - $least}]]
}

# Share of SLVT among the logic instances (no macros, taps or fill).
proc report_vt_share {stage} {
  set cells 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
        || [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr fast
    }
  }
  puts [format "%s: %d of %d instances SLVT (%.1f%%)" $stage $fast $cells [expr {100.0 * $fast / $cells}]]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The routed wires are extracted with the kit's rules and the result is read
# for each corner, so that hold at the fast corner sees its own annotation.
proc read_extracted_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $spef
  }
}
