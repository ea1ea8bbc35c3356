# =============================================================================
# write_chains.tcl: scan chain description for ATPG from a final database
# =============================================================================

set level $::env(CHAINS_LEVEL)
set odb   $::env(CHAINS_ODB)
set out   $::env(CHAINS_OUT)
set run   [expr {[info exists ::env(CHAINS_RUN)] ? $::env(CHAINS_RUN) : "unnamed"}]
set commit [expr {[info exists ::env(CHAINS_COMMIT)] ? $::env(CHAINS_COMMIT) : "unknown"}]
if {$level ni {mpc_bank mpc_top}} {
  error "write_chains: unknown level $level"
}
array set chain_count {mpc_bank 8 mpc_top 32}
set cfg_clock_gate u_cfg_clock_gate.u_cell

# The written file is removed first, so that a failing run leaves no stale
# description behind.
file delete -force $out
foreach file [list $odb $::env(CHAINS_SHIFT_SDC) $::env(CHAINS_CAPTURE_SDC)] {
  if {![file readable $file]} {
    error "write_chains: $file not readable"
  }
}

# -----------------------------------------------------------------------------
# Test setup from the hand-off constraints
# -----------------------------------------------------------------------------

# The values are those of the per-mode SDC files that write_sdc made, so the
# description and the constraints cannot disagree.
proc mode_setup {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set setup {}
  foreach port {test_mode scan_en} {
    if {![regexp "set_case_analysis (\[01\]) \\\[get_ports \\{?$port\\}?\\\]" $text -> value]} {
      error "write_chains: no case analysis of $port in $file"
    }
    dict set setup $port $value
  }
  if {![regexp {create_clock -name core_clk -period ([0-9.]+)[^\n]*get_ports \{?clk\}?} $text -> period]} {
    error "write_chains: no core_clk on port clk in $file"
  }
  dict set setup period $period
  return $setup
}
set shift   [mode_setup $::env(CHAINS_SHIFT_SDC)]
set capture [mode_setup $::env(CHAINS_CAPTURE_SDC)]

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# The clock pin is walked back through buffers, inverters and clock gates to
# a port, as scripts/check_chains.tcl does. The configuration clock gate is
# the root of cfg_clk. The result is {clock root}.
proc clock_of {inst} {
  global cfg_clock_gate tree_cache
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return {unclocked -}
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
        set name [$bterm getName]
        set tree [list [expr {$name eq "clk" ? "core_clk" : $name}] "port:$name"]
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
      set tree {undriven -}
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    # The clock tree builder may copy the gate (clone_N_ before its name).
    if {[$source getName] eq $cfg_clock_gate || [string match clone_*_$cfg_clock_gate [$source getName]]} {
      set tree [list cfg_clk "pin:[$source getName]/[[$driver getMTerm] getName]"]
      break
    }
    if {[string match ICG* $master]} {
      set input [$source findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$source findITerm A]
    } else {
      set tree [list "driven by $master" -]
      break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set tree {undriven -}
      break
    }
    set net [$input getNet]
  }
  foreach key $walked {
    set tree_cache($key) $tree
  }
  return $tree
}

proc clock_net {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return -
  }
  return [plain [[$iterm getNet] getName]]
}

proc plain {name} {
  string map {"\\\[" "\[" "\\\]" "\]"} $name
}

# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

# The stops are those of scripts/check_chains.tcl: the SI pin of a scan
# flop, the B1 pin of a reset flop's scan mux, the D pin of a latch and the
# scan_in pin of a block. Buffers and inverters are passed.
proc is_scan_mux {inst} {
  string match *_scan_mux [$inst getName]
}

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

# Elements in shift order, each a dict of kind, name, inversion at its scan
# input, and either the clock or the block and segment index. A fork, a loop
# or a chain that does not reach its own scan_out stops the script.
proc trace_chain {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "write_chains: no port $port"
  }
  set net [$bterm getNet]
  set inversion 0
  set elements {}
  set visited {}
  while {1} {
    set stops [scan_stops $block $net]
    if {[llength $stops] != 1} {
      set after [expr {[llength $elements] ? [dict get [lindex $elements end] name] : $port}]
      error "write_chains: [llength $stops] scan stops after $after on the chain from $port"
    }
    lassign [lindex $stops 0] kind object step
    set inversion [expr {$inversion ^ $step}]
    if {$kind eq "port"} {
      return [dict create elements $elements ending $object inversion $inversion]
    }
    if {$kind eq "segment"} {
      lassign $object inst index
      set name [$inst getName]
      lappend elements [dict create kind segment name $name index $index inversion $inversion]
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      set inversion [expr {$inversion ^ [segment_inversion $index]}]
      set key $name/$index
    } else {
      set name [$object getName]
      lassign [clock_of $object] clock root
      lappend elements [dict create kind $kind name [plain $name] inversion $inversion \
        clock $clock root $root net [clock_net $object] master [[$object getMaster] getName]]
      lassign [output_net $object] net inverting
      set inversion [expr {$inversion ^ $inverting}]
      set key $name
    }
    if {[dict exists $visited $key]} {
      error "write_chains: loop at $key on the chain from $port"
    }
    dict set visited $key 1
    if {$net eq "NULL"} {
      error "write_chains: chain from $port open after $key"
    }
  }
}

