# =============================================================================
# top_post_cts.tcl: bank branch and clock gate balanced to the flops
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set vt    [string map {VT ""} [lindex $::env(ASAP7_USE_VT) 0]]
set ::top_clock_buffer $::env(TOP_CLOCK_BUFFER)_ASAP7_75t_$vt

# Latencies are read at the slow corner, late and rising, in ps.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc core_register_clock_pins {} {
  set cfg_pins [all_registers -clock cfg_clk -clock_pins]
  set pins {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[lsearch -exact $cfg_pins $pin] < 0 && ![[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Buffers go in ahead of load_pins, one at a time, until the mean arrival at
# pins is within half a buffer of target. A clock buffer stage is about
# 25 ps at the slow corner.
proc delay_to_target {load_pins pins target name} {
  set dbu     [[ord::get_db_block] getDbUnitsPerMicron]
  set arrival [mean_arrival $pins]
  set step    25.0
  set count   0
  while {$count < 40 && $target - $arrival > $step / 2.0} {
    lassign [[sta::sta_to_db_pin [lindex $load_pins 0]] getAvgXY] found x y
    insert_buffer -buffer_cell $::top_clock_buffer -load_pins $load_pins -buffer_name ${name}_$count \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    estimate_parasitics -placement
    set next    [mean_arrival $pins]
    set step    [expr {$next - $arrival}]
    set arrival $next
    incr count
  }
  return $count
}

set registers [core_register_clock_pins]
set register_arrival [mean_arrival $registers]

# -----------------------------------------------------------------------------
# Bank branch
# -----------------------------------------------------------------------------
# An H-tree from the clock port to the four bank pins, with its buffers in
# the channels: a trunk buffer in the middle of the channel between the bank
# columns, one buffer for each bank row at the ends of that channel, and one
# for each bank halfway between the channel and the bank's pin. The clock
# port is under the channel (top_pins.tcl). Every bank pin then lies behind
# four buffers and about the same length of wire, in spans of at most
# 60 um. With the leaf buffer beside the pin, the 117 um from the channel
# cost 39 ps of wire and 120 ps of slew at SS, and with the port 73 um off
# the channel the root's span cost 46 ps more (top_09 placement).
proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $::top_clock_buffer] $name]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

set port     [$block findBTerm [get_full_name [get_property [get_clocks core_clk] sources]]]
set port_net [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y

set bank_pins {}
set west_edge  1e12
set south_pin  1e12
set north_pin  -1e12
foreach name $::bank_clock_pins {
  set inst [$block findInst [lindex [split $name /] 0]]
  set box  [$inst getBBox]
  lassign [[$inst findITerm $::env(BANK_CLOCK_PIN)] getAvgXY] found pin_x pin_y
  lappend bank_pins [list $name $inst $pin_x $pin_y [$box xMin] [$box xMax]]
  set south_pin [expr {min($south_pin, $pin_y)}]
  set north_pin [expr {max($north_pin, $pin_y)}]
}
set columns [lsort -integer -unique [lmap entry $bank_pins {lindex $entry 4}]]
set east_column [lindex $columns end]
foreach entry $bank_pins {
  lassign $entry name inst pin_x pin_y x_min x_max
  if {$x_min < $east_column} {
    set west_edge [expr {min($west_edge, $x_max)}]
  }
}
set channel_x [expr {($west_edge + $east_column) / 2.0 / $dbu}]
set south_y   [expr {$south_pin / double($dbu) - 3.0}]
set north_y   [expr {$north_pin / double($dbu) - 6.0}]
set trunk_y   [expr {($south_y + $north_y) / 2.0}]

set trunk_net [clock_buffer bank_clk_root [expr {$port_x / double($dbu)}] \
  [expr {$port_y / double($dbu) + 2.0}] $port_net]
set middle_net [clock_buffer bank_clk_trunk $channel_x $trunk_y $trunk_net]
set row_nets [dict create \
  $south_pin [clock_buffer bank_clk_row_south $channel_x $south_y $middle_net] \
  $north_pin [clock_buffer bank_clk_row_north $channel_x $north_y $middle_net]]
set pins {}
set index 0
foreach entry $bank_pins {
  lassign $entry name inst pin_x pin_y
  set row_y    [expr {$pin_y == $south_pin ? $south_y : $north_y}]
  set leaf_net [clock_buffer bank_clk_leaf_$index [expr {($pin_x / double($dbu) + $channel_x) / 2.0}] \
    $row_y [dict get $row_nets $pin_y]]
  [$inst findITerm $::env(BANK_CLOCK_PIN)] connect $leaf_net
  lappend pins [get_pins $name]
  incr index
}
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Sinks in the channels
# -----------------------------------------------------------------------------
# The pins between the bank rows get a buffer of their own among them,
# driven from the nearest row of the bank branch, padded once the tree is
# balanced.
if {[llength $::channel_clock_pins]} {
  set sum_x 0
  set sum_y 0
  foreach entry $::channel_clock_pins {
    lassign [[$block findInst [lindex $entry 0]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $::channel_clock_pins]
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]
  set row_net ""
  set row_distance 0
  dict for {pin_y net} $row_nets {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$row_net eq "" || $distance < $row_distance} {
      set row_net $net
      set row_distance $distance
    }
  }
  set channel_net [clock_buffer channel_clock_buffer [expr {$center_x / double($dbu)}] \
    [expr {$center_y / double($dbu)}] $row_net]
  set channel_pins {}
  foreach entry $::channel_clock_pins {
    lassign $entry inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] connect $channel_net
    lappend channel_pins [get_pins $inst_name/$pin_name]
  }
}

# -----------------------------------------------------------------------------
# Divider clock gate and its copies
# -----------------------------------------------------------------------------
# The tree builder copies the gate for sinks of cfg_clk in far clusters
# (clone_1_u_cfg_clock_gate.u_cell with 8 scan lockups in top_22), and the
# copy's CLK is left unconnected, since the gate is off the tree while the
# builder runs. Held fixed, the gate is not copied, but its one tree then put
# the cfg_clk flops 62 ps after the core registers (trial on top_24's
# placement). Each copy shares the gate's enables and is hung on the tree
# like the gate. The SDC makes every copy's output a source of cfg_clk.
#
# A gate is first hung on the leaf net of its nearest flop, which gives the
# delay of the gate and its own tree. It then moves up that flop's branch
# until its sinks are clocked no later than the core registers, and is padded
# with buffers. The upper nets of the tree have their drivers far from the
# gate, so each step is measured with its wire.
lassign $::clock_gate_pin gate_name gate_pin_name flops
set gate     [$block findInst $gate_name]
set gate_pin [$gate findITerm $gate_pin_name]
set enable   [[$gate findITerm ENA] getNet]

set gates [list [list $gate_name $flops]]
set register_insts {}
foreach pin $registers {
  lappend register_insts [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}
foreach inst [$block getInsts] {
  if {$inst eq $gate || [[$inst getMaster] getName] ne [[$gate getMaster] getName]
      || [[$inst findITerm ENA] getNet] ne $enable} {
    continue
  }
  if {[[$inst findITerm $gate_pin_name] getNet] ne "NULL"} {
    utl::error FLW 947 "Copy [$inst getName] of $gate_name already has a clock."
  }
  lassign [$inst getLocation] copy_x copy_y
  set nearest ""
  set nearest_distance 0
  foreach register $register_insts {
    lassign [$register getLocation] x y
    set distance [expr {abs($x - $copy_x) + abs($y - $copy_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $register
      set nearest_distance $distance
    }
  }
  [$inst findITerm $gate_pin_name] connect [[$nearest findITerm CLK] getNet]
  lappend gates [list [$inst getName] [list [$nearest getName]]]
}
utl::info FLW 948 "[expr {[llength $gates] - 1}] copies of $gate_name from the tree builder."

# Clock pins of the registers and latches behind a gate, through its buffers
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  dict set sink_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
}
proc gate_sinks {inst} {
  upvar sink_pins sink_pins
  set pins {}
  set pending [list [[$inst findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$sink getMaster] getName]]} {
        set output [[$sink findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[dict exists $sink_pins [$sink getName]]} {
        lappend pins [dict get $sink_pins [$sink getName]]
      }
    }
  }
  return $pins
}

# A copy's sinks are spread along the channel (134 um of wire behind an
# ICGx1 in top_26, 316 ps of slew at SS), and the builder leaves its output
# net unbuffered. Each copy is sized up to ICGx4 of the same function, and
# each group of its sinks beyond the span gets a buffer among them.
set copy_span [expr {40 * $dbu}]
set copy_buffer BUFx4_ASAP7_75t_$vt
set copy_buffers 0
foreach entry [lrange $gates 1 end] {
  set inst [$block findInst [lindex $entry 0]]
  $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  lassign [$inst getLocation] copy_x copy_y
  set far {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $copy_x) + abs($y - $copy_y) > $copy_span} {
      lappend far $iterm
    }
  }
  while {[llength $far]} {
    lassign [[[lindex $far 0] getInst] getLocation] first_x first_y
    set group {}
    set rest {}
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $first_x) + abs($y - $first_y) <= $copy_span} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    set load_pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      set name [[$iterm getInst] getName]
      if {![dict exists $sink_pins $name]} {
        utl::error FLW 950 "Sink $name of [$inst getName] is no register or latch."
      }
      lappend load_pins [dict get $sink_pins $name]
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    estimate_parasitics -placement
    insert_buffer -buffer_cell $copy_buffer -load_pins $load_pins -buffer_name copy_clock_buffer_$copy_buffers \
      -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]]
    incr copy_buffers
  }
}
utl::info FLW 951 "$copy_buffers buffers at the far sinks of the gate's copies."

