Top 17: the strip's clock tree
==============================

top_17 is top_13's placement (clean_02) built again from the tree step with
bank_18's views, by the tree scripts of b472988, in a trial folder under
``/var/cache`` with 8 threads for routing and 6 for the tree step.


1 Cause
-------

The builder clocked the strip's west third 60 to 110 ps after the rest
(top_15 record, section 5). The tree of top_13 shows why: the branch to the
west rises from the clock root at (221, 83) um into the channel between the
bank columns, to (216, 172) um, and comes back down to the strip::

   clkbuf_0_clk         A  142.9 ps  at (221,  83)
   clkbuf_1_0_0_clk     A  174.4 ps  at (216, 112)
   clkbuf_1_0_1_clk     A  210.0 ps  at (215, 158)
   clkbuf_2_0_0_clk     A  243.2 ps  at (216, 172)
   clkbuf_3_1_0_clk     A  278.1 ps  at (202, 156)
   clkbuf_4_3_0_clk     A  313.6 ps  at (177, 158)
   wire11178            A  380.0 ps  at (141,  48)
   clkbuf_leaf_31_clk   A  428.5 ps  at (116,  46)

Three scan lockups stand at or above the strip's north edge, two of them in
the channel between the bank rows (``scan_lockup_33`` and ``scan_lockup_38``
at y 166 um), where the chains pass from one north bank to the next. The
builder took its sink region from every sink of core_clk, 123.2 units tall
instead of 35.4 for the strip alone::

   [INFO CTS-0024]  Normalized sink region: [(4.3738, 0.226667), (323.277, 123.199)].

so its H-tree split the region upwards, and the branch points that fell on
the banks were moved into the channels.

2 Fix
-----

- Every core_clk sink at or above the banks' south edge now comes off the
  tree before it is built, and hangs afterwards on a buffer of its own,
  driven from the nearest row buffer of the bank branch and padded to the
  registers' mean (``FLW-0945``, ``FLW-0946``). The builder's region is then
  the strip's (CTS-0024: 0.23 to 35.4).
- The register tree is then balanced from the leaves up: each branch of a
  net is padded at its input with clock buffers to meet the latest branch
  beside it, within 10 ps, in two passes. The balance comes after the
  clock gate and the channel buffer are hung, because their wires slow the
  nets that they join. The root delay to the banks, the bank pins, the clock
  gate and the channel sinks follow the balanced tree.

3 Results
---------

Register clock arrivals of core_clk at SS at the tree step, from the placed
database with parasitics estimated from placement, one corner loaded:

==========================  ==========  ==========
Figure                      top_13      top_17
==========================  ==========  ==========
earliest register           472.3 ps    497.5 ps
latest register             634.4 ps    540.5 ps
standard deviation          41.4 ps     8.8 ps
mean                        532.4 ps    522.0 ps
balance buffers             none        71
==========================  ==========  ==========

The tree step's lines::

   [INFO FLW-0945] Took 3 clock pins above the strip off the clock tree.
   [INFO FLW-0944] Register tree balanced with 71 buffers: 292.9 to 335.7 ps at SS.
   [INFO FLW-0941] Bank pins at 248.8 246.9 253.3 245.2 ps with 271.3 ps inside, flops at 519.4 ps, after 11 delay buffers.
   [INFO FLW-0942] Clock gate on clknet_1_1_0_clk, cfg_clk flops at 526.7 ps, after 3 delay buffers.
   [INFO FLW-0933] SRAM clock pins at 473.7 to 550.2 ps, register mean 520.1 ps at SS.

The global routing step ended with 103 overflows (GRT-0115) and the router
with 27 violations after 20 passes (47 minutes on 8 threads). Sign-off's
clock, slack and electrical checks on the routed top_17, before any ECO
round (``signoff run signoff/mpc_top.toml --only slack,clocks,electrical
-j 4``)::

   port_skew/func/SS/core_clk pass 0.053014 ns (at most 0.05555) ... 0 of 826 port registers over
   port_skew/capture/SS/core_clk pass 0.053014 ns (at most 0.05555) ... 0 of 1643 port registers over
   slew/func/TT fail 235.83 ps (at most 60), scan_lockup_6/CLK; 1 of 2712 pins over

Port skew passes in every mode and corner for the first time (top_16:
105.9 ps in func, 157.3 ps in capture). Before the ECO, setup reads
-62.4 ps at SS (104 endpoints, u_bank1/req_ready into the update port),
hold -24.6 ps at FF in func and -41.0 ps in shift, and 141 pins are over
the slew limit at SS, which the ECO stage is there to repair.

4 What failed or is open
------------------------

- ``scan_lockup_6`` stands at y 50.5 um, on the strip's top edge, 0.5 um
  above the banks' south edge, so the rule took it off the tree with the
  two channel lockups. Their shared buffer was legalized into the channel
  at (298, 157) um, 185 um from it, and its clock pin reads 235.8 ps of
  slew at TT. The rule should take only sinks inside the channels, or
  give each row its own buffer. Not changed in this revision.
- The ECO stage did not complete on top_17. With 047cea4's script its
  first round stopped at the incremental global route (GRT-0116, now
  allowed, 1e390e2). With 7f315c4's script it stopped in ``insert_buffer``
  with a floating-point exception in ``dpl::Opendp::pointOffMacro``
  (signal 8), after reading setup +4.1 ps and hold -66.6 ps on the
  extraction. The cause is not yet found.
- Sign-off's other checks (DRC, LVS, IR and the rest) were not run on
  top_17, and no own check was run on it.
