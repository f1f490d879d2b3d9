# ============================================================================
# 10_strobe_fault.tcl  Metal-only change order: out-of-sequence strobe fault
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]

set ::clock_tree_built 1
read_db $::env(ECO_BASE_DB)
source $flow_dir/$design/setup.tcl
read_strict_sdc $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
# The database keeps bus brackets escaped in instance names.
proc register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {"\\" ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: $pattern matches [llength $found] instances, not one"
  }
  return [lindex $found 0]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] has no output"
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: [$net getName] has no driving cell"
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Where the fault joins the sweep
# ----------------------------------------------------------------------------
# The strobe fault pulse loads the overrun count with 4. In the base, the
# count's next state reads the overrun start through one net, the output of
# an AO21 (its low level starts the pulse) that also feeds the inverter into
# the bit 2 logic. The change cuts that net at its driver and puts
# start AND NOT out-of-sequence back on it, so that every count bit sees
# the new start, as in the patched RTL.
set count_d  [[register "sweep.overrun_count\\\[2\\\]\$*"] findITerm D]
set count_in [driver_inst [$count_d getNet]]
set start_inverter ""
foreach iterm [$count_in getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    set inst [driver_inst [$iterm getNet]]
    if {[string match INV* [master_of $inst]]} {
      set source [driver_inst [[$inst findITerm A] getNet]]
      if {[string match AO21* [master_of $source]]} {
        set start_inverter $inst
        set start_gate $source
      }
    }
  }
}
if {$start_inverter eq ""} {
  error "eco: no AO21 and inverter ahead of [$count_in getName]"
}
set start_net [output_net $start_gate]

# The low bits load 0 with the start, so they must read the same net within
# a few gates.
proc reads_net {net target depth} {
  if {$net eq $target} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  set inst [driver_inst $net]
  if {[string match SDF* [master_of $inst]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && [reads_net [$iterm getNet] $target [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}
foreach bit {0 1} {
  set d_net [[[register "sweep.overrun_count\\\[$bit\\\]\$*"] findITerm D] getNet]
  if {![reads_net $d_net $start_net 3]} {
    error "eco: overrun_count\[$bit\] does not read the start net [$start_net getName]"
  }
}
puts "eco: start net [$start_net getName] from [$start_gate getName] ([master_of $start_gate])"

set strobe_event_low [[$start_gate findITerm B] getNet]
set valid_low        [[[register {sweep.expected_valid$*}] findITerm QN] getNet]
set symbol_low   {}
set expected_low {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend symbol_low   [[[register "egress.strobe_symbol\\\[$bit\\\]\$*"] findITerm QN] getNet]
  lappend expected_low [[[register "sweep.expected_symbol\\\[$bit\\\]\$*"] findITerm QN] getNet]
}
if {![string match INV* [master_of [driver_inst $strobe_event_low]]]} {
  error "eco: the AO21's B input [$strobe_event_low getName] is not the inverted strobe event"
}

# ----------------------------------------------------------------------------
# Spare module
# ----------------------------------------------------------------------------
# The nearest module to the registers and the start gate, with every gate
# that the change needs still tied, is taken.
set needs {XOR2x1 2 XNOR2x1 2 NOR2x1 2 NAND3x1 1 INVx2 1 AOI21x1 1}

proc free_gates {module kind} {
  set gates {}
  set tied [[ord::get_db_block] findNet ${module}_tied_low]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${module}_[string tolower $kind]_* [$inst getName]]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tied} {
        set free 0
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      lappend gates $inst
    }
  }
  return [lsort $gates]
}

set anchors [list $start_gate [register {sweep.expected_valid$*}]]
set sum_x 0
set sum_y 0
foreach inst $anchors {
  lassign [centre $inst] x y
  incr sum_x $x
  incr sum_y $y
}
set target_x [expr {$sum_x / [llength $anchors]}]
set target_y [expr {$sum_y / [llength $anchors]}]

set best ""
set best_distance 1e12
foreach inst [$block getInsts] {
  if {![regexp {^(spare_x\d+_y\d+)_tie_low$} [$inst getName] -> module]} {
    continue
  }
  set enough 1
  foreach {kind count} $needs {
    if {[llength [free_gates $module $kind]] < $count} {
      set enough 0
    }
  }
  lassign [centre $inst] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {$enough && $distance < $best_distance} {
    set best $module
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "eco: no spare module holds the gates that the change needs"
}
puts [format "eco: module %s, %.1f um from the sweep registers" $best [expr {$best_distance / double($dbu)}]]

lassign [free_gates $best XOR2x1]  xor_0 xor_1
lassign [free_gates $best XNOR2x1] xnor_0 xnor_1
lassign [free_gates $best NOR2x1]  nor_equal nor_event
set nand_mismatch [lindex [free_gates $best NAND3x1] 0]
set inv_start     [lindex [free_gates $best INVx2] 0]
set aoi_start     [lindex [free_gates $best AOI21x1] 0]

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# out_of_sequence = expected_valid AND strobe_symbol != expected_symbol, in
# the strobe event's cycle. Flip-flops give only QN, and an XOR of two
# inverted bits is the XOR of the bits.
#   x0, x1    = XOR2 (bits 0 and 1 differ)
#   q2, q3    = XNOR2 (bits 2 and 3 equal)
#   equal_low = NOR2 (x0, x1)             bits 0 and 1 equal
#   mismatch  = NAND3 (equal_low, q2, q3)
#   event     = NOR2 (event_low, valid_low)
#   start_low = AOI21 (event, mismatch, NOT start_gate)
global_route -start_incremental

set touched {}
proc hook {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] strobe_fault_$name]
}

