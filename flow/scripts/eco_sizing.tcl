# =============================================================================
# eco_sizing.tcl: slew checks and drive steps for the ECO scripts
# =============================================================================

# Pins over their slew limit, as the timer reports them
proc slew_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators -no_line_splits
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# The pin furthest over its capacitance limit. The timer lists no
# capacitance violators although it reports the worst slack (top_19:
# _17646_/Y at 23.98 fF against 23.04 fF), so one pin is taken a round.
proc capacitance_violator {} {
  if {[sta::max_capacitance_check_slack] >= 0} {
    return {}
  }
  with_output_to_variable report {
    report_check_types -max_capacitance -verbose
  }
  if {[regexp {Pin (\S+) } $report -> name]} {
    return [list $name]
  }
  return {}
}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The next drive step of a cell: the smallest larger equivalent in its own
# threshold voltage, or else the same drive in the next faster one. ASAP7's
# flavors share footprints, so a swap of flavor moves no pin.
set ::flavors {R L SL}

proc stronger_cell {cell} {
  if {![regexp {^(.*)x([0-9p]+f?)_ASAP7_75t_([A-Z]+)$} $cell -> base drive flavor]} {
    return {}
  }
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  set area [get_property $lib_cell area]
  set best {}
  set best_area 0
  foreach equiv [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavor] {
    set candidate [get_name $equiv]
    if {[dont_use $candidate] || ![sta::equiv_cells $lib_cell $equiv]} {
      continue
    }
    set candidate_area [get_property $equiv area]
    if {$candidate_area > $area && ($best eq {} || $candidate_area < $best_area)} {
      set best $candidate
      set best_area $candidate_area
    }
  }
  if {$best ne {}} {
    return $best
  }

  set index [lsearch $::flavors $flavor]
  if {$index < 0} {
    return {}
  }
  foreach faster [lrange $::flavors [expr {$index + 1}] end] {
    set candidate ${base}x${drive}_ASAP7_75t_$faster
    if {[llength [get_lib_cells -quiet */$candidate]] > 0 && ![dont_use $candidate]} {
      return $candidate
    }
  }
  return {}
}

# Drivers of the nets that hold the given pins
proc net_drivers {pin_names} {
  set drivers {}
  foreach name $pin_names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return [lsort -unique $drivers]
}

# Where the largest driver is not enough, the net's wire is the cause
# (bank_14: net7105, 42 loads over 30 um, 15 pins at up to 343.9 ps). A
# buffer halfway from the driver to the centre of the pins over the limit
# takes them off the net: {net pins x y} for each net, in microns. It stood
# at their centre until top_16, where a net with one such load got its
# buffer beside that load, 176 um from the driver (eco_slew_416052/A,
# 326.6 ps in sign-off). Clock nets are left to the tree's own buffers.
proc split_plan {pin_names} {
  set loads [dict create]
  foreach name $pin_names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0 || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    dict lappend loads [get_full_name $net] $pin
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set plan {}
  dict for {net pins} $loads {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] == 1} {
      set box [[sta::sta_to_db_pin $driver] getBBox]
      set x [expr {($x + ([$box xMin] + [$box xMax]) / 2.0) / 2.0}]
      set y [expr {($y + ([$box yMin] + [$box yMax]) / 2.0) / 2.0}]
    }
    set planned [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    lassign [off_macros {*}$planned] x y
    if {[lindex $planned 0] != $x || [lindex $planned 1] != $y} {
      utl::info FLW 975 [format "Net %s: the split point (%.1f, %.1f) um lies over a macro; moved to (%.1f, %.1f) um." \
        $net {*}$planned $x $y]
    }
    lappend plan [list $net $pins $x $y]
  }
  return $plan
}

# A point in microns moved out of every macro and bank, with a margin of
# ECO_MACRO_CLEARANCE, to the nearest side that lies inside the core. A
# split point halfway from a strip driver to a north bank's pins falls on a
# south bank, and a delay cell at the centre of its macro pins falls inside
# the macro's outline (first round on top_17: 9 split and 5 delay cell
# points). The placer would otherwise move each such cell to the nearest
# free row on its own.
proc off_macros {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set clearance $::env(ECO_MACRO_CLEARANCE)
  set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] / double($dbu) - $clearance}] \
        [expr {[$box yMin] / double($dbu) - $clearance}] \
        [expr {[$box xMax] / double($dbu) + $clearance}] \
        [expr {[$box yMax] / double($dbu) + $clearance}]]
    }
  }
  # A point moved out of one macro may land in the clearance of another
  # (the channels are 12 um wide), so the search repeats a few times.
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set best {}
      foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
        lassign $candidate cx cy
        lassign $core_box c0 d0 c1 d1
        if {$cx < $c0 || $cx > $c1 || $cy < $d0 || $cy > $d1} {
          continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $cx $cy]
        }
      }
      if {$best ne {}} {
        lassign $best distance x y
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  return [list $x $y]
}
