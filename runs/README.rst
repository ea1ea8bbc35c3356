Flow runs
=========

Every run of the physical flow that decided something is listed here, failed
ones included, with its record beside this file. Timing is read at the slow
corner (setup) and the fast corner (hold) from the placed database, with ideal
clocks, 5% derates and the uncertainties of the constraints. Setup and hold
are given in the func mode of the committed constraints, which hold
``scan_en`` and ``test_mode`` at 0. The flow mode, which leaves them free,
is noted where it differs. The SRAM views are typical only, so every timing
figure is an estimate.

1 Runs
------

The table gives the stage that each run reached and its figures there.
Overflow is the share of global-placement tiles that the routability
estimate found over capacity, which counts the macros' blocked layers too.
DRC is the count of placement violations after detailed placement. Area is
the placed standard-cell area, taps included.

=========  ========================  ================  ============  ========  ==========  ========  ========  =====  ==========  ======  ========
Run        RTL                       Outline (um)      Stage         WNS (ps)  TNS (ps)    Hold      Overflow  DRC    Area (um2)  Util.   Cells
=========  ========================  ================  ============  ========  ==========  ========  ========  =====  ==========  ======  ========
bank_01    bank 07:44, FE 4          200.34 x 100.17   3_5 placed    -70.2     -3,780      1.8       9.4%      0      6,688       68.4%   47,528
bank_02    bank 07:50, FE 4          227.34 x 113.67   3_5 placed    6.2       0           5.6       6.1%      0      6,716       52.8%   47,607
top_01     top 07:32, early bank     420.68 x 266.34   3_3 stopped   -         -           -         35.8%     -      -           -       -
=========  ========================  ================  ============  ========  ==========  ========  ========  =====  ==========  ======  ========

FE is FILL_ENGINES. Util. is cells, taps and macros over the core less the
keep-out. In the flow mode, bank_02 reads -632.3 ps, all of it on the
``scan_en`` tree (see ``bank_01_first_outline.rst``).

2 Records
---------

The following records explain the runs that changed the flow.

======================================  =====================================================
Record                                  Decision
======================================  =====================================================
``bank_01_first_outline.rst``           Bank outline from 53% utilization, scan controls held
                                        during placement, functional setup repair after it
``top_01_scan_enable_crash.rst``        Scan enable net held during global placement
======================================  =====================================================

3 Pictures
----------

``mpc_bank_placed.png`` shows the placed bank of bank_02, with the cell
density as a heat map over the macro rows and the south pins.
