# Turtledove-MPC

Turtledove-MPC is the map-page cache of a flash array controller. It holds
1,024 pages of the logical-to-extent map, each of eight 64-bit extent entries,
in four page-interleaved banks. Lookups and updates arrive on the west edge,
misses are filled over a 64-bit AXI4 read port, and dirty pages are written
back on a flush stream once every segment that they reference is durable. The
design is built in ASAP7 at 900 MHz as four identical hardened bank partitions
(`mpc_bank`, 16 SRAM macros each) under a top (`mpc_top`, three SRAM macros),
with scan, March C- MBIST of all 67 macros and an IEEE 1149.1 TAP.

![Placed top level, run top_04](runs/mpc_top_placed.png)

The design is **not signed off**. This revision holds the full RTL, the
testbench, the protocol models, the constraints of every mode and the flow
through placement at both levels. Clock trees, routing, GDS and the complete
sign-off run are the next stage of work, and every open item is listed in
`signoff/pending`. RTL freeze has not been declared. `FILL_ENGINES` is set to
2, the lowest value allowed, and the design is still above its cell estimate
once placed (see the table).

## Targets and results

The following table gives each target of the specification with the figure
measured so far, the run that gave it and the commit of the sources.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Lookup hit latency, port to port | at most 8 core cycles | 7 | bench `+test=workload` | f65f7a3 |
| Requests per cycle, hits, two banks | at least 2.0 | 2.0 | bench `+test=workload` | f65f7a3 |
| Requests per cycle, hits, one bank | at least 1.0 | 1.0 | bench `+test=workload` | f65f7a3 |
| MBIST of 67 macros from the TAP (RTL) | at most 50,000 cycles | 20,493 | bench `+test=mbist` | f65f7a3 |
| Sustained durable-notice rate | one per two cycles | 0.508 per cycle | bench `+test=review` | f65f7a3 |
| Bank cells, FILL_ENGINES = 2 | about 25,000 | 23,302 synthesized, 28,714 placed | bank_05 | f65f7a3 |
| Top cells, banks as macros | about 11,000 | 15,920 synthesized, 20,207 placed | top_04 | 4737cce |
| All cells | about 111,000 | 109,128 synthesized, 135,063 placed | bank_05, top_04 | 4737cce |
| Bank outline and utilization | 1:2 at 53% | 204.12 x 102.06 um, 54.2% | bank_05 | 4737cce |
| Top die | 2x2 array, 12 um channels, 50 um strip | 428.24 x 270.12 um | top_04 | 4737cce |
| Setup at SS, placed, ideal clocks | trial goal -55 ps; 0 at sign-off | bank +2.9 ps, top +46.4 ps | bank_05, top_04 | 4737cce |
| Hold at SS and FF | 0 | open: bank -90.3 ps after its tree without the hold pass; top tree not built | bank_05 | 4737cce |
| SLVT share at each level | at most 28% | bank 7.6%, top 11.5% | bank_05, top_04 | 4737cce |
| Scan chains | 32 to 40, within 3% | 32 chains, top segments 80 to 81 and bank segments 654 to 655 flops | bank_05, top_04 | 4737cce |
| Coverage, lines and branches | at least 90% | bank 100% and 100% (912326c), top 100% and 100% | signoff coverage | c6a5ae1 |
| Mutants caught, all / control | 85% / 70% | top 27/30 and 15/20 (90%, 75%), bank 23/30 and 19/20 (open) | signoff mutants | c6a5ae1 |
| Murphi models | under 5 minutes each | 33 s and 215 s, no error | `make model` | 9f00182 |
| Static IR drop | 3% (1.8% top, 0.6% bank) | not measured: needs the routed grid | | |
| Routing, DRC, LVS, antennas | clean | not run | | |
| MBIST on the routed top netlist | passes | not run | | |

A run name (bank_05, top_04) is a row of `runs/README.rst`. The bench,
coverage and mutant figures come from `signoff run signoff/mpc_top.toml --only
lock,design,bench,coverage,mutants` (and its bank twin), and
every timing figure rests on the typical-only SRAM views, so it is an
estimate.

## Open items and known weaknesses

These are open at this revision, besides the stages not yet run:

- The bank misses the mutant bar (23 of 30 against 26). Its survivors are
  arbitration and timing choices that the specification leaves open, lost
  resets on registers that are reloaded before use, and the state of single
  sets that the replacement checks, one request at a time, do not reach.
- Hold in the bank after its clock tree stalled at -48.7 ps in the flow's
  hold repair (run bank_05), and the top's clock tree is not built, so no
  hold figure stands.
- The bank has no typical timing view yet, so the top cannot time the paths
  into and out of the banks in sign-off (`mpc_top:macros` in
  `signoff/pending`). CI's early run of the top sees the banks as black boxes.
- Reading the response merge's place accounting suggests that a replay
  offered in one cycle may go uncounted in the next, until the bank's replay
  pulse arrives, which could let the response queue take one entry too many.
  No run shows it, and it has not been worked through against the
  distributor's timing.
- `scan_out` is not checked by the bench, because it is 0 in the RTL and a
  chain output in the scan-inserted netlist.
- Second review case 5 (an asynchronous reset assertion against the other
  synchronous domain) is handled by timed resets and cannot be seen in
  zero-delay simulation; it rests on the timing of those paths.

## Tools

The project needs these installed tools:

| Tool | Use |
|---|---|
| `signoff` (1.6d) | the project's sign-off at both levels; only SIGNOFF PASS is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7) | synthesis, floorplan, placement, clock tree, routing |
| Yosys with `read_slang` | synthesis |
| Verilator, Icarus Verilog | testbench, four-state runs |
| KLayout | layout pictures, DRC |
| rumur | the Murphi protocol models (`make model`, outside CI) |

## Use

The test command is `make ci`. It runs the function checks of `signoff` at
both levels (lock, design, bench, coverage, mutants), the flow of the bank
through placement and its timing views, the top's synthesis, the early
sign-off of both levels and the floorplan check with its planted failure.
`.ci/run` installs what CI needs and calls it. A run from a clean checkout
with an empty HOME took 41 minutes on this machine.

| Target | Result |
|---|---|
| `make bank-place`, `make top-place` | placed databases under `build/flow` |
| `make bank-timing`, `make top-timing` | placed timing at the slow and fast corners |
| `make model` | both Murphi models, each under five minutes |
| `make ci` | the CI checks |

`build/` holds every generated file and is never committed.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | top-level testbench, reference model, port partners; `tb/models/` the SRAM models |
| `model/` | Murphi models of the message protocol and the bank pipeline |
| `constraints/` | SDC of each level, all four modes |
| `flow/` | ORFS settings and the project's Tcl for floorplan, pins, power grid, scan and repair |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification, interface, integration notes, review table, protocol models |
| `runs/` | table of runs, run records and layout pictures |
| `scripts/`, `tests/cases/` | the floorplan check and its planted failure |
