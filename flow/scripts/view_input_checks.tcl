# =============================================================================
# view_input_checks.tcl: timing view input checks as slew tables
# =============================================================================

# write_timing_model gives each input one setup and one hold value, taken
# with ideal edges at the input and the clock port and without the derates.
# The first cell behind most bank inputs is a hold buffer whose delay follows
# its input slew (req_tag[1] of bank_18 at SS: 35.0 ps at an ideal edge, 127.8
# ps at the 558 ps that top_16 delivers), so the checks are timed again here,
# derated, over clock and data slews, and replace the single values.
set clock_slews {5 40 80}
set data_slews  {5 20 80 160 320}

set clocks [all_clocks]
set data_ports  [all_inputs -no_clocks]
set clock_ports {}
foreach port [all_inputs] {
  if {$port ni $data_ports} {
    lappend clock_ports $port
  }
}
set clock_port_names [lmap port $clock_ports {get_full_name $port}]

# Clock origins
# write_timing_model relates checks only to clocks defined on ports, so a
# generated clock's checks are related to its master's port. Its master is
# the clock at the inputs of its source cells.
set masters {}
set origins {}
foreach clock $clocks {
  set name [get_name $clock]
  set sources [lmap pin [$clock sources] {get_full_name $pin}]
  if {![$clock is_generated]} {
    if {[llength $sources] != 1 || [lindex $sources 0] ni $clock_port_names} {
      error "view_input_checks.tcl: clock $name is defined on [join $sources {, }], not on one input port"
    }
    dict set origins $name $sources
    continue
  }
  set found {}
  foreach source [$clock sources] {
    set reached 0
    foreach input [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"] {
      foreach master [get_property $input clocks] {
        if {[get_name $master] ne $name} {
          dict set found [get_name $master] $master
          set reached 1
        }
      }
    }
    if {$reached} {
      dict lappend origins $name [get_full_name $source]
    }
  }
  if {[dict size $found] != 1} {
    error "view_input_checks.tcl: generated clock $name has [dict size $found] master clocks at its sources, not one"
  }
  dict set masters $name [lindex [dict values $found] 0]
}

# Generated clocks take back their source latency, which the model was
# written without, so that their checks run from the master's port.
foreach clock $clocks {
  if {[$clock is_generated]} {
    unset_clock_latency -source $clock
  }
}

# Clock port and edge of a clock edge
proc clock_port_edge {clock edge} {
  global masters origins
  set name [get_name $clock]
  if {![dict exists $masters $name]} {
    return [list [lindex [dict get $origins $name] 0] [expr {$edge eq "rise" ? "rising" : "falling"}]]
  }
  set master [dict get $masters $name]
  set offset [expr {fmod([$clock time $edge], [$master period])}]
  foreach master_edge {rise fall} {
    if {abs($offset - [$master time $master_edge]) < 1e-15} {
      return [clock_port_edge $master $master_edge]
    }
  }
  error "view_input_checks.tcl: the $edge edge of $name is on no edge of its master [get_name $master]"
}

# Rounds by clock edge
set rounds {}
foreach clock $clocks {
  lappend rounds [list $clock rise]
  if {[llength [all_registers -fall_clock $clock]] > 0} {
    lappend rounds [list $clock fall]
  }
}

# Margins as write_timing_model takes them, the largest over the path groups.
# A round launches the inputs from its clock edge and keeps only the checks
# at that same edge, so that the arrival less the edge time is the delay from
# the input. Crossings are timed in the rounds of their capturing clocks.
proc input_margins {margins_name clocks_name ports clock edge} {
  global rounds origins
  upvar $margins_name margins $clocks_name clocks_of
  set name [get_name $clock]
  set arrow [expr {$edge eq "rise" ? "^" : "v"}]
  set launch [$clock time $edge]
  lassign [clock_port_edge $clock $edge] related related_edge
  set filter {}
  if {[llength [lsearch -all -index 0 $rounds $clock]] > 1} {
    set filter [list -${edge}_to $clock]
  }
  set clock_fall [expr {$edge eq "fall" ? "-clock_fall" : ""}]
  set_input_delay 0 -clock $clock {*}$clock_fall $ports

  set captured {}
  foreach port $ports {
    set port_name [get_full_name $port]
    foreach rf {rise fall} {
      foreach path_end [find_timing_paths -${rf}_from $port {*}$filter -path_delay min_max] {
        set target [$path_end target_clk]
        if {$target eq "NULL"} {
          error "view_input_checks.tcl: a check from $port_name has no capture clock"
        }
        if {[get_name $target] ne $name || [[$path_end target_clk_edge] transition] ne $arrow} {
          continue
        }
        set start [get_full_name [[[$path_end target_clk_path] start_path] pin]]
        if {$start ni [dict get $origins $name]} {
          error "view_input_checks.tcl: the clock of [get_full_name [$path_end pin]] runs from $start, which $related does not reach"
        }
        set data    [expr {[$path_end data_arrival_time] - $launch}]
        set latency [$path_end target_clk_delay]
        set check   [$path_end margin]
        if {[$path_end min_max] eq "max"} {
          set type setup
          set margin [sta::time_sta_ui [expr {$data - $latency + $check}]]
        } else {
          set type hold
          set margin [sta::time_sta_ui [expr {$latency - $data + $check}]]
        }
        set key [list $port_name $related $related_edge $type $rf]
        if {![dict exists $margins {*}$key] || $margin > [dict get $margins {*}$key]} {
          dict set margins {*}$key $margin
        }
        dict set clocks_of [lrange $key 0 3] $name 1
        lappend captured $port
      }
    }
  }

  unset_input_delay -clock $clock {*}$clock_fall $ports
  return [lsort -unique $captured]
}

