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

Bank figures come from its full sign-off run (record `runs/bank_signoff_2.rst`,
commit d631a6a; the bank rebuilt from the current commit gives the same
GDS). Top figures come from its third full sign-off run (record
`runs/top_layout_3.rst`, layout of commit df39d03) unless marked as our own
check.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 1.15 GHz, setup at SS with OCV | bank +70.7 ps; top +10.3 ps | bank_signoff_2, top_layout_3 |
| hold at FF | bank +11.3 ps; top +0.6 ps | bank_signoff_2, top_layout_3 |
| flat timing across the levels (own check) | setup +3.9 ps at SS, hold +1.2 ps at FF, both modes pass | top_layout_3, `make flat-timing` |
| port registers at the mean clock arrival (5% of the period) | bank 10.5 ps; top 18.5 ps at SS (our own bound of 30 ps: +19.9 ps, passes) | bank_signoff_2, top_layout_3 |
| lookup latency at most 7 cycles | 7 | bench, workload run |
| fills accepted at least 980 per 1,000 cycles | 1000 | bench, workload and loop runs |
| static IR drop 3% a rail (1% bank, 2% top) | bank 0.35% / 0.27%; top 1.78% / 1.85%; bank plus top at the banks' pins 1.89% / 1.32%, own check | bank_signoff_2, top_layout_3 |
| SLVT at most 28% of cells | bank 14.7%, top 6.6% of logic cells | own check, slvt-bank and slvt-top on the final layouts |
| about 290,000 placed cells and 25 SRAMs (estimate) | whole block 123,337 synthesized and 194,194 placed cells (banks 4 x 23,646 / 34,366, top 28,753 / 56,730), 25 SRAMs; the bank's planned size is corrected to 24,000 cells (the 32 lanes synthesize smaller than estimated) | bank_signoff_2, top_layout_3 |
| 62% starting utilization in the bank | 62.2% | bank floorplan check |
| L outline, 3:2 box less its north-east corner | 486 x 324 um box (157,464 um2 of die), notch 162 x 129.6 um | top layout, sign-off goal |
| coverage at least 90% of lines and branches | bank 99.1% / 98.4%; top 99.5% / 99.1% | bank_signoff_2, top_layout_3 |
| DRC and LVS | bank passes both; top passes both | bank_signoff_2, top_layout_3 |
| no logic-free gap over 12 um in an arm (design review DR-11, own check) | 39.7 um in the north arm (missed) | `make check-gaps-top` |

## Status

Not released. Both levels of the closed design give SIGNOFF PASS: the bank
on its second full run and the top on its third, which closed the static
drop, flat timing and the port registers. Every own check passes on those
layouts except the gap check of design review row DR-11, which stays in
`signoff/pending` with its figure. A whole `make signoff` from a clean
checkout has not been run as one command; its parts were run separately.

The late kit update is built by script (`make kit-update`) and taken by a
scripted ECO on the closed databases (`make eco-bank`, `make eco-top`,
record `runs/eco_1.rst`). The bank's ECO gives SIGNOFF PASS under the
update's Liberty and extraction rules (`signoff/bank_eco.toml`): no banned
instance left of 6,607, setup +25.0 ps, hold +12.8 ps, drop 0.37%, pins,
macros and die unchanged. The top's ECO has not closed: its first round routes clean after
repair, but setup then misses, and a second round's route breaks (four
attempts, listed in the record). The top's ECO is therefore not signed
off.

Hand-off views (`make handoff`) and release 1.0 are not built yet.

The landing test `.ci/run` was rehearsed on a clean clone of commit 416b266
with an empty HOME, on seven cores: 12 of 12 steps passed in 46 minutes.
Later commits change only the ECO's own scripts, records and documents.

## Building

The flow is our own Tcl, one script per stage with a checkpoint, driven by
make. `make bank` builds the bank from RTL to GDS and its abstract, `make top`
builds the top on that abstract to GDS, and `make checks` runs our own checks
(scan shift, four-state reset, SLVT share, equivalence). `make flat-timing`,
`make clocks-top` and `make ir-levels` time the levels flat, hold the top's
port registers to the plan's 30 ps and add the levels' drops, `make
check-gaps-top` looks for logic-free gaps in the arms, and `make quick-ir`
estimates the top's drop between sign-off runs. `make kit-update`,
`make update-timing-bank` (and `-top`), `make eco-bank` and `make eco-top`
build the late kit update, time the closed layouts under it and take it by
ECO into `build/bank_eco` and `build/top_eco`. `make signoff`
builds both levels, runs the sign-off command on the bank and then the top,
and runs every own check; it fails if any of them fails. `.ci/run` is the
landing test. Stages rerun when the content of their inputs or the thread
count changes.

The project needs these installed tools: the sign-off command `signoff`
(which alone decides what is signed off), the synthesis, place-and-route,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout (pictures and the
GDS merge), and the ASAP7 platform of OpenROAD-flow-scripts under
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
