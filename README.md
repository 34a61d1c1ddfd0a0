# Teruelo-BTB

Teruelo-BTB is the level-two branch target buffer of our server core, filled
by a footprint instruction prefetcher. Fetch looks up a 48-bit PC every cycle
and gets the hit, type and target of the next branch exactly seven cycles
later. The top remembers which lines of each 2 KB region were fetched, and on
an I-cache miss it asks the L2 for that region's lines. Every returned line is
predecoded at its marked halfwords in one of four identical bank partitions,
which keep the first four branches of the line as one entry of a four-way,
256-set bank. The block is built on ASAP7 at 1.15 GHz as a top (`teruelo_btb`)
with four hardened banks (`teruelo_bank`, `u_bank0` to `u_bank3`).

![Top level layout](runs/top_layout.png)

The L outline gives up its north-east corner to the instruction TLB. The four
banks fill the western two thirds around the hub, mirrored so that their pins
face the horizontal channel; the footprint table and prefetcher sit in the
east region, and the L2 ports, tracker and staging SRAMs in the south arm.

## Targets and measured results

| target (the specification's) | measured | run |
|---|---|---|
| core clock 1.15 GHz, setup at SS with OCV | bank +77 ps after routing; top +22 ps after placement, ideal clocks (estimate on the bank's abstract) | bank_signoff_1, top_placement_2 |
| hold at FF | bank +13.6 ps | bank_signoff_1 |
| lookup latency at most 7 cycles | 7 | bench, workload run |
| fills accepted at least 980 per 1,000 cycles | 1000 | bench, workload and loop runs |
| SLVT at most 28% of cells | bank 14.7%, top 6.3%, whole block 12.3% | own check, slvt-bank and slvt-top |
| 62% starting utilization in the bank | 62.4% | bank_placement_1 |
| bank cells (about 65,000 planned, ceiling 130,000) | 23,650 synthesized (LANES = 32) | bank_synthesis_1 |
| L outline, 3:2 box less its north-east corner | 486 x 324 um box, notch 162 x 129.6 um | top_placement.rst |
| static IR drop 3% a rail (1% bank, 2% top) | not yet measured | |
| DRC and LVS | bank passes both | bank_signoff_1 |

## Status

Not signed off. The bank's full sign-off run passes slack, clocks,
electrical, routing, DRC, LVS, equivalence and the RTL comparison; its
open items are listed in `signoff/pending` with their figures. The top is
built through placement by the committed flow; its clock tree, routing and
full sign-off are open, and the picture above comes from a first routed run
of scripts that have not landed yet. The bench's mutation check at the top
catches 29 of 30 mutants and 19 of 20 in control logic, and its coverage is
98.5% of lines and 97.9% of branches. The RTL is not frozen.

## Building

The flow is our own Tcl, one script per stage with a checkpoint, driven by
make. `make bank` builds the bank from RTL to GDS and its abstract, `make top`
builds the top on that abstract, and `make checks` runs our own checks
(scan shift, four-state reset, SLVT share, equivalence). `.ci/run` is the landing test. Stages rerun
when the content of their inputs changes.

The project needs these installed tools: the sign-off command `signoff`
(which alone decides what is signed off), the synthesis, place-and-route,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout (pictures and the
GDS merge), Verilator, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

| folder | holds |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the four SRAM macros |
| `tb/` | reference model, top-level testbench, scan shift and four-state reset benches |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Tcl flow stages and the settings of each level |
| `scripts/` | floorplan check, GDS merge, pictures and our own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | the plan, the interface specification, the design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names our tools, with their versions |
