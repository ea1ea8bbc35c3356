# =============================================================================
# eco_clock.tcl: register clock pins moved to a nearer leaf of the tree
# =============================================================================

# The tree builder can leave a few registers at the far end of a long leaf
# net. On top_28, clknet_leaf_27_clk ran 108 um from its BUFx24 at the
# response merge's queue registers to four of u_distributor's port
# registers at the west edge, whose clock pins read 72.4 ps of slew at SS on
# the extraction and 67.8 ps at TT in sign-off, where 60 ps is allowed. A
# buffer beside each such pin (the older repair, still below as the last
# resort) adds its own delay: on a copy of top_28 it cleared the slew but
# put those port registers 60.0 ps from the port mean, against 55.6 ps
# (top_30). Such a pin is moved instead to the nearest leaf net of the same
# clock branch whose registers are clocked within ECO_CLOCK_MOVE_SKEW of
# the pin's own leaf, and whose slew leaves room for one more load.

# The branch of a clock net: the first cell above it that is neither a
# buffer nor an inverter (a clock gate, a macro, a port), with the parity of
# the inverters on the way. Registers may change leaves only within one
# branch, so that no register moves behind another clock gate.
proc clock_branch {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port] == 1} {
        return [list port:[get_full_name $port] $parity]
      }
      return {}
    }
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_buffer]} {
    } elseif {[get_property $lib_cell is_inverter]} {
      set parity [expr {1 - $parity}]
    } else {
      return [list cell:[get_full_name $cell] $parity]
    }
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $input] != 1} {
      return {}
    }
    set net [get_nets -quiet -of_objects $input]
    if {[llength $net] != 1} {
      return {}
    }
  }
  return {}
}

proc pin_xy {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [$::block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Register clock pins, the leaf nets that drive them, and for each leaf its
# driver's location, branch, register count, worst slew and mean arrival at
# the session's first corner (SS in the ECO's two-corner session).
proc clock_leaves {} {
  set leaves [dict create]
  foreach pin [get_pins -quiet -hierarchical */CLK] {
    # A clock gate's own clock pin stays where the tree put it.
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    dict lappend leaves [get_full_name $net] $pin
  }
  set table [dict create]
  dict for {name pins} $leaves {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set slew 0.0
    set sum 0.0
    foreach pin $pins {
      set pin_slew [get_property $pin slew_max_rise]
      if {$pin_slew ne {} && $pin_slew > $slew} {
        set slew $pin_slew
      }
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
    dict set table $name [dict create pins $pins xy [pin_xy $driver] branch [clock_branch $net] \
      loads $loads slew $slew arrival [expr {$sum / [llength $pins]}]]
  }
  return $table
}

# The moves, as {pin from-net to-net distance}, for every register clock
# pin over ECO_CLOCK_MOVE_LIMIT. A pin without a suitable leaf is listed
# with an empty target.
proc clock_pin_moves {} {
  set limit $::env(ECO_CLOCK_MOVE_LIMIT)
  set reach $::env(ECO_CLOCK_MOVE_REACH)
  set skew $::env(ECO_CLOCK_MOVE_SKEW)
  set max_loads $::env(ECO_CLOCK_MOVE_LOADS)
  set leaves [clock_leaves]
  set moves {}
  set added [dict create]
  dict for {name leaf} $leaves {
    foreach pin [dict get $leaf pins] {
      set slew [get_property $pin slew_max_rise]
      if {$slew eq {} || $slew <= $limit} {
        continue
      }
      lassign [pin_xy $pin] px py
      set best {}
      set best_distance $reach
      dict for {other candidate} $leaves {
        if {$other eq $name || [dict get $candidate branch] ne [dict get $leaf branch]
            || [dict get $candidate branch] eq {}} {
          continue
        }
        set extra 0
        if {[dict exists $added $other]} {
          set extra [dict get $added $other]
        }
        if {[dict get $candidate loads] + $extra >= $max_loads
            || [dict get $candidate slew] > $limit - 10.0
            || abs([dict get $candidate arrival] - [dict get $leaf arrival]) > $skew} {
          continue
        }
        lassign [dict get $candidate xy] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best ne {}} {
        dict incr added $best
      }
      lappend moves [list [get_full_name $pin] $name $best $best_distance $slew]
    }
  }
  return $moves
}

proc move_clock_pins {moves} {
  set moved 0
  foreach move $moves {
    lassign $move pin_name from to distance slew
    if {$to eq {}} {
      utl::warn FLW 981 [format "Clock pin %s at %.1f ps of slew on %s: no leaf of its branch within reach." \
        $pin_name $slew $from]
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net [get_nets $to]]
    incr moved
    utl::info FLW 980 [format "Clock pin %s at %.1f ps of slew moves from %s to %s, whose driver stands %.1f um away." \
      $pin_name $slew $from $to $distance]
  }
  return $moved
}

# -----------------------------------------------------------------------------
# Port registers near the mean
# -----------------------------------------------------------------------------
# Sign-off holds the registers on port paths within 5% of the period of the
# mean register clock arrival at every corner. The SRAM clock gates changed
# the bank's leaves, and bank_23 put 39 port registers over that limit at
# SS, the latest r1_entry[3] at 339.9 ps against a mean of 280.7 ps
# (59.2 ps, limit 55.6 ps); its one hold miss at FF, from wmark_value[9]
# into wmark[9], ends on a late port register as well. A port register
# more than ECO_PORT_SKEW_TARGET from the mean at SS moves to the nearest
# leaf net of its clock branch within ECO_PORT_SKEW_REACH (um) whose
# registers are clocked within ECO_PORT_SKEW_LEAF of the mean, whose worst
# slew is under ECO_PORT_SKEW_SLEW and which drives fewer than
# ECO_PORT_SKEW_LOADS loads. The times are the late arrivals of the
# session's slow corner, in ps.

# The register cells of the core clock, by name, and their mean clock
# arrival, macros left out (as in the tree step).
proc register_clock_arrivals {} {
  set registers [dict create]
  set sum 0.0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[[sta::sta_to_db_inst $cell] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq {}} {
      continue
    }
    dict set registers [get_full_name $cell] [list $pin $arrival]
    set sum [expr {$sum + $arrival}]
  }
  if {[dict size $registers] == 0} {
    error "eco_clock.tcl: no register of core_clk has a clock arrival"
  }
  return [list $registers [expr {$sum / [dict size $registers]}]]
}

# Clock pins of the registers on port paths: the ends of paths from the
# inputs and the starts of paths to the outputs, the clock and the scan
# controls left out.
proc port_register_pins {registers} {
  set skip [list [get_full_name [get_ports clk]] $::env(SCAN_ENABLE_PORT) $::env(TEST_MODE_PORT)]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $skip} {
      lappend inputs $port
    }
  }
  set found [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] != 1} {
      continue
    }
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
      dict set found $name [lindex [dict get $registers $name] 0]
    }
  }
  return [dict values $found]
}

