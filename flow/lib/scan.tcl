# ============================================================================
# scan.tcl  Scan flip-flop swap, clock domains and chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "scan: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|INV|HB\d|CKINV)} $master_name]
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Each plain flip-flop is rebuilt as the scan flip-flop of the same edge,
# drive and threshold, under its own name and in its own placement group,
# with SE on the scan enable port. SI stays open until the chains are
# stitched after placement.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set enable_net [port_net $scan_enable]
  set swaps {}
  set refused {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive suffix]} {
      set twin [$db findMaster SDF${edge}x${drive}_$suffix]
      if {$twin eq "NULL"} {
        lappend refused "[$inst getName] ($master)"
      } else {
        lappend swaps $inst $twin
      }
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
      lappend refused "[$inst getName] ($master)"
    }
  }
  if {[llength $refused] > 0} {
    error "scan: [llength $refused] registers have no scan twin, such as [lrange $refused 0 4]"
  }

  foreach {inst twin} $swaps {
    set name [$inst getName]
    set keep [$inst isDoNotTouch]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [pin_net $inst $pin]
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    $scan_inst setDoNotTouch $keep
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
  }
  puts "scan: [expr {[llength $swaps] / 2}] flip-flops swapped for scan flip-flops"
}

# Synthesis ties the test enable of the clock gates that it infers low.
# Each such gate takes scan_en instead, so that its registers shift.
proc connect_gate_test_enables {scan_enable} {
  set enable_net [port_net $scan_enable]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set iterm [$inst findITerm SE]
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      continue
    }
    if {![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    $iterm disconnect
    $iterm connect $enable_net
    incr count
  }
  puts "scan: $count clock gates take $scan_enable as test enable"
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# A flip-flop's clock is traced back through repeaters and clock gates to the
# test clock mux (or port) at the root of its tree. The divider gates, whose
# test enable is the scan mode port, split that tree into clk_core, clk_half
# and clk_quarter; functional gates behind them do not. The domain is named
# by the functional clock that the timer sees at the mux or divider gate.
proc clock_root {clock_net scan_mode} {
  set root_gate ""
  set net $clock_net
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      return [list $net $root_gate]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[trace_to_port [pin_net $inst SE]] eq $scan_mode} {
        set root_gate $driver
      }
      set net [pin_net $inst CLK]
    } elseif {[is_repeater $master]} {
      set net [pin_net $inst A]
    } else {
      return [list $driver $root_gate]
    }
  }
  error "scan: clock of [$clock_net getName] does not end in a root"
}

proc trace_to_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {![is_repeater [[$inst getMaster] getName]]} {
      return ""
    }
    set net [pin_net $inst A]
  }
  return ""
}

proc object_pin {object} {
  if {[string match *dbNet* $object]} {
    return [get_nets [$object getName]]
  }
  if {[string match *dbITerm* $object]} {
    return [get_pins [[$object getInst] getName]/[[$object getMTerm] getName]]
  }
  return [get_ports [$object getName]]
}

proc functional_clocks {object test_clocks} {
  if {[string match *dbNet* $object]} {
    set pins [get_pins -of_objects [object_pin $object] -filter "direction == output"]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet [$object getName]]
    }
  } else {
    set pins [object_pin $object]
  }
  set names {}
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      set name [get_full_name $clock]
      if {$name ni $test_clocks && $name ni $names} {
        lappend names $name
      }
    }
  }
  return [lsort $names]
}

# Returns a dictionary from each scan flip-flop to its domain name.
proc flop_domains {flops scan_mode test_clocks} {
  set domains {}
  set root_names {}
  foreach flop $flops {
    lassign [clock_root [pin_net $flop CLK] $scan_mode] root root_gate
    set key [expr {$root_gate ne "" ? $root_gate : $root}]
    if {![dict exists $root_names $key]} {
      set clocks [functional_clocks $key $test_clocks]
      if {[llength $clocks] != 1} {
        error "scan: the clock root of [$flop getName] carries clocks {$clocks}, not one"
      }
      dict set root_names $key [lindex $clocks 0]
    }
    dict set domains $flop [dict get $root_names $key]
  }
  return $domains
}

