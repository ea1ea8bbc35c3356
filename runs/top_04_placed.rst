Top 04: placed on the views of bank_05
======================================

The top was synthesized from the RTL of 09:27 and placed with the views of
bank_05 written after its clock tree. The die follows the bank outline:
428.24 x 270.12 um for two 204.12 um banks, a 12 um channel and 4 um
margins, and 50 + 2 x 102.06 + 12 + 4 um in height.

1 Changes since top_03
----------------------

* The bank views carry a clock insertion of 297 to 320 ps (min clock tree
  path, slow corner) instead of 4.7 ns (see ``top_02_placed_bank_views.rst``).
* Repair before placement is replaced by removing the synthesis buffers
  (``REMOVE_ABC_BUFFERS = 1``). With the RTL of 09:27 the floorplan repair
  ran eight minutes on recovery paths from ``test_mode`` into unbuffered
  reset nets::

     1100* | 0 | 8 | 0 | 0 | 0 | +0.0% | -1974.659 | -23884.4 | -1751888.9 | 1207 | u_durability_table.after_high\[0\]$_DFFE_PN1P_/SETN

  while timing-driven placement removes every buffer that step sizes.

2 Results
---------

The table compares the two placed tops in the func mode.

============================ ================ ================
Figure                       top_03           top_04
============================ ================ ================
Bank views                   bank_02          bank_05
Die (um)                     474.68 x 293.34  428.24 x 270.12
Placed cells                 20,620           20,207
SLVT share                   11.3%            11.5%
Setup WNS (ps)               15.5             46.4
Setup TNS (ps)               0                0
Hold WNS (ps, ideal clocks)  3.8              -26.4
============================ ================ ================

The worst setup path leaves ``u_bank3`` (the north-east bank) on
``req_ready``, goes down to the distributor in the strip and back up to
``u_bank3/req_valid``, 614 ps of wire and buffers, and meets with the bank's
297 ps of clock insertion as credit::

     1  136.6  136.6 v u_bank3/req_ready (mpc_bank)
     1  145.7  671.5 v place8622/Y (BUFx6f_ASAP7_75t_L)
         25.8  750.2 v u_bank3/req_valid (mpc_bank)
       -297.1  780.9   macro clock tree delay
                46.4   slack (MET)

The hold misses are paths from bank outputs to top flops with ideal top
clocks against the banks' propagated ones (``replay_seen``, MBIST fail bits).
They belong to the top's tree, which is not built yet.

The floorplan check passes every item of the top. The placement overflow of
36% counts the tiles over the banks, whose M1 to M6 are blocked.
