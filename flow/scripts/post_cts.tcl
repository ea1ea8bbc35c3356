# =============================================================================
# post_cts.tcl: SRAM clock pins back on the tree, then timing repair
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------
# Each pin joins the leaf net of the nearest flop that shared its clock net
# before the tree.
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name flops
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach flop_name $flops {
    set flop [$block findInst $flop_name]
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 931 "No register on the clock net of $inst_name/$pin_name."
  }
  $iterm connect [[$best findITerm CLK] getNet]
}
utl::info FLW 932 "Hung [llength $::sram_clock_pins] SRAM clock pins on register leaf nets."

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
# The constraints are read again with the tree built, so that port delays
# count from the mean clock arrival. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
read_sdc $::env(MPC_SDC_FILE)
estimate_parasitics -placement

# Setup as in the func mode, then hold with the scan controls free so that
# the shift paths are repaired too.
set_case_analysis 0 [get_ports [list $::env(SCAN_ENABLE_PORT) $::env(TEST_MODE_PORT)]]
repair_timing_helper -setup
unset_case_analysis [get_ports [list $::env(SCAN_ENABLE_PORT) $::env(TEST_MODE_PORT)]]

# A bank tree built only for the top's early views may skip the hold pass,
# which needs thousands of buffers at the SRAM inputs.
if {!$::env(SKIP_CTS_HOLD_REPAIR)} {
  repair_timing_helper -hold
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
