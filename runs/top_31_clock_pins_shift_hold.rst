Top 31: clock pins moved to a nearer leaf, shift hold timed in the ECO
======================================================================

This record covers top_31, the top of a whole ``make signoff NUM_CORES=8``
at e0db0a0. It explains the two causes behind top_28's clock slew and
shift hold misses, the fix for each, and the figures before and after.

How the run was made
--------------------

The run used a fresh clone of e0db0a0 under ``/var/cache``. Its ``build/``
folder was seeded with the flow results of the clean rebuild at ff3f107
(``clean_03_make_signoff.rst``: bank_21, and top_28 up to detailed
routing). The top's results from the final report onward were deleted
first, so that ``make`` ran the top's final report again from the routed
database, then the whole ECO stage, the hand-off views, both sign-off runs
and every own check.

No file that feeds the stages up to the top's detailed routing differs
between ff3f107 and e0db0a0: only the ECO scripts, the Makefile's ECO stage
and the way the bank views are copied changed. The bank flow and the top
flow up to routing are deterministic at a fixed thread count (bank_21 came
out identical to bank_20). The seeded stages are therefore the ones that a
clean build at e0db0a0 would make, but they were not rebuilt in this run.
The makefile now copies a bank view only when its content changed. Before
this change, every ``make signoff`` copied the views again and so rebuilt
the top from synthesis.

1 Causes in top_28
------------------

**Clock slew.** Sign-off read 67.8 ps at TT (limit 60 ps) on four port
registers of ``u_distributor.u_update_port`` (``head_data[35]``,
``head_data[71]``, ``second_data[35]``, ``second_data[71]``). A session on
top_28's final database with its extraction showed the following:

- Those four registers sit at the die's west edge, x = 1.5 um.
- They hang on ``clknet_leaf_27_clk``, whose BUFx24 driver stands at
  x = 70.8 um among the response merge's queue registers. The net spans
  108 um.
- At SS their pins read 72.4 ps of slew, against 32.8 ps at the driver's
  output.
- The next leaf, ``clknet_leaf_26_clk``, has its driver 8 to 10 um from
  them.

The ECO stage buffered clock pins over 70 ps at SS. It read the slews on
its estimates, where the four pins read less than 70 ps.

**Shift hold.** Sign-off read -5.6 ps of hold at FF in shift on four
endpoints. The worst ran from ``u_response_merge.queue[134]`` to
``u_response_merge.lookup_resp_entry[30]``. That register has an
asynchronous reset, so its scan data comes through a multiplexer ahead of
D. The ECO's fast-corner session times the capture mode, where scan_en at
0 turns that path off.

2 Fixes (e0db0a0)
-----------------

**Clock pins** (``flow/scripts/eco_clock.tcl``). In the ECO's two-corner
session, a register clock pin over ``ECO_CLOCK_MOVE_LIMIT`` (62 ps at SS)
on the extraction is moved to another leaf net when one meets all of these:

- it is of the same branch (the same clock gate or port above it, and the
  same inverter parity);
- its driver is within 40 um of the pin;
- its registers are clocked within 15 ps of the pin's own leaf;
- it has fewer than 30 loads.

Both nets lose their wires and are routed again. No buffer is added, so
the register keeps the arrival of the registers around it. A buffer beside
the pin is still the last resort, over 70 ps on the estimates. That was the
change tried on top_30, and it put these port registers 60.0 ps from the
port mean.

**Shift hold** (``flow/scripts/eco_fast.tcl``). A second fast-corner
session reads the same input and carries out the capture session's edits.
It then times the shift mode's constraints for hold alone. A delay cell for
a path into D goes on the path's input of the cell that drives D: on the
scan multiplexer's B1 pin, past any buffers. The functional path is
therefore not delayed. On top_28's final database, the session found ten
such pins under the 5 ps margin, lookup_resp_entry[30] among them.

OpenSTA passes no rising edge through a clock gate whose test enable is held
at 1. In shift, scan_en holds every gate's test enable, so the gated
registers' shift paths stay untimed in this session. Sign-off times them.

3 The ECO stage on top_31
-------------------------

The tool's own lines:

- Round 1, capture session: 5 delay cells on cfg_rst_n, 41 hold cells and
  19 split buffers.
- Round 1, shift session: 68 delay cells in three passes (46, 20, 2).
- Round 1, two-corner session::

     Clock pin u_distributor.u_update_port.head_data[35]$_DFFE_PP_/CLK at 71.5 ps of slew moves from clknet_leaf_27_clk to clknet_leaf_26_clk, whose driver stands 9.7 um away.
     (the same for head_data[71], second_data[35] and second_data[71])
     Clock pin scan_lockup_23/CLK at 92.3 ps of slew on clonenet_1_cfg_clk: no leaf of its branch within reach.
     (the same for scan_lockup_25 and scan_lockup_31)

  Each of those three lockups has a leaf of its own behind the copy of the
  divider's clock gate, so each got a buffer, as in top_28.
- Round 2 ended its repair at setup +30.6 ps and hold +10.0 ps on its
  estimates, with 28 pins over its 300 ps slew target.

4 Figures
---------

Sign-off (``make signoff``, ``--record``)::

   SIGNOFF PASS mpc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL mpc_top (not signed off): 24 passed; failed: slack, clocks; open: ir, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's slack and clocks checks failed only because their pending rows
named misses that no longer fail ("nothing fails under the pending row ...:
remove the row"). Those rows were removed at c04344b.

==========================  ==================  ==================
Figure                      top_28              top_31
==========================  ==================  ==================
Setup, worst mode, SS       +23.0 ps            +19.7 ps
Hold, FF, shift             -5.6 ps (4 ends)    +4.1 ps
Hold, FF, func and capture  +5.5 ps             +4.1 ps
Clock slew, TT              67.8 ps (4 pins)    54.8 ps
Port skew                   44.8 ps             44.8 ps
Slew pins over at SS        1 (place10753/A)    1 (place10753/A)
Static IR, VDD / VSS        3.75% / 3.66%       3.75% / 3.66%
Routing, DRC, LVS           clean               clean
==========================  ==================  ==================

Own checks on bank_21 and top_31 (the same ``make signoff``):

- Flat timing passes in every mode at SS and FF. Setup is +3.0 ps at SS,
  and hold at FF is +2.8 ps in func and capture and +5.2 ps in shift. The
  one exception is the slew pin, open as in sign-off. The flat timing
  check failed only because the pending row of hold_shift_ff now passes.
- The clock trees: top skew 87.6 ps at SS and 94.2 ps at FF. The bank
  registers are within -7.5 to +30.3 ps of the top mean. Insertion is
  579.8 ps at SS, which stays open against 555 ps.
- The other own checks are the same as on top_28: gate-level MBIST (20,493
  cycles, the planted fault at bit 35 alone), scan shift of all 32 chains,
  the reset check, chains, cells, and own IR (1.743% and 1.700%).

**The slew pin.** place10753/A reads 321.7 ps at SS, 1.7 ps over the
limit, as on top_28. On the second round's input, the flow's extraction
read it at 218.6 ps, with its driver place10754 (BUFx3) at 137.0 ps. After
the round, it read 321.7 ps and 187.9 ps. The round reads its own changes
only on estimates, so no round after it sees this pin. A third round on a
copy of top_28 (top_29) cleared it.
