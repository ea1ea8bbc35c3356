Top 20: top_17's placement with the lockup rule and the capacitance repair
==========================================================================

top_20 is top_17's placement (top_13's, clean_02, with the kit's stock
grid) built again from the tree step at fab927e, through global routing,
detailed routing and the two ECO rounds, in a trial folder under
``/var/cache`` with 8 threads and bank_18's old views. It was judged by
sign-off's slack, clocks and electrical checks, with the old views and
with the views of 176a4ad, and by the own clock-tree check. DRC, LVS, IR
and the rest of sign-off were not run on it.

1 Changes against top_19
------------------------

- Only the sinks between the bank rows came off the builder's tree
  (``FLW-0945``: 2 pins), so ``scan_lockup_6`` stayed on it.
- The ECO took the worst capacitance pin into its sizing loop and buffered
  drivers that no larger cell serves.

2 Results
---------

The ECO's lines of the two rounds::

   [INFO FLW-0960] Routed: setup -34.9 ps and hold -86.2 ps in func, ... 94 slew violations.
   [INFO FLW-0960] Repaired: setup 0.6 ps and hold -9.2 ps in func, ... 0 slew violations.
   [INFO FLW-0960] Routed: setup 6.6 ps and hold -6.8 ps in func, ... 15 slew violations.
   [INFO FLW-0960] Repaired: setup 30.4 ps and hold 10.0 ps in func, ... 0 slew violations.

Global routing left 103 overflows, as in top_17. The router ended at 25
violations after routing, and each ECO round's rerouting at 0 (5,604 to 0
and 2,291 to 0).

==============================  ==================  ==================
Figure                          top_19              top_20
==============================  ==================  ==================
slack items, sign-off           96 of 96 pass       96 of 96 pass
capacitance pins                1                   0
slew pins at SS, old views      0                   1 (_23937_/C, 355.9 ps)
slew pins at SS, new views      366                 359
register skew at SS / FF        153.3 / 118.0 ps    126.0 / 104.6 ps
latest leaf at SS               643.8 ps            635.2 ps
staging SRAM pins               2 outside at SS     within at SS and FF
clock slew pins at TT           0                   3 (scan_lockup_6/CLK,
                                                    61.0 ps, limit 60)
port skew, capture at SS        passes              85.4 ps (limit 55.6)
setup at SS, new views          +6.3 ps             +4.9 ps
==============================  ==================  ==================

The latest leaf of top_20 is ``u_durability_table.cleared[19]`` (635.2 ps
at SS, limit 555 ps), and the skew at SS is still 15 ps over its limit of
111 ps.
The same register is the one port register over the skew limit in
capture, and ``scan_lockup_6``, now on the builder's tree, reads 61.0 ps of
clock slew at TT against 60 ps. Sign-off's clocks check therefore fails on
top_20 where it passed on top_19, and top_19 stays the best top database.
Hold reads +2.4 ps.

3 Open
------

The bank pins over the slew limit with the new views need the top's own
repair against those views, from placement, since the nets that cross
over the south banks have no place for a repeater before the channel. The
remaining slew pin with the old views is a miss of the ECO's last
estimate. The late leaf at ``u_durability_table.cleared[19]`` and the
lockup's clock slew are the tree step's, and were not looked into.
