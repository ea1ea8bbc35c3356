# =============================================================================
# top_pdn.tcl: top power grid from rails to the M9 bump straps
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Bump straps
# -----------------------------------------------------------------------------
# Bumps stand on a 50 um array centred on the die, VDD and VSS alternating
# in both directions. Every bump column has an M9 pair, VDD 3 um left of the
# bump centre and VSS 3 um right, where sign-off's feed points lie under the
# 16 um pad. pdngen wants a pitch of at least twice a strap and its spacing,
# so with the bump pair 6 um apart five pairs in 50 um is the most, 2 um
# apart on the other side. Each M9 group therefore starts with VSS, and its
# VDD strap 4 um to the right falls on the feed line. M8 has no feed point
# and takes pairs every 8 um, 2 um apart. The straps are 2 um wide, the
# widest that the kit allows on M8 and M9: at 1.6 um the banks' nodes sat
# 47 mV below the bumps in sign-off (top_09), most of it in M8 and M9.
set pitch    $::env(BUMP_PITCH)
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set core_lx  [expr {[$core xMin] / double($dbu)}]
set core_ly  [expr {[$core yMin] / double($dbu)}]
set first_x  [expr {$centre_x - $pitch * floor(($centre_x - $core_lx) / $pitch - 0.1) }]
set first_y  [expr {$centre_y - $pitch * floor(($centre_y - $core_ly) / $pitch - 0.1) }]
set strap        2.0
set column_pitch [expr {$pitch / 5.0}]
set row_pitch    8.0
set offset_x [expr {$first_x - 3.0 - $core_lx}]
set offset_y [expr {$first_y - 3.0 - $core_ly}]

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# M7 pairs every 5.4 um cross every M6 pair of a bank and take 22 of the
# 84 M7 tracks in each 5.4 um. At 2.7 um they took 45, and three nets that
# run straight up from the strip to a north bank's pins found no vertical
# track over the south bank (top_18: 502 overflows at global routing).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap -spacing 2.0 -pitch $row_pitch \
  -offset [expr {fmod($offset_y, $row_pitch)}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap -spacing [expr {$column_pitch - 6.0 - $strap}] \
  -pitch $column_pitch -offset [expr {fmod($offset_x - 4.0 + $column_pitch, $column_pitch)}] \
  -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------
# Each bank brings its supply out on its M6 straps, joined here from M7.
# The strip's straps stop 1 um short of a bank's south edge, where its pins
# are: run to the edge, the M5 straps stood within the spacing of the pin
# wires, and the router left 32 violations there at y = 49.80 um (top_11).
define_pdn_grid -name banks -macro -cells mpc_bank -voltage_domains CORE -halo {0 1.0 0 0}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x32} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
