Top 26 and 27: the copy of the divider's clock gate
====================================================

Both runs start from top_24's placement, which is the flow of 6d37fbc with
a repeater beside every bank pin, on bank_20's routed views. They were
built in trial folders under ``/var/cache`` with 6 threads, from the tree
step on, by ``make top-cts top-route top-final``.

- top_26 is the flow of 70b9a0e.
- top_27 is the flow of 96939bc.

1 The copied gate
-----------------

The tree builder copies the divider's clock gate for sinks of cfg_clk in a
far cluster, and leaves the copy's clock pin unconnected, since the gate is
taken off the tree before the builder runs. On top_22 the copy,
``clone_1_u_cfg_clock_gate.u_cell``, drove 8 scan lockups that took no
clock, which failed sign-off's structure, crossings and constrained
checks. Holding the gate fixed stopped the copy but made the
configuration registers late (``top_23_bank_repeaters.rst``, section 5).

Since 70b9a0e the tree step keeps the copy. It finds each copy by the
gate's enable, hangs it on the leaf net of its nearest core register and
moves it up the tree until its sinks are no later than the core registers,
as it does for the gate. The SDC names the copy's output as a source of
cfg_clk, and the chain scripts trace it as cfg_clk::

   [INFO FLW-0948] 1 copies of u_cfg_clock_gate.u_cell from the tree builder.
   [INFO FLW-0942] Clock gate clone_1_u_cfg_clock_gate.u_cell on clk, its 8 sinks at 550.0 ps, after 4 delay buffers.

On top_26's routed database before its ECO stage, sign-off's structure,
crossings and constrained checks passed, and so did the own check of
clocked pins. They failed only on their pending rows, under which nothing
failed any more. The copy itself was not right, though:

- The copy drove its sinks over 134 um of unbuffered wire, since six of
  the lockups stand in the channel between the bank rows and two beside
  the strip. After routing its output slew was 316 ps at SS, and the
  lockups were clocked at 420 to 434 ps against a register mean of
  534 ps. The own check read 152.8 ps of skew at SS and 166.1 ps at FF
  (limit 111 ps).
- The copy's walk up the tree ended on the clock port's net. The root's
  delay buffers, which go in ahead of every load on that net, then went
  in ahead of the copy as well, beside it and 130 um from the port.

Since 965bc5d each copy is sized to ICGx4, each group of its sinks beyond
40 um gets a BUFx4 among them, the walk stops below the port net, and no
clock gate counts as a root of the register tree::

   [INFO FLW-0951] 1 buffers at the far sinks of the gate's copies.
   [INFO FLW-0942] Clock gate u_cfg_clock_gate.u_cell on clknet_1_1_1_clk, its 144 sinks at 545.3 ps, after 3 delay buffers.
   [INFO FLW-0942] Clock gate clone_1_u_cfg_clock_gate.u_cell on clknet_1_0_0_clk, its 8 sinks at 522.8 ps, after 2 delay buffers.

2 Two sources in the flow
-------------------------

With the copy as a second source of cfg_clk, the first tree step of top_27
repaired hold to -105.7 ps and stopped (RSZ-0064), and global routing's
repair went on adding buffers at the same endpoints. A session with both
corners read -107.1 ps from ``axil_wdata[19]`` into
``u_registers.data_value[19]``, and a session with the fast corner alone
read +81.5 ps. In the first, the input's reference register was a lockup
behind the copy, timed at the fast corner, and the capture register behind
the gate took the slow corner's delays at the fast corner.

Since 96939bc the flow mode leaves the copies out of cfg_clk's sources,
so the copies pass core_clk there, whose edges are cfg_clk's in shift. The
sign-off modes keep them. The tree step of top_27 then stopped at
-97.6 ps, at ``u_registers.axil_rdata[9]`` from a core register, against
+7.7 ps on top_24. That path shows the same mixing without the copy: the
capture side at the fast corner takes the slow corner's delays from the
clock port to the gate (455.5 ps at the gate's output, where the fast
corner alone gives 277.9 ps). The flow's two-corner repair therefore puts
hold buffers on paths into cfg_clk that a one-corner session reads as met.
The ECO's fast-corner session times hold as sign-off does.

3 top_27
--------

Global routing read setup -10.3 ps and hold +8.9 ps in the flow mode after
its repair (top_26: -38.6 ps and -2.5 ps). The router stopped at 4
violations after 20 passes. The first ECO round stopped in its fast-corner
session::

   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'u_bank1/fill_beat_data[9]'

The net from a bank pin's repeater to the pin is kept from repair, so a
hold delay cell cannot go on it. Since ff3f107 the cell goes on the
repeater's input. With it, the two rounds ran::

   [INFO FLW-0960] Routed: setup -27.6 ps and hold -6.6 ps in func, ... 195 slew violations.
   [INFO FLW-0960] Repaired: setup 1.3 ps and hold 10.0 ps in func, ... 23 slew violations.
   [INFO FLW-0960] Routed: setup -32.3 ps and hold -7.7 ps in func, ... 38 slew violations.
   [INFO FLW-0960] Repaired: setup 30.1 ps and hold 10.0 ps in func, ... 24 slew violations.

The second round's router stopped at one violation, a short on M6 between
``net11072`` and ``u_bank1`` at (439.3, 54.2) um, the bank's south-east
corner.

4 Sign-off and own checks of top_27
-----------------------------------

``signoff run signoff/mpc_top.toml -j 6`` on top_27 with bank_20 ended
SIGNOFF FAIL with 20 checks passed::

   SIGNOFF FAIL mpc_top (not signed off): 20 passed; failed: structure, crossings, macros,
   routing, lvs, slack, constrained, record; open: ir

=====================  ====================================================
Check                  Result
=====================  ====================================================
structure, crossings,  pass; each fails only on its pending row, under
constrained, slack     which nothing fails any more
slack                  setup +29.3 ps at SS, hold +0.7 ps at FF in shift,
                       every mode and corner met
clocks                 pass: port skew 30.0 ps (limit 55.6 ps), clock slew
                       58.4 ps at TT (limit 60 ps)
electrical             pass at every corner
drc                    pass
macros                 the database was made with the LEF of the bank's
                       placed view (top_24's floorplan), whose obstructions
                       differ from the routed bank's, as on top_22
lvs                    2 shorts across nets over ``u_bank1`` and
                       ``u_bank0``, into ``u_bank1`` (same LEF)
routing                the router's one short at ``u_bank1``
record                 cell area 3,386.1 um2 against 3,176.3 um2 recorded
                       from top_19, since the 1,884 bank repeaters
ir                     open: 3.75% on VDD and 3.66% on VSS, as top_22
=====================  ====================================================

The own checks on top_27 with bank_20:

- Clock tree: skew 95.6 ps at SS and 102.0 ps at FF (limit 111 ps), no
  pin without a clock, SRAM pins and bank registers within (u_bank1 at
  +44.2 ps at SS, the widest). The latest leaf stands at 574.3 ps at SS
  (``u_durability_table.cleared[221]``, limit 555 ps), against 624.9 ps
  on top_22.
- Flat timing passes every item in every mode at SS and FF, slew and
  capacitance included (setup +5.3 ps in func at SS, hold +0.7 ps in
  shift at FF). The pending rows of the flat slew are removed.
- Chains and cells pass at both levels (32 chains of 734 to 736 flops,
  lockups at every crossing, SLVT 10.1% at the top).

The macros and LVS failures come from the trial folder, which kept the
database of top_24, floorplanned on the placed bank's views. The clean
rebuild of ``clean_03_make_signoff.rst`` passes both.