proc segment_inversion {index} {
  global segments
  if {![dict exists $segments $index]} {
    error "write_chains: bank segment $index not traced"
  }
  return [dict get $segments $index inversion]
}

proc count_of {elements kind} {
  set count 0
  foreach element $elements {
    if {[dict get $element kind] eq $kind} {
      incr count
    }
  }
  return $count
}

proc trace_level {block count} {
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set trace [trace_chain $block "scan_in\[$chain\]"]
    if {[dict get $trace ending] ne "scan_out\[$chain\]"} {
      error "write_chains: chain $chain ends at [dict get $trace ending]"
    }
    lappend chains $trace
  }
  return $chains
}

# -----------------------------------------------------------------------------
# Databases
# -----------------------------------------------------------------------------

set segments {}
if {$level eq "mpc_top"} {
  set bank_odb $::env(CHAINS_BANK_ODB)
  if {![file readable $bank_odb]} {
    error "write_chains: bank database $bank_odb not readable"
  }
  set bank_db [odb::dbDatabase_create]
  odb::read_db $bank_db $bank_odb
  set bank_block [[$bank_db getChip] getBlock]
  set index 0
  foreach trace [trace_level $bank_block $chain_count(mpc_bank)] {
    dict set segments $index $trace
    incr index
  }
  array unset tree_cache
}

read_db $odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "write_chains: $odb holds [$block getName], not $level"
}
set chains [trace_level $block $chain_count($level)]

# -----------------------------------------------------------------------------
# Description
# -----------------------------------------------------------------------------

proc segment_length {index} {
  global segments
  count_of [dict get $segments $index elements] flop
}

set stream [open $out.part w]
puts $stream "# Scan chains of $level, written by scripts/write_chains.tcl"
puts $stream "# database $odb"
puts $stream "# run $run, commit $commit"
puts $stream "#"
puts $stream [format "# shift    test_mode = %s  scan_en = %s  core_clk on port clk, period %s ns, rising edge" \
  [dict get $shift test_mode] [dict get $shift scan_en] [expr {[dict get $shift period] / 1000.0}]]
puts $stream [format "# capture  test_mode = %s  scan_en = %s  core_clk period %s ns" \
  [dict get $capture test_mode] [dict get $capture scan_en] [expr {[dict get $capture period] / 1000.0}]]
puts $stream "#"
puts $stream "# One header per chain, then its elements in shift order from scan_in."
puts $stream "# chain <n>  <scan_in port>  <scan_out port>  length <flops>  latches <count>  inversion <parity>"
puts $stream "#   <position>  flop|latch  <inversion>  <clock>  <root>  <clock net>  <cell>  <instance>"
puts $stream "#   <first>-<last>  segment  <inversion>  <block instance>  scan_in\[k\] to scan_out\[k\]  <flops> flops  <latches> latches"
puts $stream "# Position 0 is the flop next to scan_in, and a latch takes no position. Inversion"
puts $stream "# is the parity from scan_in to the element's scan input, and the header's parity"
puts $stream "# is that of scan_out. A segment is chain k of the bank's own description."

set chain 0
set table {}
foreach trace $chains {
  set elements [dict get $trace elements]
  set length [count_of $elements flop]
  set latches [count_of $elements latch]
  foreach element $elements {
    if {[dict get $element kind] eq "segment"} {
      set index [dict get $element index]
      incr length [segment_length $index]
      incr latches [count_of [dict get $segments $index elements] latch]
    }
  }
  puts $stream ""
  puts $stream [format "chain %d  %s  %s  length %d  latches %d  inversion %d" \
    $chain "scan_in\[$chain\]" [dict get $trace ending] $length $latches [dict get $trace inversion]]

  set position 0
  set top_flops 0
  set top_latches 0
  set reference -
  foreach element $elements {
    set inversion [dict get $element inversion]
    switch [dict get $element kind] {
      flop {
        puts $stream [format "  %7d  flop     %d  %-8s %-30s %-48s %-22s %s" $position $inversion \
          [dict get $element clock] [dict get $element root] [dict get $element net] \
          [dict get $element master] [dict get $element name]]
        incr position
        incr top_flops
      }
      latch {
        incr top_latches
        puts $stream [format "  %7s  latch    %d  %-8s %-30s %-48s %-22s %s" - $inversion \
          [dict get $element clock] [dict get $element root] [dict get $element net] \
          [dict get $element master] [dict get $element name]]
      }
      segment {
        set index [dict get $element index]
        set flops [segment_length $index]
        set inner_latches [count_of [dict get $segments $index elements] latch]
        set last [expr {$position + $flops - 1}]
        set reference "[dict get $element name] segment $index ($flops)"
        puts $stream [format "  %7s  segment  %d  %-8s scan_in\[%d\] to scan_out\[%d\]  %d flops  %d latches" \
          "$position-$last" $inversion [dict get $element name] $index $index $flops $inner_latches]
        incr position $flops
      }
    }
  }
  lappend table [list $chain $top_flops $reference $top_latches $length]
  incr chain
}
close $stream
file rename -force $out.part $out

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

puts [format "%-5s %5s  %-24s %7s %6s" chain top segment latches length]
foreach row $table {
  puts [format "%-5s %5s  %-24s %7s %6s" {*}$row]
}
set lengths [lmap row $table {lindex $row 4}]
puts "write_chains $level: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] flops, written to $out"
