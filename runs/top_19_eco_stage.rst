Top 19: the ECO stage on top_17
===============================

top_19 is the routed top_17 after the two rounds of the ECO stage of
e612861 (margins 0 and 30 ps, fast-corner edits before each round), run
by hand with the Makefile's steps in a trial folder under ``/var/cache``
with 6 threads, and judged by a whole ``signoff run signoff/mpc_top.toml``
(10 threads) beside bank_18's run. Its grid is top_13's, the kit's stock
pattern with M7 pairs every 5.4 um.


1 Cause of the stop
-------------------

With 7f315c4's scripts the first round on top_17 stopped at its first
split buffer::

   Signal 8 received
    2# dpl::Opendp::pointOffMacro(dpl::Node const&)
    3# dpl::Opendp::legalCellPos(odb::dbInst*)
    4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*)

``insert_buffer`` legalizes each new cell on the detailed placer's grid,
which exists only once the placer has run in the session. The ECO now runs
``detailed_placement`` on the legal routed placement first (total
displacement 0.0 um), and moves split and delay cell points out of every
macro and bank by 2 um: in that round 9 split points fell on a south bank
and 5 delay cells inside a staging SRAM's outline.

2 Rounds
--------

The ECO's own lines, round 1 and round 2::

   [INFO FLW-0960] Routed: setup -62.4 ps and hold -66.6 ps in func, ... 141 slew violations.
   [INFO FLW-0970] Reset cfg_rst_n: 5 delay cells, hold and removal slack -40.3 ps before and 15.6 ps after.
   [INFO FLW-0960] Sized on the extracted parasitics: setup 4.1 ps and hold -66.6 ps in func, ... 30 slew violations.
   [INFO FLW-0960] Repaired: setup 0.5 ps and hold -5.5 ps in func, ... 0 slew violations.
   [INFO FLW-0962] 776 nets changed, 394 cells new, resized or moved; ...

   [INFO FLW-0960] Routed: setup 8.5 ps and hold -16.7 ps in func, ... 4 slew violations.
   [INFO FLW-0960] Sized on the extracted parasitics: setup 30.1 ps and hold -16.7 ps in func, ... 0 slew violations.
   [INFO FLW-0960] Repaired: setup 30.1 ps and hold 10.0 ps in func, ... 0 slew violations.
   [INFO FLW-0962] 301 nets changed, 135 cells new, resized or moved; ...

The router brought round 1's 9,745 violations to 0 in five passes and
round 2's 2,803 to 0 in four.

Sign-off of round 1 alone (``--only slack,clocks,electrical``) read setup
+8.1 ps and one hold miss of -12.6 ps at FF into ``scan_lockup_6/D``, whose
clock had been given a slew buffer by that round. Round 2's fast-corner
session found it and gave it a delay cell.

3 Results
---------

Sign-off figures, top_17 before the stage and top_19 after it, worst over
every mode:

============================  ===================  ===================
Figure                        top_17, routed       top_19
============================  ===================  ===================
setup at SS                   -62.4 ps             +30.0 ps
hold at FF                    -41.0 ps             +4.2 ps
removal at SS                 -66.4 ps (rst_n)     met
slew pins over 320 ps, SS     141                  0
capacitance pins              1                    1 (23.98 fF, 23.04)
clock slew pins               1 (235.8 ps, TT)     0
port skew at SS               53.0 ps              passes
router violations             27                   0
DRC, LVS                      not run              pass
============================  ===================  ===================

The verdict was SIGNOFF FAIL: slack and clocks failed only because their
pending rows had nothing left under them, record because the figures moved
(setup +30.0 ps against a recorded -26.0 ps), and IR (4.83% and 5.08%)
and the capacitance pin stayed open. Those rows and the record are brought
up to date with this run.

The capacitance pin is ``_17646_/Y``, an AOI21x1 driving 121 um of wire to
``u_bank2/req_word[1]``. The ECO did not see it, because the timer lists no
capacitance violators although it reports the worst slack. fab927e takes
the worst pin into the sizing loop and buffers a driver that has no larger
cell, which on this database brought the slack from -0.94 fF to +1.23 fF.
It has not yet been through a round.

The project's own checks on top_19 with bank_18, from a third folder:

=========================  ================================================
Check                      Result
=========================  ================================================
flat timing                every mode and corner passes: setup +3.8 ps at
                           SS, hold +4.2 ps at FF (top_16: -101.1 ps and
                           -28.0 ps)
clock tree, top            skew 153.3 ps at SS and 118.0 ps at FF, latest
                           leaf 643.8 ps at ``scan_lockup_6``; bank
                           registers within; staging SRAM pins 84 ps and
                           65 ps late at SS
IR, top                    2.257% and 2.371% at 140.6 mW (stock grid)
chains, cells, floorplan   pass
scan shift, reset, MBIST   32 of 32 and 8 of 8 chains, 15 of 15 outputs
                           known, 20,493 MBIST cycles; the planted fault in
                           u_bank2.u_data3 shows fail bit 35 alone
=========================  ================================================

4 Open
------

- ``scan_lockup_6`` still hangs on the channel buffer in top_19, since
  top_17's tree predates 59bb1b7. It sets the latest leaf and most of the
  skew.
- The staging SRAMs' clock buffer (``sram_clock_buffer_0``, BUFx4) takes
  139.8 ps into 25.3 fF at SS once routed.
- The bank views gave each input one setup value, at an ideal input edge
  and without the bank's derates, and no slew limit. On top_16 the path
  into ``u_bank3/req_tag[1]`` read +14.5 ps in the hierarchical timing and
  -101.1 ps flat, with 555 ps of slew at the pin. 452690d and 176a4ad
  write setup and hold tables over the input and clock slew and the kit's
  320 ps slew limit on every input. Judged with those views of bank_18
  (``--only slack,electrical``), top_19 reads::

     PASS  slack        96 of 96 items passed
     fail slew/func/SS: 366 pins over; worst u_bank2/mbist_addr[4] 0.7524 ns (at most 0.32)

  and its flat netlists hold 367 pins over 320 ps behind bank inputs and
  18 in the top (``sta`` on the flat netlists, not part of the flat timing
  check). The top has not been repaired against the new views.

The planted failures of the own checks were run on top_19 in the same
folder. Each failed as planted up to ``read_views_bad``, which needs the
hand-off folder, not built there, and stopped.
