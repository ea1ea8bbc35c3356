Top 22 and 23: the top rebuilt on the routed bank's views, bank repeaters
=========================================================================

The machine was replaced before these runs. Both tops were built from
synthesis in trial folders under ``/var/cache``, on bank_19's routed views
(``bank_20_slew_target.rst``), which carry the input checks over slew and
the kit's 320 ps limit on every bank input. Both have the top grid of
8104cff (M7 pairs every 5.4 um, the derived M8 and M9), which no routed top
had before.

- top_22 is the flow of d0981c1, with 4 threads.
- top_23 adds a repeater beside each bank input pin (e8c3ca2, 6e22c83), with 5
  threads.

The first runs of both started on views of the bank's global placement and
of its tree step, to save time. When the routed views were copied in, the
flow's make took them as new inputs and built both tops again from
synthesis, so every figure below comes from the routed views.

1 Flat slew
-----------

The flat timing check now judges slew and capacitance against the cells'
limits (fd2fcb2). Its first run, on top_22 before its ECO stage with
bank_19, found 163 pins over at SS. Most were the hold buffers right behind
bank inputs, although the top's driver was in range::

   FAIL  electrical_func_ss     163 pins over their slew limit ..., first listed:
         u_bank2/hold15154/A 483.75/320.00, u_fill_router.beat_data[4]$_DFFE_PP_/D 475.66/320.00, ...

   u_bank2/req_entry[47]: top net net9747, driver place9748/Y at 177.3 ps

The bank is signed off with a BUFx4 at each input pin and 10 fF on each
output, and its view shows none of its own wires to the top. The top
therefore places a repeater beside every bank pin before the placement
repair, and keeps the short net between the two from repair
(``flow/scripts/top_bank_repeaters.tcl``). On top_23's placement the 944
input repeaters stood within 3.4 um of their pins after legalization (mean
2.0 um).

2 top_22
--------

The tree step balanced the bank pins at 278.2, 276.4, 258.3 and 257.4 ps,
20.8 ps apart, because a delay buffer moves a branch by about 25 ps. Global
routing reported 159 overflows before repair, and the router stopped at 21
violations after 20 passes, all at the south-east corner of ``u_bank1``.
The two ECO rounds ended with rerouting at 0 violations::

   [INFO FLW-0960] Routed: setup -54.9 ps and hold -13.6 ps in func, ... 74 slew violations.
   [INFO FLW-0960] Repaired: setup 3.0 ps and hold -8.8 ps in func, ... 0 slew violations.
   [INFO FLW-0960] Routed: setup -1.3 ps and hold -6.3 ps in func, ... 4 slew violations.
   [INFO FLW-0960] Repaired: setup 30.0 ps and hold 10.0 ps in func, ... 0 slew violations.

Sign-off's slack, electrical and clocks checks on top_22 with bank_20 (the
bank with the same pins and the ECO's slew target):

- Electrical passes at every corner with the new views: no bank pin is over
  the slew limit, where top_19 had 366 at SS. The worst slew is 318.7 ps at
  ``_23835_/A2``.
- Clocks pass in every mode: the clock slew peaks at 50.5 ps at TT
  (``scan_lockup_1``, limit 60 ps), and the port skew at 38.8 ps at SS
  (limit 55.6 ps).
- Slack passes every item but hold in shift from ``scan_in[2]`` to
  ``u_response_merge.pending[13]``: -10.9 ps at SS, -11.5 ps at TT and
  -14.1 ps at FF, on 2 to 3 endpoints. Setup reads +27.8 ps at SS.

The shift miss comes from the ports' reference register, which sits
earlier on the tree in shift (``u_response_merge.queue[304]`` at 312.9 ps
at FF) than in the flow mode that the repair reads. The flow mode now
repairs the scan inputs' hold with 30 ps more (55f29fa).

The flat netlist of top_22 after its ECO still holds 24 pins over the slew
limit at SS, none at FF. 23 are top pins on nets that a bank output drives
straight into the strip (up to 356.0 ps at ``_19226_/A2``, on
``u_bank0/rsp_entry[50]``), and one is a bank input's hold buffer
(``u_bank3/hold15206/A``, 320.5 ps). The bank outputs now get repeaters as
well (4ed987a): 940 outputs and 944 inputs on top_23's
global placement.

3 top_23
--------

