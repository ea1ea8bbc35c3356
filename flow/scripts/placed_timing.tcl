# =============================================================================
# placed_timing.tcl: placed timing, area and Vt summary of one level
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed_timing.rpt
set block  [ord::get_db_block]

# -----------------------------------------------------------------------------
# Cells by threshold voltage
# -----------------------------------------------------------------------------
# Taps, fillers and macros are not counted as logic cells.
array set flavors {L 0 R 0 SL 0}
set logic 0
set area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  set area [expr {$area + $cell_area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr logic
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    incr flavors($flavor)
  }
}
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set blocked 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {![$blockage isSoft] && $dx > 0 && $dy > 0} {
    set blocked [expr {$blocked + $dx * $dy / double($dbu) / $dbu}]
  }
}
set utilization [expr {100.0 * ($area + $macro_area) / ($core_area - $blocked)}]

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
proc slack_ps {type} {
  return [format "%.1f" [expr {1e12 * [sta::worst_slack_cmd $type]}]]
}
proc tns_ps {} {
  return [format "%.1f" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
}

set stream [open $report w]
puts $stream "design            [$block getName]"
puts $stream [format "logic_cells       %d" $logic]
puts $stream [format "vt_cells          LVT %d  RVT %d  SLVT %d (%.1f%% SLVT)" \
  $flavors(L) $flavors(R) $flavors(SL) [expr {100.0 * $flavors(SL) / max($logic, 1)}]]
puts $stream [format "cell_area_um2     %.1f" $area]
puts $stream [format "macro_area_um2    %.1f" $macro_area]
puts $stream [format "core_area_um2     %.1f (less %.1f blocked)" $core_area $blocked]
puts $stream [format "utilization_pct   %.1f" $utilization]
puts $stream "flow_setup_wns_ps [slack_ps max]"
puts $stream "flow_setup_tns_ps [tns_ps]"
puts $stream "flow_hold_wns_ps  [slack_ps min]"

# The flow constraints leave the scan controls free. The figures that count
# are those of the func mode, read from the same file.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(MPC_SDC_FILE)
puts $stream "func_setup_wns_ps [slack_ps max]"
puts $stream "func_setup_tns_ps [tns_ps]"
puts $stream "func_hold_wns_ps  [slack_ps min]"

# -----------------------------------------------------------------------------
# Worst paths in the func mode
# -----------------------------------------------------------------------------
proc list_paths {stream title count args} {
  puts $stream "\n$title"
  puts $stream [format "%-8s %-60s %s" slack_ps startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack {*}$args] {
    puts $stream [format "%-8.1f %-60s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set registers [all_registers -clock_pins]
list_paths $stream "Worst internal endpoints (slow corner, func mode)" 25 \
  -from $registers -to [all_registers -data_pins]
list_paths $stream "Worst input paths" 8 -from [all_inputs]
list_paths $stream "Worst output paths" 8 -to [all_outputs]
puts $stream ""
close $stream

tee -append -quiet -file $report {report_checks -path_delay max -corner slow -group_path_count 8 -sort_by_slack \
  -endpoint_path_count 1 -unique_paths_to_endpoint -fields {fanout cap slew} -digits 1}
tee -append -quiet -file $report {report_checks -path_delay min -corner fast -group_path_count 3 \
  -endpoint_path_count 1 -digits 1}
tee -append -quiet -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

puts [exec head -16 $report]
