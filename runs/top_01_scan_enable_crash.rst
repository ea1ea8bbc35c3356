Top 01: placement stopped on the scan enable
============================================

The top was synthesized from the RTL as it stood at 07:32, with the banks as
hardened blocks whose views came from an early placed bank. Its floorplan and
power grid were built as planned. Timing-driven global placement then
stopped::

   [INFO RSZ-0038] Inserted 3014 buffers in 886 nets.
   [CRITICAL RSZ-2008] buffering pin input1499/Y: wire step options empty
   make[2]: *** [Makefile:459: do-3_3_place_gp] Error 1

1 Cause
-------

``input1499`` is the port buffer that ``buffer_ports`` put on ``scan_en``.
After the scan swap its net reaches every scan flop and every reset-flop scan
mux of the top (2,282 pins), the clock gate of ``cfg_clk`` and the four
banks::

   A -> scan_en fanout 1 bterms 1
   Y -> net1498 fanout 2282 bterms 0

The rebuffering inside timing-driven placement gave up on that net.

2 Fix
-----

The scan enable net is marked dont-touch before global placement
(``pre_global_place.tcl``) and released before ``repair_design``
(``pre_resize.tcl``), which buffers it after placement. The same hold
applies in the bank, where the net reaches 6,840 pins.

============================ ================ ==================
Figure                       Before           After
============================ ================ ==================
Stage reached                3_3 (stopped)    3_5 detailed place
Buffers on the scan enable   -                placed by repair_design
============================ ================ ==================

The run after the fix placed the top with the same early bank views. Its
timing was not taken as a result, because the bank views were replaced by
those of the sized bank.
