# =============================================================================
# block_keepout.tcl: no global routing through a hardened block's metal
# =============================================================================

# A bank's abstract obstructs M1 to M6 over its whole outline, yet FastRoute
# gave guides on M6 up to 3.7 um inside u_bank0's east edge, where the
# detailed router then met the bank's obstruction and its M6 supply straps
# and left 10 violations after 19 passes (top_13: clknet_4_3_0_clk and
# net9272, shorts to VDD and VSS in LVS). Every gcell that lies inside a
# block on its obstructed layers gets no capacity. The region stands 0.3 um
# inside the block's outline, so that a gcell across its edge keeps its
# capacity outside, and 1.2 um inside its south edge, where its pins are.
# KEEPOUT_MASTERS names the blocks; the SRAMs are left out, since their
# pins stand inside their outline.
proc block_route_keepout {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set count 0
  if {![info exists ::env(KEEPOUT_MASTERS)]} {
    return
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $::env(KEEPOUT_MASTERS) [$master getName]] < 0} {
      continue
    }
    set layers {}
    foreach obs [$master getObstructions] {
      set layer [$obs getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
      }
    }
    set box [$inst getBBox]
    set region [list [expr {[$box xMin] / double($dbu) + 0.3}] [expr {[$box yMin] / double($dbu) + 1.2}] \
      [expr {[$box xMax] / double($dbu) - 0.3}] [expr {[$box yMax] / double($dbu) - 0.3}]]
    foreach layer [lsort -unique $layers] {
      if {[[$tech findLayer $layer] getRoutingLevel] < [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]} {
        continue
      }
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
    incr count
  }
  utl::info FLW 966 "$count blocks closed to global routing on their obstructed layers."
}
