Top 15 and 16: the ECO stage on the top
=======================================

Both runs are two rounds of the ECO stage (setup margins 0 and 30 ps) on
top_13, the routed top of the second clean rebuild, with bank_18's views.
Each was run by hand in a trial folder under ``/var/cache`` on copies of
clean_02's top databases, with the committed scripts of its commit and
8 threads, as ``make top-final`` runs the stage. The global routing of
top_13 is clean_02's, from before the block keep-out of section 1, and
the ECO's rerouted nets that keep their guides follow it.

=======  ==========================================  ==================
Run      Scripts                                     Rounds
=======  ==========================================  ==================
top_15   e8cb1ed                                     0 ps, then 30 ps
top_16   round 1: e8cb1ed with the estimate of       0 ps, then 30 ps
         section 4; round 2: 047cea4
=======  ==========================================  ==================

1 Router leftovers at u_bank0's east edge
-----------------------------------------

top_13 and top_14 ended with 10 and 14 router violations and with LVS
shorts, all at u_bank0's east edge (x 212.4 to 215.7 um), on two nets::

   violation type: Short
     srcs: inst:u_bank0 net:net9272
     bbox = (212.5330, 67.1360) - (213.8030, 67.1680) on Layer M6
   violation type: Short
     srcs: net:VSS net:clknet_4_3_0_clk
     bbox = (212.4690, 56.4480) - (215.0080, 56.4800) on Layer M6

The bank's abstract obstructs M1 to M6 over its whole outline, yet the
global router's guides for both nets ran on M6 inside it, from the gcell
column at x 212.04 to 212.61 um, 3.1 to 3.7 um inside the edge::

   net9272
   212040 58710 212610 68400 M7
   212040 67830 212610 68400 M6
   212040 67830 217170 68400 M6

Fix (``flow/scripts/block_keepout.tcl``): each bank's obstructed layers
get no global routing capacity, 0.3 um inside its outline and 1.2 um inside
its south edge, where its pins are. The top's global routing step and the
ECO both call it. The ECO also routes again, from new guides, every signal
net that its input's last routing report names. The incremental global
router routes a net again only where its pins have changed, so each such
net carries the input of a spare buffer while the router reads the design,
and the buffer is deleted before any timing is read. In a trial session on
top_13 the two nets were routed straight over u_bank0 on M7 (376 um of
guides for both).

