# =============================================================================
# post_detail_place.tcl: functional setup repair on the placed design
# =============================================================================

# Setup is repaired with the scan controls held at zero, as in the func
# mode. Shift paths run at 10 ns and are left to the repair after the tree.
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
set_case_analysis 0 [get_ports $::env(TEST_MODE_PORT)]

estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp

detailed_placement
optimize_mirroring
utl::info FLW 920 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
