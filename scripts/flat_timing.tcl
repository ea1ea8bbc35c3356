# =============================================================================
# flat_timing.tcl: top and four banks timed flat, one mode and corner
# =============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set mode   [setting FLAT_MODE func]
set corner [setting FLAT_CORNER ss]
if {$mode ni {func shift capture mbist}} {
  error "flat_timing: unknown mode $mode"
}
if {$corner ni {ss ff}} {
  error "flat_timing: unknown corner $corner"
}
set clocks [setting FLAT_CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
  error "flat_timing: FLAT_CLOCKS is propagated or ideal, not $clocks"
}
set session ${mode}_$corner

set bank_results $root/build/flow/results/asap7/mpc_bank/base
set top_results  $root/build/flow/results/asap7/mpc_top/base
set bank_netlist [setting FLAT_BANK_NETLIST $bank_results/6_final.v]
set top_netlist  [setting FLAT_TOP_NETLIST  $top_results/6_final.v]
set bank_spef    [setting FLAT_BANK_SPEF    $bank_results/6_final.spef]
set top_spef     [setting FLAT_TOP_SPEF     $top_results/6_final.spef]
set path_count   [setting FLAT_PATH_COUNT 5]
set out          [setting FLAT_OUT $root/build/flat/$session]
file mkdir $out

set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# -----------------------------------------------------------------------------
# Items
# -----------------------------------------------------------------------------

# An item is reported open when signoff/pending has a row keyed flat_timing
# whose second field is the item's name.
set open_items {}
set pending_file $root/signoff/pending
if {[info exists ::env(CHECK_PENDING)]} {
  set pending_file $::env(CHECK_PENDING)
}
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^flat_timing\s+(\S+)} $line -> item]} {
      lappend open_items $item
    }
  }
  close $stream
}

set passed 0
set failed 0
set opened 0
proc report {item ok text} {
  global passed failed opened open_items
  if {$ok} {
    puts [format "PASS  %-22s %s" $item $text]
    incr passed
  } elseif {$item in $open_items} {
    puts [format "OPEN  %-22s %s" $item $text]
    incr opened
  } else {
    puts [format "FAIL  %-22s %s" $item $text]
    incr failed
  }
}

proc finish {} {
  global passed failed opened session
  puts "flat_timing mpc_top $session: $passed passed, $failed failed, $opened open"
  exit [expr {$failed ? 1 : 0}]
}

# Warnings of one step, caught through the session log
proc warnings_of {file} {
  set stream [open $file]
  set found {}
  foreach line [split [read $stream] "\n"] {
    if {[string match "Warning*" $line]} {
      lappend found $line
    }
  }
  close $stream
  return $found
}

set results [open $out/results.txt w]
proc result {name value} {
  puts $::results [format "%-28s %s" $name $value]
}
result mode   $mode
result corner $corner

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [string toupper $corner]
set libraries {}
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$date.$suffix
  }
}
# The kit has the SRAM views at the typical corner only, and the SDC derates them.
foreach macro {fakeram_256x64 fakeregfile_32x46 fakeram7_256x32} {
  lappend libraries $lib_dir/$macro.lib
}

set missing {}
foreach file [concat $libraries [list $bank_netlist $top_netlist]] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
set with_spef [expr {$top_spef ne "" || $bank_spef ne ""}]
if {$with_spef} {
  foreach file [list $top_spef $bank_spef] {
    if {$file eq "" || ![file readable $file]} {
      lappend missing "SPEF '$file'"
    }
  }
}
report inputs_$session [expr {[llength $missing] == 0}] "[llength $missing] missing: [lrange $missing 0 2]"
if {[llength $missing]} {
  close $results
  finish
}

# -----------------------------------------------------------------------------
# Libraries and netlists
# -----------------------------------------------------------------------------

# The kit's cell libraries put timing groups on output pins, which gives
# STA-1212 thirty times a file and nothing else.
suppress_msg 1212

set start_time [clock seconds]
foreach file $libraries {
  read_liberty $file
}

log_begin $out/link.log
read_verilog $bank_netlist
read_verilog $top_netlist
link_design mpc_top
log_end

