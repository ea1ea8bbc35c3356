Bank 24: port registers near the mean and fast-corner hold in the ECO
=====================================================================

bank_23, the first bank with every SRAM clock gated by its enable
(``bank_22_sram_clock_gates.rst``), failed two sign-off items that the
ungated bank_21 passed: port skew, with 39 port registers more than
55.6 ps from the mean register clock arrival at SS, and hold at FF by
-0.9 ps in func and -0.3 ps in shift. bank_24 is the same bank built again
from synthesis with two changes in the ECO stage, which this record
explains.

1 How the run was made
----------------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_BANK_JOBS=4`` was started
at 22:13 in a fresh clone of 9a42c1a under ``/var/cache`` with an empty
``build/`` folder. The stages from synthesis to the flow's final report of
the routed bank ran once, at 9a42c1a, whose flow inputs up to that point
equal those of the later commits named here: each of those changed only
the ECO stage's scripts, the bank's ECO settings or the records. The ECO
stage stopped four times on faults of its own, each fixed by a commit, and
the clone was fast-forwarded to it before the stage ran again:

=========  =====================================  ==========================
Commit     Stop before it                         Run again
=========  =====================================  ==========================
928cd98    (during detailed routing) the driver   ``make signoff``, from the
           copy added                             first round
b6a699a    first round: EST-0005, the copy's      ``make signoff``, from the
           net made before the estimates          first round
996ac38    first round: EST-0104 in repair, the   ``make signoff``, from the
           copy's net made with odb               first round
2202214    second round: DRT-1231 on              ``make signoff`` with
           ``i1_entry[18]/D``, the pin not read   ``BANK_ECO_SETUP_MARGINS=30``
           from the error                         (the second round alone)
5d1084e    the same round: the pin's name looked  ``make bank-final`` with
           up without its escapes                 ``BANK_ECO_SETUP_MARGINS=30
                                                  NUM_CORES=12``
104b261    the second round ended at 357 router   a third round by hand with
           violations (section 5)                 the stage's commands, 14
                                                  threads
=========  =====================================  ==========================

A round reads the level's final report and writes a new one, so the
second round, run alone with the 30 ps margin, read the first round's
result as the stage's second round does. The second round's last attempt
ran at 12 threads and the third round at 14, where every earlier stage ran
at 8. The top was not built on bank_24.

2 The cause
-----------

Sign-off measures each register's clock arrival midway between its early
and late arrival, and wants every register on a port path within 5% of
the period (55.6 ps) of the mean at every corner. bank_23's line::

   fail port_skew/func/SS/core_clk: 0.059206 ns (at most 0.05555), r1_entry[3]$_DFF_P_/CLK at 0.3399, mean 0.2807; 39 of 2642 port registers over

