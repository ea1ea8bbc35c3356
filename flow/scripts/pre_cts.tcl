# =============================================================================
# pre_cts.tcl: take the SRAM clock pins off the tree
# =============================================================================

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are disconnected here and hung
# on leaf nets of the register tree afterwards (post_cts.tcl). The flops that
# share each SRAM's clock net are recorded as candidates, so that no SRAM
# lands behind a clock gate.
set block [ord::get_db_block]
set ::sram_clock_pins {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(SRAM_MASTERS)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $::env(SRAM_CLOCK_PINS)} {
      continue
    }
    set net [$iterm getNet]
    set flops {}
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[[$sink getMTerm] getName] eq "CLK" && ![$master isBlock]} {
        lappend flops [[$sink getInst] getName]
      }
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $flops]
    $iterm disconnect
  }
}

utl::info FLW 930 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock tree."