set gate_entries {}
foreach entry $gates {
  lassign $entry name start_flops
  set inst [$block findInst $name]
  set pin  [$inst findITerm $gate_pin_name]
  set sinks [gate_sinks $inst]
  if {![llength $sinks]} {
    utl::error FLW 949 "No register or latch behind $name."
  }
  lassign [$inst getLocation] inst_x inst_y
  set nearest ""
  set nearest_distance 0
  foreach flop_name $start_flops {
    lassign [[$block findInst $flop_name] getLocation] x y
    set distance [expr {abs($x - $inst_x) + abs($y - $inst_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [$block findInst $flop_name]
      set nearest_distance $distance
    }
  }
  set net [[$nearest findITerm CLK] getNet]
  while {1} {
    $pin connect $net
    estimate_parasitics -placement
    set driver [$net getFirstOutput]
    if {[mean_arrival $sinks] <= $register_arrival || $driver eq "NULL"} {
      break
    }
    # Never on the port net, where the root's delay buffers would go in
    # ahead of the gate too.
    set above ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set above [$iterm getNet]
      }
    }
    if {$above eq "" || $above eq $port_net} {
      break
    }
    set net $above
  }
  lappend gate_entries [list $name [get_pins $name/$gate_pin_name] $sinks [$net getName]]
}

