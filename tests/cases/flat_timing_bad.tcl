# =============================================================================
# flat_timing_bad.tcl: top netlist with a slow path into a bank
# =============================================================================

# Forty buffers are put in the request valid net between the distributor and
# u_bank1. At SS they add about 0.9 ns to a path that crosses the bank
# boundary, which must make setup fail in every at-speed mode. A weak buffer
# on the chain also drives eighty loads, which must break its capacitance and
# slew limits.

lassign $argv source target
set stages 40
set loads  80

set stream [open $source]
set text [read $stream]
close $stream

set start [string first "mpc_bank u_bank1 (" $text]
set stop  [string first ");" $text $start]
if {$start < 0 || $stop < 0} {
  error "flat_timing_bad: no instance u_bank1 in $source"
}
set instance [string range $text $start $stop]
if {![regexp {\.req_valid\(([^()]*)\)} $instance -> net]} {
  error "flat_timing_bad: u_bank1 has no req_valid connection"
}
regsub {\.req_valid\([^()]*\)} $instance ".req_valid(planted_req_valid_$stages)" instance
set text [string replace $text $start $stop $instance]

set chain ""
for {set stage 1} {$stage <= $stages} {incr stage} {
  append chain " wire planted_req_valid_$stage;\n"
}
set input [string trim $net]
for {set stage 1} {$stage <= $stages} {incr stage} {
  append chain " BUFx2_ASAP7_75t_R planted_delay_$stage (.A($input ), .Y(planted_req_valid_$stage));\n"
  set input planted_req_valid_$stage
}

append chain " wire planted_fanout;\n"
append chain " HB1xp67_ASAP7_75t_R planted_weak (.A(planted_req_valid_20 ), .Y(planted_fanout));\n"
for {set load 1} {$load <= $loads} {incr load} {
  append chain " wire planted_load_$load;\n"
  append chain " BUFx2_ASAP7_75t_R planted_load_buffer_$load (.A(planted_fanout ), .Y(planted_load_$load));\n"
}

set end [string last "endmodule" $text]
set text [string replace $text $end $end+8 "${chain}endmodule"]

file mkdir [file dirname $target]
set stream [open $target w]
puts -nonewline $stream $text
close $stream
puts "flat_timing_bad: $stages buffers between [string trim $net] and u_bank1/req_valid, one with $loads loads, in $target"
