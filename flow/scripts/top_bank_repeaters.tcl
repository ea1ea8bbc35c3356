# =============================================================================
# top_bank_repeaters.tcl: a repeater beside every bank pin
# =============================================================================

# The bank is signed off with a BUFx4 driving each input at its pin and
# 10 fF on each output, and the view's pins show none of the bank's own
# wires. A top net that reached an input from a buffer in the strip brought
# 483.8 ps of slew to the hold buffer behind it (u_bank2/hold15154/A, behind
# 177.3 ps at the top's driver, first flat run of top_22 at SS), and the
# bank outputs that drive the strip directly left 23 top pins at up to
# 356.0 ps (top_22 after its ECO). Each bank pin therefore gets its own
# repeater just outside it, and the short net between the two is kept from
# repair, so that the repeater is neither removed nor moved away.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set vt    [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set repeater_cell [lindex [get_lib_cells */$::env(BANK_REPEATER)_ASAP7_75t_$vt] 0]
if {$repeater_cell eq ""} {
  utl::error FLW 980 "No library cell $::env(BANK_REPEATER)_ASAP7_75t_$vt for the bank repeaters."
}
set offset [expr {round($::env(BANK_REPEATER_OFFSET) * $dbu)}]

set count 0
set outputs 0
set skipped {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] || [[$inst getMaster] getName] ni $::env(BANK_MASTERS)} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set input [$iterm isInputSignal]
    if {!($input || [$iterm isOutputSignal]) || $pin_name eq $::env(BANK_CLOCK_PIN)} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"]
    if {!$input && [llength $loads] == 0} {
      continue
    }
    if {[$net isDoNotTouch]} {
      lappend skipped [$iterm getName]
      continue
    }

    # Outward from the nearest edge of the bank
    lassign [$iterm getAvgXY] found x y
    set distances [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
                        [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
    set edge [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    switch $edge {
      0 { set y [expr {[$box yMin] - $offset}] }
      1 { set y [expr {[$box yMax] + $offset}] }
      2 { set x [expr {[$box xMin] - $offset}] }
      3 { set x [expr {[$box xMax] + $offset}] }
    }

    incr count
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$input} {
      insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins [$inst getName]/$pin_name] \
        -location $location -buffer_name bank_repeater_$count -net_name bank_repeater_net_$count
      [$iterm getNet] setDoNotTouch 1
    } else {
      set net_option [expr {[llength $loads] > 1 ? [list -net [get_nets [$net getName]]] : {}}]
      insert_buffer -buffer_cell $repeater_cell {*}$net_option -load_pins $loads \
        -location $location -buffer_name bank_repeater_$count -net_name bank_repeater_net_$count
      incr outputs
      $net setDoNotTouch 1
    }
  }
}
if {[llength $skipped]} {
  utl::warn FLW 981 "[llength $skipped] bank pins on nets kept from repair get no repeater: [lrange $skipped 0 4]"
}
utl::info FLW 982 "Put a repeater beside each of $count bank pins, [expr {$count - $outputs}] inputs and $outputs outputs."
