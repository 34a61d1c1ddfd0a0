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

Release 1.1 is commit e9cd6bc (the later commits up to f7ad354, which carries
the tag `release-1.1` for convenience, add records and documents only). One
command, `make signoff SIGNOFF_MODE=--release`, on a fresh clone of it built both
levels and both late kit update ECOs from RTL, gave SIGNOFF PASS on bank,
top, bank_eco and top_eco, each compared with the records of
`runs/signoff.csv`, and passed every own check on both designs, the ECO's
flat timing and clock balance included (record `runs/release_2.rst`;
2 h 27 min on 15 cores). No check is open and `signoff/pending` is empty.
Release 1.0 is commit 55dfbe1 (tag `release-1.0`); since then the top has spare gates over
its arms (DR-11, `runs/top_spares.rst`) and its ECO was redone on that
layout (`runs/eco_3.rst`).

## Targets and measured results

All figures are those of the release 1.1 run (`runs/release_2.rst`, commit
e9cd6bc); its layouts are the same as those of the records
`runs/bank_signoff_2.rst`, `runs/top_spares.rst`, `runs/eco_1.rst` and
`runs/eco_3.rst`. Timing of the ECO is under the update's Liberty and
extraction rules.

| target (the specification's) | closed design | ECO (late kit update) |
|---|---|---|
| core clock 1.15 GHz, setup at SS with OCV | bank +70.7 ps; top +10.3 ps | bank +25.0 ps; top +7.6 ps |
| hold at FF | bank +11.3 ps; top +0.6 ps | bank +12.8 ps; top +2.6 ps |
| port registers at the mean clock arrival (5% of the period) | bank 10.5 ps; top 18.5 ps at SS; top 19.9 ps against the plan's 30 ps, own check | bank 9.8 ps; top 24.2 ps at SS; top 26.6 ps against 30 ps, own check |
| no banned cell after the update | | bank 0 of 6,607; top 0 of 19,032 |
| static IR drop 3% a rail (1% bank, 2% top) | bank 0.35% / 0.27%; top 1.78% / 1.85%; both levels at the banks' pins 1.89% / 1.32%, own check | bank 0.37%; top 1.76% / 1.85%; both levels at the banks' pins 1.91% / 1.34%, own check |
| flat timing across the levels (own check) | setup +3.9 ps at SS, hold +1.2 ps at FF | setup +0.6 ps at SS, hold +2.8 ps at FF |
| lookup latency at most 7 cycles | 7 | 7 |
| fills accepted at least 980 per 1,000 cycles | 1000 | 1000 |
| SLVT at most 28% of cells (own check) | bank 14.7%, top 6.6% | bank 15.5%, top 8.8%, whole block 13.5% of logic cells |
| about 290,000 placed cells and 25 SRAMs (estimate) | whole block 123,337 synthesized and 194,538 placed cells (banks 4 x 23,646 / 34,366, top 28,753 / 57,074 with 344 spare and tie cells), 25 SRAMs | top 59,091 placed logic cells after the ECO |
| L outline, 3:2 box less its north-east corner | 486 x 324 um box (157,464 um2 of die), notch 162 x 129.6 um | unchanged |
| coverage at least 90% of lines and branches | bank 99.1% / 98.4%; top 99.5% / 99.1% | same bench and RTL |
| DRC and LVS | pass at both levels | pass at both levels |
| no logic-free gap over 12 um in an arm (design review DR-11, own check) | 9.5 um, with spare gates on a lattice | 9.45 um |

## Status

Closed: both levels of the closed design and of its ECO give SIGNOFF PASS
in one `make signoff` from a clean checkout, run as a release
(`runs/release_2.rst`), and every own check passes on both designs.

Open, each written down with its reason:

- Class 4 of the closure work (buffer volume at the top) is partly done.
  Scan chains reordered along the clock tree's leaves after the tree
  (`flow/scan_order.tcl`) remove about 6,700 of the top's 12,412 hold
  buffers and 3,800 of each bank's 7,005 with timing held, and the top's
  ECO still closes in one round (`runs/scan_order_1.rst`). It is not in
  the closed design: a port register (`u_tags.held`) ends on a weakly
  driven clock branch and misses the plan's 30 ps, by 11.5 ps in the
  top's ECO and by 30.2 ps with both levels reordered. With the tree's
  slew target at 45 ps instead of 55 ps (run C) the ECO's clock balance
  passes (24.4 ps), but the base layout's flat timing then misses hold by
  2.6 ps at three ring node inputs. The hold margin
  of the flow was not derived anew, and the long nets over the banks have
  no planned routes.
- The top's own logic still gathers near the hub and the banks' pin edges;
  the spare gates fill the rest of the arms.
- In the release run the sign-off's lock check had nothing to compare (the
  clean clone lay outside the folder that holds the locked limits);
  `signoff lock` in the working checkout passes at the same commit.

The landing test `.ci/run` of commit c7443cf passed in 1,488 s (25 min) on
the landing machine. A rehearsal on a fresh clone of commit e9cd6bc, with an
empty HOME and all 15 cores (layout steps on 0 to 7, function checks on 8 to
14), passed 13 of 13 steps in 1,246 s (21 min); the layout steps took 16
minutes, since a clean build no longer builds each level twice. Later
commits change records and documents only.

## Building

The flow is our own Tcl, one script per stage with a checkpoint, driven by
make. `make bank` builds the bank from RTL to GDS and its abstract, `make top`
builds the top on that abstract to GDS, and `make checks` runs our own checks
(scan shift, four-state reset, SLVT share, equivalence). `make flat-timing`,
`make clocks-top` and `make ir-levels` time the levels flat, hold the top's
port registers to the plan's 30 ps and add the levels' drops (`make
eco-clocks-top`, and `make flat-timing` with the ECO's variables of the
Makefile, do the same after the ECO), `make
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
`SIGNOFF_MODE=--release` makes it a release run, which compares the
figures with `runs/signoff.csv` and allows nothing open.
`.ci/run` is the landing test. Stages rerun when the content of their inputs
or the thread count changes. A level whose settings hold `scan_order_by_leaf`
has its scan chains reordered along the clock tree's leaves in the tree
stage (`flow/scan_order.tcl`); neither level sets it yet.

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
