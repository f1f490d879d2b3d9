# ============================================================================
# scan_chains.tcl  Scan chain order and polarity from a netlist
# ============================================================================
# tclsh scripts/scan_chains.tcl NETLIST.v CHAINS OUTPUT
#
# Each chain is traced from scan_in[i] to scan_out[i]. Between two scan
# flip-flops the path may pass buffers, inverters, hold buffers and the AND
# gates at the chain ends. OUTPUT gets one line a chain: index, length and
# 1 where scan_out carries the inverse of scan_in.

lassign $argv netlist_file chain_count output_file
set longest_allowed 1000

proc fail {message} {
  puts "FAIL scan_chains $message"
  exit 1
}

if {[llength $argv] != 3 || ![file readable $netlist_file]} {
  fail "usage: scan_chains.tcl NETLIST CHAINS OUTPUT (netlist '$netlist_file')"
}

# ============================================================================
# Netlist
# ============================================================================
# Instances are read as CELL NAME (.PIN(NET), ...); statements. Escaped
# names keep their trailing space out.

set handle [open $netlist_file]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text {} text

set output_pins {Y QN Q GCLK H L CON SN}
set instances 0
set scan_flops 0

foreach statement [split $text {;}] {
  set statement [string trim $statement]
  if {![regexp {^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)$} $statement -> cell name body]} {
    continue
  }
  if {$cell in {module input output inout wire assign endmodule}} {
    continue
  }
  incr instances
  set name [string trimleft $name \\]
  dict set cell_of $name $cell
  if {[string match SDF* $cell]} {
    incr scan_flops
  }
  foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
    set net [string trimleft [string trim $net] \\]
    if {$net eq ""} {
      continue
    }
    dict set pins_of $name $pin $net
    if {$pin ni $output_pins} {
      dict lappend loads_of $net [list $name $pin]
    }
  }
}

if {$instances == 0} {
  fail "no instances read from $netlist_file"
}

# ============================================================================
# Tracing
# ============================================================================
# From a net, the next chain element is the one SI pin or scan_out port
# that is reached through repeaters and AND gates. Functional loads end in
# other pins and drop out.

proc is_passing {cell} {
  return [regexp {^(BUF|INV|CKINV|HB\d|AND2)} $cell]
}

proc is_inverting {cell} {
  return [regexp {^(INV|CKINV)} $cell]
}

proc next_element {net port depth} {
  global loads_of cell_of pins_of
  if {$net eq $port} {
    return [list [list port $port 0]]
  }
  if {$depth > 200 || ![dict exists $loads_of $net]} {
    return {}
  }
  set found {}
  foreach load [dict get $loads_of $net] {
    lassign $load name pin
    set cell [dict get $cell_of $name]
    if {[string match SDF* $cell] && $pin eq "SI"} {
      lappend found [list flop $name 0]
    } elseif {[is_passing $cell] && $pin eq "A" && [dict exists $pins_of $name Y]} {
      foreach item [next_element [dict get $pins_of $name Y] $port [expr {$depth + 1}]] {
        lassign $item kind target inversions
        lappend found [list $kind $target [expr {$inversions + [is_inverting $cell]}]]
      }
    }
  }
  return $found
}

set output [open $output_file w]
set chained 0
set longest 0
set seen {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net "scan_in\[$chain\]"
  set port "scan_out\[$chain\]"
  set length 0
  set inversions 0
  while 1 {
    set found [next_element $net $port 0]
    if {[llength $found] != 1} {
      fail "chain $chain: after $length flip-flops, net $net leads to [llength $found] chain elements, not one"
    }
    lassign [lindex $found 0] kind target path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      break
    }
    if {[dict exists $seen $target]} {
      fail "chain $chain: $target is already in chain [dict get $seen $target]"
    }
    dict set seen $target $chain
    incr length
    incr inversions
    if {![dict exists $pins_of $target QN]} {
      fail "chain $chain: $target has no output net"
    }
    set net [dict get $pins_of $target QN]
  }
  if {$length == 0} {
    fail "chain $chain: no flip-flop between scan_in and scan_out"
  }
  puts $output "$chain $length [expr {$inversions % 2}]"
  puts [format "scan chain %2d  %5d flip-flops  %s" $chain $length \
    [expr {$inversions % 2 ? "inverting" : "non-inverting"}]]
  incr chained $length
  set longest [expr {max($longest, $length)}]
}
close $output

# ============================================================================
# Figures
# ============================================================================

puts "FIGURE scan_chains $chain_count"
puts "FIGURE scan_flops_total $scan_flops"
puts "FIGURE scan_flops_chained $chained"
puts "FIGURE scan_longest_chain $longest"
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] of $scan_flops scan flip-flops are in no chain"
}
if {$longest > $longest_allowed} {
  fail "the longest chain has $longest flip-flops, over $longest_allowed"
}
puts "PASS scan_chains $chain_count chains hold all $scan_flops scan flip-flops"
