# ============================================================================
# eco.tcl  Timing change orders on the routed bpm
# ============================================================================

# A round repairs what the extracted timing still misses on the routed
# database and routes again only the nets whose pins were changed or moved.
# Cells that the repair leaves alone stay where they are.

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The round works with the flow constraints, which hold both modes. A round
# against the shift constraints alone was tried and dropped: with no
# functional clock its setup repair took 2,820 cells from SLVT to LVT
# without seeing their functional timing.
#
# The flow extracts its own wires. Sign-off's SPEF (one for each of its
# corners, folder in ECO_PARASITICS) can be read in their place; it must
# come from a sign-off run of this same 6_final.
set eco_spef_corners {slow SS fast FF}

proc read_eco_parasitics {spef} {
  if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
    foreach {corner name} $::eco_spef_corners {
      if {$corner in $::flow_corners} {
        read_spef -corner $corner $::env(ECO_PARASITICS)/$name.spef
      }
    }
    puts "eco: parasitics of $::env(ECO_PARASITICS)"
  } else {
    read_extracted_parasitics $spef
  }
}

# ----------------------------------------------------------------------------
# Cell state
# ----------------------------------------------------------------------------
# Master and origin of every placed cell, before the repair.
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
  }
  return $state
}

# The state of 6_final passes from the setup session to the hold session
# in a file.
proc save_cell_state {state file} {
  set handle [open $file w]
  puts $handle $state
  close $handle
}

proc load_cell_state {file} {
  set handle [open $file]
  set state [read $handle]
  close $handle
  if {[dict size $state] == 0} {
    error "eco: no cell state in $file"
  }
  return $state
}

proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Unchanged cells are locked while the new and resized ones are legalized,
# so that only those move, and are set back to placed afterwards.
proc legalize_changes {before} {
  set changed {}
  foreach inst [changed_cells $before] {
    dict set changed [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------
# Every net on a cell that was added, resized or moved loses its wires and
# is routed again; the removed cells' nets have gone already.
proc destroy_changed_wires {before} {
  set changed [changed_cells $before]
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $changed] cells changed, [dict size $nets] nets to route again"
  return [dict size $nets]
}
