# Turtledove-MPC

Turtledove-MPC is the map-page cache of a flash array controller. It holds
1,024 pages of the logical-to-extent map, each of eight 64-bit extent entries,
in four page-interleaved banks. Lookups and updates arrive on the west edge,
misses are filled over a 64-bit AXI4 read port, and dirty pages are written
back on a flush stream once every segment that they reference is durable. The
design is built in ASAP7 at 900 MHz as four identical hardened bank partitions
(`mpc_bank`, 16 SRAM macros each) under a top (`mpc_top`, three SRAM macros),
with scan, March C- MBIST of all 67 macros and an IEEE 1149.1 TAP.

![Routed top level, run top_19](runs/mpc_top_routed.png)

The design is **not signed off**, and release 1.0 is not cut. The bank
partition signs off: `signoff run signoff/mpc_bank.toml` on bank_18 at
e8cb1ed ends SIGNOFF PASS (27 checks passed). The top does not. Its best
database is top_19 (`runs/top_19_eco_stage.rst`), top_17 after the two
ECO rounds of e612861. Its whole sign-off passes slack in every mode and
corner (setup +30.0 ps, hold +4.2 ps), clocks with port skew, slew,
routing, DRC, LVS and the check that the banks signed off. Two items stay
open: one pin over its capacitance limit (23.98 fF against 23.04 fF) and
static IR drop (4.83% and 5.08% against a share of 1.8%). Flat timing
passes on top_19 with bank_18 in every mode and corner. The own clock-tree
check of the top still misses. With the bank views of 176a4ad, which
carry the slew limit of the banks' inputs, the top's electrical check
also finds 366 bank pins over it. Every miss stands in `signoff/pending` with
its figure and cause.

top_19 was run by hand with the committed ECO scripts of e612861, in trial
folders on top_17's routed database, which is top_13's placement (clean_02)
built again from the tree step. Its grid is therefore the kit's stock
pattern. Four changes since are not yet in a whole signed-off top:

- The tree step leaves the lockup at the foot of the channel between the
  south banks on the builder's tree (59bb1b7). In top_19 it hangs 185 um
  from its buffer and sets the top's latest clock leaf (643.8 ps at SS).
- The ECO buffers a driver over its capacitance limit (fab927e).
- Both were run on top_17's placement as top_20
  (`runs/top_20_tree_and_eco.rst`, sign-off's slack, clocks and
  electrical checks only). Slack passes, the capacitance pin and the
  staging SRAMs' clock pins are fixed and the skew falls to 126.0 ps at
  SS, but the lockup reads 61.0 ps of clock slew at TT (limit 60 ps) and
  one port register stands 85.4 ps from the mean in capture, so the
  clocks check fails there and top_19 stays the best database.
- M8 and M9 of the grid derived from the IR share, with M7 pairs every
  5.4 um (8104cff, specification sections 9.4 and 10.3). The project's
  analysis reads 1.743% and 1.700% on a placed database. Pairs every
  2.7 um left 502 overflows at global routing (top_18,
  `runs/top_18_grid_trial.rst`).
- The bank views give each input setup and hold tables over the input
  and clock slew with the bank's derates, and the kit's 320 ps slew limit
  (452690d, 176a4ad). Judged with them, top_19's slack still passes in
  every mode and corner, and 366 bank pins stand over the slew limit at
  SS (see the open items). The top has not yet been built or repaired
  against them.

bank_18 comes from the ECO stage that runs inside `bank-final`, on a copy
of the clean rebuild's databases (clean_02). A whole `make signoff` from a
clean checkout with the stage has not yet been run. `FILL_ENGINES` is 2,
the lowest value allowed, and the design is above its cell estimate (see
the table).

**RTL freeze** is declared at commit 8a5754a, the last change to `rtl/`.
Later RTL changes need a reason from a report, a review or a failing test.

## Targets and results

The following table gives each target of the specification with the figure
measured at this revision, the run that gave it and the commit of its
sources. Runs named bank_NN and top_NN are rows of `runs/README.rst`;
"signoff" means the whole `signoff run` of that level on those runs.

