# =============================================================================
# top_pre_cts.tcl: top clock sinks that the tree builder must not balance
# =============================================================================

source $::env(FLOW_SCRIPTS)/pre_cts.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM candidates
# -----------------------------------------------------------------------------
# The divider's clock gate shares the SRAMs' clock net and would pass for
# their nearest flop. Only edge-triggered registers stay candidates.
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set candidates {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name flops gate
  set kept {}
  foreach flop $flops {
    if {[dict exists $registers $flop]} {
      lappend kept $flop
    }
  }
  lappend candidates [list $inst_name $pin_name $kept $gate]
}
set ::sram_clock_pins $candidates

# -----------------------------------------------------------------------------
# Bank branch
# -----------------------------------------------------------------------------
# The tree builder put the four bank pins on a macro tree with two levels and
# up to 250 um of wire each, 354 ps from the port (top_09), and the register
# tree was then delayed at its root by 14 buffers to meet the banks. The bank
# pins come off the tree here and get a branch of their own, built after the
# tree (top_post_cts.tcl).
set ::bank_clock_pins {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] || [[$inst getMaster] getName] ni $::env(BANK_MASTERS)} {
    continue
  }
  [$inst findITerm $::env(BANK_CLOCK_PIN)] disconnect
  lappend ::bank_clock_pins [$inst getName]/$::env(BANK_CLOCK_PIN)
}

# -----------------------------------------------------------------------------
# Sinks in the channels
# -----------------------------------------------------------------------------
# Two scan lockups between the north banks' chains stand in the channel
# between the bank rows, 120 um above the strip. The builder's sink region
# then took the whole bank column, its upper branch points moved to the
# channels, and the strip's west third was clocked 60 to 110 ps late
# (top_13). Every register tree sink in the channel between the bank rows,
# at or above the south banks' top edge, comes off the tree and is hung on
# the bank branch afterwards (top_post_cts.tcl). A sink at the foot of the
# channel between the south banks stays on the tree: taken off with the
# others, scan_lockup_6, 0.5 um above the strip, hung 185 um from its
# buffer at 235.8 ps of slew at TT (top_17).
set strip_top 1e12
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [[$inst getMaster] getName] in $::env(BANK_MASTERS)} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin])}]
  }
}
set south_top 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] && [[$inst getMaster] getName] in $::env(BANK_MASTERS) \
        && [[$inst getBBox] yMin] == $strip_top} {
    set south_top [expr {max($south_top, [[$inst getBBox] yMax])}]
  }
}
set clock_port [get_full_name [get_property [get_clocks core_clk] sources]]
set ::channel_clock_pins {}
foreach iterm [[[$block findBTerm $clock_port] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$inst isBlock] || ![$iterm isInputSignal]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y >= $south_top} {
    lappend ::channel_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 945 "Took [llength $::channel_clock_pins] clock pins between the bank rows off the clock tree."

# -----------------------------------------------------------------------------
# Divider clock gate
# -----------------------------------------------------------------------------
# The gate goes on the macro tree as well, which put cfg_clk 350 ps after
# core_clk. It is hung on the register tree after the tree, early by the
# delay of the gate and its own tree.
set gate_iterm [[$block findInst $::env(CFG_CLOCK_GATE)] findITerm CLK]
set flops {}
foreach sink [[$gate_iterm getNet] getITerms] {
  if {[dict exists $registers [[$sink getInst] getName]] && [[$sink getMTerm] getName] eq "CLK"} {
    lappend flops [[$sink getInst] getName]
  }
}
set ::clock_gate_pin [list $::env(CFG_CLOCK_GATE) CLK $flops]
$gate_iterm disconnect

utl::info FLW 940 "Took [llength $::bank_clock_pins] bank clock pins and the clock gate\
  $::env(CFG_CLOCK_GATE) off the clock tree."
