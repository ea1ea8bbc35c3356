# =============================================================================
# bank_macros.tcl: data and tag macro rows of the bank
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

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

# Every macro has its pins on the left edge. In each pair the left macro is
# mirrored, so both face their pins into the channel between them, and
# neighbouring pairs meet back to back.
proc place_pairs {names x y width channel} {
  set pair_width [expr {2 * $width + $channel}]
  set index 0
  foreach name $names {
    set pair [expr {$index / 2}]
    set x_left [expr {$x + $pair * $pair_width}]
    if {$index % 2 == 0} {
      place_macro -macro_name $name -location [list $x_left $y] -orientation MY
    } else {
      place_macro -macro_name $name -location [list [expr {$x_left + $width + $channel}] $y] \
        -orientation R0
    }
    incr index
  }
  return [expr {[llength $names] / 2 * $pair_width}]
}

# -----------------------------------------------------------------------------
# Data row along the north edge
# -----------------------------------------------------------------------------
# The row is centred in the span west of the keep-out.
set data_macros [macros_of $block fakeram_256x64]
lassign [master_size fakeram_256x64] data_width data_height
set data_pairs [expr {[llength $data_macros] / 2}]
set data_row   [expr {$data_pairs * (2 * $data_width + $::env(BANK_DATA_CHANNEL))}]
set data_limit [expr {$core_ux - $::env(BANK_KEEPOUT)}]
if {$core_lx + $data_row > $data_limit} {
  utl::error FLW 903 "Data row of $data_row um does not fit west of the keep-out at $data_limit um."
}
set data_x [expr {$core_lx + floor(($data_limit - $core_lx - $data_row) / 2.0)}]
set data_y [expr {$core_uy - $data_height}]
place_pairs $data_macros $data_x $data_y $data_width $::env(BANK_DATA_CHANNEL)

# -----------------------------------------------------------------------------
# Tag row under the middle of the data row
# -----------------------------------------------------------------------------
set tag_macros [macros_of $block fakeregfile_32x46]
lassign [master_size fakeregfile_32x46] tag_width tag_height
set tag_row [expr {[llength $tag_macros] / 2 * (2 * $tag_width + $::env(BANK_TAG_CHANNEL))}]
set tag_x   [expr {$data_x + floor(($data_row - $tag_row) / 2.0)}]
set tag_y   [expr {$data_y - $::env(BANK_TAG_GAP) - $tag_height}]
place_pairs $tag_macros $tag_x $tag_y $tag_width $::env(BANK_TAG_CHANNEL)

utl::info FLW 904 "Placed [llength $data_macros] data macros (row $data_row um at y $data_y)\
  and [llength $tag_macros] tag macros (row $tag_row um at y $tag_y)."
