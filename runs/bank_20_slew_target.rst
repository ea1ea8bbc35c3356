Bank 20: the bank rebuilt on a new machine, and the ECO's slew target
=====================================================================

The machine was replaced before this run, so no earlier result was at hand.
The bank was rebuilt from a clean clone of d0981c1 with
``make bank-final bank-views NUM_CORES=8``, in a build folder under
``/var/cache``, and judged by ``signoff run signoff/mpc_bank.toml -j 6
--record``. That run is bank_19. Its ECO stage was the one of fab927e, which
bank_18 had never been through, so bank_19 is not bank_18 again.

1 Schedule
----------

====================================  ======  ==========
Step                                  Start   Time
====================================  ======  ==========
bank, synthesis to GDS                22:13   54 min
ECO stage, two rounds (bank_19)       23:08   64 min
views, three corners side by side     00:12   5 min
sign-off (6 threads)                  00:17   18 min
ECO stage again (bank_20)             00:40   70 min
views and sign-off (bank_20)          01:50   28 min
====================================  ======  ==========

The tree step's line and the router's passes are those of bank_12 and bank_14
to the digit::

   [INFO FLW-0933] SRAM clock pins at 274.7 to 324.0 ps, register mean 318.6 ps at SS.
   9977, 1022, 531, 12, 1, 0

2 bank_19
---------

``signoff run`` ended SIGNOFF FAIL on electrical alone, with five pins over
the slew limit at FF in every mode::

   fail slew/func/FF: 5 pins over; worst _25923_/A2 0.3232 ns (at most 0.32), _25931_/A2 0.3223 ns (at most 0.32)

All five are loads of net7105, which ``place7106`` (BUFx8 in SLVT) drives to
42 pins. The same pins read 313.4 ps at SS and 310.9 ps at TT. The ECO's last
estimate counted no slew violation, since it repairs only pins over the limit
and its rerouting and sign-off's own extraction moved the net by a few ps.

3 Fix
-----

Both ECO sessions now hold the design to ``ECO_SLEW_LIMIT`` (300 ps) with
``set_max_transition`` (875bdbd), so a pin comes out of the ECO with about
20 ps in hand. The pre-ECO database was made again from the routed bank
(``do-6_1_fill do-6_report``), and ``bank-final`` ran the ECO stage on it as
a clean build would.

The ECO's lines of bank_20::

   [INFO FLW-0960] Routed: setup -100.4 ps and hold 5.2 ps in func, ... 21 slew violations.
   [INFO FLW-0960] Repaired: setup 2.3 ps and hold 10.0 ps in func, ... 0 slew violations.
   [INFO FLW-0960] Routed: setup -0.2 ps and hold 5.5 ps in func, ... 0 slew violations.
   [INFO FLW-0960] Repaired: setup 32.1 ps and hold 10.0 ps in func, ... 0 slew violations.

The 21 violations of the first line are counted against 300 ps. The router
ended each round's rerouting at 0 violations (3,596 to 0 and 1,815 to 0).

4 Results
---------

Sign-off's figures of the three bank runs are compared in the following
table.

===========================  ==========  ==========  ==========
Figure                       bank_18     bank_19     bank_20
===========================  ==========  ==========  ==========
verdict                      PASS        FAIL        PASS
setup at SS                  +18.5 ps    +25.4 ps    +29.2 ps
hold                         +7.0 ps     +2.4 ps     +2.6 ps
slew pins over, FF           0           5           0
worst slew at FF             -           323.2 ps    290.3 ps
cell area                    -           5,141.5     5,141.6
power                        67.5 mW     67.508 mW   67.507 mW
===========================  ==========  ==========  ==========

bank_20 ends SIGNOFF PASS with 27 checks passed. Its figures are in
``signoff.csv``. Hold is 2.6 ps, so the bank keeps less hold margin than
bank_18 (7.0 ps). The own checks of bank_20 are given in
``top_23_bank_repeaters.rst``.
