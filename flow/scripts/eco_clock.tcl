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