Result: the router ended at 0 violations in both rounds of top_15
(10,126 after the first pass of its first round; 343 in a stopped try of
that round, whose figure the commit message of e8cb1ed gives). Sign-off's routing and LVS checks find no
violation and no short on top_15, so their rows are removed. In top_16's
first round the router stopped at 2 violations (net9184, an M6 short with
u_bank1 and VDD, 1.1 um inside u_bank1's east edge): that net was one whose
wires the ECO took off beside a changed cell, and which it routed again
from its old guide of top_13. Its second round routed net9184 from new
guides. A clean rebuild gives every net its guide with the keep-out.

2 Reset paths in the test modes
-------------------------------

top_14's sign-off missed hold and removal in shift and capture on all
three resets, at their synchronizers (rst_n -44.6 ps, cfg_rst_n -26.5 ps,
trst_n -19.7 ps at SS). The func and mbist modes cut their hold, and the
flow mode did so too, so that no repair saw them. The flow mode now times
every reset as data, as the test modes do.

Two steps were needed:

- With hold timed but the func mode's bound of one core period kept in the
  flow (e8cb1ed), the bound also held the reset bypass, which is no path of
  func: -421.9 ps from rst_n into the reset tree of u_durability_table in
  top_15. The repair's setup guard was then meaningless there, and the hold
  buffers that it put on rst_n cost capture mode 43.1 ps of recovery in
  top_15's sign-off (rst_n to u_durability_table.cleared[29]/SETN). The
  flow now keeps no bound on the resets, and the ECO repairs setup with the
  scan controls free, so that the capture mode's reset paths are in it
  (047cea4).
- The hold of cfg_rst_n stays cut in the flow. Its synchronizer runs on the
  generated cfg_clk, and while the flow loads both corners the fast-corner
  latency of cfg_clk takes the slow corner's delays: a first try read
  -198.2 ps of removal where sign-off reads -22.2 ps, and its repair put 20
  buffers on cfg_rst_n and broke the func bound by 63.8 ps. That try was
  stopped and is not a row. cfg_rst_n's own test-mode hold misses
  (top_15: removal -23.4 ps, hold -27.5 ps) stay open.

3 Register clock pins over the slew limit
-----------------------------------------

Two registers sat on long clock nets whose other loads are leaf buffers:
u_response_merge.lookup_resp_entry[22] on net11182 (driver wire11183 at
(133, 157) um, five leaf buffers 110 um south) at 108.1 ps of slew at TT,
where sign-off allows 60 ps, and u_fill_router.fill_arid[4] at 86.9 ps. The
ECO's last pass now puts a buffer beside each register clock pin over
``ECO_CLOCK_SLEW_LIMIT`` (55 ps in both runs, 70 ps since, see section 7).
Sign-off's clock slew items pass on top_15 and top_16.

4 Estimates of the repair's new nets
------------------------------------

top_14's sign-off missed setup by 115.0 ps on input paths where the ECO had
put hold buffers. Splitting nets after the repair (7b8ca30) was not the
whole cause. The first round of top_15 estimated +0.9 ps of setup and read
-103.0 ps once routed, on the same kind of path::

   durable_seq[9] (in)                     1121.6
   hold16243/Y (BUFx2_ASAP7_75t_R)   18.9 fF  1214.0   at x 412.7 um
   hold16239/Y (BUFx2_ASAP7_75t_R)   16.3 fF  1350.6   at x 387.9 um
   input1543/Y (BUFx2_ASAP7_75t_L)          1413.7   at x 338.9 um
   u_durability_table.notice_high[9]/D      1619.0   slack -103.0 ps

The port is at x 443.3 um and its input buffer 104 um from it. The hold
buffers went onto that wire, each driving 16 to 19 fF, and the repair had
timed them with wire-load models: its log reads ``EST-0027 no estimated
parasitics. Using wire load models.`` for every net that it made. Reading
estimated parasitics beside the extracted ones stops OpenROAD
(``EST-0104 inconsistent parasitics state``), so the repair now reads
parasitics estimated from the global routes, which the incremental router
extends to each net that it adds; the slew sizing before it still reads the
extraction. In top_16's first round, the estimate read -1.1 ps after the
repair and the routed level -5.3 ps (func, before its second round).

5 Clock tree of the strip
-------------------------

Port registers stand up to 107.6 ps from the mean arrival at SS in
top_15 (limit 55.6 ps, 351 of 826). The register arrivals by 50 um of x
along the strip, at SS in func, show the cause::

   x (um)     0     50    100   150   250   300   350   400
   tree step  603   570   571   539   432   495   493   511   (top_13, mean ps)
   routed     671   627   575   550   457   530   541   565   (top_13, mean ps)

The west third, where the lookup and update ports' registers are, is
clocked 60 to 110 ps after the rest of the strip already at the tree step,
and routing widens it. The columns at 250 and 300 um also hold the TAP's
tck registers, at about 110 ps, which pull their means down. Two tree-step
trials on top_13's placement (3 threads, 16 minutes each) changed the
builder's options: without
``-no_insertion_delay``, and with ``-balance_levels``. Both wrote the same
database, equal to top_13's in these figures; the builder reports
``CTS-0132 -balance_levels is obsolete``. The other option acts on sinks
with an insertion delay, and with the banks, SRAMs and the divider gate off
the builder's tree none is left there, which would explain why it changed
nothing; that was not checked further. The imbalance is the builder's tree itself (path depth 6
to 7, 137 leaf buffers), and a trunk of the project's own for the strip is
the next attempt. Not done in this revision.

6 Figures
---------

Sign-off of each level at SS (setup) and FF (hold), in every mode; the
bank's run beside it is bank_18's at e8cb1ed (SIGNOFF PASS, 27 checks).
top_14's column is from its record (``bank_17_eco_stage.rst``).