The tree step gave the same bank pin spread (278.3 to 257.7 ps). Global
routing reported 113 overflows, and the router stopped at 68 violations,
63 of them shorts with ``u_bank1`` at its south-east corner, where the east
ports beside the bank reach the strip. The first ECO round rerouted to 0::

   [INFO FLW-0960] Routed: setup -36.5 ps and hold -18.9 ps in func, ... 75 slew violations.
   [INFO FLW-0960] Repaired: setup 1.2 ps and hold -9.2 ps in func, ... 0 slew violations.
   5191, 123, 55, 0

The second round stopped before its repair::

   [INFO FLW-0964] Net net9309: a buffer at (114.9, 40.8) um takes 1 pins over the slew limit.
   [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin 'place9308/A' is not connected to net 'net9309'.

The slow corner's split had taken the pin off its net, and the fast
session's edit for the same pin then failed. The splits now follow the
fast-corner edits. top_23 has no sign-off figures.

4 Whole sign-off and own checks of top_22
-----------------------------------------

``signoff run signoff/mpc_top.toml -j 8`` on top_22 with bank_20 ended
SIGNOFF FAIL with 19 checks passed::

   SIGNOFF FAIL mpc_top (not signed off): 19 passed; failed: structure, crossings, macros,
   drc, lvs, slack, electrical, constrained, record; open: ir

The failures have four causes, given in the following table.

==================================  =================================================
Check                               Cause
==================================  =================================================
slack                               hold in shift from ``scan_in[2]`` (section 2)
structure, crossings, constrained,  ``clone_1_u_cfg_clock_gate.u_cell``, a copy of the
record                              divider's clock gate made in the tree step, has an
                                    undriven clock pin; 8 scan lockups hang on it and
                                    take no clock (record: 692 excepted endpoints
                                    against 716)
macros, lvs, drc                    the trial folder kept the LEF of the bank's placed
                                    view, whose implant obstructions start at 0.54 um
                                    where the routed bank's start at 0.097 um, so the
                                    bank is not drawn as its library says; the DRC rules
                                    passed on 252 windows
electrical                          only the pending row, which nothing fails under
==================================  =================================================

The copied clock gate is in top_23 and top_24 as well, from their tree
step. Routing, power, the bench on the netlist, coverage, mutants, clocks,
equivalence, levels and the rest passed. IR read 3.75% on VDD and 3.66% on
VSS at 286.8 mW (top_19: 4.83% and 5.08%).

The own checks on the same databases:

- Flat timing passes setup (+14.4 ps at SS) and hold (+3.2 ps at FF) in
  every mode, and fails electrical at SS in every mode (24 pins, section 2).
- IR passes at the specification's figures: 1.743% on VDD and 1.700% on
  VSS at 140.6 mW, worst at ``u_bank2`` and ``u_bank3``. The bank passes
  at 0.547% and 0.574%.
- The clock-tree check passes skew (106.0 ps at SS, 75.5 ps at FF), the
  SRAM pins and the bank registers (-37.3 to +41.3 ps from the top's
  mean). The latest leaf is 624.9 ps at SS at ``scan_lockup_6`` (limit
  555 ps), and 9 clock pins have no clock, behind the copied gate.
- The bank's scan_in proof passes on bank_20 (8 of 8 inputs).

Chains, cells, the gate-level runs and the planted failures were not run on
top_22. top_23 was not judged by sign-off.

5 The copied clock gate
-----------------------

The tree builder copies a clock gate whose sinks lie in clusters farther
apart than its maximum wire length, and connects the copy's inputs to the
gate's input nets. The tree step takes the divider's gate off the tree
while the builder runs, so the copy gets no clock. The builder leaves a
fixed gate alone, so one trial held the gate FIRM during the tree step, on
top_24's placement. It was stopped after the tree step's own lines, and
the change was not kept::

   [INFO FLW-0941] Bank pins at 302.7 300.8 308.2 302.8 ps with 271.2 ps inside, flops at 566.8 ps, after 13 delay buffers.
   [INFO FLW-0942] Clock gate on clk, cfg_clk flops at 628.9 ps, after 0 delay buffers.

The uncopied cfg_clk tree reached the far lockups as well, and its flops
stood 62 ps after the core registers with the gate at the clock root. The
core registers came 40 ps later than on top_24 (527.2 ps), and the first
hold repair read -196.4 ps. The copy serves the far lockups well. It needs
its clock pin connected with the gate's after the tree, and the SDC must
name its output as a source of cfg_clk. That is not yet written.
