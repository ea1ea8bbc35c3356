# =============================================================================
# check_chains.tcl: scan chains of a final database, with hand-off
# =============================================================================

set level $::env(CHECK_LEVEL)
set odb   $::env(CHECK_ODB)
if {$level ni {mpc_bank mpc_top}} {
  error "check_chains: unknown level $level"
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

array set chain_count {mpc_bank 8 mpc_top 32}
set top_chain_range    {32 40}
set chain_spread_pct   3.0
set cfg_clock_gate     u_cfg_clock_gate.u_cell
set unscanned_patterns {*stage1* u_tap.*}
set unscanned_trees    {tck}
set handoff_dir        [expr {[info exists ::env(CHECK_HANDOFF)] ? $::env(CHECK_HANDOFF) : "build/handoff"}]

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set open_items {}
set pending_file signoff/pending
if {[info exists ::env(CHECK_PENDING)]} {
  set pending_file $::env(CHECK_PENDING)
}
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^check_chains\s+(\S+)} $line -> item]} {
      lappend open_items $item
    }
  }
  close $stream
}

set passed 0
set failed 0
set opened 0
set passed_items {}
proc report {item ok text} {
  global passed failed opened open_items passed_items
  if {$ok} {
    puts [format "PASS  %-14s %s" $item $text]
    incr passed
    lappend passed_items $item
  } elseif {$item in $open_items} {
    puts [format "OPEN  %-14s %s" $item $text]
    incr opened
  } else {
    puts [format "FAIL  %-14s %s" $item $text]
    incr failed
  }
}

proc listed {faults} {
  if {[llength $faults] == 0} {
    return ""
  }
  return ": [join [lrange $faults 0 3] {, }]"
}

proc finish {} {
  global level passed failed opened open_items passed_items
  foreach item $open_items {
    if {$item in $passed_items} {
      puts [format "FAIL  %-14s passes, so its row in signoff/pending must go" $item]
      incr failed
    }
  }
  puts "check_chains $level: $passed passed, $failed failed, $opened open"
  exit [expr {$failed > 0}]
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# A sequential cell's tree is found by walking its clock pin back through
# buffers, inverters and clock gates to a port. The configuration clock gate
# starts a tree of its own.
proc tree_of {inst} {
  global cfg_clock_gate tree_cache
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return unclocked
  }
  set net [$iterm getNet]
  set walked {}
  while {1} {
    set key [$net getName]
    if {[info exists tree_cache($key)]} {
      set tree $tree_cache($key)
      break
    }
    lappend walked $key
    set tree ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set tree [expr {[$bterm getName] eq "clk" ? "core_clk" : [$bterm getName]}]
      }
    }
    if {$tree ne ""} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set tree undriven
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    # The clock tree builder may copy the gate (clone_N_ before its name).
    if {[$source getName] eq $cfg_clock_gate || [string match clone_*_$cfg_clock_gate [$source getName]]} {
      set tree cfg_clk
      break
    }
    if {[string match ICG* $master]} {
      set input [$source findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$source findITerm A]
    } else {
      set tree "driven by $master"
      break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set tree undriven
      break
    }
    set net [$input getNet]
  }
  foreach key $walked {
    set tree_cache($key) $tree
  }
  return $tree
}

# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

proc is_scan_mux {inst} {
  string match *_scan_mux [$inst getName]
}

# Flop behind a reset flop's scan mux, found through the mux output
proc muxed_flop {block mux} {
  set net [[$mux findITerm Y] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match DFF* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
  }
  return [$block findInst [string range [$mux getName] 0 end-9]]
}

# Scan stops reached from a net through buffers and inverters. Each stop is
# {kind object inversion}, the inversion counted from the net.
proc scan_stops {block net} {
  set stops {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversion
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName] $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend stops [list flop $inst $inversion]
      } elseif {[is_scan_mux $inst] && $pin eq "B1"} {
        lappend stops [list flop [muxed_flop $block $inst] $inversion]
      } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
        lappend stops [list latch $inst $inversion]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend stops [list segment [list $inst $index] $inversion]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversion]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inversion}]]
      }
    }
  }
  return $stops
}

proc output_net {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [list [$iterm getNet] [expr {$pin eq "QN"}]]
    }
  }
  return [list NULL 0]
}