# Slew grid
# The later points time only the inputs that the first found captured in
# each round. The crossings that the rounds launch into unrelated clocks
# give STA-1010 (no common period), which is held while the grid is timed.
# OpenSTA keeps a generated clock's insertion after a slew change at its
# master's port, so the arrivals are invalidated with each clock slew.
suppress_msg 1010
set grid {}
set captured {}
set clocks_of {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  sta::arrivals_invalid
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_ports
    set margins {}
    foreach round $rounds {
      set ports [expr {[dict exists $captured $round] ? [dict get $captured $round] : $data_ports}]
      if {![llength $ports]} {
        continue
      }
      set found [input_margins margins clocks_of $ports {*}$round]
      if {![dict exists $captured $round]} {
        dict set captured $round $found
      }
    }
    dict set grid $clock_slew $data_slew $margins
  }
}
unsuppress_msg 1010

# Rows by clock slew, columns by data slew
proc check_table {grid pin related edge type rf} {
  set rows {}
  dict for {clock_slew by_data} $grid {
    set row {}
    dict for {data_slew margins} $by_data {
      if {![dict exists $margins $pin $related $edge $type $rf]} {
        error "view_input_checks.tcl: no $type path from a $rf at $pin to a $edge edge of $related with slews $clock_slew and $data_slew ps"
      }
      lappend row [format %.5f [dict get $margins $pin $related $edge $type $rf]]
    }
    lappend rows "\"[join $row {, }]\""
  }
  return [join $rows {, }]
}

# Port names, for the slew limit below
set port_names {}
foreach port [concat $data_ports $clock_ports] {
  lappend port_names [get_full_name $port]
}

# Checks the model left out
# An input that only generated clocks capture has no checks in the model,
# so they are added. A missing check of a port clock is an error, since the
# model and the timing here would then disagree.
proc added_groups {grid clocks_of written pin indent} {
  global masters
  set first [lindex [dict values [lindex [dict values $grid] 0]] 0]
  if {![dict exists $first $pin]} {
    return {}
  }
  set lines {}
  dict for {related by_edge} [dict get $first $pin] {
    foreach edge {rising falling} {
      foreach type {hold setup} {
        if {![dict exists $by_edge $edge $type] || [list $pin $related $edge $type] in $written} {
          continue
        }
        foreach name [dict keys [dict get $clocks_of [list $pin $related $edge $type]]] {
          if {![dict exists $masters $name]} {
            error "view_input_checks.tcl: $pin has a $type check on the $edge edge of $related, which the model does not have"
          }
        }
        lappend lines "$indent  timing() \{" \
          "$indent    related_pin : \"$related\";" \
          "$indent    timing_type : ${type}_$edge;"
        foreach rf {rise fall} {
          if {[dict exists $by_edge $edge $type $rf]} {
            lappend lines "$indent    ${rf}_constraint(input_check) \{" \
              "$indent      values([check_table $grid $pin $related $edge $type $rf]);" \
              "$indent    \}"
          }
        }
        lappend lines "$indent  \}"
      }
    }
  }
  return $lines
}

# Table groups in place of the scalar checks. Each port also takes the
# kit's slew limit, which the model leaves out: without it the top neither
# repairs nor reports a slow edge at a bank pin, and flat timing finds it at
# the buffer behind the pin (top_16 with bank_18 at SS: 367 such buffers
# over 320 ps).
set slew_limit $::env(VIEW_MAX_TRANSITION)
set stream [open $view]
set lines [split [read $stream] "\n"]
close $stream
set rewritten {}
set template_written 0
set pin ""
set pin_indent ""
set related ""
set type ""
set written {}
set replaced 0
set added 0
for {set i 0} {$i < [llength $lines]} {incr i} {
  set line [lindex $lines $i]
  if {!$template_written && [regexp {^  (lu_table_template|type|cell) ?\(} $line]} {
    lappend rewritten "  lu_table_template(input_check) \{" \
      "    variable_1 : related_pin_transition;" \
      "    variable_2 : constrained_pin_transition;" \
      "    index_1(\"[join $clock_slews {, }]\");" \
      "    index_2(\"[join $data_slews {, }]\");" \
      "  \}"
    set template_written 1
  }
  if {[regexp {^(\s*)pin\("(.+)"\) \{$} $line -> pin_indent name]} {
    set pin $name
  } elseif {$pin_indent ne "" && $line eq "$pin_indent\}"} {
    set groups [added_groups $grid $clocks_of $written $pin $pin_indent]
    lappend rewritten {*}$groups
    incr added [llength [lsearch -all $groups "*timing() \{"]]
    set pin_indent ""
  } elseif {$pin in $port_names && [regexp {^(\s*)capacitance : } $line -> indent]} {
    lappend rewritten $line "${indent}max_transition : $slew_limit;"
    continue
  } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "(.+)";$} $line -> name]} {
    set related $name
  } elseif {[regexp {timing_type : (setup|hold)_(rising|falling);} $line -> check edge]} {
    set type $check
    lappend written [list $pin $related $edge $type]
  } elseif {$type ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent rf]} {
    lappend rewritten "${indent}${rf}_constraint(input_check) \{" \
      "${indent}  values([check_table $grid $pin $related $edge $type $rf]);" \
      "${indent}\}"
    incr i 2
    incr replaced
    continue
  }
  lappend rewritten $line
}
set stream [open $view w]
puts -nonewline $stream [join $rewritten "\n"]
close $stream
puts "view_input_checks.tcl: $replaced input checks of $view replaced and $added added over [llength $clock_slews] clock and [llength $data_slews] data slews"
