# =============================================================================
# top_bank_repeaters.tcl: a repeater beside every bank input pin
# =============================================================================

# The bank is signed off with a BUFx4 driving each input at its pin, and the
# first cell behind most inputs is a hold buffer inside the bank. A top net
# that reaches the pin from a buffer in the strip brought 470 to 480 ps of
# slew to that hold buffer (top_22 flat at SS, worst u_bank2/hold15154/A at
# 483.8 ps behind 177.3 ps at the top's driver), where the view's pin showed
# none of the bank's own wire. Each input therefore gets its own repeater
# just outside the pin, and the short net to the pin is kept from repair, so
# that the repeater is neither removed nor moved away by buffering.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set vt    [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set repeater_cell [lindex [get_lib_cells */$::env(BANK_REPEATER)_ASAP7_75t_$vt] 0]
if {$repeater_cell eq ""} {
  utl::error FLW 980 "No library cell $::env(BANK_REPEATER)_ASAP7_75t_$vt for the bank repeaters."
}
set offset [expr {round($::env(BANK_REPEATER_OFFSET) * $dbu)}]

set count 0
set skipped {}
foreach inst [$block getInsts] {
  if {![$inst isBlock] || [[$inst getMaster] getName] ni $::env(BANK_MASTERS)} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin_name eq $::env(BANK_CLOCK_PIN)} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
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
    insert_buffer -buffer_cell $repeater_cell -load_pins [get_pins [$inst getName]/$pin_name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name bank_repeater_$count -net_name bank_repeater_net_$count
    [$iterm getNet] setDoNotTouch 1
  }
}
if {[llength $skipped]} {
  utl::warn FLW 981 "[llength $skipped] bank inputs on nets kept from repair get no repeater: [lrange $skipped 0 4]"
}
utl::info FLW 982 "Put a repeater beside each of $count bank input pins."
