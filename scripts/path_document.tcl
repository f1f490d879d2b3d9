# ============================================================================
# path_document.tcl  Path group table written as a document
# ============================================================================
# tclsh scripts/path_document.tcl DOCUMENT RUN DATA...
# Reads the data that path_table.tcl measured for each mode and corner.

set related_clocks {clk_core clk_half clk_quarter}
set corner_names {slow SS fast FF}

proc stop {message} {
  puts "FAIL path_table $message"
  exit 1
}

set data_files [lassign $argv document_file run_name]
if {[llength $data_files] == 0} {
  stop "usage: path_document.tcl DOCUMENT RUN DATA..."
}

set modes {}
foreach file $data_files {
  if {![file readable $file]} {
    stop "no data in $file"
  }
  set handle [open $file]
  set data [read $handle]
  close $handle
  foreach key {scene mode run sdc clocks rows exceptions splits spread compared signoff overall figures} {
    if {[catch {dict exists $data $key} found] || !$found} {
      stop "$file holds no $key"
    }
  }
  set mode [dict get $data mode]
  set scene [dict get $data scene]
  if {[info exists measured($mode,$scene)]} {
    stop "$file repeats $mode at $scene"
  }
  set measured($mode,$scene) $data
  if {$mode ni $modes} {
    lappend modes $mode
  }
}

# Every mode at both corners, from one sign-off run and one layout
set first [dict get $measured([lindex $modes 0],slow) signoff]
foreach mode $modes {
  foreach scene {slow fast} {
    if {![info exists measured($mode,$scene)]} {
      stop "no data of $mode at $scene"
    }
    foreach key {report_sha layout_sha} {
      if {[dict get $measured($mode,$scene) signoff $key] ne [dict get $first $key]} {
        stop "$mode at $scene differs in its sign-off $key"
      }
    }
  }
}
if {"func" ni $modes} {
  stop "no data of the func mode, which holds the related clocks"
}

if {[catch {exec git rev-parse --short HEAD} commit] ||
    [catch {exec git status --porcelain --untracked-files=no} changes]} {
  stop "cannot read the git commit: $commit"
}
# The path tables of each outline and grade and the sign-off record are
# outputs of the run, which writes them one after another
set own [list $document_file runs/signoff.csv]
set changed {}
foreach line [split $changes \n] {
  set path [string range $line 3 end]
  if {$path ne "" && $path ni $own && ![regexp {^doc/path_groups[a-z_0-9]*\.rst$} $path]} {
    lappend changed $path
  }
}
if {[llength $changed]} {
  append commit " with local changes"
}

proc number {value} {
  return [expr {$value eq "" ? "none" : [format %.1f $value]}]
}

proc same {first second} {
  return [expr {$first ne "" && $second ne "" && abs($first - $second) <= 0.1}]
}

proc table {out header rows} {
  puts $out ".. list-table::"
  puts $out "   :header-rows: 1"
  puts $out ""
  foreach row [concat [list $header] $rows] {
    set marker "   * - "
    foreach value $row {
      puts $out "$marker$value"
      set marker "     - "
    }
  }
  puts $out ""
}

# ============================================================================
# Groups
# ============================================================================
# Endpoint counts and exceptions are those of the slow corner. The fast
# corner must list the same pairs, and split them into the same rows.

proc group_rows {from to relation slow_parts fast_parts} {
  set rows {}
  foreach slow_part $slow_parts fast_part $fast_parts {
    lassign $slow_part notes endpoints setup_slow hold_slow
    lassign $fast_part fast_notes - setup_fast hold_fast
    if {$fast_notes ne $notes} {
      stop "$from to $to is split into different rows at slow and fast"
    }
    lappend rows [list $from $to $relation $endpoints [expr {$notes eq "" ? "none" : $notes}] \
      {*}[lmap worst [list $setup_slow $setup_fast $hold_slow $hold_fast] {number [lindex $worst 0]}]]
  }
  return $rows
}

