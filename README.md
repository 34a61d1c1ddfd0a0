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

The staging unit and the tag tracker are mended in the RTL, and both
levels are laid out again from it. Where the stamps give no single oldest
staged head (two heads 64 writes apart, or three in circular order), the
staging unit now reads the lowest-numbered eligible bank's head, so every
bank keeps its four slots and the drain never stops (design review R-11).
A fill sampled at the edge that takes its tag's request is now dropped as
stray, as the interface's Tags section says (R-12). The floorplan and scan
check also holds the top: pin edges by port group, macro orientation,
keep-outs, utilization, every chain on one clock including the hops into
the banks' chains, and routing layers (R-13).

The bank's RTL did not change, and its layouts came out byte for byte
those of release 1.2. The top was laid out from synthesis, and the late kit
update was taken by ECO on that base at both levels (record
`runs/mended_rtl_1.rst`). A first `make signoff` (`--record`) gave SIGNOFF
PASS on bank, top, bank_eco and top_eco, but our flat timing missed hold by
6.2 ps at two gated miss port registers, because the top's finish stage
took the port budgets' mean clock arrival before reading the routed
parasitics. With that mended, the top and its ECO were rebuilt from the
finish stage and signed off again: SIGNOFF PASS on top and top_eco, and
every own check passes on both designs. The bank's two sign-off runs of the
first pass stand for its unchanged layouts. No release run was made, so
release 1.2 (commit bd09e59) stays the latest release.

Release 1.2 cuts the buffers that release 1.1 carried, at their causes and
with no RTL or bench change: scan chains ordered along the clock tree's
leaves at both levels, hold margins measured stage by stage, and no
crosstalk buffering at the top (record `runs/buffers_1.rst`, runs D to P).
Release 1.2 is commit bd09e59 (its layouts are those of the flow of commit
ba5d265; the commits between add records, documents and a reporting
script). One `make signoff SIGNOFF_MODE=--release` on a fresh clone of it,
placed where the lock check finds the locked limits and testbench, gave
SIGNOFF PASS on bank, bank_eco, top and top_eco, lock check included, and
passed every own check on both designs, with the figures of
`runs/signoff.csv` (record `runs/release_3.rst`, 2 h 35 min on 15 cores).

Release 1.1 is commit e9cd6bc (the later commits up to f7ad354, which
carries the tag `release-1.1` for convenience, add records and documents
only): one `make signoff SIGNOFF_MODE=--release` on a fresh clone of it
passed all four designs and every own check (record `runs/release_2.rst`,
2 h 27 min on 15 cores). Release 1.0 is commit 55dfbe1 (tag `release-1.0`).

## Targets and measured results

Release 1.2's figures are those of its release run (commit bd09e59,
`runs/release_3.rst`). Those of the mended RTL come from its sign-off runs
(`runs/mended_rtl_1.rst`): the bank's and the bank ECO's from run 1, whose
layouts run 2 kept byte for byte, and the top's and the top ECO's from run
2. Timing of the ECO is under the update's Liberty and extraction rules.
Hold is the worst of the three corners.

