# =============================================================================
# post_cts.tcl: SRAM clock pins back on the tree, then timing repair
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# Each pin gets a buffer of its own beside it, driven from the input net of
# the nearest leaf buffer that clocks a register of its old clock net. Hung
# straight on a leaf net, the pins of the north data row were 150 to 190 ps
# late against the registers, behind 50 um of leaf wire shared with 30
# flops, and hold repair then filled their inputs with buffers. A gated pin
# has its gate in place of the buffer.
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::sram_inputs {}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name flops gate
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach flop_name $flops {
    set leaf_net [[[$block findInst $flop_name] findITerm CLK] getNet]
    if {$leaf_net eq "NULL"} {
      continue
    }
    foreach driver [$leaf_net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [[$driver getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "No register leaf net on the clock net of $inst_name/$pin_name."
  }
  set tap_pin [expr {[string match ICG* [[$best getMaster] getName]] ? "CLK" : "A"}]
  set tap_net [[$best findITerm $tap_pin] getNet]

  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set clock_net [odb::dbNet_create $block sram_clock_net_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  if {$gate ne ""} {
    # The gate stands by the leaf buffer, and the buffer at the pin drives
    # the macro. Moved beside the pins of the north row, the gates hung
    # 80 um of wire each on the tree, and the pins came 160 ps late. The
    # gate is the wrapper's ICGx1, which drives the wire to the buffer in
    # 120 ps, and is sized up to ICGx4 of the same function.
    set gate_inst [$block findInst $gate]
    $gate_inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
    set gate_clock [$gate_inst findITerm GCLK]
    set gated_net [$gate_clock getNet]
    $iterm disconnect
    $iterm connect $clock_net
    [$buffer findITerm A] connect $gated_net
    $gate_inst setLocation {*}[$best getLocation]
    $gate_inst setPlacementStatus PLACED
    set input [$gate_inst findITerm CLK]
  } else {
    $iterm connect $clock_net
    set input [$buffer findITerm A]
  }
  $input connect $tap_net
  lappend ::sram_inputs $input
  incr index
}
utl::info FLW 932 "Hung $index SRAM clock pins on the register tree."

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# The constraints are read again with the tree built, so that port delays
# count from the mean clock arrival. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
read_sdc $::env(MPC_SDC_FILE)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clock pins balanced to the registers
# -----------------------------------------------------------------------------
# After routing, the north row's pins were up to 68 ps behind the register
# mean at SS (bank_10), behind the long wire from the leaf's input net. Each
# SRAM buffer is tried on the leaf net itself, on the leaf's input net and
# on up to SRAM_CLOCK_LEVELS - 2 nets above it (default five), all buffers
# on the same level at a time, and stays on the net whose slow arrival is
# nearest to the register mean less the routing margin.
set routing_margin 20.0
set register_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} {
    lappend register_pins $pin
  }
}
proc clock_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set register_mean [clock_arrival $register_pins]
set target [expr {$register_mean - $routing_margin}]

set levels 7
if {[info exists ::env(SRAM_CLOCK_LEVELS)]} {
  set levels $::env(SRAM_CLOCK_LEVELS)
}

# A gated pin lies behind its gate and the buffer at the pin, about 60 ps
# more than a free one, so its gate may climb two nets higher. Held to the
# bank's five nets, the data gates left u_data0 and u_data1 64 ps behind the
# register mean at SS.
set gated_levels [expr {$levels + 2}]
set choices {}
foreach input $::sram_inputs {
  set tap   [$input getNet]
  set input_levels [expr {[string match ICG* [[[$input getInst] getMaster] getName]] ? $gated_levels : $levels}]
  set nets  {}
  foreach iterm [$tap getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne [$input getInst]} {
      set leaf [[$iterm getInst] findITerm Y]
      if {$leaf ne "NULL" && [$leaf getNet] ne "NULL"} {
        lappend nets [$leaf getNet]
        break
      }
    }
  }
  if {$nets eq {}} {
    lappend nets $tap
  }
  lappend nets $tap
  while {[llength $nets] < $input_levels} {
    set driver [[lindex $nets end] getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set parent [$driver getInst]
    if {![string match BUF* [[$parent getMaster] getName]]} {
      break
    }
    set above [[$parent findITerm A] getNet]
    if {$above eq "NULL"} {
      break
    }
    lappend nets $above
  }
  # A net whose driver stands further than the span from the SRAM buffer is
  # left out, where a span is set. The top's staging macros hung 300 um of
  # wire on an upper net of the register tree: 656 ps of slew at their
  # buffers, the pins 66 to 72 ps late, and the configuration clock gate on
  # the same net 263 ps late (top_11). The leaf net always stays.
  if {[info exists ::env(SRAM_CLOCK_SPAN)]} {
    set dbu  [$block getDbUnitsPerMicron]
    set span [expr {$::env(SRAM_CLOCK_SPAN) * $dbu}]
    lassign [[$input getInst] getLocation] buffer_x buffer_y
    set near [lrange $nets 0 0]
    foreach net [lrange $nets 1 end] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      lassign [[$driver getInst] getLocation] x y
      if {abs($x - $buffer_x) + abs($y - $buffer_y) > $span} {
        break
      }
      lappend near $net
    }
    set nets $near
  }
  lappend choices [list $input $nets {} {}]
}

for {set level 0} {$level < $gated_levels} {incr level} {
  foreach choice $choices {
    lassign $choice input nets
    $input disconnect
    $input connect [lindex $nets [expr {min($level, [llength $nets] - 1)}]]
  }
  estimate_parasitics -placement
  set updated {}
  set index 0
  foreach choice $choices {
    lassign $choice input nets best best_error
    lassign [lindex $::sram_clock_pins $index] inst_name pin_name
    set error [expr {abs([get_property [get_pins $inst_name/$pin_name] arrival_max_rise] - $target)}]
    if {$level < [llength $nets] && ($best eq "" || $error < $best_error)} {
      set best [lindex $nets $level]
      set best_error $error
    }
    lappend updated [list $input $nets $best $best_error]
    incr index
  }
  set choices $updated
}
foreach choice $choices {
  lassign $choice input nets best
  $input disconnect
  $input connect $best
}
estimate_parasitics -placement
set latest 0.0
set earliest 1e9
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set arrival [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
  set latest   [expr {max($latest, $arrival)}]
  set earliest [expr {min($earliest, $arrival)}]
}
utl::info FLW 933 [format "SRAM clock pins at %.1f to %.1f ps, register mean %.1f ps at SS." \
  $earliest $latest $register_mean]

# Setup as in the func mode, then hold with the scan controls free so that
# the shift paths are repaired too.
set_case_analysis 0 [get_ports [list $::env(SCAN_ENABLE_PORT) $::env(TEST_MODE_PORT)]]
repair_timing_helper -setup
unset_case_analysis [get_ports [list $::env(SCAN_ENABLE_PORT) $::env(TEST_MODE_PORT)]]

repair_timing_helper -hold

# Hold buffers at the SRAM inputs can cost setup there, which the flow mode
# hides behind the scan enable tree. One more setup pass in the func mode.
set_case_analysis 0 [get_ports [list $::env(SCAN_ENABLE_PORT) $::env(TEST_MODE_PORT)]]
repair_timing_helper -setup
unset_case_analysis [get_ports [list $::env(SCAN_ENABLE_PORT) $::env(TEST_MODE_PORT)]]

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
