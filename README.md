# Teruelo-BTB

Teruelo-BTB is the level-two branch target buffer of our server core, filled
by a footprint instruction prefetcher. Fetch looks up a 48-bit PC every cycle
and gets the hit, type and target of the next branch exactly seven cycles
later. The top remembers which lines of each 2 KB region were fetched, and on
an I-cache miss it asks the L2 for that region's lines. Every returned line is
predecoded at its marked halfwords in one of four identical bank partitions,
which keep the first four branches of the line as one entry of a four-way,
256-set bank. The block is built on ASAP7 at 1.15 GHz as a top (`teruelo_btb`)
with four hardened banks (`teruelo_bank`, `u_bank0` to `u_bank3`), and taken
through the late kit update by ECO at both levels.

![Top level layout](runs/top_layout.png)

The L outline gives up its north-east corner to the instruction TLB. The four
banks fill the western two thirds around the hub, mirrored so that their pins
face the horizontal channel; the footprint table and prefetcher sit in the
east region, and the L2 ports, tracker and staging SRAMs in the south arm.

## State of the work

Release 1.0 is the commit tagged `release-1.0`: the closed design and its
late kit update ECO at both levels, each with SIGNOFF PASS in a `signoff run
--release` of its own (record `runs/release_1.rst`). Since then the top has
spare gates over its arms, which closes the floorplan gap check of design
review row DR-11 (record `runs/top_spares.rst`), and the top's ECO was
redone on that layout with the router's routed repair (record
`runs/eco_3.rst`). Both tops give SIGNOFF PASS again, in runs without
`--release`; the banks are unchanged. No check is open.

## Targets and measured results

Closed design: bank from its second full sign-off run (record
`runs/bank_signoff_2.rst`, layout of commit d631a6a, rebuilt unchanged since),
top from its sign-off with spare gates (record `runs/top_spares.rst`, layout
of commit a07ecb5, same timing, drop and power as the third top sign-off).
ECO: bank from `runs/eco_1.rst` (layout of commit 416b266, rebuilt unchanged
at 5688ce7 and a78b2dd), top from `runs/eco_3.rst` (layout of commit
a78b2dd). Timing of the ECO is under the update's Liberty and extraction
rules.

| target (the specification's) | closed design | ECO (late kit update) |
|---|---|---|
| core clock 1.15 GHz, setup at SS with OCV | bank +70.7 ps; top +10.3 ps | bank +25.0 ps; top +7.6 ps |
| hold at FF | bank +11.3 ps; top +0.6 ps | bank +12.8 ps; top +2.6 ps |
| port registers at the mean clock arrival (5% of the period) | bank 10.5 ps; top 18.5 ps at SS | bank 9.8 ps; top 24.2 ps at SS |
| no banned cell after the update | | bank 0 of 6,607; top 0 of 19,032 |
| static IR drop 3% a rail (1% bank, 2% top) | bank 0.35% / 0.27%; top 1.78% / 1.85%; both levels at the banks' pins 1.89% / 1.32%, own check | bank 0.37%; top 1.76% / 1.85%; both levels at the banks' pins 1.91% / 1.34%, own check |
| flat timing across the levels (own check) | setup +3.9 ps at SS, hold +1.2 ps at FF | not run (see Status) |
| lookup latency at most 7 cycles | 7 | 7 |
| fills accepted at least 980 per 1,000 cycles | 1000 | 1000 |
| SLVT at most 28% of cells (own check) | bank 14.7%, top 6.6% | bank 15.5%, top 8.8%, whole block 13.5% of logic cells |
| about 290,000 placed cells and 25 SRAMs (estimate) | whole block 123,337 synthesized and 194,538 placed cells (banks 4 x 23,646 / 34,366, top 28,753 / 57,074 with 344 spare and tie cells), 25 SRAMs | top 59,091 placed logic cells after the ECO |
| L outline, 3:2 box less its north-east corner | 486 x 324 um box (157,464 um2 of die), notch 162 x 129.6 um | unchanged |
| coverage at least 90% of lines and branches | bank 99.1% / 98.4%; top 99.5% / 99.1% | same bench and RTL |
| DRC and LVS | pass at both levels | pass at both levels |
| no logic-free gap over 12 um in an arm (design review DR-11, own check) | 9.5 um, with spare gates on a lattice | 9.45 um |

## Status

Closed: both levels of the closed design and of its ECO give SIGNOFF PASS.
The banks' runs are the `--release` runs of release 1.0
(`runs/release_1.rst`); the tops' are the runs with spare gates
(`runs/top_spares.rst`) and of the ECO redone on that layout
(`runs/eco_3.rst`). Every own check passes on both designs, the gap check
of design review row DR-11 too, and `signoff/pending` is empty. The top's
ECO now uses the router's repair of the routed layout after its first
round, since the detour step of release 1.0 left 19 nets open on the new
base layout. The hand-off views build with `make handoff` for all four
(`doc/integration.rst`, section Hand-off views).

Open, each written down with its reason:

- The tops' runs since release 1.0 were made without `--release`, so no new
  release is tagged.
- `make signoff` was not run as one command from a clean checkout. Its
  recipe now runs each sign-off beside the layout runs that do not feed it,
  and that recipe has not been run yet either; the four sign-offs still take
  about three hours, and the top's ECO had to be redone first. Its parts were run separately on the same layouts: the
  sign-offs named above and our own checks on both designs.
- Flat timing across the levels (`make flat-timing`) reads the kit's own
  Liberty and RC, so it was not run on the ECO layouts; sign-off times the
  top's ECO on the bank ECO's views.
- Class 4 of the closure work is partly done: the scan chains were not
  reordered along the clock tree's leaves, and the long nets over the banks
  have no planned routes.
- The top's own logic still gathers near the hub and the banks' pin edges;
  the spare gates fill the rest of the arms.

The landing test `.ci/run` was rehearsed on a clean clone of commit a78b2dd
with an empty HOME, on seven cores (four for the layout steps, three for
the function checks beside them): 13 of 13 steps passed in 41 minutes.

## Building

The flow is our own Tcl, one script per stage with a checkpoint, driven by
make. `make bank` builds the bank from RTL to GDS and its abstract, `make top`
builds the top on that abstract to GDS, and `make checks` runs our own checks
(scan shift, four-state reset, SLVT share, equivalence). `make flat-timing`,
`make clocks-top` and `make ir-levels` time the levels flat, hold the top's
port registers to the plan's 30 ps and add the levels' drops, `make
check-gaps-top` looks for logic-free gaps in the arms (`make cells-image-top`
draws the cells and spare gates), and `make quick-ir`
estimates the top's drop between sign-off runs. `make kit-update` builds the
late kit update, `make update-timing-bank` (and `-top`) time the closed
layouts under it, and `make eco-bank` and `make eco-top` take it by ECO into
`build/bank_eco` and `build/top_eco`. `make handoff` writes the views for
chip integration into `build/handoff`. `make signoff` builds both levels and
both ECOs, runs the sign-off command on bank, top, bank_eco and top_eco, one
at a time on `SIGNOFF_CPUS` beside the layout runs that do not feed it, and
runs every own check on both designs; it fails if any of them fails.
`.ci/run` is the landing test. Stages rerun when the content of their inputs
or the thread count changes.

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
| `flow/` | Tcl flow stages, the settings of each level, the ECO stage and the hand-off rules |
| `scripts/` | floorplan and gap checks, GDS merge, pictures, kit update, hand-off views and our own checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | the plan, the interface specification, the design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | bad inputs on which our own checks must fail |
| `tools/` | everything that names our tools, with their versions |