| target (the specification's) | release 1.2, closed / ECO | mended RTL, closed / ECO |
|---|---|---|
| core clock 1.15 GHz, setup at SS with OCV | bank +90.1 / +24.3 ps; top +22.0 / +8.3 ps | bank +90.1 / +24.3 ps; top +53.5 / +18.2 ps |
| hold | bank +9.2 / +9.8 ps; top +7.2 / +6.4 ps | bank +9.2 / +9.8 ps; top +7.4 / +6.7 ps |
| port registers at the mean clock arrival (5% of the period) | top 23.8 / 23.1 ps at SS; own check 26.0 / 25.6 ps against 30 | top 15.1 / 18.4 ps at SS; own check 15.2 / 16.8 ps against 30 |
| no banned cell after the update | bank 0 of 4,021; top 0 of 5,954 | bank 0 of 4,021; top 0 of 5,790 |
| static IR drop 3% a rail (1% bank, 2% top) | bank 0.29% / 0.32%; top 1.89% / 1.85%; both levels 1.83% / 1.85% (own check) | bank 0.29% / 0.32%; top 1.94% / 1.84%; both levels 1.83% / 1.85% (own check) |
| flat timing across the levels (own check) | setup +29.6 / +10.9 ps at SS, hold +4.7 / +8.0 ps at FF | setup +58.1 / +10.9 ps at SS, hold +9.1 / +7.8 ps at FF |
| lookup latency at most 7 cycles; fills at least 980 per 1,000 cycles | 7; 1000 | 7; 1000 |
| SLVT at most 28% of cells (own check) | bank 18.9%, top 6.4% | bank 18.9%, top 4.5% |
| about 290,000 placed cells and 25 SRAMs (estimate) | 164,247 placed (banks 4 x 30,524, top 42,151), 25 SRAMs | 164,799 placed (banks 4 x 30,524, top 42,703), 25 SRAMs |
| coverage at least 90% of lines and branches | bank 99.1% / 98.4%; top 99.5% / 99.1% | the same |
| DRC and LVS | pass at both levels | pass at both levels |
| no logic-free gap over 12 um in an arm (design review DR-11, own check) | 9.72 / 9.72 um | 9.99 / 9.99 um |
| floorplan and scan targets (own check) | bank only | pass at both levels |

Mutants and coverage (the specification asks for 85% of 30 mutants and
70% of 20 more in control logic, and 90% of lines and branches), from the
sign-off runs of release 1.2 and of the mended RTL (`runs/mended_rtl_1.rst`,
the same figures in the closed design's and the ECO's runs):

| figure | release 1.2 | mended RTL, fill-path bench |
|---|---|---|
| top mutants, all / control | 29 of 30 / 19 of 20; survivors 10 and 91 | 30 of 30 / 19 of 20; survivor 91, no test can exist |
| bank mutants, all / control | 30 of 30 / 19 of 20; survivor 106 | 30 of 30 / 19 of 20; survivor 106, no test can exist |
| coverage, lines / branches | top 99.5% / 99.1%; bank 99.1% / 98.4% | the same |
| runs passing on the RTL | 12 of 12 | 12 of 12 |

The targets of the buffer work, on the closed design (placed cells without
fill, decap, taps and macros; `make cell-kinds`). Release 1.1's counts are
those of its layouts (commit e9cd6bc, `runs/scan_order_1.rst`), release
1.2's those of runs O and P (`runs/buffers_1.rst`), whose layouts the
release run of commit bd09e59 rebuilt bit for bit:

| figure | release 1.1 | target | release 1.2 | release 1.2 ECO |
|---|---|---|---|---|
| hold buffers, top | 12,412 | at most 6,200 | 5,555 | 5,612 |
| hold buffers, each bank | 7,005 | at most 3,500 | 2,967 | 2,967 |
| placed cells, top | 57,074 | at most 51,000 | 42,151 | 42,922 |
| placed cells, each bank | 34,366 | at most 31,000 | 30,524 | 32,156 |
| power at TT on the workload, one bank | 31.46 mW | lower | 31.45 mW | 31.49 mW |
| power of the top's own cells and clocks | 11.96 mW | lower | 11.29 mW | 11.57 mW |

The top's own power falls by 0.67 mW: 0.25 mW of clock, 0.55 mW of
combinational logic and 0.13 mW more sequential power, or 0.32 mW internal,
0.32 mW switching and 0.04 mW leakage (`scripts/power_kinds.py` on the
sign-off runs). Each bank's power hardly moves (0.01 mW), because the hold
buffers it lost sat mostly on scan hops, which the workload does not
switch. The block's power is 187.1 mW at TT against 187.8 mW.

## Status

Open, each written down with its reason:

- The bank's mutant 106 and the top's 91 survive with a shown cause and no
  test: each changes when the insert unit's `held_full` loads, and no
  sequence at the ports can change the value it holds
  (`runs/mutants_2.rst`).
- The bench leaves the victim way free where a lookup reads a set between
  an insert's tag read and its write, does not check the edge at which a
  configuration write lands, and its burst case for the staging links
  relies on staging taking the lowest free entry, which the specification
  does not state (`runs/bench_2.rst`). Its lowest-tag check accepts the
  lowest free tag of any of the last four cycles, so the cycle from which
  a freed tag may leave again is not checked exactly, and its tag cases
  start from tag 0 with every tag free.
- The ECOs' hand-off sets are read with the late kit update's Liberty,
  which their folders do not carry, and OpenSTA is the only timer tried on
  the hand-off sets (`runs/handoff_2.rst`).
- A bank clock pin that needs less than one buffer's delay keeps up to
  8.5 ps between its registers and the top's (`runs/buffers_1.rst`).
- Crosstalk is not analysed, by sign-off or by us.
- The top's own logic still gathers near the hub and the banks' pin edges;
  the spare gates fill the rest of the arms.

The landing test `.ci/run` of release 1.2 (commit bd09e59), rehearsed on a
fresh clone with an empty HOME and nothing else running, passed 13 of 13
steps in 1,445 s (24 min); its layout steps took 18 minutes, its function
checks (lock, design, bench, coverage, mutants) 24 minutes beside them on
cores of their own. Release 1.1's rehearsal took 1,246 s.

On commit 3e37ba9, with the fill-path bench and the staging fault, the
same rehearsal passed 13 of 13 steps in 1,175 s. On commit 6ff775f, with
the mended RTL and the new step for the top's floorplan check, it passed 14
of 14 steps in 1,715 s, the function steps with every check passing. The
later commits change records, documents and pictures only.

## Building

The flow is our own Tcl, one script per stage with a checkpoint, driven by
make. `make bank` builds the bank from RTL to GDS and its abstract, `make top`
builds the top on that abstract to GDS, and each waits for its placed
layout to pass `make check-floorplan-bank` (or `-top`), which holds it to
the floorplan and scan plan. `make checks` runs our own checks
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
`make hold-margin-bank` (and `-top`) compares, endpoint by endpoint, the
hold slack that each stage's repair left with the routed slack, and `make
cell-kinds`, `repair-image-top` and `repair-nets-top` count, draw and trace
the buffers by kind. `make check-handoff` reads each hand-off set as chip
integration will, without the sign-off installation, and compares its
parasitics and its timing at every mode and corner with the sign-off runs
(`check-handoff-sdc` is the same target).
`.ci/run` is the landing test. Stages rerun when the content of their inputs
or the thread count changes. Both levels reorder their scan chains along the
clock tree's leaves in the tree stage (`flow/scan_order.tcl`).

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
