# =============================================================================
# scan_swap.tcl: replace flops with scan flops before placement
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set vt    [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set exclude     [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

# Flops on an unscanned clock (the TAP clock) keep their plain masters
set unscanned_clocks {}
if {[info exists ::env(SCAN_EXCLUDE_CLOCKS)]} {
  foreach port $::env(SCAN_EXCLUDE_CLOCKS) {
    lappend unscanned_clocks [[$block findBTerm $port] getNet]
  }
}

set swapped 0
set muxed   0
set skipped 0
set scan_enable_n ""

foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[123]|DFFASRHQNx1)_ASAP7_75t_(L|R|SL)$} $master -> cell flavor]} {
    continue
  }

  set excluded 0
  foreach pattern $exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {[[$inst findITerm CLK] getNet] in $unscanned_clocks} {
    set excluded 1
  }
  if {$excluded} {
    incr skipped
    continue
  }

  # Plain flops: same drive, same Vt, scan twin
  if {[string match DFFHQN* $cell]} {
    set scan_master [$db findMaster [string map {DFFHQN SDFH} $cell]_ASAP7_75t_$flavor]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
    continue
  }

  # Flops with asynchronous set or reset have no scan twin, so a mux
  # (AO22 on scan_en and its inverse) is put in front of D.
  if {$scan_enable_n eq ""} {
    set scan_enable_n [odb::dbNet_create $block scan_enable_n]
    set inverter [odb::dbInst_create $block \
      [$db findMaster INVx3_ASAP7_75t_$vt] scan_enable_inverter]
    [$inverter findITerm A] connect $scan_enable
    [$inverter findITerm Y] connect $scan_enable_n
  }
  set d_iterm [$inst findITerm D]
  set d_net   [$d_iterm getNet]
  set mux_net [odb::dbNet_create $block ${name}_scan_d]
  set mux     [odb::dbInst_create $block \
    [$db findMaster AO22x1_ASAP7_75t_$vt] ${name}_scan_mux]
  $d_iterm disconnect
  [$mux findITerm A1] connect $d_net
  [$mux findITerm A2] connect $scan_enable_n
  [$mux findITerm B2] connect $scan_enable
  [$mux findITerm Y]  connect $mux_net
  $d_iterm connect $mux_net
  incr muxed
}

utl::info FLW 901 "Scan swap: $swapped flops to SDFH, $muxed muxed reset flops, $skipped excluded."