| Target | Specification | Measured | Status | Run | Commit |
|---|---|---|---|---|---|
| Lookup hit latency, port to port | at most 8 core cycles | 7 | met | bench `+test=workload` | 8a5754a |
| Requests per cycle, hits, two banks | at least 2.0 | 2.0 | met | bench `+test=workload` | 8a5754a |
| Requests per cycle, hits, one bank | at least 1.0 | 1.0 | met | bench `+test=workload` | 8a5754a |
| MBIST of 67 macros from the TAP, RTL | at most 50,000 cycles | 20,493 | met | bench `+test=mbist` | 8a5754a |
| MBIST on the routed netlists | passes within 50,000 cycles | 20,493 cycles, no fail bit among 67 macros through the TAP and AXI4-Lite; a fault planted in u_bank2.u_data3 shows fail bit 35 alone through both | met | `make gate-sim` on bank_18, top_19 | e612861 |
| Coverage, lines and branches | at least 90% | bank 100% and 100%, top 100% and 100% | met | signoff on bank_18, top_19 | e8cb1ed, e612861 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | bank 30/30 and 20/20, top 27/30 and 15/20 | met | signoff on bank_18, top_19 | e8cb1ed, e612861 |
| Bank outline and utilization | 1:2 at 53%, at most 22,405 um2 | 211.68 x 105.84 um (22,404 um2), 54.4% routed | met (band 53 +- 3) | bank_18, `make check-cells` | d9e7265 |
| Top die | 2x2 array, 12 um channels, 50 um strip, at most 123,113 um2 | 443.36 x 277.68 um (123,112 um2) | met | top_19 | e612861 |
| Bank cells, FILL_ENGINES = 2 | about 25,000 | 23,433 synthesized, 37,354 routed (own census, without fill and taps), 6,879 of them hold buffers at global routing and 120 from the ECO | over the estimate | bank_18 | d9e7265 |
| Top cells, banks as macros | about 11,000 | 15,913 synthesized, 23,631 routed (own census, without fill and taps) | over the estimate | top_19 | e612861 |
| Setup at SS, every mode | 0 ps | bank +18.5 ps; top +30.0 ps; flat +3.8 ps (into the banks +3.8 ps, inside the top +7.4 ps, inside the banks +30.2 ps) | met | signoff on bank_18, top_19; `make flat-timing` | e8cb1ed, e612861 |
| Hold at SS and FF, every mode | 0 ps | bank +7.0 ps; top +4.2 ps, removal and hold on every reset met; flat +4.2 ps at FF | met | signoff on bank_18, top_19; `make flat-timing` | e8cb1ed, e612861 |
| Clock trees (own check), SS and FF | skew 111 ps, insertion 555 ps, banks and SRAM pins within 55.5 ps of the mean | bank skew 93.4 / 79.2 ps, insertion 370.8 ps, 2 SRAM pins 2.8 ps outside at SS; top bank registers within (-20.5 to +30.0 ps), skew 153.3 / 118.0 ps, insertion 643.8 / 435.0 ps at scan_lockup_6, staging SRAM pins up to 84.0 ps late at SS | open | `make check-clock-tree` on bank_18, top_19 | e612861 |
| SLVT share at each level | at most 28% | bank 6.1%, top 11.1% | met | `make check-cells` on bank_18, top_19 | e612861 |
| Scan chains | 32 to 40, within 3% | 32 chains of 734 to 736 flops, 8 bank segments of 654 to 655 | met | `make check-chains` on bank_18, top_19 | e612861 |
| Lockup latches at every crossing | all | 40: core to bank 24, core to cfg_clk 8, cfg_clk to bank 8 | met | `make check-chains` on top_19 | e612861 |
| Scan shift through every chain, routed | passes | bank 8 of 8 (783 shift cycles), top 32 of 32 (864 shift cycles), zero delay, Icarus | met | `make gate-sim` on bank_18, top_19 | e612861 |
| No control output unknown after reset | none | 15 of 15 known, Icarus, routed netlists | met | `make gate-sim` on bank_18, top_19 | e612861 |
| Static IR drop, bank | 0.6% at the higher power | signoff passes at 67.5 mW; own 0.547% (VDD) and 0.574% (VSS) at 31.5 mW | met | signoff and `make ir-bank` on bank_18 | e8cb1ed |
| Static IR drop, top | 1.8% at the higher power | signoff 4.83% (VDD) and 5.08% (VSS) at 286.9 mW with each bank at its own run's 67.5 mW; own 2.257% and 2.371% at 140.6 mW at the specification's SRAM figures, on the kit's stock grid | open | signoff and `make ir-top` on top_19 | e612861 |
| Routing, DRC, LVS | clean | bank clean; top clean: the router at 0 violations, DRC on 252 windows and LVS without a short | met | signoff on bank_18, top_19 | e8cb1ed, e612861 |
| Murphi models | under 5 minutes each | 33 s and 215 s, no error | met | `make model` | 9f00182 |

