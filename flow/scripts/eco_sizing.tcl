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
    lappend plan [list $net $pins [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  return $plan
}
