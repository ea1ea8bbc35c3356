Clean 03: make signoff from a clean checkout
============================================

``make signoff NUM_CORES=8 SIGNOFF_BANK_JOBS=4 SIGNOFF_JOBS=8`` was run in a
fresh clone of 70b9a0e under ``/var/cache``, with its own empty ``build/``
folder. It gives bank_21 and top_28 in the table of runs.

While the bank was being built, the clone was fast-forwarded three times,
each time before any step that reads the changed files had started: to
965bc5d and 96939bc during the bank's routing (the top's tree step and
SDC, the hand-off views), and to ff3f107 during the top's placement (the
ECO's fast-corner session, which the bank does not run). The bank's views
were written after the second step. Every file that the build read was
therefore at its content of ff3f107 when it was read.

1 Schedule
----------

==========================  ==========  ==========
Step                        Start       Time
==========================  ==========  ==========
bank, synthesis to GDS      03:46       2 h 20 min, two ECO rounds included
bank views, three corners   06:06       10 min
bank sign-off (4 threads)   06:16       31 min
top, synthesis to GDS       06:16       1 h 26 min, two ECO rounds included
hand-off views, read back   07:42       16 min
top sign-off (8 threads)    07:58       32 min
own checks                  08:30       40 min
==========================  ==========  ==========

2 Bank
------

The bank came out identical to bank_20: the routed database and the
netlist have the same checksums, and the three Liberty views and the LEF
are byte-identical. Its sign-off, run by ``make signoff`` with ``--record``::

   SIGNOFF PASS mpc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup is +29.2 ps and hold +2.6 ps, as on bank_20. The flow repeats
exactly at a fixed thread count.

3 Top
-----

top_28 is the first top built from synthesis on the routed bank's views
with the copied clock gate handled (``top_27_clock_gate_copy.rst``). Its
tree step, global routing and ECO rounds read::

   [INFO FLW-0941] Bank pins at 249.4 247.6 255.2 256.6 ps with 271.2 ps inside, flops at 518.4 ps, after 11 delay buffers.
   [INFO FLW-0942] Clock gate clone_1_u_cfg_clock_gate.u_cell on clknet_1_0_0_clk, its 8 sinks at 517.5 ps, after 2 delay buffers.
   worst slack max 0.3
   worst slack min 4.0
   [INFO FLW-0960] Routed: setup -13.1 ps and hold -16.9 ps in func, ... 51 slew violations.
   [INFO FLW-0960] Repaired: setup 30.0 ps and hold 10.0 ps in func, ... 28 slew violations.

The router ended at 8 violations after its 20 passes, and both ECO rounds
rerouted to 0. Sign-off::

   SIGNOFF FAIL mpc_top (not signed off): 21 passed; failed: structure, crossings, clocks,
   electrical, constrained; open: ir, slack

The following table gives each check that did not pass.

=====================  ====================================================
Check                  Result
=====================  ====================================================
structure, crossings,  only their pending rows, under which nothing fails
constrained            since the copied clock gate is clocked
clocks                 clock slew 67.8 ps at TT at
                       ``u_distributor.u_update_port.head_data[71]`` and 3
                       more register clock pins (limit 60 ps); port skew
                       44.8 ps passes
electrical             ``place10753/A`` at 321.6 ps at SS (limit 320 ps)
slack                  hold -5.6 ps at FF in shift, from
                       ``u_response_merge.queue[134]`` to
                       ``u_response_merge.lookup_resp_entry[30]`` and 3
                       more endpoints; setup +23.0 ps, every other mode
                       and corner met
ir                     open: 3.75% on VDD and 3.66% on VSS
=====================  ====================================================

Routing, DRC, LVS and macros pass: the top built on the routed bank's LEF
has no short at the bank edges, where top_27's trial database had two.

The three misses are each a few ps past their limits, at pins that the
ECO stage's own timing read as met. Its fast-corner session found no hold
pin under its 5 ps margin, and its clock split buffers a register's clock
pin only above 70 ps at SS, which it read nowhere. A third ECO round with
the same settings was tried on a copy of top_28 (top_29, section 4).

4 Third ECO round
-----------------

top_29 is top_28 after one more ECO round with a 30 ps setup margin, run by
hand with the stage's own commands on a copy. The round's repair read the
same as the second::

   [INFO FLW-0971] Hold round 1: 0 pins under the margin of 5 ps get a delay cell.
   [INFO FLW-0960] Routed: setup 23.0 ps and hold -17.1 ps in func, ... 29 slew violations.
   [INFO FLW-0960] Repaired: setup 33.9 ps and hold 10.0 ps in func, ... 28 slew violations.

Sign-off on top_29 (with the pending rows of this commit) ended SIGNOFF
FAIL with 25 checks passed, on slack, clocks and record, with IR open. It
passed electrical, with setup at +28.3 ps, but kept the clock slew
(67.6 ps at TT on the same 4 pins) and the shift hold (-5.6 ps). A session of the flow
at one corner on top_29's extraction read both:

- The 4 clock pins stand at 71.9 to 72.2 ps at SS, over the ECO's 70 ps,
  but the round looks for them only on the estimates after its edits,
  where they read under it. Taking them on the extraction as well found
  all four (FLW-0967) in a fourth round on a copy of top_29 (top_30), and
  buffered them. Sign-off's clocks, slack, electrical, routing and LVS
  checks on top_30: the clock slew passed, but the four are port
  registers, and the buffers put them 60.0 ps from the port registers'
  mean at SS (limit 55.6 ps). The shift hold moved to -1.9 ps on 3 other
  endpoints. Electrical, routing and LVS passed. The change was not
  landed; the leaf net's driver, which feeds the other port registers
  too, is the next place to look.
- The hold miss is a scan path, from ``u_response_merge.queue[134]`` into
  the scan mux of ``lookup_resp_entry[30]``. The ECO's fast-corner
  session times the capture mode, where scan_en is 0, so it never sees
  it. Freeing scan_en there for a second set of hold rounds found 33, 70
  and 42 pins in turn and left -24.7 ps with setup at -564.7 ps, so that
  change was dropped.

5 Own checks
------------

``make -k checks`` in the same run on bank_21 and top_28:

- Floorplan, chains, cells, MBIST map, scan input proof and every planted
  failure pass.
- Gate-level runs on the routed netlists: scan shift through all 32 top
  chains (864 cycles) and 8 bank chains (783 cycles), every control output
  known after reset, and MBIST from the TAP in 20,493 core cycles with no
  fail bit through the TAP and AXI4-Lite; with a fault planted in
  ``u_bank2.u_data3``, fail bit 35 alone through both.
- IR at the specification's figures: bank 0.547% and 0.574% at 31.5 mW,
  top 1.743% and 1.700% at 141.3 mW.
- Clock trees: skew passes at both levels (top 89.0 / 94.9 ps), the bank
  registers and SRAM pins are within at the top, and every clock pin is
  clocked. Open: u_tag7's SRAM pins in the bank (260.9 ps against a mean
  of 318.3 ps, as bank_20) and the top's insertion, 579.6 ps at SS
  (limit 555 ps).
- Flat timing: setup +1.3 ps at SS, hold met in every mode at SS and in
  func at FF; the 321.6 ps slew pin in every mode at SS, and -5.6 ps of
  hold in shift at FF, as in sign-off.

The target ``signoff`` ended with an error, as it must while a check fails.