set related {}
set others {}
set pair_count 0
set related_count 0
set split_text {}
foreach mode $modes {
  set slow_rows [dict get $measured($mode,slow) rows]
  set fast_rows [dict get $measured($mode,fast) rows]
  set slow_splits [dict get $measured($mode,slow) splits]
  set fast_splits [dict get $measured($mode,fast) splits]
  if {[llength $slow_rows] != [llength $fast_rows]} {
    stop "$mode holds [llength $slow_rows] pairs at slow and [llength $fast_rows] at fast"
  }
  if {[lsort [dict keys $slow_splits]] ne [lsort [dict keys $fast_splits]]} {
    stop "$mode splits [join [dict keys $slow_splits] {, }] at slow and [join [dict keys $fast_splits] {, }] at fast"
  }
  foreach slow_row $slow_rows fast_row $fast_rows {
    lassign $slow_row from to relation endpoints notes setup_slow hold_slow
    lassign $fast_row fast_from fast_to - - - setup_fast hold_fast
    if {$fast_from ne $from || $fast_to ne $to} {
      stop "the corners of $mode list the pairs in different orders"
    }
    incr pair_count
    if {[dict exists $slow_splits "$from $to"]} {
      set split_entry [dict get $slow_splits "$from $to"]
      set parts [dict get $split_entry parts]
      set counts [lmap part $parts {lindex $part 1}]
      if {[::tcl::mathop::+ {*}$counts] - [dict get $split_entry shared] != $endpoints} {
        stop "the rows of $from to $to in $mode hold [join $counts { + }] endpoints, [dict get $split_entry shared]\
          of them in two rows, not $endpoints"
      }
      set pair_rows [group_rows $from $to $relation $parts [dict get $fast_splits "$from $to" parts]]
      set shared [dict get $split_entry shared]
      lappend split_text "$from to $to is given in [llength $pair_rows] rows, and [expr {$shared ? "$shared of its\
        endpoints are reached by both kinds of path, so they are counted in both" : "no endpoint is reached by\
        both kinds of path"}]."
    } else {
      set pair_rows [group_rows $from $to $relation [list [list $notes $endpoints $setup_slow $hold_slow]] \
        [list [list $notes $endpoints $setup_fast $hold_fast]]]
    }
    if {$from in $related_clocks && $to in $related_clocks} {
      if {$mode ne "func"} {
        stop "$mode holds the related clocks, which belong to func"
      }
      incr related_count
      lappend related {*}$pair_rows
    } else {
      lappend others {*}[lmap row $pair_rows {linsert $row 0 $mode}]
    }
  }
}
if {$related_count != [llength $related_clocks] ** 2} {
  stop "$related_count pairs of the related clocks, not [expr {[llength $related_clocks] ** 2}]"
}

# ============================================================================
# Setup margin of clk_core by module
# ============================================================================
# The modules must add up to the clk_core pair of the table at the slow
# corner, and their worst path must be the pair's.

set spread [dict get $measured(func,slow) spread]
set margin_limits [dict get $spread limits]
set core_row [lsearch -exact -inline -index 1 [lsearch -exact -all -inline -index 0 \
  [dict get $measured(func,slow) rows] clk_core] clk_core]
set module_rows {}
set totals [lrepeat [llength $margin_limits] 0]
set module_endpoints 0
foreach entry [dict get $spread modules] {
  lassign $entry module endpoints worst path
  set counts [lrange $entry 4 end]
  incr module_endpoints $endpoints
  set totals [lmap total $totals count $counts {expr {$total + $count}}]
  lappend module_rows [list $module $endpoints [number $worst] {*}$counts $path]
}
if {[llength $module_rows] == 0} {
  stop "no module of clk_core to clk_core in func at slow"
}
if {$module_endpoints != [lindex $core_row 3]} {
  stop "the modules of clk_core to clk_core hold $module_endpoints endpoints, not [lindex $core_row 3]"
}
if {![same [lindex $module_rows 0 2] [lindex $core_row 5 0]]} {
  stop "the worst module of clk_core to clk_core reads [lindex $module_rows 0 2] ps, the pair\
    [number [lindex $core_row 5 0]] ps"
}
lappend module_rows [list "every module" $module_endpoints [lindex $module_rows 0 2] {*}$totals \
  [lindex $core_row 5 1]]

