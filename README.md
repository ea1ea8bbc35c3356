# Turtledove-MPC

Turtledove-MPC is the map-page cache of a flash array controller. It holds
1,024 pages of the logical-to-extent map, each of eight 64-bit extent entries,
in four page-interleaved banks. Lookups and updates arrive on the west edge,
misses are filled over a 64-bit AXI4 read port, and dirty pages are written
back on a flush stream once every segment that they reference is durable. The
design is built in ASAP7 at 900 MHz as four identical hardened bank partitions
(`mpc_bank`, 16 SRAM macros each) under a top (`mpc_top`, three SRAM macros),
with scan, March C- MBIST of all 67 macros and an IEEE 1149.1 TAP.

![Routed top level, run top_16](runs/mpc_top_routed.png)

The design is **not signed off**, and release 1.0 is not cut. The bank
partition signs off: `signoff run signoff/mpc_bank.toml` on bank_18 at
e8cb1ed ends SIGNOFF PASS (27 checks passed). The top does not: on top_16
(`runs/top_15_top_eco.rst`) it misses setup by 26.0 ps and hold by
11.8 ps, hold and removal on `cfg_rst_n` in the test modes by up to
36.7 ps, 4 slew pins at SS, the port registers' distance from the mean
clock arrival and its IR share. Its routing, DRC, LVS and the check that
the banks signed off now pass. Every miss stands in `signoff/pending` with
its figure and cause.

Three changes since top_16 have not yet been through a whole top run:

- The strip's clock tree (b472988). On top_17, top_13's placement built
  again from the tree step, sign-off's port skew passes for the first time
  (53.0 ps at SS against 55.6 ps, top_16 105.9 ps), read before any ECO
  round. One channel lockup breaks the clock slew limit there, and the ECO
  stage stopped on top_17 with a crash in `insert_buffer`
  (`runs/top_17_clock_tree.rst`).
- The ECO stage's new order and fast-corner edits (7f315c4). One round of it
  on top_16 passed every slack item in sign-off (setup +11.4 ps, hold
  +5.2 ps, `cfg_rst_n` met) and left 16 slew pins at FF.
- The top grid derived from its IR share (7cc4f80, specification sections
  9.4 and 10.3). The project's analysis reads 1.396% and 1.514% at 140.6 mW
  on top_16's database with the grid rebuilt; it has not yet been routed.

