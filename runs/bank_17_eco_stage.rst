Bank 17, bank 18 and top 14: the ECO stage on the routed levels
===============================================================

The clean rebuild clean_02 left bank_14 short of setup by 99.8 ps and of
hold by 44.0 ps in shift at FF, with 15 pins over the slew limit, and
top_13 short of hold in func and shift, with 100 pins over the slew limit
at SS. The ECO trials on bank_12 (``bank_12_eco_trials.rst``) had repaired
but not routed. This record covers the ECO stage that now runs inside
``bank-final`` and ``top-final`` (``flow/scripts/eco.tcl``, stage
``eco_stage`` in the ``Makefile``), the causes found on the way, and its
runs: bank_17 (first round on bank_14), bank_18 (second round on bank_17),
a top trial on top_13 with bank_14's views, and top_14 (top_13 with
bank_17's views). Each ran in a trial folder on copies of the clean_02
databases, with the thread count given.

1 Causes found
--------------

Each of the following stopped or misled a try, in the order met. The
figures are the script's own lines (``FLW-0960``) with the flow's
constraints and the final report's SPEF.

``repair_design`` on a routed database
   With no parasitics source set, it took wire-load estimates for every net
   and found 1 of bank_14's 15 slew violations
   (``[WARNING EST-0027] no estimated parasitics. Using wire load
   models.``). With the routed source set, it stopped on the first net
   whose routes it could not rebuild::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin '_38727_/Y'
      and net '_19103_' at grid (78375, 19095): found route to 1 pins, expected 2

   A full ``global_route`` first did not help: it skips routed nets
   (``[INFO GRT-0014] Routed nets: 0``). The script therefore sizes up the
   driver of each net with a pin over the limit, one drive step a round in
   its threshold voltage, reading the extracted timing after each round,
   and where the largest driver is not enough it puts a buffer at the
   centre of the pins over the limit. bank_14's 15 pins were all on
   ``net7105``, 42 loads of a ``BUFx5`` over 30 um.

``scan_en`` held at 1
   ``scan_en`` also drives the clock gates' test enable, and OpenSTA passes
   no clock edge through a gate whose enable is held at 1, so the gated
   registers' shift paths go untimed: with ``scan_en`` held at 1, there was
   no path to ``fill_req_page[9]``, which sign-off finds 44.0 ps short of
   hold in shift at FF. With the scan controls free, the static ``scan_en``
   net to the scan muxes of the reset flops is timed as data at the core
   period (-846.5 ps of setup at ``u_data3.mbist_fail``), and hold repair
   stopped after one buffer of 276 failing endpoints (``RSZ-0064``),
   since a hold buffer at such a mux would have to meet that setup. The
   script leaves the scan controls free and cuts only the paths that start
   at them, which are static in every sign-off mode. Hold with the scan
   controls free then read -42.8 ps on bank_14, against sign-off's -44.0.

Detailed routing
   The router keeps the routed wires and routes the nets without them.
   On the top trial it stopped in its third pass, 25 minutes in, on a net
   that the ECO had not touched::

      [ERROR DRT-1231] Pin u_response_merge.queue\[353\]$_DFFE_PP_/SE does not have access point

   A new or moved cell beside an unchanged one can take the access point
   that the old wire used. The script now also takes the wires off the
   signal nets of every unchanged cell within 0.5 um of a changed one in
   its row, and should the router still stop so, it takes that pin's net's
   wires and routes again, up to three times. No run since has needed the
   retry.

