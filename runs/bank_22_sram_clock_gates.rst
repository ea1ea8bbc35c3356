Bank 22 and 23: SRAM clocks gated by their enables
===================================================

Sign-off's power report of bank_21 gives each 32x46 4.97 mW and each
256x64 2.55 mW, 60.2 mW of the bank's 67.5 mW. The kit Liberty charges
1.345 pJ at every clock edge of a macro, enabled or not, and the workload's
activity (bank_21's sign-off run) shows how seldom the macros are used:

==========================  ==============================
Pin                         Enable high, share of cycles
==========================  ==============================
Tag ``ren_in``, each        29%
Tag ``wen_in``              2.6% (ways 0, 1), 0 (others)
Data ``ce_in``              13% (ways 0, 1), 0 (others)
==========================  ==============================

At that power each bank adds 67.5 mW to the top's drop, which read 3.75%
against its share of 1.8% (top_31 and top_33).

1 Change
--------

Each SRAM clock pin now has its own ``mpc_clock_gate`` inside the macro's
wrapper, enabled by the pin's own enable after the MBIST input multiplexer,
with ``scan_en`` as test enable (specification, Section 7.1). The top's
three macros share the wrappers and are gated the same way. An earlier
attempt, bank_13, gated only the 256x64 and 256x32 clocks and the tag write
clocks, and stopped at the clock tree when hold repair did not converge.
Since then the durable walk reads only the sets that it must visit, so the
tag read clocks are gated as well.

The change was reviewed with the requirements and the changed specification
only (design review, findings C1 and C2). C1 showed two data macros 61 to
64 ps behind the register mean after bank_22's clock tree step, because the
step let a gate climb only the five nets that a free pin's buffer may. A
gate may now climb two nets higher (``flow/scripts/post_cts.tcl``), which
bank_23 carries.

2 Function checks
-----------------

``signoff run --only design,bench,coverage,mutants`` at both levels on the
changed sources:

=========  ======  =========  ======================  ==============================
Level      Design  Bench      Lines, branches         Mutants, control mutants
=========  ======  =========  ======================  ==============================
mpc_bank   pass    15 of 15   100%, 100%              30 of 30, 20 of 20
mpc_top    pass    16 of 16   100%, 100%              28 of 30, 15 of 20
=========  ======  =========  ======================  ==============================

The bench figures are unchanged: 7 cycles of hit latency, 2.0 and 1.0
requests a cycle, and 20,493 MBIST cycles. Release 1.0's run read 27 of 30
and 15 of 20 at the top. One bank mutant held a data gate's enable at 1. It
changes only the macro's idle clock, so sign-off set it aside and drew
another.

No bench run observes a gate. A bench check that failed on any macro clock
edge with the enable and ``scan_en`` low caught a gate tied open (every
run failed with ``u_bank0.u_data0.u_macro.clk rose with ce_in low``), but
it has to reach inside the design, which sign-off's bench rules refuse, and
the mutant netlists have no such hierarchy. It was not kept. The gates'
effect is measured by sign-off's power check, which takes the clock pins'
activity from the workload.

3 Bank runs
-----------

Both runs were built from synthesis in a folder of their own, bank_22 at 6
threads and bank_23 from bank_22's placement at 4 threads through detailed
routing, then at 8 threads from the final report through the ECO stage's
two rounds. bank_22 was stopped after the flow's final report, before the
ECO stage, and its sign-off power, IR, slack and clocks were run on that
database. bank_23 is built from the sources of 9b715bc and went through
the whole sign-off run and the project's clock tree and cell checks.

The clock tree step's own line::

   bank_21  SRAM clock pins at 274.7 to 324.0 ps, register mean 318.6 ps at SS.
   bank_22  SRAM clock pins at 289.9 to 376.6 ps, register mean 302.4 ps at SS.
   bank_23  SRAM clock pins at 287.6 to 346.5 ps, register mean 302.4 ps at SS.

===============================  ==============  ===================
Figure                           bank_21, ECO    bank_22, no ECO
===============================  ==============  ===================
Sign-off power                   67.5 mW         15.36 mW
Macro power                      60.2 mW         8.41 mW
Clock gate cells' power          -               0.04 mW
Static IR (share 0.6%)           0.51%           0.29%
Setup at SS before the ECO       -               -83.1 ps
Hold at FF                       +2.6 ps         +0.6 ps
Sign-off clocks                  pass            pass
Global route, flow's slack       -67.8 ps        -76.2 ps
===============================  ==============  ===================

bank_22's setup miss lies on paths from the fill engine's state to the
input register ``i1_entry`` (14 endpoints, -317.5 ps in all), which the ECO
stage repairs on every routed bank. bank_23's global route read -47.1 ps.

bank_23 after its ECO stage, in sign-off and the own checks:

===============================  ==============  ===================
Figure                           bank_21         bank_23
===============================  ==============  ===================
Setup at SS, worst mode          +29.2 ps        +25.9 ps
Hold at FF, worst mode           +2.6 ps         -0.9 ps
Port skew (limit 55.6 ps)        passes          59.2 ps
Clock slew at TT                 passes          45.7 ps
Router violations, DRC, LVS      0, clean        0, clean
Own check, SRAM pins at SS       2 outside       all 24 within
Own check, register skew SS/FF   93.4/79.1 ps    100.5/95.5 ps
===============================  ==============  ===================

The own clock tree check reads the SRAM pins at 278.7 to 329.1 ps against
a register mean of 304.9 ps at SS, and at 186.7 to 221.7 ps against
192.6 ps at FF, so the u_tag7 miss of bank_21 is gone. Sign-off fails two
items that bank_21 passed:

::

   fail hold/func/FF: -0.000879 ns (at least 0), wmark_value[9] to wmark[9]$_DFF_PN0_/D; 1 of 9147 endpoints miss
   fail hold/shift/FF: -0.000284 ns (at least 0), u_queue.g_payload[7].slot_set[1]$_DFF_P_/QN to bubble_hold[2]$_DFFE_PN0P_/D; 1 of 9147 endpoints miss
   fail port_skew/func/SS/core_clk: 0.059206 ns (at most 0.05555), r1_entry[3]$_DFF_P_/CLK at 0.3399, mean 0.2807; 39 of 2642 port registers over

The port registers' spread grew because the gates changed the register
tree's leaves; the latest port register ``r1_entry[3]`` is 59.2 ps behind
the mean. The one hold miss in func ends on a port register too:
``wmark[9]`` takes the input ``wmark_value[9]``. Neither miss is repaired
in bank_23; the ECO stage's port register step and the bank's fast-corner
sessions, which bank_24 brings in (``runs/bank_24_port_skew.rst``), are
aimed at them.

The design, mutant, gate-level simulation, power and IR items of bank_23's
sign-off run failed only because its copy of the bench still held a check
that reached inside the design, which sign-off refuses (``bench/inside``);
that check was not kept. Their rerun on the bench of 9b715bc was cut off
when the machine that held bank_23 was replaced, and has no result, so
bank_23's power and IR are not known; bank_22's are above.

4 The top's drop at the gated banks' power
------------------------------------------

Sign-off's IR check was run on top_33's routed database, with each bank
counted at bank_22's 15.36 mW through ``power.macro_mw`` in a copy of the
top's configuration that was not committed. The top's own three macros
were still ungated in that netlist.

=====================================  ==========  ===========
Case                                   Power       Drop
=====================================  ==========  ===========
top_33, banks at 67.5 mW (sign-off)    287.1 mW    3.75%
top_33, banks at 15.36 mW (estimate)   78.5 mW     1.46%
=====================================  ==========  ===========

At the gated banks' power the top's drop stands under its share of 1.8%.
That figure rests on a top that was built with the ungated banks, and the
whole top has not yet been rebuilt on gated banks.

5 Not run
---------

- bank_23's views, and the own checks other than the clock tree and
  cells;
- the top on gated banks, and with them the top's timing, IR and the own
  checks;
- gate-level simulation of the gated netlists.
