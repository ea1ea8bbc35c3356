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
#
# With ECO_FAST_MODE = shift, a second session reads the same input, carries
# out the capture session's edits (ECO_FAST_PRIOR) and times the shift
# mode's constraints, with scan_en and test_mode at 1, for hold alone. The
# capture mode does not time a scan input (the cell's check on SI holds only
# while SE is 1), and the two-corner session's hold repair with the scan
# controls free reads estimates: on top_28, sign-off found -5.6 ps of hold
# at FF in shift from u_response_merge.queue[134] to the SI pin of
# u_response_merge.lookup_resp_entry[30] after both rounds. Freeing scan_en
# here instead timed every functional path as well, and three rounds of it
# on a copy of top_28 ended at -24.7 ps (top_29). In shift, scan_en holds
# each clock gate's test enable at 1, through which OpenSTA passes no
# rising edge, so the gated registers' shift paths stay untimed here, as in
# the two-corner session.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/eco_sizing.tcl
if {[llength [sta::scenes]] != 1} {
  error "eco_fast.tcl: load the fast corner alone (CORNERS=fast)"
}
set mode capture
if {[env_var_exists_and_non_empty ECO_FAST_MODE]} {
  set mode $::env(ECO_FAST_MODE)
}
if {$mode ni {capture shift}} {
  error "eco_fast.tcl: ECO_FAST_MODE is capture or shift, not $mode"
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
if {$mode eq "shift"} {
  if {![file exists $::env(ECO_FAST_PRIOR)]} {
    error "eco_fast.tcl: no capture edits at $::env(ECO_FAST_PRIOR)"
  }
  source $::env(ECO_FAST_PRIOR)
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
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

# In shift, a register with an asynchronous reset takes its scan data
# through a multiplexer ahead of D (no scan flop has one), and a delay cell
# at D would delay the functional path too (on top_28: ten D pins, among
# them u_response_merge.lookup_resp_entry[30]). The cell goes on the path's
# input of the cell that drives D instead, where only the shift path passes.
# A path into SI, or into D from a single-input cell other than a buffer or
# an inverter, keeps its endpoint.
proc shift_delay_pin {path} {
  set endpoint [get_property $path endpoint]
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_property $point pin]
  }
  # Back from D over buffers and inverters (earlier hold cells) to the
  # first cell with more than one input.
  for {set index [expr {[llength $pins] - 3}]} {$index >= 1} {incr index -2} {
    set input [lindex $pins $index]
    if {[get_property $input direction] ne "input"} {
      return $endpoint
    }
    set cell [get_cells -of_objects $input]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      continue
    }
    if {[llength [get_pins -of_objects $cell -filter "direction == input"]] < 2} {
      return $endpoint
    }
    return $input
  }
  return $endpoint
}

set margin     $::env(ECO_FAST_HOLD_MARGIN)
set delay_cell $::env(ECO_HOLD_BUFFER)
set resets     {}
set inserted   0
if {[env_var_exists_and_non_empty ECO_RESET_PORTS] && $mode eq "capture"} {
  set resets $::env(ECO_RESET_PORTS)
}
# The shift session's cells and nets get names of their own.
set prefix eco_delay
if {$mode eq "shift"} {
  set prefix eco_shift_delay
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
    if {$mode eq "shift"} {
      set pin [shift_delay_pin $path]
    }
    lappend pins $pin
  }
  set pins [lsort -unique $pins]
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
    edit [format "insert_buffer -buffer_cell %s -load_pins \[get_pins %s\] -location {%s} -buffer_name %s_%d -net_name %s_net_%d" \
      $delay_cell [list [pin_names [list $pin]]] [location [list $pin]] $prefix $index $prefix $index]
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
set split_plan {}
if {$mode eq "capture"} {
  set split_plan [split_plan [slew_violators]]
}
foreach split $split_plan {
  lassign $split net pins x y
  set index [incr splits]
  edit [format "insert_buffer -buffer_cell %s -load_pins \[get_pins %s\] -location {%.3f %.3f} -buffer_name eco_fast_slew_%d -net_name eco_fast_slew_net_%d" \
    $split_cell [list [pin_names $pins]] $x $y $index $index]
  utl::info FLW 972 [format "Net %s: a buffer at (%.1f, %.1f) um drives %d pins over the fast slew limit." \
    $net $x $y [llength $pins]]
}

close $edits
utl::info FLW 973 [format "Fast corner, $mode mode: setup %.1f ps, hold %.1f ps, %d slew violations after the edits." \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] [sta::max_slew_violation_count]]