# ============================================================================
# Comparison with the sign-off
# ============================================================================
# The sign-off times one mode and corner a session, as these runs do. Its
# worst path of each path group must be this session's worst of the same
# group. The table's figure for a clock is the worst of its pairs into the
# clock, and a difference from the group's figure must have a cause.

set comparison {}
set remarks {}
set unclocked {}
set unexplained 0
foreach mode $modes {
  foreach scene {slow fast} {
    set data $measured($mode,$scene)
    set corner [dict get $corner_names $scene]
    set rows [dict get $data rows]
    foreach kind {setup hold} column {5 6} {
      set compared [dict get $data compared $kind]
      set session_figures {}
      dict for {group block} [dict get $compared groups] {
        set signoff [dict get $block slack]
        set session [lindex [dict get $block session] 0]
        lappend session_figures $session
        set into [lmap row $rows {
          if {[lindex $row 1] ne $group || [lindex $row $column] eq ""} continue
          lindex $row $column 0
        }]
        set table [expr {[llength $into] ? [tcl::mathfunc::min {*}$into] : ""}]
        set path "[dict get $block start] to [dict get $block end]"
        lappend comparison [list $mode $corner $kind $group [expr {$table eq "" ? "-" : [number $table]}] \
          [number $session] [number $signoff] $path]
        set where "$kind of $group in $mode at $corner"
        if {![same $session $signoff]} {
          incr unexplained
          lappend remarks "The $where is not explained: this run gives [number $session] ps and the sign-off\
            [number $signoff] ps."
        } elseif {$table eq "" && [dict get $block launch] eq "none"} {
          dict lappend unclocked [list $group [dict get $block start]] "$mode at $corner"
        } elseif {![same $table $signoff]} {
          incr unexplained
          lappend remarks "The $where is not explained: the table gives [number $table] ps and the sign-off\
            [number $signoff] ps."
        }
      }

      # The output ports, which the sign-off reports as an item of their own
      lassign [dict get $compared outputs] signoff_outputs session_outputs
      lappend session_figures [lindex $session_outputs 0]
      lappend comparison [list $mode $corner $kind "output ports" "-" [number [lindex $session_outputs 0]] \
        [number [lindex $signoff_outputs 0]] [lindex $signoff_outputs 1]]
      if {![same [lindex $session_outputs 0] [lindex $signoff_outputs 0]]} {
        incr unexplained
        lappend remarks "The $kind of the output ports in $mode at $corner is not explained: this run gives\
          [number [lindex $session_outputs 0]] ps and the sign-off [number [lindex $signoff_outputs 0]] ps."
      }

      # The mode's figure in the report, the worst of every group and port
      set figure [dict get $compared figure]
      set table [tcl::mathfunc::min {*}[lmap row $rows {
        if {[lindex $row $column] eq ""} continue
        lindex $row $column 0
      }]]
      set session [tcl::mathfunc::min {*}$session_figures]
      lappend comparison [list $mode $corner $kind "every group" [number $table] [number $session] \
        [number $figure] "figure ${kind}_slack_${mode}_${corner}_ns"]
      if {![same $session $figure] || ![same $table $figure]} {
        incr unexplained
        lappend remarks "The $kind figure of $mode at $corner is not explained: the table gives [number $table] ps,\
          this run [number $session] ps and the sign-off [number $figure] ps."
      }
    }
  }
}

dict for {source places} $unclocked {
  lassign $source group start
  lappend remarks "The $group group ([join $places {, }]) holds the path from $start, an input without a\
    clock that only its max delay exception bounds, so it lies outside the table's pairs."
}

