# =============================================================================
# bank_floorplan.tcl: bank keep-out, then scan swap
# =============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Monitor keep-out at the north-east corner
# -----------------------------------------------------------------------------
set side [expr {round($::env(BANK_KEEPOUT) * $dbu)}]
set x1   [expr {[$die xMax] - $side}]
set y1   [expr {[$die yMax] - $side}]
set x2   [$die xMax]
set y2   [$die yMax]

odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}

# Rows are shortened rather than blocked, so that no tap or endcap lands
# inside the keep-out.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y1 || [$box xMax] <= $x1} {
    continue
  }
  lassign [$row getOrigin] row_x row_y
  set site     [$row getSite]
  set spacing  [$row getSpacing]
  set sites    [expr {($x1 - $row_x) / $spacing}]
  set row_name [$row getName]
  set orient   [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $row_name $site $row_x $row_y $orient HORIZONTAL $sites $spacing
}

utl::info FLW 902 "Keep-out [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]\
  to [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] um."

source $::env(FLOW_SCRIPTS)/scan_swap.tcl