Each round costs a full detailed routing pass: the router's first pass
reports about as many violations as a fresh routing (bank_17: 4,512; the
flow's own routing of bank_14: 9,977), and the time follows.

The bank's second round exists because the first round's estimate of
the nets that it changed was short: its own figure was 0.0 ps of setup,
and sign-off read -28.0 ps once those nets were routed and extracted
(worst ``g_engine[0].u_engine.state[2]`` to ``i1_entry[21]``, through the
42-load net that the slew repair had sized up, and four hold buffers).
The second round starts from bank_17's extracted wires, where the
script's figure matched sign-off's (-28.0 ps), and repairs setup with a
30 ps margin for what its own rerouting changes.

The first top ECO with bank_17's views (try B below) rerouted some nets
around the banks: the incremental global router had M7 as its top layer,
which FastRoute blocks over the banks' M6 obstruction, where the top's own
global routing step names M8 with no capacity
(``top_07_routing_over_banks.rst``). Sign-off found 81 pins over the slew
limit at SS, up to 1.03 ns (``net10469``: 65.8 fF of wire for four loads,
18.5 fF for nine before), and setup -75.5 ps from ``durable_seq[9]``. The
script now sets the layers as that step does (``ECO_GRT_TOP_LAYER``) and
restores them for detailed routing.

2 Runs
------

==============================  ===============  ===============  ===============  ===============  ===============
Figure                          bank_17          bank_18          top try A        top try B        top_14
==============================  ===============  ===============  ===============  ===============  ===============
input                           bank_14          bank_17          top_13           top_13           top_13
bank views                      -                -                bank_14          bank_17          bank_17
global routing top layer        M6               M6               M7               M7               M8
threads                         8                6                6                8                8
setup margin                    0 ps             30 ps            0 ps             0 ps             0 ps
setup, func, before / after     -89.8 / 0.0      -28.0 / 30.0     -38.1 / 0.7      -38.1 / 1.1      -38.1 / 1.1
hold, func, before / after      5.2 / 10.0       9.7 / 10.0       -93.0 / 10.0     -93.0 / 10.0     -93.0 / 10.0
hold, scan free                 -42.8 / 10.0     7.5 / 10.0       -109.5 / 10.0    -109.5 / 10.0    -109.5 / 10.0
slew violations                 15 / 0           0 / 0            100 / 2          100 / 3          100 / 3
hold buffers added              109              11               775              678              678
cells sized for slew, timing    5, 42            0, 101           91, 3            91, 3            91, 3
split buffers                   1                0                5                5                5
nets rerouted                   1,718            749              3,962            5,140            5,140
router, first pass / last       4,512 / 0        2,155 / 0        7,636 / 10       10,181 / 14      9,903 / 14
router time                     60 min           75 min           29 min           34 min           36 min
==============================  ===============  ===============  ===============  ===============  ===============

Before and after are the script's own figures in ps, on the flow's
corners (slow for setup, both for hold), before the rerouting; the nets
that it changes are estimated. "Nets rerouted" counts the changed nets and
the abutting cells' nets. The top's router violations left are the shorts
on M6 at u_bank0's east edge that the flow's own routing of top_13 left too
(10 there). One of try A's split buffers went onto a clock net
(``clknet_4_3_0_clk``, one pin); the script leaves clock nets to the tree
since. The top's three slew violations left after the repair are on clock
nets.

3 Sign-off
----------

Each level's whole ``signoff run`` (``-j 6`` for the bank, ``-j 8`` for the
top) in the trial folders, beside other runs:

===========================  ==============  ==============  ==============  ==============
Check                        bank_14         bank_17         bank_18         top_14
===========================  ==============  ==============  ==============  ==============
setup, worst                 -99.8 ps        -28.0 ps        +18.5 ps        -115.0 ps
hold, worst                  -44.0 ps        +7.4 ps         +7.0 ps         -31.3 ps
slew, pins over at SS        15              0               0               12
electrical                   open            pass            pass            open
routing, DRC, LVS            pass            pass            pass            open
power                        67.505 mW       67.505 mW       67.507 mW       -
cell area                    -               5,147.4 um2     5,148.5 um2     -
verdict                      OPEN            FAIL (1)        FAIL (1)        not signed off
===========================  ==============  ==============  ==============  ==============