=======================================  ==========  ==========  ==========
Figure                                   top_14      top_15      top_16
=======================================  ==========  ==========  ==========
router violations, last pass             14          0           0
LVS shorts                               3           0           0
setup, func, SS                          -115.0 ps   -13.8 ps    -26.0 ps
recovery and setup, capture, SS          met         -43.6 ps    -26.0 ps
hold, func, FF                           -1.0 ps     met         -11.8 ps
removal and hold on rst_n, test modes    -44.6 ps    met         met
the same on cfg_rst_n                    -26.5 ps    -27.5 ps    -36.7 ps
slew over the limit, SS                  12 pins     2 pins      4 pins
clock pins over 60 ps at TT              2           0           0
port register skew, SS, func             103.4 ps    107.6 ps    105.9 ps
IR, VDD / VSS                            not valid   4.83/5.09%  4.83/5.09%
power, banks counted                     17.0 mW     287.1 mW    287.0 mW
placed cells                             25,774      25,833      25,268
ECO hold buffers                         678         718         184
verdict                                  FAIL        FAIL        FAIL
=======================================  ==========  ==========  ==========

top_15's verdict failed on routing, LVS and levels only because their rows
were still pending (``nothing fails under the pending row``): its routing,
LVS, DRC and the levels item pass. Its open items are IR, slack, clocks and
electrical.

top_16's second round estimated +30.5 ps of setup and +10.0 ps of hold on
parasitics from the global routes; once routed, the flow's own timing on
the extracted wires read -4.6 ps and -10.0 ps (in func and with the scan
controls free), and sign-off -26.0 ps and -11.8 ps. The estimate stood
35.1 ps above the flow's extracted figure and 56.5 ps above sign-off's, so
one more round at the same margin would not be sure to close setup; the
next step is a round whose estimate is checked against extraction before
it routes. Both runs leave setup, hold and slew
misses of tens of picoseconds, each listed in ``signoff/pending``.

7 Changes kept
--------------

- e8cb1ed: block keep-out for global routing, rerouting of the nets in
  violation, clock pin buffers, reset hold in the flow mode, two top rounds.
- 047cea4: the repair reads parasitics from the global routes; the flow
  mode times every reset as data and cuts only cfg_rst_n's hold; setup is
  repaired with the scan controls free.
- After top_16: ``ECO_CLOCK_SLEW_LIMIT`` from 55 to 70 ps. At 55 ps the ECO
  buffered u_response_merge.pending[4] (58.7 ps at SS, within the limit at
  TT), the top's latest register already, which came 38.9 ps later still;
  the capture mode's port skew went from 111.4 ps (top_14) to 164.6 ps
  (top_15) and 157.3 ps (top_16). Not yet run.

8 Hand-off views of bank_18 and top_16
--------------------------------------

``make handoff-files HANDOFF_BANK_RUN=bank_18 HANDOFF_TOP_RUN=top_16`` was
run in top_16's trial folder (2 threads, 26 minutes beside sign-off). It
wrote 30 files and the manifest. Its manifest names the commit as
``047cea4 (work tree with uncommitted changes)``: ``make top-image`` had
just rewritten the routed picture in the trial folder. Each view
was read back by the tool that takes it::

   read_views mpc_bank views: 9 passed, 0 failed
   read_views mpc_bank timing_func: 5 passed, 0 failed      (and shift, capture, mbist)
   read_views mpc_top views: 11 passed, 0 failed
   read_views mpc_top timing_func: 6 passed, 0 failed       (and shift, capture, mbist)

The read-back's timing run loads both corners in one session, so its
figures are notes, not sign-off: it reads -177.1 ps of hold in capture on
the top where sign-off, one corner at a time, reads -36.7 ps. The chain
lists (8 bank chains, 32 top chains), the MBIST map (67 macros, fail bits 0
to 66, 8 steps) and the TAP list (4 instructions, IR of 4 bits, IDCODE
0x14D50001) were written from the same databases.