Every timing and power figure rests on the typical-only SRAM views, so it is
an estimate.

## Open items and known weaknesses

These are open at this revision. Each has its row in `signoff/pending`.

- The bank's setup and hold, open since bank_12, are closed by the ECO
  stage (bank_18: setup +18.5 ps, hold +7.0 ps, no slew miss). Before it,
  three attempts at the input paths had missed (an ECO that could not be
  routed, registers clocked earlier, a larger minimum input delay; see
  `runs/bank_15_input_path_trials.rst`). About 7,000 of the bank's 37,354
  cells are hold buffers.
- The top's setup and hold are closed by the ECO stage on top_19 (setup
  +30.0 ps, hold +4.2 ps at FF, every reset's removal and hold met). Its
  fast-corner session puts delay cells on `cfg_rst_n`, whose hold the
  flow's two-corner session reads 176 ps too pessimistic, and at the
  remaining hold misses. Before the stage's first round could run on
  top_17, `insert_buffer` stopped it in the placer (signal 8), because
  the placer's grid did not yet exist in the session.
- One pin over its capacitance limit at the top (`_17646_/Y`, 23.98 fF
  against 23.04 fF, top_19). The timer's violator list in the ECO session
  is empty although it reports the slack; fab927e takes the worst pin and
  buffers its driver, not yet run through a round.
- The top's own clock-tree check: skew 153.3 ps at SS and 118.0 ps at FF
  (limit 111 ps), latest leaf 643.8 ps (limit 555 ps) at `scan_lockup_6`,
  which top_17's tree hung 185 um from the channel buffer (59bb1b7 leaves
  it on the builder's tree, not yet routed). The staging SRAMs' clock
  pins stand 84.0 and 66.1 ps after the register mean at SS, behind a
  BUFx4 that takes 139.8 ps once routed. Port skew passes in sign-off
  (`runs/top_17_clock_tree.rst`).
- The bank's views were optimistic at the banks' inputs. Each input had
  one setup and hold value, taken at an ideal input edge and without the
  bank's derates, and no slew limit. On top_16 the path into
  `u_bank3/req_tag[1]` read +14.5 ps in the hierarchical timing and
  -101.1 ps flat, with 555 ps of slew at the pin. The views now carry
  tables over the input slew and the slew limit (452690d, 176a4ad), and
  with them the same path reads -98.8 ps. On top_19 the flat timing and
  the new views agree that slack passes, and both find the top's nets into
  the banks too slow: 366 bank pins over 320 ps at SS in sign-off with the
  new views, 385 pins in the flat netlists (367 behind bank inputs, worst
  `u_bank2/hold15836/A` at 752.5 ps, and 18 in the top). The bank's
  constraints assume a repeater near every bank pin, which the top's flow
  does not place. The flat timing check does not judge slew. The views'
  outputs and clock insertion are still taken at an ideal clock edge
  (about 12 ps at the 54 ps edge that the top delivers), and the top's own
  hand-off views are written the old way.
- The top's router leftovers and LVS shorts at u_bank0's east edge are
  gone: each bank's obstructed layers get no global routing capacity, and
  the ECO routes the nets in violation again from new guides (top_15,
  top_16, top_19).