# Walks one chain from a scan_in port. The result is a dict with the ordered
# elements {kind name tree inversion}, the port reached and any faults.
proc trace_chain {block port} {
  global segments
  set faults {}
  set elements {}
  set ending lost
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    return [dict create elements {} ending "no port" faults [list "no $port"]]
  }
  set net [$bterm getNet]
  set inversion 0
  set visited {}
  while {1} {
    set stops [scan_stops $block $net]
    if {[llength $stops] == 0} {
      break
    }
    if {[llength $stops] > 1} {
      lappend faults "fork after [expr {[llength $elements] ? [lindex $elements end 1] : $port}]"
    }
    lassign [lindex $stops 0] kind object step
    set inversion [expr {$inversion ^ $step}]
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {$kind eq "segment"} {
      lassign $object inst index
      set name [$inst getName]
      lappend elements [list segment $name $name $inversion $index]
      if {[dict exists $segments $index]} {
        set inversion [expr {$inversion ^ [dict get $segments $index inversion]}]
      }
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      set key "$name/$index"
    } else {
      set name [$object getName]
      lappend elements [list $kind $name [tree_of $object] $inversion]
      lassign [output_net $object] net inverting
      set inversion [expr {$inversion ^ $inverting}]
      set key $name
    }
    if {[dict exists $visited $key]} {
      lappend faults "loop at $key"
      set ending loop
      break
    }
    dict set visited $key 1
    if {$net eq "NULL"} {
      break
    }
  }
  return [dict create elements $elements ending $ending faults $faults inversion $inversion]
}

set segments {}

proc scan_element_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] || [is_scan_mux $inst]} {
      incr count
    }
  }
  return $count
}

proc flop_count {elements} {
  set count 0
  foreach element $elements {
    if {[lindex $element 0] eq "flop"} {
      incr count
    }
  }
  return $count
}

# -----------------------------------------------------------------------------
# Databases
# -----------------------------------------------------------------------------

if {![file exists $odb]} {
  report database 0 "$odb not found"
  finish
}
read_db $odb
set block [ord::get_db_block]

# The top's bank segments are traced in the bank's own database.
if {$level eq "mpc_top"} {
  set bank_odb [expr {[info exists ::env(CHECK_BANK_ODB)] ? $::env(CHECK_BANK_ODB) : ""}]
  if {$bank_odb eq "" || ![file exists $bank_odb]} {
    report bank_database 0 "CHECK_BANK_ODB '$bank_odb' not found, bank segments cannot be counted"
    finish
  }
  set bank_db [odb::dbDatabase_create]
  odb::read_db $bank_db $bank_odb
  set bank_block [[$bank_db getChip] getBlock]
  array unset tree_cache
  set segment_faults {}
  set segment_flops 0
  for {set index 0} {$index < $chain_count(mpc_bank)} {incr index} {
    set trace [trace_chain $bank_block "scan_in\[$index\]"]
    dict set segments $index $trace
    incr segment_flops [flop_count [dict get $trace elements]]
    if {[dict get $trace ending] ne "scan_out\[$index\]"} {
      lappend segment_faults "segment $index ends at [dict get $trace ending]"
    }
    lappend segment_faults {*}[dict get $trace faults]
  }
  set bank_elements [scan_element_count $bank_block]
  if {$segment_flops != $bank_elements} {
    lappend segment_faults "$segment_flops of $bank_elements bank scan elements on segments"
  }
  report bank_segments [expr {[llength $segment_faults] == 0}] \
    "[dict size $segments] segments traced in $bank_odb[listed $segment_faults]"
  array unset tree_cache
}

# -----------------------------------------------------------------------------
# Chain count
# -----------------------------------------------------------------------------

set inputs 0
set outputs 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
    incr inputs
  }
  if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
    incr outputs
  }
}
set count_ok [expr {$inputs == $chain_count($level) && $outputs == $inputs}]
if {$level eq "mpc_top"} {
  lassign $top_chain_range lowest highest
  set count_ok [expr {$count_ok && $inputs >= $lowest && $inputs <= $highest}]
}
report chain_count $count_ok "$inputs scan_in and $outputs scan_out ports, target $chain_count($level)"

# -----------------------------------------------------------------------------
# Trace
# -----------------------------------------------------------------------------

