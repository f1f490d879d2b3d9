# ============================================================================
# ports.tcl  Pass-through port buffers of the square derivative
# ============================================================================
# Sourced by the placement stage right after the port buffers are made.
# Each pass-through pin gets a buffer of its own near the port, which
# legalization keeps out of the strip's stage regions, so that every bit ran
# from its pin over the first grid column to a buffer in the first pin
# channel and back to the strip (design review F1). The input buffers join
# the first stage's group at the north end of the strip and the output
# buffers the third stage's group at the south end, each under its pin's x
# as far as the strip allows, and detailed placement legalizes them there.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set port_buffers 0
foreach {pattern group_name end} {ul_in_* passthrough_stage_0 north ul_out_* passthrough_stage_2 south} {
  set group [$block findGroup $group_name]
  if {$group eq "NULL"} {
    error "ports: no group $group_name"
  }
  set region [$group getRegion]
  set area [lindex [$region getBoundaries] 0]
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $buffers] != 1} {
      error "ports: [$bterm getName] has [llength $buffers] buffers, not one"
    }
    set buffer [lindex $buffers 0]
    $group addInst $buffer
    set pin [$bterm getBBox]
    set width [[$buffer getMaster] getWidth]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$area xMin]), [$area xMax] - $width)}]
    set y [expr {$end eq "north" ? [$area yMax] - 540 : [$area yMin]}]
    $buffer setLocation $x $y
    incr port_buffers
  }
}
puts "ports: $port_buffers pass-through port buffers joined the strip's end stages"
