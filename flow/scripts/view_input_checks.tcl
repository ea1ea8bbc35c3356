# =============================================================================
# view_input_checks.tcl: bank view input checks as slew tables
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
if {[llength $clocks] != 1} {
  error "view_input_checks.tcl: the input checks are timed against one clock, not [llength $clocks]"
}
set data_ports  [all_inputs -no_clocks]
set clock_ports {}
foreach port [all_inputs] {
  if {$port ni $data_ports} {
    lappend clock_ports $port
  }
}
set_input_delay 0 -clock $clocks $data_ports

# Margins as write_timing_model takes them, the largest over the path groups
proc input_margins {ports} {
  set margins {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach path_end [find_timing_paths -${rf}_from $port -path_delay min_max] {
        set data  [$path_end data_arrival_time]
        set clock [$path_end target_clk_delay]
        set check [$path_end margin]
        if {[$path_end min_max] eq "max"} {
          set type setup
          set margin [sta::time_sta_ui [expr {$data - $clock + $check}]]
        } else {
          set type hold
          set margin [sta::time_sta_ui [expr {$clock - $data + $check}]]
        }
        if {![dict exists $margins $name $type $rf] || $margin > [dict get $margins $name $type $rf]} {
          dict set margins $name $type $rf $margin
        }
      }
    }
  }
  return $margins
}

set grid {}
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_ports
  foreach data_slew $data_slews {
    set_input_transition $data_slew $data_ports
    dict set grid $clock_slew $data_slew [input_margins $data_ports]
  }
}

# Rows by clock slew, columns by data slew
proc check_table {grid pin type rf} {
  set rows {}
  dict for {clock_slew by_data} $grid {
    set row {}
    dict for {data_slew margins} $by_data {
      if {![dict exists $margins $pin $type $rf]} {
        error "view_input_checks.tcl: no $type path from a $rf at $pin with slews $clock_slew and $data_slew ps"
      }
      lappend row [format %.5f [dict get $margins $pin $type $rf]]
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
set type ""
set replaced 0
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
  if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> name]} {
    set pin $name
  } elseif {$pin in $port_names && [regexp {^(\s*)capacitance : } $line -> indent]} {
    lappend rewritten $line "${indent}max_transition : $slew_limit;"
    continue
  } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
    set type ""
  } elseif {[regexp {timing_type : (setup|hold)_(rising|falling);} $line -> check edge]} {
    if {$edge ne "rising"} {
      error "view_input_checks.tcl: $pin has a $check check on a falling clock edge, which the input tables do not cover"
    }
    set type $check
  } elseif {$type ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent rf]} {
    lappend rewritten "${indent}${rf}_constraint(input_check) \{" \
      "${indent}  values([check_table $grid $pin $type $rf]);" \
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
puts "view_input_checks.tcl: $replaced input checks of $view over [llength $clock_slews] clock and [llength $data_slews] data slews"
