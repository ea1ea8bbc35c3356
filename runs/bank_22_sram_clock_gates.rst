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
threads and bank_23 from bank_22's placement at 4 threads. bank_22 was
stopped after the flow's final report, before the ECO stage, and its
sign-off power, IR, slack and clocks were run on that database.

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

- bank_23 through its ECO stage, its sign-off and the own checks (the
  figures above end at the clock tree and global route);
- the top on gated banks, and with them the top's timing, IR and the own
  checks;
- gate-level simulation of the gated netlists.