(1) Only the stale pending rows failed: nothing failed under
``mpc_bank:electrical`` (bank_17, bank_18) and ``mpc_bank:slack``
(bank_18). Both rows are removed, and bank_18's sign-off was run again
with them gone (section 4).

bank_17's misses were 8 endpoints, worst ``g_engine[0].u_engine.state[2]``
to ``i1_entry[21]`` (see section 1). top_14's worst setup path runs from
``flush_ready`` through a hold buffer that the ECO put at the port
(``hold16260``, a BUFx2 driving 18.3 fF, 79 ps) and a second one at the
register (``hold16458``, 28 ps). The round estimated those nets without
wires (``EST-0027``): its split buffers, put in before its timing repair,
had left nets without routes, so the design no longer read as routed and
``repair_timing`` did not take the routed parasitics. The script now puts
split buffers in only after the timing repair. A repair-only run of the
changed script on top_13 with bank_18's views, stopped before routing,
read setup -15.7 ps and hold +10.0 ps in its own estimate, with the
routed parasitics taken (no ``EST-0027``) and its func hold pass stopping
at -0.6 ps (``RSZ-0064``); it has not been routed or signed off.

top_14 otherwise improved on top_13: hold in func at FF from -67.0 to
-1.0 ps, shift hold from -97.1 ps to the reset paths alone, slew from 100
to 12 pins. The reset paths (``rst_n`` into its synchronizers, hold
-31.3 ps and removal -44.6 ps in shift and capture) are cut for hold in
the flow mode of the constraints, as in func, so neither the flow's repair
nor the ECO sees them. Port skew (103.4 ps), the top's clock skew
(193.7 ps at SS), its IR and the router's leftovers at u_bank0's east edge
are not things an ECO on the top's cells reaches, and stay open.

4 Bank sign-off
---------------

bank_18's sign-off was run again in the trial folder with the two stale
rows removed (``signoff run signoff/mpc_bank.toml -j 6 --record``)::

   SIGNOFF PASS mpc_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +18.5 ps, hold +7.0 ps and 67.507 mW. The top's sign-off of
top_14 ended::

   SIGNOFF FAIL mpc_top (not signed off): 21 passed; failed: ir; open: routing, lvs, slack, clocks, electrical, levels

Its ir item failed only on the row that it found stale (see section 3 for
why that figure does not stand), and its levels item found no run of the
bank's own that had judged the bank GDS it read, since bank_18's sign-off
ran after it.

5 Own checks
------------

``make -k checks`` on bank_18 and top_14 in the trial folder, beside the
sign-off runs:

* chains, floorplan, cells, MBIST map and the scan_in proof pass at both
  levels; SLVT 6.1% (bank) and 9.9% (top).
* Clock trees: the bank passes but for u_tag7's two SRAM clock pins (261.0
  ps against a mean of 318.3 ps at SS); the top's register tree spreads
  193.7 / 162.5 ps with its latest leaf at 694.1 ps, as before.
* Flat timing (every mode at SS and FF): the sdc items pass in every mode;
  setup -127.6 ps at SS inside the top, -117.6 ps into the banks and
  +30.2 ps inside the banks; hold -14.9 ps in func at FF, -40.0 ps in
  capture at SS on the top's reset paths.
* Own IR: bank 0.547% / 0.574% at 31.5 mW (pass), top 2.257% / 2.371% at
  140.7 mW (open).
* Gate-level runs: scan shift through all 32 top chains (864 cycles) and
  8 bank chains (783 cycles), and the reset X-check, pass. TAP-driven
  MBIST takes 20,493 cycles with no fail bit through the TAP and
  AXI4-Lite, and the fault planted in u_bank2.u_data3 shows fail bit 35
  alone through both.
* The planted bad inputs of the gate-level runs failed as they should. The
  planted check of the hand-off views could not run, because the trial
  folder held no hand-off build (``read_views_bad: build/handoff/mpc_bank/
  mpc_bank.lef not found``), so ``make -k checks`` ended with an error
  there; the hand-off views of bank_18 and top_14 were not built.
