# =============================================================================
# write_views.tcl: abstract and timing view of a routed level
# =============================================================================

# One corner is loaded a session. With several, the fast view got the slow
# corner's clock-to-output, which hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "write_views.tcl: one corner a session, CORNERS is $::env(CORNERS)"
}
set corner $::env(CORNERS)

# The routed bank is read with its extracted parasitics. CI writes views of
# the globally placed bank, only so that the top can be synthesized.
set stage $::env(VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(LAYER_PARASITICS_FILE)
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# The flow mode leaves the scan controls free, so every arc is in the view.
# MPC_VIEWS drops the port drivers.
set ::clock_tree_built 1
set ::env(MPC_VIEWS) 1

# The port budgets are left out. write_timing_model sets them aside anyway,
# and the input checks below time every input from the clock edge, which the
# reference-pin guard of at_mean_arrival would refuse over a budget.
rename set_input_delay view_set_input_delay
rename set_output_delay view_set_output_delay
proc set_input_delay {args} {}
proc set_output_delay {args} {}
read_sdc $::env(MPC_SDC_FILE)
rename set_input_delay {}
rename set_output_delay {}
rename view_set_input_delay set_input_delay
rename view_set_output_delay set_output_delay
set_propagated_clock [all_clocks]

# write_timing_model adds the source latency to the model
set_clock_latency -source 0 [all_clocks]

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}

# -----------------------------------------------------------------------------
# Input checks against slew
# -----------------------------------------------------------------------------
# Views of the placed bank serve only the top's synthesis, so they keep the
# model's single values.
if {$stage eq "6_final"} {
  source $::env(FLOW_SCRIPTS)/view_input_checks.tcl
}