# The report's overall figures and the modes and corners that give them
set overall_text {}
set report_figures [dict get $measured(func,slow) figures]
foreach kind {setup hold} {
  set overall [dict get $measured(func,slow) overall $kind]
  set sources {}
  dict for {name value} $report_figures {
    if {[regexp "^${kind}_slack_(\[a-z]+)_(\[A-Z]+)_ns\$" $name - mode corner] && [same [expr {1000.0 * $value}] $overall]} {
      dict lappend sources $corner $mode
    }
  }
  if {[dict size $sources] == 0} {
    stop "no mode and corner of the report gives its ${kind}_slack_ns"
  }
  set places [lmap {corner names} $sources {string cat [join $names " and "] " at " $corner}]
  lappend overall_text "${kind}_slack_ns, [number $overall] ps, is that of [join $places {, }]"
}

# ============================================================================
# Document
# ============================================================================

set out [open $document_file w]
puts $out ".. Generated by scripts/path_table.tcl and scripts/path_document.tcl ($run_name)."
puts $out ".. Edit the generators, not this file."
puts $out ""
puts $out "Path Groups"
puts $out "==========="
puts $out ""
puts $out "clk_half and clk_quarter are gated copies of clk_core, taken from three matched clock gates at"
puts $out "the root of the tree, so every path among the three clocks is timed as a synchronous path."
puts $out "ul_clk is asynchronous to them and shares no path with them. scan_clk is the only clock of the"
puts $out "shift mode. Slack is in ps, and \"none\" marks a pair without a timed path. The relation gives the"
puts $out "two clock periods in core periods. Endpoint counts are those of the SS corner."
puts $out ""

puts $out "1 Related clocks"
puts $out "----------------"
puts $out ""
puts $out "The table lists every path group among clk_core, clk_half and clk_quarter in the func mode, with"
puts $out "the worst setup and hold slack at SS and FF."
puts $out ""
puts $out "A pair with paths both under a path exception and outside every exception has a row for its"
puts $out "single-cycle paths, marked \"none\", and a row for the paths that each exception selects."
puts $out "Exceptions with the same -from, -to and -through options share a row. The paths of an exception"
puts $out "were measured with its own options. The exceptions were then all set false in the same session,"
puts $out "and the paths of the pair that remained were taken as its single-cycle paths. The rows of a pair"
puts $out "must cover exactly its endpoints, and their worst slack must be the pair's, or the run fails."
if {[llength $split_text]} {
  puts $out [join $split_text " "]
}
puts $out ""
set header {From To Relation Endpoints Exception {Setup SS} {Setup FF} {Hold SS} {Hold FF}}
table $out $header $related

puts $out "2 Other clocks"
puts $out "--------------"
puts $out ""
puts $out "The table lists the path groups of the other clocks in the same way. No path runs between ul_clk"
puts $out "and any of the related clocks, which the measurement checks."
puts $out ""
table $out [linsert $header 0 Mode] $others

puts $out "3 Exceptions"
puts $out "------------"
puts $out ""
puts $out "The table gives each path exception of the constraints with the reason written beside it, and the"
puts $out "launch and capture of the paths that it covers. A launch without a clock is an input port."
puts $out ""
set exception_rows {}
foreach mode $modes {
  foreach exception [dict get $measured($mode,slow) exceptions] {
    lassign $exception description reason pairs endpoints
    lappend exception_rows [list $mode $description [join [lmap pair $pairs {join $pair " to "}] ", "] \
      $endpoints $reason]
  }
}
if {[llength $exception_rows] == 0} {
  stop "the constraints hold no exception"
}
table $out {Mode Exception Paths Endpoints Reason} $exception_rows

