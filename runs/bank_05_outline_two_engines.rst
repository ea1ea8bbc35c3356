Bank 05: outline for two fill engines
=====================================

FILL_ENGINES went from 4 to 2 in the RTL, and the bank RTL changed twice more
while bank_03 and bank_04 were in global placement. Both runs were stopped
and the outline recomputed each time, so that the placed bank stays at 53%.
bank_05 is the placed result on the RTL of 09:34.

1 Outline from the synthesized area
-----------------------------------

bank_02 showed how much area placement adds to the synthesized netlist:
6,716.3 um2 placed (scan swap and muxes, taps, port buffers, repair) for
5,690.3 um2 of synthesized cells, a factor of 1.18. The outlines of the later
runs were derived with that factor.

========  ========  ==========  ============  ================  ==============
Run       RTL       Cells       Synth. area   Expected placed   Outline (um)
========  ========  ==========  ============  ================  ==============
bank_03   09:20     29,623      4,515 um2     5,328 um2         214.38 x 107.19
bank_04   09:34     23,302      3,537 um2     4,174 um2         204.12 x 102.06
========  ========  ==========  ============  ================  ==============

For bank_04's netlist, cells and macros need (4,174 + 6,435) / 0.53 =
20,017 um2 outside the keep-out. The 1:2 core is rounded up to 376 rows
(101.52 um) and 203.04 um, and the 0.54 um inset gives a die of
204.12 x 102.06 um. The data row then has 6.9 um to spare on each side
west of the keep-out.

2 Result
--------

The bank placed on that outline with the same netlist as bank_04::

   logic_cells       28714
   vt_cells          LVT 12727  RVT 13804  SLVT 2183 (7.6% SLVT)
   cell_area_um2     4381.3
   utilization_pct   54.2
   func_setup_wns_ps 2.9
   func_setup_tns_ps 0.0
   func_hold_wns_ps  -0.3

Placement added 24% to this netlist rather than 18%, because five in six of
its flops are scan muxed or swapped and the logic between them is smaller.
The utilization is 1.2 points over the target, inside the 3-point band of the
floorplan check, which passes every item.

3 Clock tree for the top's views
--------------------------------

The bank was taken through the tree with the SRAM clock pins moved to
register leaf nets (24 pins) and setup repaired (+7.3 ps after the tree). The
hold pass found 4,268 failing endpoints, brought the total from -16.2 ns to
-7.0 ns in 3,700 iterations, and then stopped progressing at -48.7 ps on
``r1_entry[43]``. It was stopped, and the views for the top were written from
a tree without the hold pass (``make bank-cts-views``).

The endpoint where it stalled is a request register loaded straight from its
port. Its input delay counts from the mean clock arrival, which the
constraints take at a gated fill-engine flop (182.6 ps at FF), while
``r1_entry[43]`` sits 84 ps later on the tree::

   182.6   v input external delay
   195.7   v input2965/Y (BUFx2_ASAP7_75t_L)
   266.9   ^ r1_entry[43]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -84.8   slack (VIOLATED)

The same path has more than 300 ps of setup slack, so delay cells would fit.
Why the hold pass added none there was not found, and hold in the bank is
open.
