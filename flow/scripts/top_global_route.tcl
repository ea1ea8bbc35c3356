# =============================================================================
# top_global_route.tcl: top global routing with M7 free over the banks
# =============================================================================

# The flow's own step stopped with GRT-0116 at its last incremental routing
# while the overflow below stood (top_06). This step runs the same routing,
# repair and incremental routing, with the routing layers set as below, and
# resets them for the detailed router at the end.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_SCRIPTS)/pre_global_route.tcl

# FastRoute takes a macro's obstruction on M6 as a block of M7 as well
# while M7 is the top routing layer (usage equal to capacity in every gcell
# over the banks), which pushed the nets to the north banks onto M3 and M5.
# With M8 named as the top layer and given no capacity, M7 over the banks
# is free and M8 carries no route.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0
source $::env(FLOW_SCRIPTS)/block_keepout.tcl
block_route_keepout

pin_access
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# -----------------------------------------------------------------------------
# Repair on routed parasitics
# -----------------------------------------------------------------------------
# The incremental routing, like the first, goes on with a few overflowing
# gcells and leaves them to the detailed router. A trial with the bank
# clock branch of top_post_cts.tcl had five at the east end of the strip
# and stopped there with GRT-0116.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Detailed routing stops at M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