bank_18, top_15 and top_16 come from the ECO stage that runs inside
`bank-final` and `top-final`: bank_18 is the bank's second round (on
bank_17, the first, on bank_14), and top_15 and top_16 are two rounds each
on top_13. All were run by hand with the committed scripts of their
commits on copies of the clean rebuild's databases (clean_02). A whole `make signoff` from a clean
checkout with the stage has not yet been run. `FILL_ENGINES` is 2, the
lowest value allowed, and the design is above its cell estimate (see the
table).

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
| MBIST on the routed netlists | passes within 50,000 cycles | 20,493 cycles, no fail bit among 67 macros through the TAP and AXI4-Lite; a fault planted in u_bank2.u_data3 shows fail bit 35 alone through both | met | `make gate-sim` on bank_18, top_16 | 047cea4 |
| Coverage, lines and branches | at least 90% | bank 100% and 100%, top 100% and 100% | met | signoff on bank_18, top_16 | e8cb1ed, 047cea4 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | bank 30/30 and 20/20, top 27/30 and 15/20 | met | signoff on bank_18, top_16 | e8cb1ed, 047cea4 |
| Bank outline and utilization | 1:2 at 53%, at most 22,405 um2 | 211.68 x 105.84 um (22,404 um2), 54.4% routed | met (band 53 +- 3) | bank_18, `make check-cells` | d9e7265 |
| Top die | 2x2 array, 12 um channels, 50 um strip, at most 123,113 um2 | 443.36 x 277.68 um (123,112 um2) | met | top_16 | 047cea4 |
| Bank cells, FILL_ENGINES = 2 | about 25,000 | 23,433 synthesized, 37,354 routed (own census, without fill and taps), 6,879 of them hold buffers at global routing and 120 from the ECO | over the estimate | bank_18 | d9e7265 |
| Top cells, banks as macros | about 11,000 | 15,913 synthesized, 25,268 routed, 184 of them hold buffers from the ECO | over the estimate | top_16 | 047cea4 |
| Setup at SS, every mode | 0 ps | bank +18.5 ps; top -26.0 ps (10 endpoints, fill_rid[4] to u_fill_router.beat_valid[0]; top_15 -13.8 ps in func, -43.6 ps in capture); flat -101.1 ps into the banks, -44.9 ps inside the top, +30.2 ps inside the banks | bank met, top open | signoff on bank_18, top_16; `make flat-timing` | e8cb1ed, 047cea4 |
| Hold at SS and FF, every mode | 0 ps | bank +7.0 ps; top -11.8 ps in func at FF (5 endpoints), hold -36.7 ps and removal -33.0 ps in shift and capture on cfg_rst_n into its synchronizers, rst_n and trst_n met there (-44.6 ps in top_14); flat -28.0 ps in capture at FF | bank met, top open | signoff on bank_18, top_16; `make flat-timing` | e8cb1ed, 047cea4 |
| Clock trees (own check), SS and FF | skew 111 ps, insertion 555 ps, banks and SRAM pins within 55.5 ps of the mean | bank skew 93.4 / 79.2 ps, insertion 370.8 ps, 2 SRAM pins 2.8 ps outside at SS; top bank registers within (-34.8 to +7.8 ps), SRAM pins within, skew 220.6 / 186.1 ps, insertion 733.0 / 516.0 ps | open | `make check-clock-tree` on bank_18, top_16 | 047cea4 |
| SLVT share at each level | at most 28% | bank 6.1%, top 10.2% | met | `make check-cells` on bank_18, top_16 | 047cea4 |
| Scan chains | 32 to 40, within 3% | 32 chains of 734 to 736 flops, 8 bank segments of 654 to 655 | met | `make check-chains` on bank_18, top_16 | 047cea4 |
| Lockup latches at every crossing | all | 40: core to bank 24, core to cfg_clk 8, cfg_clk to bank 8 | met | `make check-chains` on top_16 | 047cea4 |
| Scan shift through every chain, routed | passes | bank 8 of 8 (783 shift cycles), top 32 of 32 (864 shift cycles), zero delay, Icarus | met | `make gate-sim` on bank_18, top_16 | 047cea4 |
| No control output unknown after reset | none | 15 of 15 known, Icarus, routed netlists | met | `make gate-sim` on bank_18, top_16 | 047cea4 |
| Static IR drop, bank | 0.6% at the higher power | signoff passes at 67.5 mW; own 0.547% (VDD) and 0.574% (VSS) at 31.5 mW | met | signoff and `make ir-bank` on bank_18 | e8cb1ed |
| Static IR drop, top | 1.8% at the higher power | signoff 4.83% (VDD) and 5.09% (VSS) at 287.0 mW with each bank at its own run's 67.5 mW; own 2.257% and 2.371% at 140.6 mW at the specification's SRAM figures | open | signoff and `make ir-top` on top_16 | 047cea4 |
| Routing, DRC, LVS | clean | bank clean; top clean: the router at 0 violations, DRC on 252 windows and LVS without a short (top_15, top_16) | met | signoff on bank_18, top_16 | e8cb1ed, 047cea4 |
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
- The top's setup (-26.0 ps) and hold (-11.8 ps at FF) after two ECO
  rounds (top_16). The rounds' repair now reads parasitics estimated from
  the global routes, since on wire-load models its hold buffers at the
  input ports cost 103 ps once routed (top_15's first round); but the
  second round's estimate (+30.5 ps) stood 56.5 ps above sign-off's
  figure on the routed top (`runs/top_15_top_eco.rst`).
- Hold and removal in shift and capture on `cfg_rst_n` into its
  synchronizers (-36.7 ps and -33.0 ps). The flow mode of the constraints
  now times every reset as data, as the test modes do, which closed them on
  `rst_n` and `trst_n`; the hold of `cfg_rst_n` stays cut there, because
  its synchronizer runs on the generated cfg_clk, whose removal the flow's
  two-corner session reads 176 ps too pessimistic.
- The top's register tree spreads 220.6 ps at SS once routed (limit
  111 ps), with its latest leaf at 733.0 ps (limit 555 ps), and the port
  registers stand up to 105.9 ps from the mean arrival (limit 55.6 ps).
  The builder's tree clocks the strip's west third 60 to 110 ps after the
  rest of the strip already at the tree step; two of its options were tried on
  top_13 and changed nothing. The ECO's clock slew buffer made the latest
  register 38.9 ps later still; its limit is raised from 55 to 70 ps
  since, not yet run. Padding the early leaves after global routing was
  tried and dropped (`runs/top_11_clock_plan.rst`).
- The top's router leftovers and LVS shorts at u_bank0's east edge are
  gone: each bank's obstructed layers get no global routing capacity, and
  the ECO routes the nets in violation again from new guides (top_15,
  top_16).
- Static IR drop at the top is over its share: 4.83% on VDD and 5.09% on
  VSS in sign-off at 287.0 mW, 2.257% and 2.371% in the own analysis at
  the specification's SRAM figures (top_16). The grid is not yet derived
  from the share. top_14's sign-off had beside it no bank run that had
  judged the bank's GDS (its levels item says so), and its power report
  gave each bank 0 W, hence its IR pass at 17.0 mW; with bank_18's run
  beside them, top_15 and top_16 count 67.5 mW for each bank.
- Flat timing: the top's exception on the banks' `scan_in` pins now cuts
  the paths through the module pins in flat form, and the sdc items pass
  in every mode (ef636a6).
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
  checkout: bank_17, bank_18, top_15 and top_16 were run by hand, the same
  scripts and settings, on copies of clean_02's databases.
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
installs what CI needs and calls it. A run from a clean clone at afe777f
with an empty HOME passed in 19 minutes on this machine, beside the own
checks of top_16.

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
