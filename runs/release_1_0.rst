Release 1.0: make signoff and the release bars at c04344b
=========================================================

Release 1.0 is commit c04344b. This record gives its release run. The
release notes are in ``doc/release.rst``.

1 How the run was made
----------------------

The run used a fresh clone of c04344b under ``/var/cache``. All checkout
files were given one old date, and the ``build/flow`` folder of top_31's
run was copied in with its dates kept
(``top_31_clock_pins_shift_hold.rst``). That run was at e0db0a0, which
differs from c04344b only in ``signoff/pending``. Its flow results come
from the clean rebuild at ff3f107 (bank_21, and the top up to detailed
routing), with the top's final report, ECO stage and GDS run anew.

The following were run in the clone:

1. ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_BANK_JOBS=4``, from
   14:41;
2. ``signoff run signoff/mpc_bank.toml --release -j 3 --out
   build/release/mpc_bank``, once the bank's views were written (14:49);
3. ``signoff run signoff/mpc_top.toml --release -j 5 --out
   build/release2/mpc_top``, from 15:33.

What ``make signoff`` did:

- It found the bank's and the top's flow stages up to date.
- It wrote the bank's three Liberty views and its LEF again. They are
  byte-identical to the ones before, so the top's copies were left alone.
- The bank's GDS was streamed again, since the bank's final step reran.
  It differs from the one before only in the dates of its 238 structures
  (1,422 bytes). Because that copy is newer, the top's GDS was merged
  again.
- The top's routed database is the one of top_31, with the same checksum.
- It then built the hand-off views and ran both sign-off runs and every
  own check.

A first top run with ``--release`` started at 14:49 beside ``make
signoff``. It was stopped, because ``make signoff``'s bank run emptied
the bank's sign-off folder while it ran. That first run had read the
top's static IR without the banks' power (1.22% and 1.41%), so its
figures were set aside. The second run started after the bank's run had
finished.

2 Verdicts
----------

``make signoff`` (``--record``)::

   SIGNOFF PASS mpc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN mpc_top (not signed off): 26 passed; open: ir, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

``--release``::

   SIGNOFF PASS mpc_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL mpc_top (not signed off): 27 passed; failed: ir, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

The bank signs off in both runs. Setup is +29.2 ps and hold +2.6 ps, as
on bank_21.

In both runs, the top fails only on the two items of its pending list:

- place10753/A at 321.7 ps of slew at SS, against 320 ps;
- static IR of 3.75% on VDD and 3.66% on VSS, against 1.8%.

The ``--release`` run reads the same figures as ``make signoff``'s run:
setup +19.7 ps, hold +4.1 ps at FF, clock slew 54.8 ps, and clean
routing, DRC, LVS and macros. Its levels, goals and record checks pass.

3 Own checks
------------

``make checks`` ended at 17:03 with ``make signoff``'s exit status 0
(every failure on a pending row). Each check's summary line:

::

   check_chains mpc_bank: 8 passed, 0 failed, 0 open
   check_chains mpc_top: 10 passed, 0 failed, 0 open
   check_clock_tree mpc_bank: 7 passed, 0 failed, 1 open
   check_clock_tree mpc_top: 11 passed, 0 failed, 1 open
   check_cells mpc_bank: 4 passed, 0 failed, 0 open
   check_cells mpc_top: 3 passed, 0 failed, 0 open
   check_scan_in mpc_bank: 16 passed, 0 failed, 0 open
   flat_timing mpc_top: 64 passed, 0 failed, 4 open
   ir_drop mpc_bank: 7 passed, 0 failed, 0 open
   ir_drop mpc_top: 7 passed, 0 failed, 0 open
   scan_shift mpc_top: 37 passed, 0 failed, 0 open
   scan_shift mpc_bank: 13 passed, 0 failed, 0 open
   reset_xcheck mpc_top: 19 passed, 0 failed, 0 open
   mbist_gate mpc_top: 13 passed, 0 failed, 0 open
   mbist_gate mpc_top: 14 passed, 0 failed, 0 open
   checks-planted: every planted bad input failed its check

- The two ``mbist_gate`` lines are the clean run and the run with the
  planted fault. In both, MBIST takes 20,493 cycles. The planted run shows
  fail bit 35 (u_bank2.u_data3) alone, through the TAP and through
  AXI4-Lite.
- The open items:
  - the bank's u_tag7 SRAM pins, 1.9 ps outside;
  - the top's insertion, 579.8 ps against 555 ps;
  - the slew pin at SS in flat timing, in each of four modes.
- Flat timing: setup +3.0 ps at SS. Hold at FF is +2.8 ps in func and
  capture, and +5.2 ps in shift.
- Own IR:
  - top: 1.743% and 1.700% at 141.3 mW;
  - bank: 0.547% and 0.574% at 31.5 mW.
- The clock trees:
  - top skew 87.6 ps at SS and 94.2 ps at FF;
  - bank skew 93.4 ps at SS and 79.1 ps at FF.

The planted-failure runs print FAIL lines of their own in the log. Each
of them is the expected failure of its planted bad input.

4 What the netlist runs model
-----------------------------

The gate-level MBIST run uses Verilator on the routed netlists of top_31
and bank_21, with zero delay and the cells' functional models. The scan
shift and reset runs use Icarus in the same way. None of them models
timing, the SRAMs' timing, or the supplies. The MBIST run starts the
march through the TAP and reads the result through the TAP and through
AXI4-Lite. Its second run plants a fault in u_bank2.u_data3's model.
