# Turtledove-MPC

Turtledove-MPC is the map-page cache of a flash array controller. It holds
1,024 pages of the logical-to-extent map, each of eight 64-bit extent entries,
in four page-interleaved banks. Lookups and updates arrive on the west edge,
misses are filled over a 64-bit AXI4 read port, and dirty pages are written
back on a flush stream once every segment that they reference is durable. The
design is built in ASAP7 at 900 MHz as four identical hardened bank partitions
(`mpc_bank`, 16 SRAM macros each) under a top (`mpc_top`, three SRAM macros),
with scan, March C- MBIST of all 67 macros and an IEEE 1149.1 TAP.

![Routed top level, run top_22](runs/mpc_top_routed.png)

The design is **not signed off**, and release 1.0 is not cut. The bank
partition signs off: `signoff run signoff/mpc_bank.toml` on bank_20 at
875bdbd ends SIGNOFF PASS (27 checks passed, setup +29.2 ps, hold
+2.6 ps). bank_20 was rebuilt from a clean checkout on a new machine, with
the ECO stage repairing slew to 300 ps (`runs/bank_20_slew_target.rst`).
The top does not sign off.

The latest judged top is top_22 (`runs/top_23_bank_repeaters.rst`), built
from synthesis at d0981c1 on the routed bank's views, which carry the
banks' input checks over slew and the 320 ps slew limit, and with the grid
of specification section 9.4. The whole `signoff run` of top_22 with
bank_20 passes slack in every item but one (setup +27.8 ps), clocks with
port skew and clock slew, electrical (no bank pin over the slew limit,
where top_19 had 366), routing, power, the bench on the netlist and the
rest listed in the table. It fails on these:

- hold in shift from `scan_in[2]`, -14.1 ps at FF, because the ports'
  reference register sits earlier in shift than in the flow mode that the
  repair reads (fixed in the flow mode by 55f29fa, not yet run);
- structure, crossings and constrained, because the tree step leaves a
  copy of the divider's clock gate with an undriven clock pin, and 8 scan
  lockups hang on it;
- static IR, 3.75% and 3.66% against the 1.8% share, with the banks at the
  kit Liberty's macro power (own analysis at the specification's figures:
  1.743% and 1.700%, which passes);
- LVS and macros, because the trial folder kept the LEF of the bank's
  placed view, whose implant obstructions differ from the routed bank's.
  This is a fault of the trial, not of the flow, which copies the routed
  bank's LEF.

Flat timing passes setup and hold in every mode and corner on top_22 with
bank_20 (setup +14.4 ps, hold +3.2 ps at FF). It now judges slew too, and
finds 24 pins over the limit at SS, 23 of them on nets that a bank output
drives into the strip. The top therefore puts a repeater beside every bank
pin since 4ed987a. That change, the scan input fix and the ECO fix of
6d37fbc have not yet been through a routed and judged top. A whole
`make signoff` from a clean checkout has not been run at this revision.
`FILL_ENGINES` is 2, the lowest value allowed, and the design is above its
cell estimate (see the table).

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
| Setup at SS, every mode | 0 ps | bank +29.2 ps; top +27.8 ps; flat +14.4 ps (across the boundary +25.8 ps, inside the top +14.4 ps, inside the banks +29.2 ps) | met | signoff on bank_20, top_22; `make flat-timing` | 875bdbd, d0981c1 |
| Hold at SS and FF, every mode | 0 ps | bank +2.6 ps; top +6.5 ps at FF in func, -14.1 ps at FF in shift from `scan_in[2]` on 3 endpoints; flat +3.2 ps at FF | open | signoff on bank_20, top_22; `make flat-timing` | 875bdbd, d0981c1 |
| Clock trees (own check), SS and FF | skew 111 ps, insertion 555 ps, banks and SRAM pins within 55.5 ps of the mean | bank skew 93.4 / 79.1 ps, insertion 370.8 ps, 2 SRAM pins 1.9 ps outside at SS; top bank registers within (-37.3 to +41.3 ps), skew 106.0 / 75.5 ps, insertion 624.9 / 406.2 ps (scan_lockup_6 at SS), SRAM pins within; 9 clock pins without a clock behind the copied clock gate | open | `make check-clock-tree` on bank_20, top_22 | 875bdbd, d0981c1 |
| SLVT share at each level | at most 28% | bank 6.1%, top 11.1% | met | `make check-cells` on bank_18, top_19 | e612861 |
| Scan chains | 32 to 40, within 3% | 32 chains of 734 to 736 flops, 8 bank segments of 654 to 655 | met | `make check-chains` on bank_18, top_19 | e612861 |
| Lockup latches at every crossing | all | 40: core to bank 24, core to cfg_clk 8, cfg_clk to bank 8 | met | `make check-chains` on top_19 | e612861 |
| Scan shift through every chain, routed | passes | bank 8 of 8 (783 shift cycles), top 32 of 32 (864 shift cycles), zero delay, Icarus | met | `make gate-sim` on bank_18, top_19 | e612861 |
| No control output unknown after reset | none | 15 of 15 known, Icarus, routed netlists | met | `make gate-sim` on bank_18, top_19 | e612861 |
| Static IR drop, bank | 0.6% at the higher power | signoff passes at 67.5 mW; own 0.547% (VDD) and 0.574% (VSS) at 31.5 mW | met | signoff and `make ir-bank` on bank_20 | 875bdbd |
| Static IR drop, top | 1.8% at the higher power | signoff 3.75% (VDD) and 3.66% (VSS) with each bank at its own run's 67.5 mW; own 1.743% and 1.700% at 140.6 mW at the specification's SRAM figures, on the grid of specification section 9.4 | open (signoff) | signoff and `make ir-top` on top_22 | d0981c1 |
| Routing, DRC, LVS | clean | bank clean (bank_20); top_19 clean, the router at 0 violations, DRC on 252 windows and LVS without a short; top_22 routes clean and passes the DRC rules on 252 windows, but its trial folder kept the placed bank view's LEF, so DRC and LVS fail on the bank's cell | met on top_19, open on top_22 | signoff on bank_20, top_19, top_22 | 875bdbd, e612861, d0981c1 |
| Murphi models | under 5 minutes each | 33 s and 215 s, no error | met | `make model` | 9f00182 |

