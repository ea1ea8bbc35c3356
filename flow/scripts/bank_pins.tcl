# =============================================================================
# bank_pins.tcl: bank pins by group on the south edge
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set third [expr {([$die xMax] - [$die xMin]) / 3.0 / $dbu}]
set west  [format "0-%.3f" $third]
set middle [format "%.3f-%.3f" $third [expr {2 * $third}]]
set east  [format "%.3f-%.3f" [expr {2 * $third}] [expr {3 * $third}]]

# Requests and responses face the distributor and merge
set_io_pin_constraint -region bottom:$west -pin_names [get_ports {req_* rsp_*}]

# Clock, reset, scan and MBIST
set_io_pin_constraint -region bottom:$middle \
  -pin_names [get_ports {clk rst_n scan_* test_mode mbist_*}]

# Fill, flush and watermark face the fill router and flush staging
set_io_pin_constraint -region bottom:$east -pin_names [get_ports {fill_* flush_* wmark_*}]
