# =============================================================================
# pre_resize.tcl: scan enable released, bank inputs repeated
# =============================================================================

[[[ord::get_db_block] findBTerm $::env(SCAN_ENABLE_PORT)] getNet] setDoNotTouch 0

if {[info exists ::env(BANK_MASTERS)]} {
  source $::env(FLOW_SCRIPTS)/top_bank_repeaters.tcl
}
