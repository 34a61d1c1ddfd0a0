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
commit d631a6a, repeated with the current bench and the same layout); top
figures from its full sign-off run (`runs/top_signoff_2.rst`) unless marked
as the flow's own report.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 1.15 GHz, setup at SS with OCV | bank +70.7 ps; top +34.0 ps (the flow's own report: -2.1 ps) | bank_signoff_2, top_signoff_2 |
| hold at FF | bank +11.3 ps; top +2.9 ps | bank_signoff_2, top_signoff_2 |
| flat timing across the levels (own check) | setup -44.8 ps at `pf_pline[44]`, hold -0.1 ps (func); shift passes | top_signoff_2, `make flat-timing` |
| port registers at the mean clock arrival (5% of the period) | bank 10.5 ps; top 35.7 ps at SS (the plan's 30 ps: missed, 38.2 ps in our own report) | bank_signoff_2, top_signoff_2 |
| lookup latency at most 7 cycles | 7 | bench, workload run |
| fills accepted at least 980 per 1,000 cycles | 1000 | bench, workload and loop runs |
| static IR drop 3% a rail (1% bank, 2% top) | bank 0.35% / 0.27%; top 4.13% / 4.16% (missed); bank plus top at the banks' pins 2.47% / 1.67%, own check | bank_signoff_2, top_signoff_2 |
| SLVT at most 28% of cells | bank 14.7%, top 5.9% of logic cells | own check, slvt-bank and slvt-top on the final layouts |
| about 290,000 placed cells and 25 SRAMs (estimate) | whole block 123,337 synthesized and 195,015 placed cells (banks 4 x 23,646 / 34,366, top 28,753 / 57,551), 25 SRAMs; the bank's planned size is corrected to 24,000 cells (the 32 lanes synthesize smaller than estimated) | bank_signoff_2, top_signoff_2 |
| 62% starting utilization in the bank | 62.2% | bank floorplan check |
| L outline, 3:2 box less its north-east corner | 486 x 324 um box, notch 162 x 129.6 um | top layout |
| coverage at least 90% of lines and branches | bank 99.1% / 98.4%; top 99.5% / 99.1% | bank_signoff_2, top_signoff_2 |
| DRC and LVS | bank passes both; top passes both | bank_signoff_2, top_signoff_2 |

## Status

Not signed off. The bank gives SIGNOFF PASS. The top is built to GDS on the
bank's layout, and its full sign-off run passes 27 checks, DRC, LVS, slack,
equivalence, mutants and the bank's level among them. It ended in SIGNOFF
FAIL only because a pending row for the port skew, which now passes, was
still listed; that row is removed. The static drop at the top (4.1% a rail
against 2%) stays open, as do two of our own checks: flat timing (the port
budgets lose 28 ps when the banks' registers count into the mean clock
arrival) and the plan's 30 ps bound on the top's port registers. Each miss
stands in `signoff/pending` with its figure, and `runs/top_signoff_2.rst`
gives the causes.

The RTL is frozen from the commit that states the outline in the plan
(section Floorplan, Outline at RTL freeze). The late kit update and its ECO
have not been started.

## Building

The flow is our own Tcl, one script per stage with a checkpoint, driven by
make. `make bank` builds the bank from RTL to GDS and its abstract, `make top`
builds the top on that abstract to GDS, and `make checks` runs our own checks
(scan shift, four-state reset, SLVT share, equivalence). `make flat-timing`,
`make clocks-top` and `make ir-levels` time the levels flat, hold the top's
port registers to the plan's 30 ps and add the levels' drops. `make signoff`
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
