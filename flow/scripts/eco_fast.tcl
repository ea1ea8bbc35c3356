# =============================================================================
# eco_fast.tcl: fast-corner edits ahead of an ECO round
# =============================================================================

# This session loads the fast corner alone (CORNERS=fast). With both corners
# in one session the generated cfg_clk takes the slow corner's latency at
# the fast one too, so that cfg_rst_n's removal reads about 176 ps too
# pessimistic, and long nets read their fast slew up to 6 ps low (top_16:
# 315.4 ps at _17834_/B, where sign-off reads 321.8 ps). It times the
# capture mode's constraints, in which the resets are data into their
# synchronizers and every functional hold path is timed, and it writes its
# edits as commands to ECO_FAST_EDITS, which eco.tcl carries out in the
# two-corner session ahead of its own repair.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/eco_sizing.tcl
if {[llength [sta::scenes]] != 1} {
  error "eco_fast.tcl: load the fast corner alone (CORNERS=fast)"
}
read_db $::env(RESULTS_DIR)/6_eco_in.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------
# The parasitics come first, so that the ports' reference register is the
# one at the mean arrival of the extracted tree.
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_eco_in.spef
set ::clock_tree_built 1
set ::SIGNOFF_MODE capture
read_sdc $::env(MPC_SDC_FILE)
set_propagated_clock [all_clocks]
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
set_dont_use $::env(DONT_USE_CELLS)

set edits [open $::env(ECO_FAST_EDITS) w]
proc edit {command} {
  puts $::edits $command
  eval $command
}

proc location {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $pins]
  return [format "%.3f %.3f" {*}[off_macros [expr {$x / $count / $::dbu}] [expr {$y / $count / $::dbu}]]]
}

proc pin_names {pins} {
  set names {}
  foreach pin $pins {
    lappend names [get_full_name $pin]
  }
  return $names
}

proc min_slack {args} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set margin     $::env(ECO_FAST_HOLD_MARGIN)
set delay_cell $::env(ECO_HOLD_BUFFER)
set resets     {}
set inserted   0
if {[env_var_exists_and_non_empty ECO_RESET_PORTS]} {
  set resets $::env(ECO_RESET_PORTS)
}

# -----------------------------------------------------------------------------
# Reset delay
# -----------------------------------------------------------------------------
# Each port of ECO_RESET_PORTS feeds its synchronizers through one input
# buffer. Delay cells go in behind that buffer, one at a time and shared by
# all its loads, until the port's worst hold or removal slack reaches the
# hold margin.
foreach port $resets {
  set net [get_nets [[[$block findBTerm $port] getNet] getName]]
  set first [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $first] == 1} {
    set cell [get_cells -of_objects $first]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
  }
  set before [min_slack -from [get_ports $port]]
  set count 0
  while {[min_slack -from [get_ports $port]] < $margin && $count < 8} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set index [incr inserted]
    edit [format "insert_buffer -buffer_cell %s -load_pins \[get_pins %s\] -location {%s} -buffer_name eco_delay_%d -net_name eco_delay_net_%d" \
      $delay_cell [list [pin_names $loads]] [location $loads] $index $index]
    set net [get_nets -of_objects [lindex $loads 0]]
    incr count
  }
  utl::info FLW 970 [format "Reset %s: %d delay cells, hold and removal slack %.1f ps before and %.1f ps after." \
    $port $count $before [min_slack -from [get_ports $port]]]
}

# -----------------------------------------------------------------------------
# Hold
# -----------------------------------------------------------------------------
# A register pin still under the margin gets a delay cell of its own beside
# it (top_16: five SI pins of u_distributor's port registers, up to
# -11.8 ps in sign-off, which the estimated parasitics of the earlier rounds
# read as met).
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    if {[llength [get_cells -quiet -of_objects $pin]] == 0 \
          || [get_name [get_property $path startpoint]] in $resets} {
      continue
    }
    lappend pins $pin
  }
  foreach pin $pins {
    # A bank input's net from its repeater is kept from repair, and a
    # buffer on it stopped the round (RSZ-3017 at u_bank1/fill_beat_data[9],
    # top_27). The delay cell goes ahead of the repeater instead.
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        utl::error FLW 977 "[get_full_name $pin] is on a net kept from repair without a driving cell."
      }
      set pin [get_pins [[$driver getInst] getName]/A]
    }
    set index [incr inserted]
    edit [format "insert_buffer -buffer_cell %s -load_pins \[get_pins %s\] -location {%s} -buffer_name eco_delay_%d -net_name eco_delay_net_%d" \
      $delay_cell [list [pin_names [list $pin]]] [location [list $pin]] $index $index]
  }
  utl::info FLW 971 "Hold round $round: [llength $pins] pins under the margin of $margin ps get a delay cell."
  if {[llength $pins] == 0} {
    break
  }
}

# -----------------------------------------------------------------------------
# Slew
# -----------------------------------------------------------------------------
# Pins over the limit at the fast corner are split off their nets. Sizing
# the driver did not hold: in the first round on top_16, place10091 went
# from BUFx10 to BUFx12, read clean here, and once its 72-load net was
# routed again its far pins read 324.1 ps in sign-off (_17834_/B).
set split_cell $::env(ECO_SPLIT_BUFFER)
set splits 0
foreach split [split_plan [slew_violators]] {
  lassign $split net pins x y
  set index [incr splits]
  edit [format "insert_buffer -buffer_cell %s -load_pins \[get_pins %s\] -location {%.3f %.3f} -buffer_name eco_fast_slew_%d -net_name eco_fast_slew_net_%d" \
    $split_cell [list [pin_names $pins]] $x $y $index $index]
  utl::info FLW 972 [format "Net %s: a buffer at (%.1f, %.1f) um drives %d pins over the fast slew limit." \
    $net $x $y [llength $pins]]
}

close $edits
utl::info FLW 973 [format "Fast corner: setup %.1f ps, hold %.1f ps, %d slew violations after the edits." \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count]]