set chains {}
set link_faults {}
for {set chain 0} {$chain < $inputs} {incr chain} {
  set trace [trace_chain $block "scan_in\[$chain\]"]
  if {[dict get $trace ending] ne "scan_out\[$chain\]"} {
    lappend link_faults "chain $chain ends at [dict get $trace ending]"
  }
  foreach fault [dict get $trace faults] {
    lappend link_faults "chain $chain: $fault"
  }
  lappend chains $trace
}
report chain_links [expr {[llength $link_faults] == 0}] \
  "[llength $chains] chains traced from scan_in\[i\] to scan_out\[i\][listed $link_faults]"

# -----------------------------------------------------------------------------
# Coverage and lengths
# -----------------------------------------------------------------------------

set lengths {}
set own_lengths {}
set segment_lengths {}
set on_chains 0
set seen_flops {}
set repeated 0
foreach trace $chains {
  set own [flop_count [dict get $trace elements]]
  set length $own
  foreach element [dict get $trace elements] {
    if {[lindex $element 0] eq "flop"} {
      if {[dict exists $seen_flops [lindex $element 1]]} {
        incr repeated
      }
      dict set seen_flops [lindex $element 1] 1
    }
    if {[lindex $element 0] eq "segment" && [dict exists $segments [lindex $element 4]]} {
      set segment [flop_count [dict get $segments [lindex $element 4] elements]]
      incr length $segment
      lappend segment_lengths $segment
    }
  }
  incr on_chains $own
  lappend own_lengths $own
  lappend lengths $length
}

set elements [scan_element_count $block]
report coverage [expr {$on_chains == $elements && $repeated == 0 && $elements > 0}] \
  "$on_chains of $elements scan elements of the level on chains, $repeated on more than one"

