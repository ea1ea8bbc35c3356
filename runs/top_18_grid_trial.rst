Top 18: the derived grid through global routing
================================================

top_18 is the top built from top_17's synthesis through floorplan,
placement, tree step and global routing at 59bb1b7, with the grid of the
specification (section 9.4) and bank_18's views, in a trial folder under
``/var/cache`` with 8 threads. It was stopped after global routing.


1 Tree step
-----------

Only one core_clk sink now comes off the builder's tree, the lockup in the
channel between the bank rows. ``scan_lockup_6``, 0.5 um above the strip,
stays on it (top_17 hung it 185 um from the channel buffer, at 235.8 ps of
clock slew at TT)::

   [INFO FLW-0945] Took 1 clock pins between the bank rows off the clock tree.
   [INFO CTS-0024]  Normalized sink region: [(8.56664, 0.226667), (319.111, 35.3739)].
   [INFO FLW-0944] Register tree balanced with 55 buffers: 280.7 to 328.7 ps at SS.
   [INFO FLW-0941] Bank pins at 248.4 246.5 254.1 255.0 ps with 271.3 ps inside, flops at 528.5 ps, after 12 delay buffers.
   [INFO FLW-0933] SRAM clock pins at 530.5 to 548.3 ps, register mean 528.6 ps at SS.

2 Global routing
----------------

The M7 pairs every 2.7 um leave 41% less M7 resource to the global router
than top_17's grid, and it left five times top_17's overflow. Its setup after
repair stood about 100 ps below top_17's.

=================================  ===========  ===========
Figure (global routing step)       top_17       top_18
=================================  ===========  ===========
M7 resource                        1,022,303    607,083
overflow, M3 / total               2 / 103      373 / 502
setup before repair, flow mode     -80.9 ps     -164.9 ps
setup after repair, flow mode      -3.5 ps      -101.3 ps
hold after repair                  -30.1 ps     +0.8 ps
=================================  ===========  ===========

Of the 637 overflowing cells in the congestion report, 558 are vertical
cells of zero capacity over u_bank1, on three nets that run straight up
from the strip at x 372 to 384 um (``net9590`` and ``net9585`` to
``u_bank3/fill_beat_data[27]`` and ``[29]``, and ``net13299`` from
``wire13300`` at y 164 um down to the strip). Each net's driver stands under
its load, so its box is one column wide, and where that column lies under
an M7 strap there is no vertical track in it over the bank, whose lower
layers are closed. The router then assigns the run to M3.

The worst setup ends at the north banks' pins and at the flush stream's
slots, which take the banks' flush words, as read on the database of the
step with parasitics from the global routes::

   u_bank3/req_valid (mpc_bank)                          -102.75 (VIOLATED)
   u_flush_stream.slot[76]$_DFFE_PN0P_/D                  -79.45 (VIOLATED)

top_18 also has a placement of its own, so its setup cannot be charged to
the grid alone.

3 Next
------

The grid keeps its figure in the project's IR analysis (1.396% and 1.514%
at 140.6 mW on top_16's database) but cannot be routed as it stands. The
M7 straps over the south banks must leave the columns below the north
banks' pins free, or be fewer or narrower over the banks with the drop made
up on M8, before the next top run. Neither has been tried. Detailed routing,
the ECO stage and sign-off were not run on top_18.
