# =============================================================================
# write_handoff_views.tcl: timing model, abstract and mode SDC of a level
# =============================================================================

set root  [file dirname [file dirname [file normalize [info script]]]]
set level $::env(HANDOFF_LEVEL)
set odb   $::env(HANDOFF_ODB)
set spef  $::env(HANDOFF_SPEF)
set out   $::env(HANDOFF_OUT)
if {$level ni {mpc_bank mpc_top}} {
  error "write_handoff_views: unknown level $level"
}

# A session writes either the views of one corner or the SDC of one mode.
if {[info exists ::env(HANDOFF_CORNER)]} {
  set corners [list $::env(HANDOFF_CORNER)]
  set task views
} elseif {[info exists ::env(HANDOFF_MODE)]} {
  set corners {slow fast}
  set task sdc
  set mode $::env(HANDOFF_MODE)
  if {$mode ni {func shift capture mbist}} {
    error "write_handoff_views: unknown mode $mode"
  }
} else {
  error "write_handoff_views: set HANDOFF_CORNER or HANDOFF_MODE"
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
array set process {slow SS typical TT fast FF}
proc corner_libraries {corner} {
  global lib_dir process level
  set files {}
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
      set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_$process($corner)_nldm_$date.$suffix
    }
  }
  # The kit has the SRAM views at the typical corner only.
  foreach macro {fakeram_256x64 fakeregfile_32x46} {
    lappend files $lib_dir/$macro.lib
  }
  if {$level eq "mpc_top"} {
    lappend files $lib_dir/fakeram7_256x32.lib $::env(HANDOFF_BANK_VIEWS)/mpc_bank_$corner.lib
  }
  return $files
}

# The kit's cell libraries give STA-1212 thirty times a file.
suppress_msg 1212

foreach corner $corners {
  if {![info exists process($corner)]} {
    error "write_handoff_views: unknown corner $corner"
  }
}
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_libraries $corner] {
    if {![file readable $file]} {
      error "write_handoff_views: $file not readable"
    }
    read_liberty -corner $corner $file
  }
}

# -----------------------------------------------------------------------------
# Database and parasitics
# -----------------------------------------------------------------------------

foreach file [list $odb $spef] {
  if {![file readable $file]} {
    error "write_handoff_views: $file not readable"
  }
}
read_db $odb
if {[[ord::get_db_block] getName] ne $level} {
  error "write_handoff_views: $odb holds [[ord::get_db_block] getName], not $level"
}
read_spef $spef
file mkdir $out

# -----------------------------------------------------------------------------
# Mode SDC
# -----------------------------------------------------------------------------

# The project SDC resolves the mode and the port budgets against this
# layout's mean clock arrival, and write_sdc gives the result as plain
# commands that need neither the mode variable nor the sign-off helpers.
if {$task eq "sdc"} {
  set ::SIGNOFF_MODE $mode
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $root/constraints/$level.sdc
  set file $out/${level}_$mode.sdc
  write_sdc -no_timestamp -digits 4 $file.part
  set stream [open $file w]
  puts $stream "# $level constraints of mode $mode, written by scripts/write_handoff_views.tcl"
  puts $stream "# from constraints/$level.sdc on $odb with $spef,"
  puts $stream "# port delays against the mean clock arrival at the slow and fast corners,"
  puts $stream "# times in ps and capacitances in fF as in the kit's libraries"
  set part [open $file.part]
  fcopy $part $stream
  close $part
  close $stream
  file delete $file.part
  puts "write_handoff_views $level: $file"
  exit 0
}

# -----------------------------------------------------------------------------
# Timing model and abstract
# -----------------------------------------------------------------------------

# As in flow/scripts/write_views.tcl, the flow mode leaves the scan controls
# free so that every arc is in the model, and the source latency is zeroed
# because write_timing_model adds it.
set corner [lindex $corners 0]
set ::clock_tree_built 1
set ::env(MPC_VIEWS) 1

# The top SDC has no switch for its port drivers, which the model would
# count into every arc of the clock port, so they are dropped here. The port
# budgets are dropped too, as in write_views.tcl: the model sets them aside,
# and the input checks below time every input from the clock edge, which the
# reference-pin guard of at_mean_arrival would refuse over a budget.
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command handoff_$command
  proc $command {args} {}
}
read_sdc $root/constraints/$level.sdc
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename handoff_$command $command
}

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set view $out/${level}_$corner.lib
write_timing_model -scene $corner $view

# Input checks over slew, as in the bank's views. The slew limit on the
# input pins is the kit's default_max_transition, the same at SS, TT and FF.
set ::env(VIEW_MAX_TRANSITION) 320
source $root/flow/scripts/view_input_checks.tcl
puts "write_handoff_views $level: $view"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  puts "write_handoff_views $level: $out/$level.lef"
}