# ----------------------------------------------------------------------------
# Synchronizers
# ----------------------------------------------------------------------------
# A first stage drives only the D pin of a second stage in its own domain,
# and no path into its own D is timed in its domain's path group (it is
# asynchronous, bounded by a path delay, or from an unrelated clock). The
# second stage always follows it in a chain, so a chain never ends on it
# and its output keeps a single load.
proc synchronizer_pairs {flops domains} {
  set pairs {}
  foreach flop $flops {
    set net [pin_net $flop QN]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $domains $next]} {
      continue
    }
    set domain [dict get $domains $flop]
    if {[dict get $domains $next] ne $domain} {
      continue
    }
    set pin [get_pins [$flop getName]/D]
    set synchronous 0
    foreach path_end [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
      if {[get_property $path_end slack] ne "INF" && [$path_end path_group_name] eq $domain} {
        set synchronous 1
      }
    }
    if {!$synchronous} {
      dict set pairs $flop $next
    }
  }
  return $pairs
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Chains are shared out among the domains by flip-flop count. Each domain's
# flip-flops are ordered along columns, snaking up one and down the next,
# and cut into equal runs, so that each chain covers a compact patch.
proc chain_counts {sizes chains longest} {
  set total 0
  dict for {domain size} $sizes {
    incr total $size
  }
  set counts {}
  set given 0
  dict for {domain size} $sizes {
    set count [expr {max(1, int(floor(double($chains) * $size / $total)))}]
    dict set counts $domain $count
    incr given $count
  }
  while {$given < $chains} {
    set worst ""
    dict for {domain size} $sizes {
      set length [expr {double($size) / [dict get $counts $domain]}]
      if {$worst eq "" || $length > $worst_length} {
        set worst $domain
        set worst_length $length
      }
    }
    dict incr counts $worst
    incr given
  }
  if {$given > $chains} {
    error "scan: $chains chains cannot serve [dict size $sizes] domains"
  }
  dict for {domain size} $sizes {
    set length [expr {int(ceil(double($size) / [dict get $counts $domain]))}]
    if {$length > $longest} {
      error "scan: domain $domain needs chains of $length flip-flops, over $longest"
    }
  }
  return $counts
}

proc snake_order {flops columns} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set x0 [$core xMin]
  set width [expr {max(1, [$core dx])}]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set column [expr {min($columns - 1, int(double($x - $x0) * $columns / $width))}]
    set along [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $along $x $flop]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc stitch_scan_chains {chains longest scan_mode scan_enable test_clocks} {
  set flops [scan_flops]
  set domains [flop_domains $flops $scan_mode $test_clocks]
  set pairs [synchronizer_pairs $flops $domains]
  set seconds [dict values $pairs]

  set members {}
  dict for {flop domain} $domains {
    dict lappend members $domain $flop
  }
  set sizes {}
  dict for {domain list} $members {
    dict set sizes $domain [llength $list]
  }
  set counts [chain_counts $sizes $chains $longest]

  # A synchronizer pair travels as one unit, so that no cut or turn of a run
  # parts the two stages or puts them in the wrong order.
  set runs {}
  dict for {domain list} $members {
    set count [dict get $counts $domain]
    set units {}
    foreach flop [snake_order $list [expr {2 * $count}]] {
      if {$flop in $seconds} {
        continue
      }
      if {[dict exists $pairs $flop]} {
        lappend units [list $flop [dict get $pairs $flop]]
      } else {
        lappend units [list $flop]
      }
    }
    set size [llength $units]
    set start 0
    for {set index 1} {$index <= $count} {incr index} {
      set stop [expr {int(round(double($size) * $index / $count))}]
      set part [lrange $units $start [expr {$stop - 1}]]
      lassign [[lindex $part 0 0] getLocation] first_x
      lassign [[lindex $part end 0] getLocation] last_x
      if {$last_x < $first_x} {
        set part [lreverse $part]
      }
      lappend runs [list $domain [concat {*}$part]]
      set start $stop
    }
  }

  set enable_net [port_net $scan_enable]
  set chain 0
  foreach item $runs {
    lassign $item domain run
    connect_chain $chain $run $enable_net
    puts [format "scan: chain %2d  %-12s %5d flip-flops" $chain $domain [llength $run]]
    incr chain
  }
  return $runs
}

