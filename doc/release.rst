==================================
Turtledove-MPC Release 1.1 Notes
==================================

**Release 1.1 is not signed off.** The bank partition ``mpc_bank`` ends
SIGNOFF PASS. The top ``mpc_top`` does not. ``make signoff`` ends SIGNOFF
OPEN on one open item, the top's static IR drop, and ``signoff run
--release`` ends SIGNOFF FAIL on the same item. Section 4 gives its figure
and its cause.

1 Release
=========

Release 1.1 is commit aff652a of this repository. It follows release 1.0
(c04344b) with a third round in the top's ECO stage, which closes the slew
pin that release 1.0 left open. The release run is recorded in
``runs/release_1_1.rst`` and consists of:

* ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_BANK_JOBS=4`` in a fresh
  clone of aff652a;
* ``signoff run signoff/mpc_bank.toml --release`` and ``signoff run
  signoff/mpc_top.toml --release`` in the same clone, each with a folder of
  its own.

The clone's ``build/`` folder was seeded with the flow results of the
release 1.0 run, and the top's final report, ECO stage and GDS were
deleted so that ``make`` ran them anew (top_33). The bank's stages and the
top's stages up to detailed routing come from the clean rebuild at ff3f107
(bank_21, ``runs/clean_03_make_signoff.rst``). No file that feeds them has
changed since. ``make`` ran the bank's views again (byte-identical), the
hand-off views, both sign-off runs and every own check. No stage of the
flow was rebuilt from an empty folder at the release commit itself.

The release contains:

* the RTL in ``rtl/`` (frozen at 8a5754a), the testbenches and protocol
  models in ``tb/`` and ``model/``, and the sign-off configuration in
  ``signoff/``;
* the constraints in ``constraints/`` for the modes ``func``, ``shift``,
  ``capture`` and ``mbist``, and the flow in ``flow/`` with its scripts;
* the specification, the interface description, the design review and
  the integration notes in ``doc/``;
* the run records in ``runs/``, with the routed pictures of both levels;
* the hand-off views, which ``make handoff`` builds under ``build/handoff``
  from the final databases (Section 5). No database, GDS, netlist or SPEF is
  committed.

2 Verdicts
==========

=========  =============================  =============================
Level      make signoff, with --record    signoff run --release
=========  =============================  =============================
mpc_bank   SIGNOFF PASS, 27 checks        SIGNOFF PASS, 28 checks
mpc_top    SIGNOFF OPEN, 26 checks        SIGNOFF FAIL, 27 checks
=========  =============================  =============================

SIGNOFF OPEN means that every check that failed has its row in
``signoff/pending``: at the top, ``ir``. With ``--release`` nothing may
be open, so that check fails there. The verdict lines are quoted in
``runs/release_1_1.rst``.

3 Figures
=========

The README's targets table gives every target with its figure, run and
commit. These are the main figures of the release run:

==========================================  ==============================
Figure                                      Release run
==========================================  ==============================
Setup at SS, worst mode (bank, top, flat)   +29.2, +28.8, +3.9 ps
Hold at FF, worst mode (bank, top)          +2.6, +5.5 ps
Clock slew at TT, top                       54.8 ps (limit 60 ps)
Port skew, top                              44.8 ps (limit 55.6 ps)
Slew pins over the limit at SS, top         0
Static IR, top, sign-off (VDD, VSS)         3.75%, 3.66% (share 1.8%)
Static IR, top, own analysis (VDD, VSS)     1.743%, 1.700% at 141.3 mW
MBIST on the routed netlists                20,493 cycles, 67 macros pass
Routing, DRC, LVS at both levels            clean
==========================================  ==============================

4 Open Items
============

Each item is a row of ``signoff/pending`` and of the README's open items.

**Static IR drop of the top** (sign-off ``ir``). Sign-off reads 3.75% on
VDD and 3.66% on VSS, where the top's share is 1.8%. Cause: sign-off takes
the kit Liberty's macro power, which counts every SRAM clock edge whether
or not the macro is enabled. Each bank is counted at the 67.5 mW of its own
run. The own analysis at the specification's SRAM figures reads 1.743% and
1.700% at 141.3 mW and passes. Gating each macro's clock with its enable
would cut the Liberty power at the cause. That change alters the clock
structure and needed its design review first, so it is not in this
release. It came after the release (9b715bc): the routed gated bank reads
15.36 mW (bank_22), and sign-off's IR check on this release's top grid with
each bank at that power reads 1.46% (``runs/bank_22_sram_clock_gates.rst``).

**Own checks open under their pending rows:**

* The top's insertion delay: the latest register leaf is at 579.8 ps at
  SS, against the own limit of 555 ps. Cause: the register tree is delayed
  at its root so that the top's registers meet the banks' registers. Those
  lie behind about 250 ps of branch to the bank pins and 271.2 ps of
  insertion inside the bank.
* Two clock pins of the bank's u_tag7 SRAM (rclk and wclk) are at 260.9 ps
  at SS, against a register mean of 318.3 ps. That is 1.9 ps outside the
  55.5 ps window.

5 Views and Corners
===================

``make handoff`` builds the following for ``mpc_bank`` and for
``mpc_top``, and reads each view back once (integration notes, Section 11):

* the OpenROAD database;
* the GDS, the top's with the four banks merged;
* the LEF abstract;
* the Liberty timing views at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and
  FF (0.77 V, 0 C), each written in a session of its own;
* the Verilog netlist;
* the SPEF (one extraction model);
* the SDC of each mode;
* the scan chain list, the MBIST map and the TAP instruction list;
* a manifest with each file's checksum, commit and run.

The chain, MBIST and TAP tables are in the specification.

6 Known Limitations
===================

* The kit's SRAM macros have typical views only, so every timing and power
  figure on a path through a macro is an estimate (integration notes,
  Section 12).
* The ``min_clock_tree_path`` and ``max_clock_tree_path`` attributes of
  the top's Liberty views disagree with the extracted tree (integration
  notes, Section 2). Use the insertion table given there.
* Each level is well over its cell estimate with the sizing parameter set
  (FILL_ENGINES = 2). The bank has 37,260 cells in the own cell check of
  bank_21, against about 25,000, and about 7,000 of them are hold
  buffers. Sign-off counts 25,463 placed cells at the top of top_31,
  against about 11,000.
* The ECO's fast-corner sessions cannot time the shift paths of registers
  behind a clock gate, since OpenSTA passes no clock edge through a gate
  whose test enable is held. Sign-off times them, and they pass on top_31.
* The flow's two-corner sessions take the slow corner's delays up to the
  divider's clock gate at the fast corner. The flow therefore repairs hold
  on some paths into ``cfg_clk`` that sign-off reads as met, which costs
  buffers but no timing.
* The gate-level MBIST and scan runs simulate with zero delay (Verilator and
  Icarus). Timing is covered by sign-off and by flat timing, not by those
  simulations.
