# ============================================================================
# clock.tcl  Clock tree settings and macro clocks of bpm
# ============================================================================

# ----------------------------------------------------------------------------
# Tree cells and trunk
# ----------------------------------------------------------------------------
# Every tree is built of SLVT buffers of the BUFx12 class, and clock nets
# are estimated on M5. The clk_core pin sits on the north edge above the
# root. The tree's first buffer is moved as close under the pin as the grid
# macros allow, so that the port's weak driver sees one short wire, and it
# drives the trunk down to the test clock mux.
set clock_buffers     {BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_leaf_buffer BUFx12_ASAP7_75t_SL
set clock_trunk_port  clk_core
set clock_trunk_inset 1.5

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The test clock muxes under the clock ports and the divider gates that the
# core mux drives are the first cells of every tree, so they take the SLVT
# twins of their LVT cells as the tree buffers do.
set clock_root_ports {clk_core ul_clk}

proc clock_root_cells {} {
  set cells {}
  foreach port $::clock_root_ports {
    foreach iterm [net_loads [[[ord::get_db_block] findBTerm $port] getNet]] {
      set mux [$iterm getInst]
      lappend cells $mux
      foreach load [net_loads [[$mux getFirstOutput] getNet]] {
        if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
          lappend cells [$load getInst]
        }
      }
    }
  }
  return $cells
}

proc swap_root_cells_to_slvt {} {
  foreach inst [clock_root_cells] {
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL twin]} {
      continue
    }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $twin]
    $inst setDoNotTouch $keep
    puts "clock: [$inst getName] from $master to $twin"
  }
}

# Functional clock gates (pass-through stages, section table slots) stand
# at the centre of the registers that they clock before the tree is built,
# so that no gate drives a long wire into its own branch. The divider gates
# at the root are fixed and stay.
proc place_gates_at_loads {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![$inst isFixed]} {
      move_to_loads $inst
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
}