The tree step of bank_24 repeats bank_23's tree (the same SRAM clock line,
287.6 to 346.5 ps against a register mean of 302.4 ps). A session on its
database with placement parasitics found the late port registers on ten
leaves in the south-west corner (``r1_entry``, ``r1_id``, ``r1_seq``, the
request stage's input registers), 359 to 366 ps late arrival at SS against
a mean of 312.4 ps. Their leaf buffers are 10 of the 18 loads of one
level-three net, ``clknet_3_0_0_clk_regs``, which reaches them 64 to 69 ps
after its driver's input, where the seven other level-three nets reach
their loads in 37 to 58 ps and carry 6 to 13 loads (driver location in
um, then load count and leaf input arrivals in ps at SS)::

   L3 0 (52.9,16.2) loads 18 in 299.6..314.1
   L3 1 (58.3,15.9) loads 13 in 290.0..300.9
   L3 2 (54.4,29.2) loads 11 in 285.3..299.0
   L3 3 (59.8,29.2) loads 10 in 285.4..297.7

The one hold miss in func, from ``wmark_value[9]`` into ``wmark[9]``, ends
on a port register as well. The bank's ECO rounds timed hold only in their
two-corner session, on estimates with a margin of 10 ps; the top's rounds
have had fast-corner sessions on the extraction since top_16.

3 Three attempts at the port skew, on the tree-step database
------------------------------------------------------------

Each was tried on bank_24's tree-step database with placement parasitics,
then judged with the parasitics estimated again. The target is 45 ps of
late arrival at SS, 10 ps inside the limit.

=======================================  ===========================  ====================
Attempt                                  Port registers over 45 ps    Worst off the mean
=======================================  ===========================  ====================
None (tree step)                         85                           53.2 ps
Single clock pins to a leaf near the     73 (12 moved, 73 with no     53.2 ps
mean within 40 um                        such leaf within reach)
Late leaf buffers one net up             299                          56.4 ps
A copy of the overloaded driver beside   0                            38.9 ps
it takes the late leaf buffers
=======================================  ===========================  ====================

Moving the leaf buffers up put 66 um of wire on the level-one net, so
every register below it came later. The copy halves the overloaded net's
load without a longer wire above it; the latest register went from
366.6 ps to 351.2 ps.

4 The ECO stage
---------------

- ``eco_clock.tcl``: on the extraction, a clock buffer whose net feeds
  the leaf buffers of port registers over ``ECO_PORT_SKEW_TARGET`` gets a
  copy of ``ECO_PORT_SKEW_CLONE`` beside it, on the same input net, which
  takes those leaf buffers. The copy goes in through ``insert_buffer``
  after the parasitics are estimated from the global routes, and its
  input then moves to the driver's input net: a net made with odb before
  the estimate stopped it (EST-0005), and one made with odb after it
  stopped ``repair_timing`` (EST-0104). Port registers still over the
  target on other leaves move to a leaf near the mean within reach.
- ``Makefile``: the bank's rounds run the fast-corner capture and shift
  sessions (``eco_fast.tcl``) that the top's rounds run.

The first round's own lines on the routed bank::

   [INFO FLW-0960] Routed: setup -89.7 ps and hold 4.8 ps in func, setup -89.7 ps and hold -20.4 ps with the scan controls free, 32 slew violations.
   [INFO FLW-0985] 2642 port registers, mean register clock arrival 303.1 ps at SS, the furthest port register 61.1 ps from it; 1 clock drivers to copy, 0 register clock pins over 45.0 ps to move.
   [INFO FLW-0989] Clock driver clkbuf_3_0_0_clk_regs: a copy eco_clock_copy_115990 beside it drives 10 of the 18 leaf buffers of clknet_3_0_0_clk_regs, whose port registers are late (mean 303.1 ps).
   [INFO FLW-0960] Clock driver copies: setup -37.4 ps and hold -13.9 ps in func, setup -37.4 ps and hold -28.3 ps with the scan controls free, 3 slew violations.
   [INFO FLW-0960] Repaired: setup -7.1 ps and hold 3.6 ps in func, setup -7.1 ps and hold 3.6 ps with the scan controls free, 2 slew violations.

5 Results
---------

The second round on the first round's extraction::

   [INFO FLW-0960] Routed: setup -6.4 ps and hold -2.9 ps in func, setup -6.4 ps and hold -2.9 ps with the scan controls free, 0 slew violations.
   [INFO FLW-0985] 2642 port registers, mean register clock arrival 303.6 ps at SS, the furthest port register 49.7 ps from it; 1 clock drivers to copy, 0 register clock pins over 45.0 ps to move.
   [INFO FLW-0989] Clock driver eco_clock_copy_115990: a copy eco_clock_copy_116177 beside it drives 4 of the 10 leaf buffers of eco_clock_copy_net_115989, whose port registers are late (mean 303.6 ps).
   [INFO FLW-0960] Repaired: setup 30.1 ps and hold 10.0 ps in func, setup 30.1 ps and hold 10.0 ps with the scan controls free, 2 slew violations.

The first round took the furthest port register from 61.1 to 49.7 ps off
the mean (late arrivals at SS on the extraction, against 59.2 ps in
sign-off's midway measure on bank_23), and the second round's second copy
took it to 44.0 ps, as the third round read it on the second round's
extraction::

   [INFO FLW-0960] Routed: setup 32.1 ps and hold -2.7 ps in func, setup 32.1 ps and hold -2.7 ps with the scan controls free, 0 slew violations.
   [INFO FLW-0985] 2642 port registers, mean register clock arrival 303.4 ps at SS, the furthest port register 44.0 ps from it; 0 clock drivers to copy, 0 register clock pins over 45.0 ps to move.

In its fast-corner capture session the third round found 23 pins under
the 5 ps hold margin at FF, 4.8 ps the worst after its delay cells, and
none in shift (8.0 ps).

The second round's router stopped once on a pin without access point
(``i1_entry[18]/D``, a net that the round had not touched). Its second run
started from 3,213 violations and ended at 357 after 20 passes, 246 of
them metal spacing on M2 and M3 spread over the whole bank, 35 shorts
among them. The stage then ended as if routed; 104b261 adds a round for
that case, which routes the named nets again from new guides.

The third round, run by hand with the stage's commands, stopped while it
carried out its fast-corner edits::

   [ERROR GRT-0183] Net _07407_: heap underflow during 3D maze routing.
   [WARNING EST-0165] Exception during parasitic update: GRT-0183.
   [ERROR EST-0104] inconsistent parasitics state

It was started again without the fast-corner edits, so that its own
two-corner hold repair alone would stand for them. That run stopped at the
first setup repair, on the same net::

   [ERROR GRT-0183] Net _07407_: heap underflow during 3D maze routing.
   Error: eco.tcl, 371 GRT-0183

``_07407_`` is a two-pin signal net (``_25783_/Y``, an OAI22x1, to
``_25786_/B``, an OR4x1) without a non-default rule. It is one of the 153
nets that the second round's routing report names, which lose their
wires and are routed from new guides. The incremental global router fails
on it as soon as a netlist edit makes it update the estimates. The cause
inside the router is not known, and no further round was run in this
session. bank_24 ends with the second round's database, 357 router
violations, and has not been judged by sign-off.

6 Not run
---------

- sign-off of bank_24, and the own checks on it;
- bank_24's views, and the top on them: the top has still not been built
  on gated banks, and its IR row stays open;
- gate-level simulation of the gated netlists.