# scan_in[i] feeds the first SI, each QN feeds the next SI, and the last QN
# takes over scan_out[i] from the constant that synthesis left on it. Both
# ends pass an AND gate with the scan enable, so that in functional mode the
# chain input reaches no register and scan_out stays low, as in the RTL.
proc connect_chain {index run enable_net} {
  set input_port scan_in\[$index\]
  set output_port scan_out\[$index\]
  set previous [scan_gate scan_in_gate_$index [port_net $input_port] $enable_net $input_port]
  foreach flop $run {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [pin_net $flop QN]
    if {$previous eq "NULL"} {
      error "scan: [$flop getName] has no output net"
    }
  }
  connect_scan_output $output_port [scan_gate scan_out_gate_$index $previous $enable_net $output_port]
}

# A new AND gate of two nets, put down inside the core next to its port for
# legalization to move; returns its output net. Gates at the ports keep the
# path from scan_en through a gate to scan_out short in shift mode.
proc scan_gate {name data enable port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_gate_cell]
  if {$master eq "NULL"} {
    error "scan: no cell $::scan_gate_cell"
  }
  set gate [odb::dbInst_create $block $master $name]
  [$gate findITerm A] connect $data
  [$gate findITerm B] connect $enable
  set output [odb::dbNet_create $block ${name}_output]
  [$gate findITerm Y] connect $output
  $gate setLocation {*}[port_location $port]
  $gate setPlacementStatus PLACED
  return $output
}

