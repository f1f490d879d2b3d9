# ============================================================================
# check_slvt.tcl  SLVT share of instances and core utilization
# ============================================================================

set design $::env(DESIGN_NAME)
set def_file $::env(CHECK_DEF)

set views_only 1
source flow/$design/setup.tcl
unset views_only
read_def $def_file

# At most 35% of the instances may be SLVT (the block specification, Targets)
set slvt_limit_pct 35.0

proc fail {message} {
  puts "FAIL slvt $message"
  exit 1
}

# ============================================================================
# Count
# ============================================================================
# Taps, fill and decaps are physical cells and count neither as instances
# nor as used area. Macros count as area only.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set counts [dict create SL 0 L 0 R 0]
set cell_area  0.0
set macro_area 0.0
set physical   0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr physical
    continue
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    fail "[$inst getName] has master [$master getName] of no known threshold voltage"
  }
  dict incr counts $flavour
  set cell_area [expr {$cell_area + $area}]
}

set instances [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
if {$instances == 0 || $core_area <= 0} {
  fail "no placed instances or no core in $def_file"
}

# ============================================================================
# Figures
# ============================================================================

set slvt_share  [expr {100.0 * [dict get $counts SL] / $instances}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts "slvt: $def_file"
puts [format "slvt: %d instances: %d SLVT, %d LVT, %d RVT; %d physical cells left out" \
  $instances [dict get $counts SL] [dict get $counts L] [dict get $counts R] $physical]
puts [format "slvt: cells %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]
puts "FIGURE stdcell_instances $instances"
puts [format "FIGURE slvt_share_pct %.2f" $slvt_share]
puts [format "FIGURE core_utilization_pct %.2f" $utilization]

if {$slvt_share > $slvt_limit_pct} {
  fail [format "SLVT share %.2f%% is over %.0f%%" $slvt_share $slvt_limit_pct]
}
puts [format "PASS slvt share %.2f%% within %.0f%%" $slvt_share $slvt_limit_pct]