- Static IR drop at the top is over its share: 4.83% on VDD and 5.08% on
  VSS in sign-off at 286.9 mW, 2.257% and 2.371% in the own analysis at
  the specification's SRAM figures (top_19, kit's stock grid). The grid
  of specification section 9.4 reads 1.743% and 1.700% on a placed
  database but has not yet been routed; with M7 pairs every 2.7 um it
  read 1.396% and left 502 overflows at global routing (top_18). Sign-off
  counts each bank at 67.5 mW, its own run's figure at the kit Liberty's
  macro power, where the own analysis puts the banks at 31.5 mW. On the
  stock grid the own analysis misses the share at the specification's
  power too, so the miss is the design's. Gating the SRAM clocks with their
  enables would cut that power, and needs the design review that an RTL
  change of the clock structure requires.
- Macro clock gates were specified, reviewed and brought to the tree step
  in a trial, but the tree step's hold repair did not converge with them,
  so they are not in the design (`runs/bank_13_macro_clock_gates.rst`).
- The ECO stage (`flow/scripts/eco.tcl`, inside `bank-final` and
  `top-final`) costs a full detailed routing pass each round: about an hour
  for the bank and half an hour for the top on 8 threads
  (`runs/bank_17_eco_stage.rst`). Its repair estimates the nets that it
  changes, which read 28 ps of setup short once routed (bank_17), so the
  bank runs a second round with a 30 ps margin.
- The stage has not yet run inside one whole `make signoff` from a clean
  checkout: bank_17, bank_18, top_15, top_16 and top_19 were run by hand,
  the same scripts and settings, on copies of clean_02's databases.
- FastRoute takes the banks' M6 obstruction as a block of M7 while M7 is
  its top routing layer. The top's global routing step therefore names M8
  as the top layer with no capacity (see `runs/top_07_routing_over_banks.rst`).
- The TAP's MBIST start request powers up unknown, so the integration notes
  require the TAP reset before the core reset is released.
- `scan_out` is not checked by the bench, because it is 0 in the RTL and a
  chain output in the scan-inserted netlist. The scan shift simulation of
  the routed netlists covers it.
- Release 1.0 is not cut. The top is not signed off, and several misses
  above have not yet had three attempts.

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` (1.6d) | the project's sign-off at both levels; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7) | synthesis, floorplan, placement, clock tree, routing, views |
| OpenROAD and OpenSTA (`openroad`, `sta`) | the project's own layout, timing and IR checks |
| Yosys with `read_slang` | synthesis, cell models for the gate-level runs |
| Verilator, Icarus Verilog | testbench, gate-level MBIST and scan runs, four-state reset check |
| KLayout | layout pictures, GDS |
| rumur | the Murphi protocol models (`make model`, outside CI) |

## Use

The test command is `make ci`. It runs the function checks of `signoff` at
both levels (lock, design, bench, coverage, mutants), the bank's flow through
global placement with its views, the top's synthesis, the early sign-off of
both levels and the floorplan check with its planted failure. `.ci/run`
installs what CI needs and calls it. A run from a clean clone at 441b395
with an empty HOME passed in 24 minutes on this machine, beside two top
runs.

| Target | Result |
|---|---|
| `make bank-final`, `make bank-views` | routed bank after its ECO stage (two rounds), with GDS, LEF and Liberty at the slow, typical and fast corners |
| `make top-final` | routed top after its ECO stage (two rounds), with its GDS |
| `make handoff` | both levels' database, GDS, netlist, SPEF, SDC of each mode, LEF and Liberty at SS, TT and FF, the chain lists, MBIST map and TAP instruction list and a manifest, each read back once, under `build/handoff` |
| `make signoff` | everything above from a clean checkout, then `signoff run` at both levels (the bank's beside the top's flow) and the project's own checks; outside CI, about five hours with `NUM_CORES=8` |
| `make checks` | the own checks alone: floorplan, chains, clock trees, cells, MBIST map, flat timing, IR at both powers, gate-level runs, planted failures |
| `make model` | both Murphi models, each under five minutes |

`build/` holds every generated file and is never committed.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | top-level testbench, reference model, port partners; `tb/models/` the SRAM models; `tb/gate/` the gate-level benches |
| `model/` | Murphi models of the message protocol and the bank pipeline |
| `constraints/` | SDC of each level, all four modes |
| `flow/` | ORFS settings and the project's Tcl for floorplan, pins, power grid, scan, clock trees, routing and views |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `runs/` | table of runs, run records, layout pictures and the sign-off figures |
| `scripts/`, `tests/cases/` | the project's own checks and their planted failures |