# Moves the buffer that the port drives to just inside the core under the
# pin and fixes it there.
proc place_trunk_buffer {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set loads [net_loads [$bterm getNet]]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "clock: $port does not drive one tree buffer"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
  set y [expr {[$core yMax] - round($::clock_trunk_inset * 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  detailed_placement
  $buffer setPlacementStatus FIRM
  lassign [$buffer getLocation] x y
  puts [format "clock: trunk buffer %s at (%.2f, %.2f)" [$buffer getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# ----------------------------------------------------------------------------
# Macro clocks
# ----------------------------------------------------------------------------
# The SRAM inputs need 50 ps of hold at every corner, which useful skew pays
# for in place of delay cells on 2,528 inputs. The tree is built with the
# macro clock pins on it, since no tree net comes near the corners that hold
# those pins, and the builder gives each macro a short branch of its own.
# Each macro is then brought nearer macro_clock_lead ahead of the registers
# that drive its inputs: its pin, or the buffer next to it, is moved onto a
# net further up its branch, or that buffer onto an earlier tree net that
# passes within 50 um. Each choice is timed, the best is kept, and buffers
# left without a load go. Where the lead then misses its aim by more than
# macro_branch_tolerance, the macro gets a branch of its own from an earlier
# net of its domain (below). Two passes are made, since a macro's branch can
# load a net that an earlier macro's clock passes. The plan leads by 40 ps
# within 10; the flow aims at 34, because the capture registers' offset
# takes the room above in clk_half's 80 ps skew, with the earliest SRAM pin
# in the sum, and the placement's estimate puts a long branch later than
# routing does (run 32: routed leads up to 72 ps gave 103 ps of skew).
set macro_clock_pin   clk
set macro_clock_lead  34.0
set macro_clock_scene slow
set macro_clock_depth 3
set macro_clock_reach 50.0
set macro_branch_tolerance 5.0

# Mean clock arrival at the registers whose outputs reach the macro's inputs.
proc driving_register_arrival {inst} {
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set arrivals {}
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[string match */CLK [get_full_name $pin]]} {
      set arrival [clock_arrival $pin $::macro_clock_scene]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock: no registers drive [$inst getName]"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc measure_macro_lead {inst registers} {
  estimate_parasitics -placement
  return [expr {$registers - [clock_arrival [get_pins [$inst getName]/$::macro_clock_pin] $::macro_clock_scene]}]
}

proc move_iterm {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# The buffers of a macro's own branch: each drives a single load, nearest
# the pin first.
proc own_branch {inst} {
  set branch {}
  set net [[$inst findITerm $::macro_clock_pin] getNet]
  while {[llength $branch] < $::macro_clock_depth && [llength [net_loads $net]] == 1} {
    set driver [net_driver_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend branch $driver
    set net [[$driver findITerm A] getNet]
  }
  return $branch
}

# The net that the macro's domain starts from: the output of the first gate
# or mux above the pin.
proc domain_root_net {inst} {
  set net [[$inst findITerm $::macro_clock_pin] getNet]
  while {1} {
    set driver [net_driver_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Tree nets of the macro's domain that pass within reach of an instance
# and arrive there between 40 and 5 ps before the target.
proc nearby_branches {inst target leaf} {
  lassign [$leaf getLocation] x y
  set nets {}
  set below [nets_below_pin [$leaf findITerm A]]
  foreach net [tree_nets_below [domain_root_net $inst]] {
    if {$net in $below} {
      continue
    }
    foreach iterm [net_loads $net] {
      lassign [$iterm getAvgXY] found load_x load_y
      if {[$iterm getInst] eq $leaf || abs($load_x - $x) + abs($load_y - $y) > 1000 * $::macro_clock_reach} {
        continue
      }
      set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set arrival [clock_arrival $load $::macro_clock_scene]
      if {$arrival ne "" && $arrival > $target - 40.0 && $arrival < $target - 5.0} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# How far a lead misses its aim. A lead above the aim counts three times:
# routing brings a long branch 5 to 21 ps earlier than the estimate, and an
# SRAM clock that comes too early widens the skew of its domain, which the
# capture registers' offset needs, while one that comes too late only costs
# hold slack at its inputs (run 32).
proc lead_error {lead aim} {
  return [expr {$lead > $aim ? 3.0 * ($lead - $aim) : $aim - $lead}]
}

# The pin moves only onto nets of its own branch, since its load would slow
# a shared net; the buffer next to it may move onto any earlier net.
proc lead_macro_clocks {} {
  set idle {}
  foreach inst [block_instances] {
    set registers [driving_register_arrival $inst]
    set target [expr {$registers - $::macro_clock_lead}]
    set branch [own_branch $inst]
    set pin [$inst findITerm $::macro_clock_pin]
    set trials [list $pin [$pin getNet]]
    foreach buffer $branch {
      set above [[$buffer findITerm A] getNet]
      if {[llength [net_loads $above]] == 1} {
        lappend trials $pin $above
      }
      if {$buffer ne [lindex $branch 0]} {
        lappend trials [[lindex $branch 0] findITerm A] $above
      }
    }
    if {[llength $branch] > 0} {
      set leaf [lindex $branch 0]
      foreach net [nearby_branches $inst $target $leaf] {
        lappend trials [$leaf findITerm A] $net
      }
    }

    set best ""
    foreach {iterm net} $trials {
      set before [$iterm getNet]
      move_iterm $iterm $net
      set lead [measure_macro_lead $inst $registers]
      move_iterm $iterm $before
      if {$best eq "" || [lead_error $lead $::macro_clock_lead] < [lead_error $best_lead $::macro_clock_lead]} {
        set best [list $iterm $net]
        set best_lead $lead
      }
    }
    lassign $best iterm net
    set before [$iterm getNet]
    if {$net ne $before} {
      move_iterm $iterm $net
      lappend idle [$before getName]
    }
    # Beyond the tolerance, the macro gets a branch of its own from an
    # earlier net of its domain, if that comes nearer the lead.
    if {[lead_error $best_lead $::macro_clock_lead] > $::macro_branch_tolerance} {
      set measure [list measure_macro_lead $inst $registers]
      lassign [try_own_branch $pin [domain_root_net $inst] $target $::macro_clock_scene $measure \
                 $::macro_clock_lead] done best_lead
      if {$done} {
        puts [format "clock: %s takes a branch of its own, lead %.1f ps" [$inst getName] $best_lead]
      }
    }
  }

  # A chain that two macros left goes with the first of them.
  foreach name $idle {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      remove_idle_buffers $net
    }
  }
  estimate_parasitics -placement
}

# Removes the buffer that drives a net without loads, and so on upwards.
proc remove_idle_buffers {net} {
  while {[llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $above
  }
}

proc report_macro_clocks {stage} {
  foreach inst [block_instances] {
    set arrival [clock_arrival [get_pins [$inst getName]/$::macro_clock_pin] $::macro_clock_scene]
    set lead [expr {[driving_register_arrival $inst] - $arrival}]
    puts [format "%s: macro clock %-42s %6.1f ps, %5.1f ps ahead of its registers" $stage [$inst getName] \
      $arrival $lead]
  }
}

# ----------------------------------------------------------------------------
# Pass-through trees
# ----------------------------------------------------------------------------
# Tree buffers below a clock gate that belongs to a pass-through stage join
# that stage's group, so that legalization keeps them in its part of the
# strip. The tree builder put many of them beside the strip, so each is
# first moved to the centre of what it drives, leaves first.
proc tree_nets_below {net} {
  set nets [list $net]
  set work [list $net]
  while {[llength $work] > 0} {
    set work [lassign $work net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set below [[$inst findITerm Y] getNet]
        lappend nets $below
        lappend work $below
      }
    }
  }
  return $nets
}

proc move_to_loads {buffer} {
  set sum_x 0
  set sum_y 0
  set loads [net_loads [[$buffer getFirstOutput] getNet]]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$sum_x / [llength $loads] - $width / 2}] [expr {$sum_y / [llength $loads]}]
}

proc pull_trees_into_groups {} {
  foreach group [[ord::get_db_block] getGroups] {
    set added 0
    foreach inst [$group getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      foreach net [lreverse [lrange [tree_nets_below [[$inst findITerm GCLK] getNet]] 1 end]] {
        set buffer [net_driver_inst $net]
        move_to_loads $buffer
        if {[$buffer getGroup] eq "NULL"} {
          $group addInst $buffer
          incr added
        }
      }
    }
    puts "clock: $added tree buffers join group [$group getName]"
  }
  detailed_placement
}

# ----------------------------------------------------------------------------
# Clock offset at the 1,024-bit crossing
# ----------------------------------------------------------------------------
# The half capture registers launch into the core word register through one
# gate. A buffer below the output of each capture bank's clock gate makes
# their clock later, which gives that crossing hold slack at FF in place of
# about 1,250 hold buffers (run 31). The gates' enable and test-enable checks
# keep their clock. The delay is bounded at SS by the skew of clk_half, of
# which the capture registers are already the latest pins, with the SRAM
# leads in the sum: each outline sets capture_delay_limit, the most the mean
# capture register arrival may rise at SS, and capture_delay_cells, the
# buffers tried, gate by gate (below). capture_skew_limit bounds clk_half's
# skew at SS from its earliest SRAM pin to the gate's latest register; it
# keeps 10 ps under the clock check's 80 ps for the routing to come (run 32:
# 72 ps at the estimate gave 84.0 ps routed).
set capture_delay_sinks grid_capture.capture_data*
set capture_delay_limit 22.0
set capture_skew_limit  70.0
set capture_delay_cells {BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Leaf instances below a net, through buffers.
proc sinks_below {net} {
  set sinks {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend sinks {*}[sinks_below [[$inst findITerm Y] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Clock gates whose every sink matches a pattern.
proc gates_of_sinks {pattern} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks] > 0 && [llength [lsearch -all -inline -not -glob \
          [lmap iterm $sinks {[$iterm getInst] getName}] $pattern]] == 0} {
      lappend gates $inst
    }
  }
  return $gates
}

proc mean_sink_arrival {gates scene} {
  set sum 0.0
  set count 0
  foreach gate $gates {
    foreach iterm [sinks_below [[$gate findITerm GCLK] getNet]] {
      set arrival [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $scene]
      if {$arrival eq ""} {
        error "clock: no arrival at [[$iterm getInst] getName]"
      }
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Skew of clk_half at SS as the clock check takes it, from the earliest
# SRAM clock pin of the domain to the latest capture register, late arrivals.
proc clk_half_skew {gates} {
  set latest 0.0
  foreach gate $gates {
    foreach iterm [sinks_below [[$gate findITerm GCLK] getNet]] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set latest [expr {max($latest, [late_arrival $pin slow clk_half])}]
    }
  }
  set earliest ""
  foreach inst [block_instances] {
    set arrival [late_arrival [get_pins [$inst getName]/$::macro_clock_pin] slow clk_half]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  if {$earliest eq ""} {
    error "clock: no SRAM clock pin of clk_half"
  }
  return [expr {$latest - $earliest}]
}

# Late rising arrival of a clock at a pin in one scene, or empty.
proc late_arrival {pin scene clock} {
  sta::with_output_to_variable text {
    report_arrival -scene $scene $pin
  }
  if {[regexp "\\($clock \\^\\) r \[-\\d.\]+:(\[-\\d.\]+)" $text -> late]} {
    return $late
  }
  return ""
}

# Latest late arrival at SS among a gate's registers
proc gate_latest {gate} {
  set latest 0.0
  foreach iterm [sinks_below [[$gate findITerm GCLK] getNet]] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [late_arrival $pin slow clk_half])}]
  }
  return $latest
}

# Earliest late arrival at SS among the SRAM clock pins of clk_half
proc earliest_sram {} {
  set earliest ""
  foreach inst [block_instances] {
    set arrival [late_arrival [get_pins [$inst getName]/$::macro_clock_pin] slow clk_half]
    if {$arrival ne "" && ($earliest eq "" || $arrival < $earliest)} {
      set earliest $arrival
    }
  }
  if {$earliest eq ""} {
    error "clock: no SRAM clock pin of clk_half"
  }
  return $earliest
}

# Each gate takes the cell whose rise comes nearest capture_delay_limit
# without passing it, and without bringing the gate's latest register past
# the earliest SRAM clock pin by more than capture_skew_limit; a gate where
# no cell fits keeps no buffer. The gates differ: in the derivative their
# registers spread over 39 ps at SS (run 32).
proc delay_capture_gates {} {
  set block [ord::get_db_block]
  set gates [gates_of_sinks $::capture_delay_sinks]
  if {[llength $gates] == 0} {
    error "clock: no clock gate drives $::capture_delay_sinks alone"
  }
  estimate_parasitics -placement
  set before_slow [mean_sink_arrival $gates slow]
  set before_fast [mean_sink_arrival $gates fast]
  set bound [expr {[earliest_sram] + $::capture_skew_limit}]

  set index 0
  set counts {}
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set name clkbuf_capture_delay_$index
    incr index
    set start [mean_sink_arrival [list $gate] slow]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm [net_loads $output] {
      move_iterm $iterm $net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::capture_delay_cells 0]] $name]
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $net
    lassign [$gate getLocation] x y
    $buffer setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED

    set best ""
    foreach cell $::capture_delay_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set rise [expr {[mean_sink_arrival [list $gate] slow] - $start}]
      if {$rise <= $::capture_delay_limit && [gate_latest $gate] <= $bound && ($best eq "" || $rise > $best_rise)} {
        set best $cell
        set best_rise $rise
      }
    }
    if {$best eq ""} {
      foreach iterm [net_loads $net] {
        move_iterm $iterm $output
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      dict incr counts none
    } else {
      $buffer swapMaster [[ord::get_db] findMaster $best]
      dict incr counts $best
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "clock: capture delay below %d gates (%s), mean %.1f ps at SS and %.1f ps at FF, clk_half skew %.1f ps" \
    [llength $gates] [join [lmap {cell count} $counts {format "%s %d" $cell $count}] {, }] \
    [expr {[mean_sink_arrival $gates slow] - $before_slow}] [expr {[mean_sink_arrival $gates fast] - $before_fast}] \
    [clk_half_skew $gates]]
}

# ----------------------------------------------------------------------------
# Branches of their own
# ----------------------------------------------------------------------------
# Where no move onto a nearby net brings a clock pin to its target, the pin
# gets a branch of its own: a chain of new leaf buffers from the nearest load
# of an earlier net of its domain to the pin, which it drives alone. The
# nets tried arrive between branch_span and branch_least before the target,
# those whose arrival with the chain's guessed delay lands nearest it first,
# at most branch_tries of them; each is timed and taken back, and the best
# is kept if it comes nearer the target than the pin's present net. MEASURE
# is a command that gives the figure to bring to its aim. The span keeps
# chains to about three buffers: a five-buffer chain from the clk_half root
# routed 45 ps earlier than its estimate and put that SRAM pin 112.6 ps
# ahead of the domain's latest register (run 033).
set branch_span        120.0
set branch_least       5.0
set branch_tries       10
set branch_spacing     30.0
set branch_stage_delay 40.0
set branch_count       0

# Nets that a pin may not move onto: those below its own cell, where a
# buffer's input would close a loop.
proc nets_below_pin {pin} {
  set inst [$pin getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return {}
  }
  return [tree_nets_below [[$inst findITerm Y] getNet]]
}

proc net_arrival {net scene} {
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set arrival [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $scene]
    if {$arrival ne ""} {
      return $arrival
    }
  }
  return ""
}

# The load of a net nearest a point, with its distance in um.
proc nearest_load {net x y} {
  set best ""
  foreach iterm [net_loads $net] {
    lassign [$iterm getAvgXY] found load_x load_y
    set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / 1000.0}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $iterm $distance]
    }
  }
  return $best
}

# A branch is a chain of leaf buffers from the tapped net's nearest load to
# the pin, one for each branch_spacing um of the way, spread evenly along it.
proc build_branch {pin net load name} {
  set block [ord::get_db_block]
  lassign [$load getAvgXY] found from_x from_y
  lassign [$pin getAvgXY] found to_x to_y
  set distance [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / 1000.0}]
  set count [expr {max(1, int(ceil($distance / $::branch_spacing)))}]
  set chain {}
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_leaf_buffer] ${name}_$index]
    set output [odb::dbNet_create $block ${name}_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set share [expr {double($index) / $count}]
    $buffer setLocation [expr {round($from_x + $share * ($to_x - $from_x))}] \
      [expr {round($from_y + $share * ($to_y - $from_y))}]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer $output
    set input $output
  }
  move_iterm $pin $input
  return $chain
}

proc remove_branch {pin before chain} {
  move_iterm $pin $before
  foreach {buffer output} $chain {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Nets whose arrival, with the chain's delay of about branch_stage_delay a
# buffer, lands nearest the target are tried.
proc try_own_branch {pin root target scene measure aim} {
  lassign [$pin getAvgXY] found x y
  set present [{*}$measure]
  set candidates {}
  set below [nets_below_pin $pin]
  foreach net [tree_nets_below $root] {
    if {$net eq [$pin getNet] || [llength [net_loads $net]] == 0 || $net in $below} {
      continue
    }
    set arrival [net_arrival $net $scene]
    if {$arrival eq "" || $arrival < $target - $::branch_span || $arrival > $target - $::branch_least} {
      continue
    }
    lassign [nearest_load $net $x $y] load distance
    set count [expr {max(1, int(ceil($distance / $::branch_spacing)))}]
    set guess [expr {abs($arrival + $count * $::branch_stage_delay - $target)}]
    lappend candidates [list $net $load $guess]
  }
  set candidates [lrange [lsort -real -index 2 $candidates] 0 [expr {$::branch_tries - 1}]]

  set best ""
  set best_error [lead_error $present $aim]
  set before [$pin getNet]
  set name clkbuf_branch_$::branch_count
  foreach candidate $candidates {
    lassign $candidate net load
    set chain [build_branch $pin $net $load $name]
    set figure [{*}$measure]
    remove_branch $pin $before $chain
    puts [format "clock: branch trial for %s/%s from %s (%.1f ps, %d buffers): %.1f" \
      [[$pin getInst] getName] [[$pin getMTerm] getName] [$net getName] [net_arrival $net $scene] \
      [expr {[llength $chain] / 2}] $figure]
    if {[lead_error $figure $aim] < $best_error} {
      set best [list $net $load]
      set best_error [lead_error $figure $aim]
      set best_figure $figure
    }
  }
  if {$best eq ""} {
    return [list 0 $present]
  }
  lassign $best net load
  build_branch $pin $net $load $name
  incr ::branch_count
  remove_idle_buffers $before
  return [list 1 $best_figure]
}

# Moves a pin onto the nearby net of its domain, within reach, whose
# arrival lies within 10 ps of its target, if that brings MEASURE nearer
# its aim.
proc try_nearby_nets {pin root target scene measure aim} {
  lassign [$pin getAvgXY] found x y
  set present [{*}$measure]
  set best ""
  set best_error [expr {abs($present - $aim)}]
  set before [$pin getNet]
  set candidates {}
  set below [nets_below_pin $pin]
  foreach net [tree_nets_below $root] {
    if {$net eq $before || [llength [net_loads $net]] == 0 || $net in $below} {
      continue
    }
    lassign [nearest_load $net $x $y] load distance
    if {$distance > $::macro_clock_reach} {
      continue
    }
    set arrival [net_arrival $net $scene]
    if {$arrival eq "" || abs($arrival - $target) > 10.0} {
      continue
    }
    lappend candidates [list $net [expr {abs($arrival - $target)}]]
  }
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$::branch_tries - 1}]] {
    set net [lindex $candidate 0]
    if {[dict exists $::nets_taken [$net getName]] && [dict get $::nets_taken [$net getName]] >= $::net_take_limit} {
      continue
    }
    move_iterm $pin $net
    set figure [{*}$measure]
    move_iterm $pin $before
    if {abs($figure - $aim) < $best_error} {
      set best $net
      set best_error [expr {abs($figure - $aim)}]
      set best_figure $figure
    }
  }
  if {$best eq ""} {
    return [list 0 $present]
  }
  move_iterm $pin $best
  dict incr ::nets_taken [$best getName]
  remove_idle_buffers $before
  return [list 1 $best_figure]
}

# Moves onto one net, counted so that no net takes more than net_take_limit
# moved pins: each move is timed alone, and many onto one net would slow
# its driver for all of them. The derivative's word leaves came out later
# once routed with no bound (run 32, T10); the base's did not, and the
# bound of 2 left its crossing 206 buffers against 8 without it (T15, T10).
set nets_taken     {}
set net_take_limit 6

# ----------------------------------------------------------------------------
# Gated branches against their feeders
# ----------------------------------------------------------------------------
# Each weight_cache.current_vector register sits behind an inferred clock
# gate and its buffer, and takes its data from a next_vector register on an
# ungated leaf. Each such gate takes the cell of gate_lead_cells whose
# registers' mean arrival comes nearest to leading that of their next_vector
# feeders by gate_lead at FF: a faster gate shortens the gated branch where
# the tree builder left it late. The gate keeps its place and its clock net,
# so that the common path with the feeders, and the derate of the separate
# paths, stay as they are; taking the gate onto an earlier net or a branch
# of its own lengthened those paths and cost more hold than it gave (run 32).
# A lead gives those copies hold slack against the ECO stage's margin; their
# setup has a whole period.
set gate_lead_sinks   weight_cache.current_vector*
set gate_lead_feeders weight_cache.next_vector*
set gate_lead         6.0
set gate_lead_scene   fast
set gate_lead_cells   {ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL}

proc feeder_arrival {gate} {
  set arrivals {}
  foreach iterm [sinks_below [[$gate findITerm GCLK] getNet]] {
    set data [get_pins [[$iterm getInst] getName]/D]
    foreach pin [get_fanin -to $data -startpoints_only -flat] {
      set name [get_full_name $pin]
      if {[string match $::gate_lead_feeders $name] && [string match */CLK $name]} {
        lappend arrivals [clock_arrival $pin $::gate_lead_scene]
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock: no $::gate_lead_feeders register feeds [$gate getName]"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc gate_lead_of {gate feeders} {
  estimate_parasitics -placement
  return [expr {$feeders - [mean_sink_arrival [list $gate] $::gate_lead_scene]}]
}

proc balance_gate_branches {} {
  set gates [gates_of_sinks $::gate_lead_sinks]
  if {[llength $gates] == 0} {
    error "clock: no clock gate drives $::gate_lead_sinks alone"
  }
  estimate_parasitics -placement
  set before {}
  set after {}
  set swapped 0
  foreach gate $gates {
    set feeders [feeder_arrival $gate]
    set present [$gate getMaster]
    set keep [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    set best ""
    foreach cell $::gate_lead_cells {
      $gate swapMaster [[ord::get_db] findMaster $cell]
      set lead [gate_lead_of $gate $feeders]
      if {$cell eq [$present getName]} {
        lappend before $lead
      }
      if {$best eq "" || abs($lead - $::gate_lead) < abs($best_lead - $::gate_lead)} {
        set best $cell
        set best_lead $lead
      }
    }
    $gate swapMaster [[ord::get_db] findMaster $best]
    $gate setDoNotTouch $keep
    if {$best ne [$present getName]} {
      incr swapped
    }
    lappend after $best_lead
  }
  detailed_placement
  puts [format "clock: gate leads of %d gates from %.1f to %.1f ps at FF, %d gates swapped, now %.1f to %.1f ps" \
    [llength $gates] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] $swapped \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
}

# The net that a pin's domain starts from: the output of the first gate or
# mux above it.
proc domain_root_net_of {pin} {
  set net [$pin getNet]
  while {1} {
    set driver [net_driver_inst $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# ----------------------------------------------------------------------------
# The word register's leaves
# ----------------------------------------------------------------------------
# What the capture side cannot take of the crossing's offset within the SS
# budget of clk_half is taken on the word side: each leaf buffer whose loads
# are all clock pins of core word registers is brought word_lead_shift earlier at FF, onto a
# nearby net of clk_core. Branches of their own were tried for these leaves
# and left some of them later once routed (run 32). The
# word register's fan-out into the combiner then has that much less hold
# slack; the hold stage times it at FF.
set word_lead_sinks     grid_capture.word_data*
set word_lead_shift     8.0
set word_lead_tolerance 3.0
set word_lead_tries     4
set word_lead_scene     fast

proc leaf_sink_arrival {leaf scene} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach iterm [net_loads [[$leaf findITerm Y] getNet]] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [clock_arrival $pin $scene]
    if {$arrival eq ""} {
      sta::with_output_to_variable text {
        report_arrival -scene $scene $pin
      }
      set chain {}
      set net [[$leaf findITerm A] getNet]
      for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
        set driver [net_driver_inst $net]
        lappend chain "[$net getName] <- [expr {$driver eq {} ? {none} : [$driver getName]}]"
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      error "clock: no arrival at [[$iterm getInst] getName] below [$leaf getName]: $text; above: [join $chain {; }]"
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc word_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL"} {
      continue
    }
    set loads [net_loads [[$inst findITerm Y] getNet]]
    if {[llength $loads] == 0} {
      continue
    }
    set words [lmap iterm $loads {
      expr {[string match $::word_lead_sinks [[$iterm getInst] getName]]
            && [[$iterm getMTerm] getName] eq "CLK" ? 1 : [continue]}
    }]
    if {[llength $words] == [llength $loads]} {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc lead_word_leaves {} {
  set leaves [word_leaves]
  if {[llength $leaves] == 0} {
    error "clock: no leaf buffer clocks $::word_lead_sinks alone"
  }
  set moved 0
  set shifts {}
  set tries $::branch_tries
  set ::branch_tries $::word_lead_tries
  set start {}
  foreach leaf $leaves {
    set pin [$leaf findITerm A]
    set present [leaf_sink_arrival $leaf $::word_lead_scene]
    dict set start [$leaf getName] [list [[$pin getNet] getName] $present]
    set aim [expr {$present - $::word_lead_shift}]
    set measure [list leaf_sink_arrival $leaf $::word_lead_scene]
    set root [domain_root_net_of $pin]
    set target [expr {[clock_arrival [get_pins [$leaf getName]/A] $::word_lead_scene] - $::word_lead_shift}]
    lassign [try_nearby_nets $pin $root $target $::word_lead_scene $measure $aim] done figure
    incr moved $done
    lappend shifts [expr {$present - $figure}]
  }
  set ::branch_tries $tries
  # A leaf that the later moves left later than it started goes back to its
  # first net.
  set back 0
  set shifts {}
  foreach leaf $leaves {
    lassign [dict get $start [$leaf getName]] name present
    set net [[ord::get_db_block] findNet $name]
    set figure [leaf_sink_arrival $leaf $::word_lead_scene]
    if {$figure > $present && $net ne "NULL" && [[$leaf findITerm A] getNet] ne $net} {
      move_iterm [$leaf findITerm A] $net
      set figure [leaf_sink_arrival $leaf $::word_lead_scene]
      incr back
    }
    lappend shifts [expr {$present - $figure}]
  }
  detailed_placement
  puts [format "clock: word leaves %d, %d moved and %d of them back, %.1f to %.1f ps earlier at FF" \
    [llength $leaves] $moved $back [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
}

# ----------------------------------------------------------------------------
# Path classes that the offsets alter
# ----------------------------------------------------------------------------
# Worst setup slack at SS and hold slack at FF of each class, on the tree
# stage's placement with estimated parasitics: run before the macro clocks
# move and after the last offset, so that each class is seen before and
# after on the same layout.
proc offset_classes {} {
  set macros [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
  set cache_gates [lmap gate [gates_of_sinks $::gate_lead_sinks] {
    get_pins [$gate getName]/ENA
  }]
  return [list \
    "word register fan-out"  [list -from [get_pins -hierarchical -filter "lib_pin_name == CLK" $::word_lead_sinks]] \
    "weight cache enable"    [list -to $cache_gates] \
    "SRAM inputs"            [list -to [get_pins -of_objects $macros -filter "direction == input && lib_pin_name != clk"]] \
    "capture register read"  [list -to [get_pins -hierarchical -filter "lib_pin_name == D" $::capture_delay_sinks]]]
}

proc report_offset_classes {label} {
  estimate_parasitics -placement
  foreach {name selection} [offset_classes] {
    set figures {}
    foreach {side corner} {max slow min fast} {
      set ends [find_timing_paths {*}$selection -path_delay $side -corner $corner -group_path_count 1]
      lappend figures [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
    }
    puts [format "clock: %-7s %-22s setup %8s ps at SS, hold %8s ps at FF" $label $name {*}$figures]
  }
}

# ----------------------------------------------------------------------------
# Routed trim of the capture delay
# ----------------------------------------------------------------------------
# The tree stage bounds the capture registers' offset at the placement's
# estimate, which put clk_half's skew 12 to 14 ps below the routed figure
# (run 32). The routed ECO stage therefore measures it again on the routed
# wires: each capture gate whose latest register lies more than
# capture_skew_routed past the earliest SRAM clock pin of clk_half at SS
# loses its delay buffer, and the gate's output net is routed again. The
# hold session that follows pads what that gives back at the crossing.
set capture_skew_routed 78.0

proc trim_capture_delays {} {
  set gates [gates_of_sinks $::capture_delay_sinks]
  set earliest [earliest_sram]
  set delayed 0
  set trimmed 0
  set latest 0.0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set loads [net_loads $output]
    set gate_late [gate_latest $gate]
    set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
    if {$buffer eq "" || ![string match clkbuf_capture_delay_* [$buffer getName]]} {
      set latest [expr {max($latest, $gate_late)}]
      continue
    }
    incr delayed
    if {$gate_late - $earliest <= $::capture_skew_routed} {
      set latest [expr {max($latest, $gate_late)}]
      continue
    }
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [net_loads $net] {
      move_iterm $iterm $output
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set wire [$output getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr trimmed
  }
  puts [format "eco: capture delay kept below %d of %d delayed gates, %d taken out; earliest SRAM pin %.1f ps,\
    latest kept capture register %.1f ps at SS" [expr {$delayed - $trimmed}] $delayed $trimmed $earliest $latest]
  return $trimmed
}