# The base holds spare cells and their tie nets untouchable: the cells taken
# are released, and the tie net only while it loses their inputs.
set tied [$block findNet ${best}_tied_low]
$tied setDoNotTouch 0
foreach inst [list $xor_0 $xor_1 $xnor_0 $xnor_1 $nor_equal $nor_event $nand_mismatch $inv_start $aoi_start] {
  $inst setDoNotTouch 0
}

set start_raw [new_net start_raw]
hook $start_gate Y $start_raw

set names {x0 x1 q2 q3 equal_low mismatch event start_raw_low}
foreach name $names {
  set eco_net($name) [new_net $name]
}
set eco_net(start_raw) $start_raw

hook $xor_0  A [lindex $symbol_low 0]
hook $xor_0  B [lindex $expected_low 0]
hook $xor_0  Y $eco_net(x0)
hook $xor_1  A [lindex $symbol_low 1]
hook $xor_1  B [lindex $expected_low 1]
hook $xor_1  Y $eco_net(x1)
hook $xnor_0 A [lindex $symbol_low 2]
hook $xnor_0 B [lindex $expected_low 2]
hook $xnor_0 Y $eco_net(q2)
hook $xnor_1 A [lindex $symbol_low 3]
hook $xnor_1 B [lindex $expected_low 3]
hook $xnor_1 Y $eco_net(q3)

hook $nor_equal A $eco_net(x0)
hook $nor_equal B $eco_net(x1)
hook $nor_equal Y $eco_net(equal_low)
hook $nand_mismatch A $eco_net(equal_low)
hook $nand_mismatch B $eco_net(q2)
hook $nand_mismatch C $eco_net(q3)
hook $nand_mismatch Y $eco_net(mismatch)

hook $nor_event A $strobe_event_low
hook $nor_event B $valid_low
hook $nor_event Y $eco_net(event)

hook $inv_start A $eco_net(start_raw)
hook $inv_start Y $eco_net(start_raw_low)
hook $aoi_start A1 $eco_net(event)
hook $aoi_start A2 $eco_net(mismatch)
hook $aoi_start B  $eco_net(start_raw_low)
hook $aoi_start Y  $start_net

$tied setDoNotTouch 1

set used [list $xor_0 $xor_1 $xnor_0 $xnor_1 $nor_equal $nand_mismatch $nor_event $inv_start $aoi_start]
set used_file [open $results_dir/10_strobe_fault_used.txt w]
foreach inst $used {
  puts [format "eco: %-28s %s" [$inst getName] [master_of $inst]]
  puts $used_file [$inst getName]
}
close $used_file

# ----------------------------------------------------------------------------
# Route the touched nets again
# ----------------------------------------------------------------------------
# Every net whose pins changed loses its wires: the tie net of the module,
# the nets that gained a load, the start net and the new nets. No cell is
# moved, added or resized, and fill stays.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set nets_file [open $results_dir/10_strobe_fault_nets.txt w]
puts $nets_file [join [lsort [dict keys $touched]] "\n"]
close $nets_file
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports_dir/10_strobe_fault_drc.rpt -verbose 1
check_antennas -report_file $reports_dir/10_strobe_fault_antenna.rpt
check_placement
check_supplies

save_stage 10_strobe_fault

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
read_extracted_parasitics $results_dir/10_strobe_fault.spef
report_figures strobe_fault
report_clock_slack strobe_fault
report_checks -path_delay max -corner slow -through [get_pins [$aoi_start getName]/Y] \
  -group_path_count 5 -fields {slew capacitance fanout} > $reports_dir/10_strobe_fault_paths.rpt
report_checks -path_delay min -corner fast -through [get_pins [$aoi_start getName]/Y] \
  -group_path_count 5 -fields {slew capacitance fanout} > $reports_dir/10_strobe_fault_hold.rpt
report_tns
report_wns
