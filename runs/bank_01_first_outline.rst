Bank 01: first pass at the estimated outline
=============================================

The bank was synthesized from the RTL as it stood at 07:44 (FILL_ENGINES = 4,
42,249 cells) and placed on the first estimate of 200.34 x 100.17 um. The
run decided the bank outline and the handling of the scan enable during
placement.

1 Outline
---------

The placed cell area, taps and macros filled 68.4% of the core less the
keep-out, against the 53% of the floorplan target::

   logic_cells       47528
   cell_area_um2     6688.4
   macro_area_um2    6435.1
   core_area_um2     19744.7 (less 550.4 blocked)
   utilization_pct   68.4

The outline was recomputed from these areas. At 53%, cells and macros need
24,761 um2 of core outside the keep-out, which is 25,311 um2 with it. A 1:2
core of that area is 112.5 um tall. Rounded up to 417 rows of 0.27 um, the
core is 226.26 x 112.59 um, and with the 0.54 um inset on every side the die
is 227.34 x 113.67 um. The same cell area gives 52.7% there.

2 Scan enable
-------------

The flow constraints leave ``scan_en`` free, so its paths are timed at
1.111 ns. The net reaches 6,840 scan elements. It was held during global
placement, and ``repair_design`` then buffered it as a chain of 24
BUFx16f stages::

   400.0  400.0 v input external delay
    28.3  428.3 v scan_en (in)
    52.8  481.1 v load_slew13848/Y (BUFx16f_ASAP7_75t_R)
   ...
    47.9 1641.3 v load_slew13716/Y (BUFx16f_ASAP7_75t_R)
     6.8 1648.1 v g_engine[2].u_engine.buffer[6][32]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
  -623.8   slack (VIOLATED)

A trial with ``set_max_fanout 32`` before ``repair_design`` gave a similar
chain of BUFx2 stages and -1,010 ps. The path exists only in the flow's
own mode: ``scan_en`` is held at 0 in func, capture and mbist, and shift runs
at 10 ns, where 1.25 ns of tree delay is harmless. Timing-driven global
placement, however, weighted its nets by these paths (worst slack -18.6 ns
during placement). Two changes followed:

* Global placement now sees the scan controls as false paths, for that step
  only (``pre_global_place.tcl``).
* A setup repair after detailed placement holds ``scan_en`` and
  ``test_mode`` at 0, as the func mode does (``post_detail_place.tcl``).

3 Results
---------

The table compares the two timing views of the same placed database.

============================ ========== ==========
Figure                       Flow mode  Func mode
============================ ========== ==========
Setup WNS (ps)               -623.8     -70.2
Setup TNS (ps)               -971,657   -3,780
Hold WNS (ps, fast corner)   1.2        1.8
============================ ========== ==========

The worst func paths ran from ``req_valid`` into the durable walk start
(``walk_start[*]``, -70 ps) and from the fill engines' beat counters into the
data macros' ``wd_in`` (-42 ps).

Not checked in this run: routing, clock tree and the func mode's hold after
the tree.