# Every bank must link to the bank netlist, not stay a black box.
set problems {}
foreach bank $banks {
  set instance [get_cells -quiet $bank]
  if {$instance eq ""} {
    lappend problems "$bank missing"
  } elseif {![get_property $instance is_hierarchical]} {
    lappend problems "$bank not linked to the bank netlist"
  } else {
    result cells_$bank [llength [get_cells $bank/*]]
  }
}
set link_warnings [warnings_of $out/link.log]
report link_$session [expr {[llength $problems] == 0 && [llength $link_warnings] == 0}] \
  "mpc_top flat with [llength $banks] banks, [llength $link_warnings] link warnings: [join [concat $problems [lrange $link_warnings 0 1]] {, }]"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A driver without parasitics counts only when its net has loads. The banks'
# dummy clock loads, spare tie cells and unread top inputs drive nothing.
if {$with_spef} {
  log_begin $out/parasitics.log
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }
  log_end
  set spef_warnings [warnings_of $out/parasitics.log]

  sta::redirect_file_begin $out/unannotated.txt
  report_parasitic_annotation -report_unannotated
  sta::redirect_file_end
  set stream [open $out/unannotated.txt]
  set unannotated {}
  set partial 0
  foreach line [split [read $stream] "\n"] {
    if {[regexp {Found (\d+) partially unannotated} $line -> count]} {
      set partial $count
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set nets [get_nets -quiet -of_objects $pin]
      } else {
        set nets [get_nets -quiet $name]
      }
      set loads 0
      foreach net $nets {
        foreach other [get_pins -quiet -of_objects $net] {
          if {$other ne $pin && ![get_property $other is_hierarchical]} {
            incr loads
          }
        }
      }
      if {$loads} {
        lappend unannotated $name
      }
    }
  }
  close $stream
  report parasitics_$session [expr {[llength $spef_warnings] == 0 && $partial == 0 && [llength $unannotated] == 0}] \
    "top and [llength $banks] bank SPEFs, [llength $spef_warnings] warnings, [llength $unannotated] loaded drivers without parasitics, $partial partly annotated: [lrange [concat $unannotated $spef_warnings] 0 2]"
} else {
  report parasitics_$session 0 "no SPEF read, wires have no parasitics"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Outputs of the registers whose names match, without their scan muxes and
# tie cells
proc register_outputs {pattern} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  return $pins
}

set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {$clocks eq "propagated"}]

log_begin $out/sdc.log
read_sdc $root/constraints/mpc_top.sdc

# Flat additions
# The top SDC derates its own SRAM views only. The banks' register files are
# typical-only views too, so they get the bank SDC's 10% here.
set typical_only [get_lib_cells */fakeregfile_32x46]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Case analysis stops at a register, so the bank's own copy of the MBIST
# active flag is held here as the bank SDC holds it.
if {$mode eq "mbist"} {
  foreach bank $banks {
    foreach pin [register_outputs $bank/test_active\$_DFF*] {
      set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin
    }
  }
}
log_end

set sdc_warnings [warnings_of $out/sdc.log]
report sdc_$session [expr {[llength $sdc_warnings] == 0}] \
  "mpc_top.sdc in $mode, [llength $sdc_warnings] warnings: [lrange $sdc_warnings 0 1]"

if {$clocks eq "propagated"} {
  report clocks_$session 1 "propagated through both trees"
} else {
  report clocks_$session 0 "ideal clocks, clock trees not timed"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  result reference_$clock $pin
}

# -----------------------------------------------------------------------------
# Case analysis at the bank pins
# -----------------------------------------------------------------------------

# A hierarchical pin has no logic value of its own, so the leaf pins on the
# top's net at the bank pin are read instead.
proc pin_value {name} {
  set values {}
  foreach net [get_nets -quiet -of_objects [get_pins $name]] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical]} {
        lappend values [sta::pin_sim_logic_value $pin]
      }
    }
  }
  set values [lsort -unique $values]
  return [expr {[llength $values] == 1 ? $values : "X"}]
}

switch $mode {
  func    { set expected {test_mode 0 scan_en 0} }
  shift   { set expected {test_mode 1 scan_en 1} }
  capture { set expected {test_mode 1 scan_en 0} }
  mbist   { set expected {test_mode 0 scan_en 0 mbist_active 1} }
}
sta::worst_slack_cmd [expr {$corner eq "ss" ? "max" : "min"}]
set wrong {}
foreach bank $banks {
  dict for {port value} $expected {
    set actual [pin_value $bank/$port]
    if {$actual ne $value} {
      lappend wrong "$bank/$port $actual"
    }
  }
  if {$mode eq "mbist"} {
    set held [register_outputs $bank/test_active\$_DFF*]
    if {![llength $held]} {
      lappend wrong "$bank/test_active register not found"
    }
    foreach pin $held {
      set value [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}]
      if {[sta::pin_sim_logic_value $pin] ne $value} {
        lappend wrong "[get_full_name $pin] [sta::pin_sim_logic_value $pin]"
      }
    }
  }
}
report case_$session [expr {[llength $wrong] == 0}] \
  "[join [dict keys $expected] {, }] held at every bank: [join [lrange $wrong 0 3] {, }]"