proc port_location {name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach shape [$bpin getBoxes] {
      set x [expr {min(max(([$shape xMin] + [$shape xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
      set y [expr {min(max(([$shape yMin] + [$shape yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
      return [list $x $y]
    }
  }
  error "scan: port $name is not placed"
}

proc connect_scan_output {port last} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set sink $bterm
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[string match *dbBTerm* $driver]} {
      error "scan: $port is fed straight from an input"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      break
    }
    if {![is_repeater $master]} {
      error "scan: $port is driven by [$inst getName], not by a constant"
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  $sink disconnect
  $sink connect $last
  if {$net ne "NULL"} {
    remove_idle_ties $net
  }
}

proc remove_idle_ties {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  if {$driver ne "" && ![string match *dbBTerm* $driver]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# The scan enable fans out to every scan flip-flop, so it gets a two-level
# buffer tree: leaf buffers for compact groups of SE pins, and branch
# buffers for groups of leaves, each at the centre of what it drives.
# Repeaters that placement put on the net before stitching go first. The
# chain-end gates stay on the port net, beside the scan pins.
proc scan_enable_tree {port cell leaf_size branch_size} {
  set net [port_net $port]
  remove_repeaters $net
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(SDF|ICG)} [$master getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set leaves [buffer_groups $loads $cell $leaf_size scan_enable_leaf]
  set branches [buffer_groups $leaves $cell $branch_size scan_enable_branch]
  puts "scan: scan enable tree of [llength $leaves] leaf and [llength $branches] branch buffers for [llength $loads] pins"
}

# Takes out every buffer and inverter below the net and joins their loads
# to it directly. Placement inverts in pairs, so a load behind an odd count
# of inverters is an error.
proc remove_repeaters {root} {
  set repeaters {}
  set leaves {}
  set work [list $root 0]
  while {[llength $work] > 0} {
    set work [lassign $work net odd]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_repeater $master]} {
        lappend repeaters $inst
        lappend work [pin_net $inst Y] [expr {$odd ^ [string match *INV* $master]}]
      } elseif {$odd} {
        error "scan: [$inst getName] takes an inverted copy of [$root getName]"
      } else {
        lappend leaves $iterm
      }
    }
  }
  foreach iterm $leaves {
    if {[$iterm getNet] ne $root} {
      $iterm disconnect
      $iterm connect $root
    }
  }
  foreach inst $repeaters {
    set net [pin_net $inst Y]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  return [llength $repeaters]
}

# Takes items {x y pin} in database units and returns one such item for the
# input of each buffer that it inserts.
proc buffer_groups {items cell size prefix} {
  set columns [expr {max(1, int(round(sqrt(double([llength $items]) / $size))))}]
  set per_column [expr {int(ceil(double([llength $items]) / $columns))}]
  set sorted [lsort -integer -index 0 $items]
  set inputs {}
  set number 0
  for {set column 0} {$column < $columns} {incr column} {
    set strip [lrange $sorted [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set strip [lsort -integer -index 1 $strip]
    for {set start 0} {$start < [llength $strip]} {incr start $size} {
      set group [lrange $strip $start [expr {$start + $size - 1}]]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach item $group {
        lassign $item x y pin
        incr sum_x $x
        incr sum_y $y
        lappend pins [get_pins $pin]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name ${prefix}_$number -net_name ${prefix}_net_$number]
      lappend inputs [list $x $y [get_full_name $buffer]/A]
      incr number
    }
  }
  return $inputs
}

# ----------------------------------------------------------------------------
# Chain order by clock leaf
# ----------------------------------------------------------------------------
# Neighbours in a chain that hang on different leaves of the tree see their
# skew on the SI path, which hold repair pays for with delay cells. Once the
# tree is built, each chain keeps its flip-flops and its ends, and its
# flip-flops are regrouped so that those of one leaf net follow each other.
# The groups keep the order of their first member and each group keeps its
# own order, so the chain still runs along the snake of the stitch. A
# synchronizer's second stage stays behind its first.
proc chain_flops {index} {
  set block [ord::get_db_block]
  set input_gate [$block findInst scan_in_gate_$index]
  set output_gate [$block findInst scan_out_gate_$index]
  if {$input_gate eq "NULL" || $output_gate eq "NULL"} {
    error "scan: chain $index has no end gates"
  }
  set net [[$input_gate findITerm Y] getNet]
  set flops {}
  while {1} {
    set next [next_scan_flop $net $output_gate]
    if {$next eq $output_gate} {
      break
    }
    if {$next eq ""} {
      error "scan: chain $index breaks at net [$net getName]"
    }
    lappend flops $next
    set net [pin_net $next QN]
    if {[llength $flops] > 100000} {
      error "scan: chain $index does not end"
    }
  }
  return [list [[$input_gate findITerm Y] getNet] $flops $output_gate]
}

# The SI pin on a net, or behind the buffers that repair put on it, or the
# chain's output gate
proc next_scan_flop {net output_gate} {
  set found ""
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {$inst eq $output_gate || [[$iterm getMTerm] getName] eq "SI"} {
        if {$found ne ""} {
          error "scan: net [$net getName] feeds two SI pins"
        }
        set found $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
  return $found
}

# Buffers that drive nothing once the chain is moved off them
proc remove_unloaded_buffers {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}

proc feeds_data_pin {from to} {
  foreach iterm [[pin_net $from QN] getITerms] {
    if {[$iterm getInst] eq $to && [[$iterm getMTerm] getName] eq "D"} {
      return 1
    }
  }
  return 0
}

proc order_chains_by_leaf {chains} {
  set moved 0
  set groups_total 0
  for {set index 0} {$index < $chains} {incr index} {
    lassign [chain_flops $index] start flops output_gate
    set units {}
    foreach flop $flops {
      if {[llength $units] && [feeds_data_pin [lindex $units end end] $flop]} {
        lset units end [concat [lindex $units end] $flop]
      } else {
        lappend units [list $flop]
      }
    }
    set groups {}
    foreach unit $units {
      dict lappend groups [[pin_net [lindex $unit 0] CLK] getName] $unit
    }
    set order [concat {*}[concat {*}[dict values $groups]]]
    incr groups_total [dict size $groups]
    if {[llength $order] != [llength $flops]} {
      error "scan: chain $index lost flip-flops in its new order"
    }
    set previous $start
    foreach flop $order old $flops {
      if {$flop ne $old} {
        incr moved
      }
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [pin_net $flop QN]
    }
    set output_pin [$output_gate findITerm A]
    $output_pin disconnect
    $output_pin connect $previous
  }
  set removed [remove_unloaded_buffers]
  puts "scan: chains ordered by clock leaf, $groups_total leaf runs, $moved flip-flops moved,\
    $removed buffers left without a load removed"
}