puts $out "4 Setup margin of clk_core by module"
puts $out "------------------------------------"
puts $out ""
puts $out "The table gives the setup slack of the clk_core to clk_core endpoints in the func mode at SS by"
puts $out "module instance, worst first. The instance is the first level of the endpoint's name, with a"
puts $out "generate scope joined to the instance in it (g_layer\[1\].grid_bank). Endpoints outside every"
puts $out "module, among them the output ports timed on clk_core, form the row \"top level\". Each endpoint"
puts $out "is counted once, with its worst path, so the modules add up to the endpoints of the pair in"
puts $out "section 1, and a count under a limit is of endpoints whose slack is below it."
puts $out ""
table $out [list Module Endpoints {Setup SS} {*}[lmap limit $margin_limits {string cat "Under $limit ps"}] \
  {Worst path}] $module_rows

puts $out "5 Comparison with the sign-off"
puts $out "------------------------------"
puts $out ""
puts $out "The sign-off times one mode at one corner in each session and reports the worst path of each"
puts $out "path group, which the timer names after the capture clock. The table puts its figures beside the"
puts $out "worst of this table's pairs into the same clock and beside the worst path of the same group in"
puts $out "this run's own sessions. Output ports are an item of their own in the sign-off's report, and"
puts $out "the last row of each check is the mode's figure in the report, the worst of all its groups and"
puts $out "ports."
puts $out ""
table $out {Mode Corner Check {Path group} Table {This run} Sign-off {Sign-off's worst path}} $comparison
if {[llength $remarks]} {
  puts $out [join $remarks " "]
  puts $out ""
}
puts $out "Every other figure agrees with the sign-off's to 0.1 ps."
puts $out "The report's [join $overall_text { and its }], because the sign-off takes the worst over both"
puts $out "modes and its SS, TT and FF corners."
puts $out ""

puts $out "6 Run"
puts $out "-----"
puts $out ""
puts $out "The figures come from $run_name at commit $commit."
puts $out "Each mode was timed at each corner in a session of its own, on the layout that the sign-off"
puts $out "judged and with the sign-off's own parasitics. The timer passes no clock edge through an ASAP7"
puts $out "clock gate whose enable is held at 1, so in the shift mode the case analysis was moved from the"
puts $out "mode ports to the pins that they hold, apart from those clock gates."
puts $out ""
puts $out "- Sign-off run: [dict get $first folder], signoff [dict get $first version], verdict\
  [dict get $first verdict][expr {[dict get $first release] ? ", a release run" : ""}]\
  (report.json sha256 [string range [dict get $first report_sha] 0 11])."
puts $out "- Layout: [dict get $first layout] (sha256 [string range [dict get $first layout_sha] 0 11]),\
  which the report lists as [dict get $first layout_key]."
foreach scene {slow fast} {
  set signoff [dict get $measured(func,$scene) signoff]
  puts $out "- [dict get $signoff corner] parasitics: [dict get $signoff spef]\
    (sha256 [string range [dict get $signoff spef_sha] 0 11])."
}
foreach mode $modes {
  set signoff [dict get $measured($mode,slow) signoff]
  puts $out "- $mode constraints: [dict get $measured($mode,slow) sdc], [expr {[dict get $signoff sdc_signed] ?
    "as the sign-off read them" : "which differ from those that the sign-off read"}]."
}
if {[dict get $measured(func,slow) signoff spef_sha] eq [dict get $measured(func,fast) signoff spef_sha]} {
  puts $out ""
  puts $out "The SS and FF parasitics are the same file, because the sign-off extracts both corners with the"
  puts $out "kit's one set of RC rules."
}
close $out

puts "FIGURE path_signoff_unexplained $unexplained"
puts "FIGURE path_groups $pair_count"
puts "FIGURE path_rows [expr {[llength $related] + [llength $others]}]"
puts "FIGURE path_core_modules [expr {[llength $module_rows] - 1}]"
puts "FIGURE path_exceptions [llength $exception_rows]"
if {$unexplained > 0} {
  stop "$unexplained figures differ from the sign-off's without a cause, written to $document_file"
}
puts "PASS path_table $pair_count groups in [expr {[llength $related] + [llength $others]}] rows written to $document_file"