# -----------------------------------------------------------------------------
# Register tree balance
# -----------------------------------------------------------------------------
# The registers under one leaf buffer lie within 2 ps of each other, but
# the builder's branches spread the strip's registers over 70 ps at SS
# (top_17 trials). Each branch is padded at its input to meet the latest
# branch beside it, from the leaves up, so that an imbalance is paid once
# where it starts. Registers hung directly on a net with branches count as
# one branch. The balance comes after the clock gate and the channel sinks
# are hung, since their wires slow the nets that they join.
proc tree_node {inst} {
  expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"
        && [$inst getName] ne "bank_clk_root"}
}

set register_names {}
foreach pin $registers {
  dict set register_names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] $pin
}

# Branches of each tree net, deepest nets first
proc tree_branches {net depth} {
  upvar register_names register_names
  upvar nets nets
  set buffers   {}
  set flops     {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_node $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend buffers $inst
        tree_branches $output [expr {$depth + 1}]
      }
    } elseif {[dict exists $register_names [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops [dict get $register_names [$inst getName]]
    }
  }
  lappend nets [list $depth $net $buffers $flops]
}

proc branch_registers {inst} {
  upvar register_names register_names
  set pins {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[tree_node $sink]} {
        set output [[$sink findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[dict exists $register_names [$sink getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [dict get $register_names [$sink getName]]
      }
    }
  }
  return $pins
}

set balance_tolerance 10.0
set balance_step      30.0
set balance_added     0
set port_net [[$block findBTerm [get_full_name [get_property [get_clocks core_clk] sources]]] getNet]
for {set pass 0} {$pass < 2} {incr pass} {
  set nets {}
  tree_branches $port_net 0
  set nets [lsort -integer -decreasing -index 0 $nets]
  set depths [lsort -integer -decreasing -unique [lmap entry $nets {lindex $entry 0}]]
  foreach depth $depths {
    estimate_parasitics -placement
    set pads {}
    foreach entry $nets {
      lassign $entry net_depth net buffers flops
      if {$net_depth != $depth || [llength $buffers] + ([llength $flops] > 0) < 2} {
        continue
      }
      set branches {}
      foreach inst $buffers {
        set branch_pins [branch_registers $inst]
        if {[llength $branch_pins]} {
          lappend branches [list [list [get_pins [$inst getName]/A]] [mean_arrival $branch_pins]]
        }
      }
      if {[llength $flops]} {
        lappend branches [list $flops [mean_arrival $flops]]
      }
      if {[llength $branches] < 2} {
        continue
      }
      set latest [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 1}]]
      foreach branch $branches {
        lassign $branch load_pins arrival
        set count [expr {int(round(($latest - $arrival) / $balance_step))}]
        if {$latest - $arrival > $balance_tolerance && $count > 0} {
          lappend pads [list $load_pins $count]
        }
      }
    }
    foreach pad $pads {
      lassign $pad load_pins count
      set db_pin [sta::sta_to_db_pin [lindex $load_pins 0]]
      lassign [$db_pin getAvgXY] found x y
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::top_clock_buffer -load_pins $load_pins \
          -buffer_name tree_balance_${pass}_${balance_added} \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr balance_added
      }
    }
  }
}
estimate_parasitics -placement
set arrivals [lmap pin $registers {get_property $pin arrival_max_rise}]
utl::info FLW 944 [format "Register tree balanced with %d buffers: %.1f to %.1f ps at SS." \
  $balance_added [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
set register_arrival [mean_arrival $registers]

# -----------------------------------------------------------------------------
# Latency targets
# -----------------------------------------------------------------------------
# The banks are padded to the latest, and the register tree is delayed at
# its root until the bank registers, behind the bank's own insertion, meet
# the top's. The insertion is the middle of the bank view's clock tree
# paths at the slow corner.
set stream [open $::env(BANK_VIEWS)/mpc_bank_slow.lib]
set text [read $stream]
close $stream
set paths {}
foreach type {min_clock_tree_path max_clock_tree_path} {
  set pattern "timing_type\\s*:\\s*$type;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"\\)"
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 943 "No $type in the bank's slow view."
  }
  lappend paths $value
}
set bank_insertion [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]

