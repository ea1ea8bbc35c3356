# =============================================================================
# pre_resize.tcl: release the scan enable net for buffering
# =============================================================================

[[[ord::get_db_block] findBTerm $::env(SCAN_ENABLE_PORT)] getNet] setDoNotTouch 0
