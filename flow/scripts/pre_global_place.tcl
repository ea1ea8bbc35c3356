# =============================================================================
# pre_global_place.tcl: scan controls during global placement
# =============================================================================

# Timing-driven placement stops with RSZ-2008 when it tries to rebuffer the
# scan enable, which reaches every scan flop. The net is held here and
# buffered by repair_design after placement.
[[[ord::get_db_block] findBTerm $::env(SCAN_ENABLE_PORT)] getNet] setDoNotTouch 1

# Placement is weighted by functional paths. The flow constraints leave the
# scan controls free, and the unbuffered scan enable would otherwise own
# every critical path. A false path rather than case analysis keeps the
# ports in buffer_ports, and it lasts for this step only.
set_false_path -from [get_ports [list $::env(SCAN_ENABLE_PORT) $::env(TEST_MODE_PORT)]]