set longest  [tcl::mathfunc::max 0 {*}$lengths]
set shortest [tcl::mathfunc::min $longest {*}$lengths]
set spread   [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
report chain_lengths [expr {$longest > 0 && $spread <= $chain_spread_pct}] \
  [format "full chains of %d to %d flops, %.2f%% below the longest, limit %.0f%%" \
    $shortest $longest $spread $chain_spread_pct]
if {$level eq "mpc_top" && [llength $segment_lengths]} {
  puts [format "NOTE  %-14s top flops %d to %d a chain, bank segments %d to %d" segments \
    [tcl::mathfunc::min {*}$own_lengths] [tcl::mathfunc::max {*}$own_lengths] \
    [tcl::mathfunc::min {*}$segment_lengths] [tcl::mathfunc::max {*}$segment_lengths]]
}

# -----------------------------------------------------------------------------
# Lockup latches
# -----------------------------------------------------------------------------

# Every change of tree between two sequential elements needs a transparent-low
# latch on the launching tree in between. A bank segment is a tree of its own.
set crossings {}
set lockup_faults {}
set bank_faults {}
set bank_exits {}
set chain 0
foreach trace $chains {
  set last_tree ""
  set last_name ""
  set latch_tree ""
  foreach element [dict get $trace elements] {
    lassign $element kind name tree
    if {$kind eq "latch"} {
      if {![string match DLL* [[[$block findInst $name] getMaster] getName]]} {
        lappend lockup_faults "$name is not transparent low"
      }
      set latch_tree $tree
      continue
    }
    set tree_class [expr {$kind eq "segment" ? "bank" : $tree}]
    if {$last_tree ne "" && $tree ne $last_tree} {
      set last_class [expr {[string match u_bank* $last_tree] ? "bank" : $last_tree}]
      dict lappend crossings "$last_class to $tree_class" $chain
      if {$latch_tree ne $last_tree} {
        set fault "chain $chain $last_name to $name without a latch on $last_tree"
        lappend lockup_faults $fault
        if {$last_class eq "bank"} {
          lappend bank_faults $fault
        }
      }
    }
    set last_tree $tree
    set last_name $name
    set latch_tree ""

    # a latch at the end of a bank segment locks up the bank's tree
    if {$kind eq "segment" && [lindex [dict get $segments [lindex $element 4] elements] end 0] eq "latch"} {
      set latch_tree $name
    }
  }
  if {[string match u_bank* $last_tree]} {
    lappend bank_exits $chain
  }
  incr chain
}
set summary {}
dict for {kind list} $crossings {
  lappend summary "$kind [llength $list]"
}
report lockup [expr {[llength $lockup_faults] == 0}] \
  "clock tree crossings: [expr {[llength $summary] ? [join $summary {, }] : "none"}][listed $lockup_faults]"

# The chains leave the banks for scan_out, so there is normally no crossing
# from a bank back to the top's trees to judge.
if {$level eq "mpc_top"} {
  set reentries 0
  dict for {kind list} $crossings {
    if {[string match "bank to *" $kind]} {
      incr reentries [llength $list]
    }
  }
  report bank_to_top [expr {[llength $bank_faults] == 0}] \
    "[llength $bank_exits] chains leave their bank straight for scan_out, $reentries re-enter top flops[listed $bank_faults]"
}

# -----------------------------------------------------------------------------
# Unscanned cells
# -----------------------------------------------------------------------------

proc unscanned {name tree} {
  global unscanned_patterns unscanned_trees
  if {$tree in $unscanned_trees} {
    return 1
  }
  foreach pattern $unscanned_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set intruders {}
set bad_ends {}
set all_traces $chains
dict for {index trace} $segments {
  lappend all_traces $trace
}
foreach trace $all_traces {
  foreach element [dict get $trace elements] {
    lassign $element kind name tree
    if {$kind eq "flop" && [unscanned $name $tree]} {
      lappend intruders $name
    }
  }
  # A chain that ends in a bank segment ends where that segment does.
  set last {}
  foreach element [dict get $trace elements] {
    switch [lindex $element 0] {
      flop    { set last $element }
      segment { set last {} }
    }
  }
  if {[llength $last] && [string match *stage1* [lindex $last 1]]} {
    lappend bad_ends [lindex $last 1]
  }
}
report unscanned [expr {[llength $intruders] == 0}] \
  "[llength $intruders] TAP flops or synchronizer first stages on chains[listed $intruders]"
report chain_ends [expr {[llength $bad_ends] == 0}] \
  "[llength $bad_ends] chains or segments ending on a synchronizer first stage[listed $bad_ends]"

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

proc plain {name} {
  string map {"\\\[" "\[" "\\\]" "\]"} $name
}

# Inversion is the parity from the chain's scan_in port to the element's scan
# input. Bank segments are expanded with the bank's own elements. A failing
# database is not described, and an older description is removed, so that a
# stale file is never handed over.
file mkdir $handoff_dir
set handoff [file join $handoff_dir ${level}_scan_chains.txt]
file delete -force $handoff
if {$failed} {
  report handoff 0 "$handoff not written, $failed items failed"
  finish
}
set stream [open $handoff w]
puts $stream "# Written by scripts/check_chains.tcl from $odb"
puts $stream "# chain  scan_in  scan_out  length  output_inversion"
puts $stream "# then one line per element: position  kind  inversion  clock  instance"
set chain 0
foreach trace $chains {
  puts $stream [format "chain %d  scan_in\[%d\]  %s  %d  %d" $chain $chain [dict get $trace ending] \
    [lindex $lengths $chain] [dict get $trace inversion]]
  set position 0
  foreach element [dict get $trace elements] {
    lassign $element kind name tree inversion index
    if {$kind ne "segment"} {
      set place [expr {$kind eq "flop" ? $position : "-"}]
      puts $stream [format "  %4s  %-7s %d  %-8s %s" $place $kind $inversion $tree [plain $name]]
      if {$kind eq "flop"} {
        incr position
      }
      continue
    }
    puts $stream [format "  segment %s scan_in\[%d\] to scan_out\[%d\]" $name $index $index]
    foreach inner [dict get $segments $index elements] {
      lassign $inner inner_kind inner_name inner_tree inner_inversion
      set place [expr {$inner_kind eq "flop" ? $position : "-"}]
      puts $stream [format "  %4s  %-7s %d  %-8s %s/%s" $place $inner_kind \
        [expr {$inversion ^ $inner_inversion}] $inner_tree $name [plain $inner_name]]
      if {$inner_kind eq "flop"} {
        incr position
      }
    }
  }
  incr chain
}
close $stream
report handoff [expr {[llength $chains] > 0}] "$handoff, [llength $chains] chains"

finish
