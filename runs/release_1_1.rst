Release 1.1: make signoff and the release bars at aff652a (top_33)
==================================================================

Release 1.1 is commit aff652a. It differs from release 1.0 in the top's
ECO stage, which now runs a third round on the extraction of the second
(217fbc1), and in the pending list, from which the slew pin's rows were
taken out. The run of this record is top_33. The release notes are in
``doc/release.rst``.

1 How the run was made
----------------------

The run used a fresh clone of aff652a under ``/var/cache``. All checkout
files were given one old date, and the ``build/flow`` folder of the
release 1.0 run was copied in with its dates kept
(``release_1_0.rst``). The top's final report, ECO stage and GDS
results, logs and reports (every ``6_*`` file of the top) were deleted
first, so that ``make`` ran them anew. The bank's stages and the top's
stages up to detailed routing come from the clean rebuild at ff3f107
(bank_21), which no later change feeds.

The following were run in the clone:

1. ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_BANK_JOBS=4``, from
   17:35 to 20:34;
2. ``signoff run signoff/mpc_bank.toml --release -j 4 --out
   build/release/mpc_bank`` and ``signoff run signoff/mpc_top.toml
   --release -j 6 --out build/release/mpc_top``, side by side from 20:35,
   after ``make signoff`` had ended. The bank's ended at 21:13 and the
   top's at 21:30. Each wrote to its own folder, so the bank's sign-off
   folder that the top reads for the banks' power stayed whole.

What ``make signoff`` did:

- It ran the top's final report from the routed database, then the ECO
  stage's three rounds (17:42 to 18:50), and streamed and merged the GDS.
- It wrote the bank's views again. They are byte-identical to the ones
  before, so the top's copies kept their dates. The bank's GDS was
  streamed again, as in every run, and differs only in structure dates.
- It then built the hand-off views and ran both sign-off runs and every
  own check.

The ECO stage's third round read the second round's result on the
extraction, as on top_32::

   [INFO FLW-0960] Routed: setup 20.1 ps and hold -16.9 ps in func, setup 20.1 ps and hold -16.9 ps with the scan controls free, 28 slew violations.
   [INFO FLW-0963] Slew and capacitance round 1: 1 drivers, 1 sized up.
   [INFO FLW-0960] Repaired: setup 32.2 ps and hold 10.0 ps in func, setup 32.2 ps and hold 10.0 ps with the scan controls free, 28 slew violations.

The flow's slew count is taken with the flow mode's free scan controls and
its own limits. Sign-off reads no slew or capacitance miss in any mode.

2 Verdicts
----------

``make signoff`` (``--record``)::

   SIGNOFF PASS mpc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mpc_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

``--release``::

   SIGNOFF PASS mpc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mpc_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

The bank signs off in both runs, as bank_21: setup +29.2 ps, hold +2.6 ps.
In both runs the top fails only on static IR, its last pending sign-off item: 3.75% on
VDD and 3.66% on VSS against its share of 1.8%, with each bank at the
67.5 mW of its own run. The top's ``--release`` run passes its other 28
checks, levels and record among them.

=====================================  ===============  ===============
Top figure                             top_31 (1.0)     top_33 (1.1)
=====================================  ===============  ===============
Setup at SS, worst mode                +19.7 ps         +28.8 ps
Hold at FF, worst mode                 +4.1 ps          +5.5 ps
Slew pins over the limit at SS         1 (321.7 ps)     0
Clock slew at TT (limit 60 ps)         54.8 ps          54.8 ps
Port skew (limit 55.6 ps)              44.8 ps          44.8 ps
Static IR, VDD and VSS (share 1.8%)    3.75%, 3.66%     3.75%, 3.66%
Routing, DRC, LVS                      clean            clean
=====================================  ===============  ===============

3 Own checks
------------

``make checks`` ended with ``make signoff``'s exit status 0 (every
failure on a pending row). Each check's summary line:

::

   check_chains mpc_bank: 8 passed, 0 failed, 0 open
   check_chains mpc_top: 10 passed, 0 failed, 0 open
   check_clock_tree mpc_bank: 7 passed, 0 failed, 1 open
   check_clock_tree mpc_top: 11 passed, 0 failed, 1 open
   check_cells mpc_bank: 4 passed, 0 failed, 0 open
   check_cells mpc_top: 3 passed, 0 failed, 0 open
   check_scan_in mpc_bank: 16 passed, 0 failed, 0 open
   flat_timing mpc_top: 68 passed, 0 failed, 0 open
   ir_drop mpc_bank: 7 passed, 0 failed, 0 open
   ir_drop mpc_top: 7 passed, 0 failed, 0 open
   scan_shift mpc_top: 37 passed, 0 failed, 0 open
   scan_shift mpc_bank: 13 passed, 0 failed, 0 open
   reset_xcheck mpc_top: 19 passed, 0 failed, 0 open
   mbist_gate mpc_top: 13 passed, 0 failed, 0 open
   mbist_gate mpc_top: 14 passed, 0 failed, 0 open
   checks-planted: every planted bad input failed its check

- Flat timing now passes every item: setup +3.9 ps at SS, hold at FF
  +2.8 ps in func, capture and mbist and +5.5 ps in shift, and no slew or
  capacitance miss in any mode at either corner.
- MBIST on the routed netlists takes 20,493 cycles with no fail bit. The
  planted run shows fail bit 35 (u_bank2.u_data3) alone, through the TAP
  and through AXI4-Lite.
- The two open items are those of release 1.0: the bank's u_tag7 SRAM
  pins at 260.9 ps against a register mean of 318.3 ps (1.9 ps outside the
  window), and the top's latest leaf at 579.8 ps at SS against 555 ps.
- Own IR: top 1.743% and 1.700% at 141.3 mW at the specification's SRAM
  figures, bank 0.547% and 0.574% at 31.5 mW.

The gate-level runs are those of release 1.0 in kind: Verilator and
Icarus on the routed netlists of top_33 and bank_21, with zero delay and
the cells' functional models (``release_1_0.rst``, Section 4).