set latest 0.0
foreach pin $pins {
  set latest [expr {max($latest, [mean_arrival $pin])}]
}
set added 0
set index 0
foreach pin $pins {
  incr added [delay_to_target $pin $pin $latest bank_clk_delay_$index]
  incr index
}
set bank_arrival [mean_arrival $pins]

set tree_roots {}
set bank_root [$block findInst bank_clk_root]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $bank_root
      && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend tree_roots [get_pins [$iterm getName]]
  }
}
incr added [delay_to_target $tree_roots $registers [expr {$bank_arrival + $bank_insertion}] core_clk_delay]
set register_arrival [mean_arrival $registers]

# A register tree already later than the banks leaves the banks to follow.
set index 0
foreach pin $pins {
  incr added [delay_to_target $pin $pin [expr {$register_arrival - $bank_insertion}] bank_clk_late_$index]
  incr index
}
set arrivals {}
foreach pin $pins {
  lappend arrivals [format %.1f [mean_arrival $pin]]
}
utl::info FLW 941 [format "Bank pins at %s ps with %.1f ps inside, flops at %.1f ps, after %d delay buffers." \
  [join $arrivals " "] $bank_insertion $register_arrival $added]


if {[llength $::channel_clock_pins]} {
  set added [delay_to_target [get_pins channel_clock_buffer/A] $channel_pins $register_arrival channel_clock_delay]
  utl::info FLW 946 [format "%d clock pins between the bank rows at %.1f ps, after %d delay buffers." \
    [llength $::channel_clock_pins] [mean_arrival $channel_pins] $added]
}

set index 0
foreach entry $gate_entries {
  lassign $entry name gate_clock sinks gate_net
  set added [delay_to_target $gate_clock $sinks $register_arrival cfg_clk_delay_$index]
  utl::info FLW 942 [format "Clock gate %s on %s, its %d sinks at %.1f ps, after %d delay buffers." \
    $name $gate_net [llength $sinks] [mean_arrival $sinks] $added]
  incr index
}

source $::env(FLOW_SCRIPTS)/post_cts.tcl