# The moves, as {pin from-net to-net distance arrival}, for every port
# register clock pin over the target. A pin without a suitable leaf is
# listed with an empty target.
proc port_register_moves {} {
  set target    $::env(ECO_PORT_SKEW_TARGET)
  set reach     $::env(ECO_PORT_SKEW_REACH)
  set near      $::env(ECO_PORT_SKEW_LEAF)
  set max_slew  $::env(ECO_PORT_SKEW_SLEW)
  set max_loads $::env(ECO_PORT_SKEW_LOADS)
  lassign [register_clock_arrivals] registers mean
  set port_pins [port_register_pins $registers]
  # The leaves that go to a driver's copy keep their registers.
  set clones {}
  set cloned [dict create]
  if {[env_var_exists_and_non_empty ECO_PORT_SKEW_CLONE]} {
    set clones [late_leaf_clones $mean $port_pins]
    foreach plan $clones {
      foreach input [lindex $plan 2] {
        set cell [get_cells -of_objects [get_pins $input]]
        set output [get_pins -of_objects $cell -filter "direction == output"]
        dict set cloned [get_full_name [get_nets -of_objects $output]] 1
      }
    }
  }
  set leaves [clock_leaves]
  set leaf_of [dict create]
  dict for {name leaf} $leaves {
    foreach pin [dict get $leaf pins] {
      dict set leaf_of [get_full_name $pin] $name
    }
  }
  set moves {}
  set added [dict create]
  set worst 0.0
  foreach pin $port_pins {
    set arrival [get_property $pin arrival_max_rise]
    set off [expr {abs($arrival - $mean)}]
    set worst [expr {max($worst, $off)}]
    if {$off <= $target || ![dict exists $leaf_of [get_full_name $pin]]} {
      continue
    }
    set name [dict get $leaf_of [get_full_name $pin]]
    if {[dict exists $cloned $name]} {
      continue
    }
    set branch [dict get $leaves $name branch]
    lassign [pin_xy $pin] px py
    set best {}
    set best_distance $reach
    dict for {other candidate} $leaves {
      if {$other eq $name || $branch eq {} || [dict get $candidate branch] ne $branch} {
        continue
      }
      set extra 0
      if {[dict exists $added $other]} {
        set extra [dict get $added $other]
      }
      if {[dict get $candidate loads] + $extra >= $max_loads
          || [dict get $candidate slew] > $max_slew
          || abs([dict get $candidate arrival] - $mean) > $near} {
        continue
      }
      lassign [dict get $candidate xy] dx dy
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne {}} {
      dict incr added $best
    }
    lappend moves [list [get_full_name $pin] $name $best $best_distance $arrival]
  }
  utl::info FLW 985 [format "%d port registers, mean register clock arrival %.1f ps at SS, the furthest port register %.1f ps from it; %d clock drivers to copy, %d register clock pins over %.1f ps to move." \
    [llength $port_pins] $mean $worst [llength $clones] [llength $moves] $target]
  return [list $mean $moves $clones]
}