# -----------------------------------------------------------------------------
# Paths by partition
# -----------------------------------------------------------------------------

# A path crosses a bank boundary when it passes a bank pin. Each endpoint is
# classed by its worst path, which is a crossing path when the endpoint's
# worst path through a bank pin has the same startpoint and slack.
proc partition {name} {
  if {[regexp {^(u_bank\d)/} $name -> bank]} {
    return $bank
  }
  return top
}

proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

set boundary [get_pins -quiet u_bank*/*]
set path_limit 1000000

proc check_paths {type label} {
  global boundary path_limit path_count out
  set crossing {}
  foreach path [find_timing_paths -path_delay $type -through $boundary \
                  -group_path_count $path_limit -endpoint_path_count 1] {
    dict lappend crossing [get_full_name [get_property $path endpoint]] \
      [list [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  }

  set classes {crossing {} bank {} top {}}
  foreach path [find_timing_paths -path_delay $type -group_path_count $path_limit \
                  -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $crossing $end] && [list $start $slack] in [dict get $crossing $end]} {
      set class crossing
    } elseif {[partition $start] ne [partition $end]} {
      set class crossing
    } elseif {[partition $end] eq "top"} {
      set class top
    } else {
      set class bank
    }
    dict lappend classes $class [list $slack $start $end]
  }

  puts "\n$label, worst $path_count paths of each class"
  puts [format "  %-9s %9s  %-58s %s" class slack_ps startpoint endpoint]
  dict for {class records} $classes {
    set failing {}
    foreach record $records {
      if {[lindex $record 0] < 0} {
        lappend failing [lindex $record 2]
      }
    }
    set worst [expr {[llength $records] ? [format %.1f [lindex $records 0 0]] : "none"}]
    result ${type}_${class}_wns     $worst
    result ${type}_${class}_failing [llength [lsort -unique $failing]]
    result ${type}_${class}_paths   [llength $records]
    if {![llength $records]} {
      puts [format "  %-9s %9s" $class none]
      continue
    }
    foreach record [lrange $records 0 [expr {$path_count - 1}]] {
      lassign $record slack start end
      puts [format "  %-9s %9.1f  %-58s %s" $class $slack $start $end]
    }
    lassign [lindex $records 0] slack start end
    report_checks -path_delay $type -from [pin_or_port $start] -to [pin_or_port $end] \
      -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/worst_${type}_$class.rpt
  }
}

proc summary {type item label} {
  set worst [sta::worst_slack_cmd $type]
  set tns   [sta::total_negative_slack_cmd $type]
  set count [sta::endpoint_violation_count $type]
  set worst_ps [expr {$worst > 1e20 ? "none" : [format %.1f [expr {1e12 * $worst}]]}]
  result ${type}_wns     $worst_ps
  result ${type}_tns     [format %.1f [expr {1e12 * $tns}]]
  result ${type}_failing $count
  report $item [expr {$worst_ps ne "none" && $worst >= 0}] \
    [format "%s WNS %s ps, TNS %.1f ps, %d failing endpoints" $label $worst_ps [expr {1e12 * $tns}] $count]
}

if {$corner eq "ss"} {
  summary max setup_$mode "setup at SS in $mode,"
  check_paths max "Setup at SS in $mode"
}
summary min hold_$session "hold at [string toupper $corner] in $mode,"
check_paths min "Hold at [string toupper $corner] in $mode"

# -----------------------------------------------------------------------------
# Slew and capacitance
# -----------------------------------------------------------------------------

# Each level's sign-off reads the other level as a view, so an edge that a
# top net brings to the first cell inside a bank is judged only here.
sta::redirect_file_begin $out/electrical.rpt
report_check_types -max_slew -max_capacitance -violators -no_line_splits
sta::redirect_file_end
set slew_count [sta::max_slew_violation_count]
set capacitance_count [sta::max_capacitance_violation_count]
set stream [open $out/electrical.rpt]
set listed {}
set worst {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
    lappend listed $pin
    if {[llength $worst] < 3} {
      lappend worst "$pin $value/$limit"
    }
  }
}
close $stream
result slew_failing        $slew_count
result capacitance_failing $capacitance_count
set counted [expr {$slew_count + $capacitance_count}]
if {[llength $listed] != $counted} {
  report electrical_$session 0 "report lists [llength $listed] violations where the timer counts $counted"
} else {
  report electrical_$session [expr {$counted == 0}] \
    "$slew_count pins over their slew limit and $capacitance_count over their capacitance limit, first listed: [join $worst {, }]"
}

result seconds [expr {[clock seconds] - $start_time}]
close $results
puts ""
finish