Every timing and power figure rests on the typical-only SRAM views, so it is
an estimate.

## Open items and known weaknesses

These are open at this revision. Each has its row in `signoff/pending`.

- The bank's setup and hold, open since bank_12, are closed by the ECO
  stage (bank_20: setup +29.2 ps, hold +2.6 ps, no slew miss). Before it,
  three attempts at the input paths had missed (an ECO that could not be
  routed, registers clocked earlier, a larger minimum input delay; see
  `runs/bank_15_input_path_trials.rst`). About 7,000 of the bank's cells
  are hold buffers. The ECO stage of fab927e left five pins 3.2 ps over
  the slew limit at FF (bank_19), so it now repairs to 300 ps.
- The top's hold in shift from the scan inputs misses by up to 14.1 ps at
  FF (top_22). The ports' reference register sits earlier in shift than
  in the flow mode, whose repair therefore saw the paths met. The flow mode
  gives the scan inputs 30 ps more hold to repair (55f29fa), not yet run.
- The tree step of this OpenROAD build leaves a copy of the divider's
  clock gate, `clone_1_u_cfg_clock_gate.u_cell`, with its clock pin
  undriven, because the gate is off the tree while the builder runs. Eight
  scan lockups hang on the copy and take no clock, which fails sign-off's
  structure, crossings and constrained checks and the own clock-tree check
  (top_22; top_23 and top_24 have the same copy). top_19, built before the
  machine was replaced, had none. The builder copies a gate whose sinks lie
  in far clusters, and skips a fixed one. Holding the gate fixed left the
  cfg_clk flops 62 ps after the core registers, so the copy is to be kept
  and its clock pin connected with the gate's after the tree, with the SDC
  naming its output as a source of cfg_clk. That is not yet written
  (`runs/top_23_bank_repeaters.rst`, section 5).
- The top's own clock-tree check: skew passes at both corners on top_22
  (106.0 and 75.5 ps) and the SRAM pins are within, but the latest leaf
  stands at 624.9 ps at SS (limit 555 ps), since the register tree is
  delayed to meet the bank registers behind 271.2 ps of bank insertion.
  The tree step balances the four bank pins only to a delay buffer's
  step, so they spread by about 20 ps (top_22, top_23).
- Slew at the banks' pins. The bank views carry the input checks over slew
  and the 320 ps limit (452690d, 176a4ad), and top_22, built on them,
  has no bank pin over the limit in sign-off. The flat netlists, which the
  flat timing check now judges for slew and capacitance (fd2fcb2), still
  show 24 pins over at SS on top_22: the bank outputs drive the strip
  directly, where the bank is signed off with 10 fF on each output. Every
  bank pin now gets a repeater beside it (e8c3ca2, 4ed987a). The views'
  outputs and clock insertion are still taken at an ideal clock edge (about
  12 ps at the 54 ps edge that the top delivers). The top's own hand-off
  views carry the input tables too, against `clk` and `tck`. Those of the
  AXI4-Lite inputs, which cfg_clk alone captures, are added against `clk`,
  since write_timing_model leaves them out; they hold at every `clk` edge,
  while cfg_clk captures at every second one.
- The top's detailed router stops at 21 to 68 violations after 20 passes
  at the south-east corner of `u_bank1`, where the east ports beside the
  bank reach the strip. The ECO stage's first round routes them again to 0
  (top_22, top_23).
- The top's router leftovers and LVS shorts at u_bank0's east edge are
  gone: each bank's obstructed layers get no global routing capacity, and
  the ECO routes the nets in violation again from new guides (top_15,
  top_16, top_19).
- Static IR drop at the top is over its share in sign-off: 3.75% on VDD
  and 3.66% on VSS on top_22, with the grid of specification section 9.4
  (4.83% and 5.08% on the stock grid of top_19). Sign-off counts each bank
  at 67.5 mW, its own run's figure at the kit Liberty's macro power, where
  the own analysis puts the banks at 31.5 mW at the specification's SRAM
  figures. The own analysis passes there (1.743% and 1.700% at 140.6 mW).
  Gating the SRAM clocks with their enables would cut the Liberty power,
  and needs the design review that an RTL change of the clock structure
  requires.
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
  checkout. bank_19 and bank_20 ran it through `make bank-final` from a
  clean checkout, the bank_20 round after the pre-ECO database was made
  again. top_22 and top_23 were built by `make` in trial folders whose
  first bank views came from the bank's placement and tree step, so
  top_22's database kept the placed view's LEF.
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
installs what CI needs and calls it. A run from a clean clone at a743157
with an empty HOME passed in 16 minutes on this machine, beside a top
sign-off and a top flow run.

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
