# =============================================================================
# top_macros.tcl: bank array and top SRAMs
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

proc macros_of {block master_name} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] \
               [expr {[$master getHeight] / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------
# Banks 0 and 1 sit on the strip, 2 and 3 above them, all in R0 so that
# every bank has its pins on its south edge.
set banks [macros_of $block mpc_bank]
if {[llength $banks] != 4} {
  utl::error FLW 910 "Expected four banks, found [llength $banks]."
}
lassign [master_size mpc_bank] bank_width bank_height
set x0 [expr {[$die xMin] / double($dbu) + $::env(TOP_MARGIN)}]
set y0 [expr {[$die yMin] / double($dbu) + $::env(TOP_STRIP)}]
set index 0
foreach name $banks {
  set x [expr {$x0 + ($index % 2) * ($bank_width + $::env(TOP_CHANNEL))}]
  set y [expr {$y0 + ($index / 2) * ($bank_height + $::env(TOP_CHANNEL))}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  incr index
}

# -----------------------------------------------------------------------------
# SRAMs at the east end of the strip
# -----------------------------------------------------------------------------
# From east to west: the two flush staging macros, then the durability
# table. All face their pins west, toward the fill router and flush logic,
# and are set back from the east edge to leave room for the east pins.
set srams [concat [macros_of $block fakeram_256x64] [macros_of $block fakeram7_256x32]]
set x [expr {$core_ux - $::env(TOP_SRAM_SETBACK)}]
foreach name $srams {
  set master [[[$block findInst $name] getMaster] getName]
  lassign [master_size $master] width height
  set x [expr {$x - $width}]
  place_macro -macro_name $name -location [list $x $core_ly] -orientation R0
  set x [expr {$x - $::env(TOP_SRAM_CHANNEL)}]
}

utl::info FLW 911 "Placed [llength $banks] banks ($bank_width x $bank_height um)\
  and [llength $srams] SRAMs."