# Where a whole leaf is late, no leaf near the mean stands within reach of
# its registers. In bank_24's tree step the port registers of the south-west
# corner (r1_entry, r1_id, r1_seq) sat on ten leaves at 359 to 366 ps
# against a mean of 312.4 ps. Their leaf buffers are 10 of the 18 loads of
# one level-three net (clknet_3_0_0_clk_regs), which reaches them 64 to
# 69 ps after its driver's input, where the other level-three nets reach
# their loads in 37 to 58 ps. Moving those leaf buffers one net up, to the
# driver's input net, put 66 um of wire on it, and every register below it
# came later (on the tree-step database: 299 port registers over the
# target, against 85 before). Instead, the driver of such a net gets a
# copy beside it, on the same input net, and the late leaves' buffers move
# to the copy, so that each of the two nets carries about half the load.
# ECO_PORT_SKEW_CLONE names the copy's cell. The copies are planned on the
# extraction with the pin moves, and put in once the parasitics are
# estimated from the global routes: a net made before that stopped the
# estimate (EST-0005, first round of bank_24).
proc late_leaf_clones {mean port_pins} {
  set target $::env(ECO_PORT_SKEW_TARGET)
  set late [dict create]
  foreach pin $port_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival - $mean > $target} {
      set net [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $late $net] || $arrival > [dict get $late $net]} {
        dict set late $net $arrival
      }
    }
  }
  # {upper net: {leaf buffer input pins}}
  set groups [dict create]
  dict for {name latest} $late {
    set driver [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      continue
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    dict lappend groups [get_full_name [get_nets -of_objects $input]] [get_full_name $input]
  }
  set plans {}
  dict for {upper inputs} $groups {
    set driver [get_pins -quiet -of_objects [get_nets $upper] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set loads [get_pins -of_objects [get_nets $upper] -filter "direction == input"]
    # Only a buffer's net, and only where the late leaves are not all of it
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer] || [llength $inputs] >= [llength $loads]} {
      continue
    }
    lappend plans [list [get_full_name $cell] $upper $inputs [llength $loads]]
  }
  return $plans
}

proc clone_drivers {mean plans} {
  set master [lindex [get_lib_cells -quiet */$::env(ECO_PORT_SKEW_CLONE)] 0]
  if {$master eq {}} {
    utl::error FLW 988 "No cell $::env(ECO_PORT_SKEW_CLONE) for the clock driver copies."
  }
  set cloned 0
  foreach plan $plans {
    lassign $plan cell_name upper inputs load_count
    set driver [get_cells $cell_name]
    set above [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    lassign [[sta::sta_to_db_inst $driver] getLocation] x y
    set dbu [$::block getDbUnitsPerMicron]
    set index [incr ::eco_clock_clones]
    # The copy goes in through the resizer, which keeps the estimated
    # parasitics whole: a net made by odb stopped repair_timing with
    # EST-0104 (first round of bank_24). It then takes its input from the
    # driver's input net.
    insert_buffer -buffer_cell $master -net [get_nets $upper] -load_pins [get_pins $inputs] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_clock_copy_$index -net_name eco_clock_copy_net_$index
    set copy_net [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $inputs 0]]]]
    set copy [[$copy_net getFirstOutput] getInst]
    set copy_input [$copy findITerm A]
    $copy_input disconnect
    $copy_input connect [sta::sta_to_db_net $above]
    incr cloned
    utl::info FLW 989 [format "Clock driver %s: a copy %s beside it drives %d of the %d leaf buffers of %s, whose port registers are late (mean %.1f ps)." \
      $cell_name [$copy getName] [llength $inputs] $load_count $upper $mean]
  }
  return $cloned
}

proc move_port_registers {plan} {
  lassign $plan mean moves
  set moved 0
  foreach move $moves {
    lassign $move pin_name from to distance arrival
    if {$to eq {}} {
      utl::warn FLW 986 [format "Port register clock pin %s at %.1f ps (mean %.1f ps) on %s: no leaf of its branch near the mean within reach." \
        $pin_name $arrival $mean $from]
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net [get_nets $to]]
    incr moved
    utl::info FLW 987 [format "Port register clock pin %s at %.1f ps (mean %.1f ps) moves from %s to %s, whose driver stands %.1f um away." \
      $pin_name $arrival $mean $from $to $distance]
  }
  return $moved
}
