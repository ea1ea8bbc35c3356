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

The own checks of ``make signoff`` (``make checks``) were still running
when this record was first committed. Their results are given in the
record's next revision.

4 What the netlist runs model
-----------------------------

The gate-level MBIST run uses Verilator on the routed netlists of top_31
and bank_21, with zero delay and the cells' functional models. The scan
shift and reset runs use Icarus in the same way. None of them models
timing, the SRAMs' timing, or the supplies. The MBIST run starts the
march through the TAP and reads the result through the TAP and through
AXI4-Lite. Its second run plants a fault in u_bank2.u_data3's model.
