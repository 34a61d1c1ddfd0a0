Teruelo-BTB plan
================

Teruelo-BTB is the level-two branch target buffer of our server core, filled
by a footprint prefetcher. The top level watches the fetch stream and
remembers which lines of each 2 KB region were fetched. On an I-cache miss it
asks the L2 for that region's lines. Every returned line is predecoded in one
of four bank partitions, which keep the first four branches of the line as one
BTB entry. Fetch looks up a PC every cycle and gets the next branch back seven
cycles later. Every core of the chip has one Teruelo-BTB.

What is seen at the ports is specified in the Teruelo-BTB interface, and this
plan does not repeat it. Figures marked as estimates rest on cell counts
before synthesis, on the SRAMs' typical-only timing views or on the SRAM power
that the specification assumes. We remake them from the first synthesis and
the first top-level placement.


Levels and names
----------------

The block is hardened in two levels. One bank partition is built once and
placed four times.

==============  =================  ==============  ========================  ====================================================
level           module             sign-off name   instances                 SRAMs
==============  =================  ==============  ========================  ====================================================
top             ``teruelo_btb``    ``top``         one                       4 ``fakeram_256x64``, 2 ``fakeram7_64x256``,
                                                                             3 ``fakeram7_64x28``
bank            ``teruelo_bank``   ``bank``        ``u_bank0`` to            4 ``fakeram_256x128``
                                                   ``u_bank3``
==============  =================  ==============  ========================  ====================================================

We plan about 65,000 cells in each bank and about 30,000 in the top's own
logic, so about 290,000 cells in all (estimates, from the specification's
estimate of about 290,000 placed cells and 25 SRAMs).

Corrected planned size of the bank. The full 32 predecode lanes synthesize to
23,646 bank cells, because the predecode lanes are far smaller than the
estimate assumed. ``LANES`` is already at the top of its accepted range, so
nothing was added to reach the estimate and nothing was cut from the design.
The bank's planned size in the sign-off limits is therefore 24,000 cells, with
a ceiling of 48,000 (twice the synthesized count); sign-off bounds the
synthesized cells of a level at 1.5 times its planned size.

==========================  ================  ==================  ===============
level                       synthesized       placed              SRAMs
==========================  ================  ==================  ===============
bank (each of four)         23,646            30,524              4
top (own logic)             28,861            42,151              9
whole block                 123,445           164,247             25
specification's estimate    (none given)      about 290,000       25
==========================  ================  ==================  ===============

The counts are sign-off's (synthesized and placed cells) from the release
1.2 sign-off runs (record *Release 1.2 layouts*). The whole block holds
about 57% of the estimated placed cells and exactly the 25 SRAMs. Release
1.1 placed 195,000 cells, with 40,000 hold buffers.

The sizing parameter is ``LANES``, the number of predecode lanes in a bank.
The architects accept 8 to 32 and we use 32. It is a constant of the bank RTL
and is never overridden at the instance.

A bank spends ``32/LANES`` cycles predecoding a line. Every insert also needs
two SRAM cycles that lookups have not claimed (tag read, then write), so a
bank takes at most one line every ``max(32/LANES, 2)`` cycles. With 8 lanes a
bank takes a line every fourth cycle, and the four banks together reach one
line per cycle only if fills spread perfectly across the banks and no lookup
ever takes an SRAM cycle. With 16 or more lanes each bank can take a line every
second cycle, twice its average share, which leaves room for uneven bank
traffic and for lookups. One line per cycle therefore needs ``LANES`` of 16 or
more. At 32 the SRAM sets the bank rate, a line is predecoded in a single
cycle, and each lane decodes exactly one halfword, so there is no halfword
multiplexing and no second predecode pass.


Units and pipelines
-------------------

==============================  =======  ==============================================================
unit                            level    contains
==============================  =======  ==============================================================
lookup front end                top      request register, bank select and broadcast, return merge
bank array                      bank     four SRAM ways, valid and PLRU flip-flops, tag compare,
                                         next-branch select, target adder, last-line register
predecode                       bank     input buffer, ``LANES`` predecode lanes, funnel into four slots
training                        top      accumulation table, footprint table (SRAMs plus valid and
                                         PLRU flip-flops), write queue
prefetch                        top      miss queue, recently prefetched table, prefetch generator
L2 interface                    top      tags and tracker, credit counter, prefetch request register
staging and dispatch            top      staging SRAMs, scheduler, one dispatch register and insert
                                         credit counter per bank
ring nodes                      both     one node in the top and one in each bank, with the
                                         configuration registers and counters
==============================  =======  ==============================================================

Lookup
^^^^^^

The lookup has no spare cycle. Cycle 0 is the cycle in which the PC is at the
port.

=====  ==========================  ===========================================================  ========================
cycle  place                       work                                                         register at the end
=====  ==========================  ===========================================================  ========================
0      west edge                   PC at the port                                               request register
1      west arm, hub, bank         bank select at the hub, transport to the bank's pins          bank input register
2      bank                        set index to SRAM address, compare with the last-line         SRAM input latches
                                   register
3      bank                        SRAM read, tag compare, way select                           hit entry
4      bank                        next-branch select, target add                               bank output register
5      bank to west edge           transport                                                    return register
6      west arm                    merge of the four banks                                      output register
7      west edge                   response on the ports, sampled by fetch at the cycle's end
=====  ==========================  ===========================================================  ========================

Cycle 3 is the tightest inside a bank. The SRAM read takes 218 ps in its
typical view, or 240 ps with the 10% derate for a typical-only view
(estimate), which leaves about 600 ps of the setup window for the four 12-bit
tag compares and the way select. Cycles 1 and 5 carry the longest wires, about
300 um from the west edge to the farthest bank pin (estimate). They must each
fit a cycle, so the floorplan keeps every bank's pins near the centre of the
array.

Insert path
^^^^^^^^^^^

The insert path has no latency bound and is pipelined freely. A fill goes
through these stages:

#. fill register at the south edge
#. credit and tag checks and the tracker read (tag to virtual line address,
   outstanding bit), into a line register
#. bypass or staging decision from the line register
#. dispatch register in front of the bank's pins, or a staging write and a
   later staging read into that register
#. bank input buffer, which returns ``insert_credit`` when a slot frees
#. predecode in ``LANES`` lanes and the funnel into four slots in offset order
#. tag read of the set in a cycle that no lookup claims, then way choice
#. SRAM write, valid and PLRU update, refresh of the last-line register if it
   holds this line

Miss and prefetch path
^^^^^^^^^^^^^^^^^^^^^^

A miss is registered at the west edge and reaches the east region through two
register stages. There it enters the miss queue, checks the recently
prefetched table, and reads the footprint table for its region. The prefetch
generator turns the footprint into candidate lines one a cycle and hands them
to the south arm, which gives each a free tag and drives the request from a
register at the south edge. The lookup line stream takes the same kind of
two-stage route from the west arm to the accumulation table, whose evictions
wait in the write queue until the footprint table is free of miss reads. The
miss path is the longest pipeline in the block, and it sets the core reset's
minimum length.


Clocks, resets and test
-----------------------

Clocks
^^^^^^

The two clocks and their frequencies are given in the Teruelo-BTB interface,
section Clocks and modes. Timing uses 26 ps of setup uncertainty and 8 ps of
hold uncertainty in both modes, at SS (0.63 V, 100 C) with 5% on-chip
variation, and hold is checked at FF as well.

``core_clk`` enters at the south edge below the hub, and ``ring_clk`` at the
north edge. The top and each bank build their own trees. Every bank's clock
pins sit on its pin edge beside the hub, so the top's tree reaches the four
banks over short, equal branches. The top balances its tree so that its own
registers and the banks' registers see ``core_clk`` together. Each bank's
abstract writes the mean clock arrival of its registers beside its timing
views, a file a corner (200 ps at SS, 118 ps at FF). After the tree the top
puts up to four buffers beside each bank clock pin and sizes each of them
among BUFx3 to BUFx6f, so that the larger of the two gaps between the
bank's registers and the top's mean, at SS and at FF, is least. The top's
mean is the one that the constraints count the port budgets from. The
buffers are sized on the tree stage's estimates, which came within 5 ps of
the routed tree, while the global routes misjudge the tree by 50 to 80 ps.
On the routed top the banks' registers lie within 8.5 ps of the top's mean
at every corner (record *Release 1.2 layouts*); a pin that needs less than
one buffer's delay keeps its gap.

Port budgets count from the mean clock arrival at the registers, so the
insertion delay does not eat them. In exchange every port register must sit
within 30 ps of that mean arrival. Port registers are placed within about
30 um of their pins. After the tree, a port register more than 12 ps off the
mean moves to another leaf of its own clock gate within 40 um, and the
finish stage does the same on the routed wires for a register more than
20 ps off, which leaves 10 ps for the heavier wires of the late kit update.
A clock gate whose port registers stay late there takes its clock one tree
level higher, if that brings them nearer the mean. The tree aims at a slew
of 45 ps, so that its branch buffers keep room for the update as well. The 544 fill data and bitmap registers are held in a
band along the south edge in front of their pins through placement, since
the placer otherwise drew them 175 um into the hub.

Hold repair keeps a margin beyond the SDC, which already holds 8 ps of
hold uncertainty and 5% on-chip variation. Each stage's margin covers what
its endpoints lose from that stage's wires to the routed ones.
``make hold-margin-bank`` and ``hold-margin-top`` compare, endpoint by
endpoint, the hold slack that each stage's repair left at FF with the
routed slack. A stage that a later repair follows covers the 99th
percentile of the losses near its margin, and the last stage covers the
largest, each with a guard of 3 ps, about the largest optimism of the
flow's extraction against sign-off's near failing ends (3.8 ps). The
figures below are the largest that two successive layout runs asked for
(record *Release 1.2 layouts*).

=====  ==========  =========  ======================================
level  stage       margin     wires of the stage
=====  ==========  =========  ======================================
bank   tree        5 ps       placement estimate
bank   route       7 ps       global routes; the bank's last repair
top    tree        6 ps       placement estimate
top    route       6 ps       global routes
top    finish      6 ps       routed and extracted
=====  ==========  =========  ======================================

The top's finish stage repairs only the ends under its margin and routes
only their nets again. Release 1.1 kept 15 ps at every stage, which cost
about half of the hold buffers.

At the top the router's own repair is held to the slew, load and fanout
limits of the libraries and constraints. Its crosstalk cure, which gave
6,000 nets among the banks sharper edges with 7,500 buffers, is turned off,
since sign-off times no crosstalk.

The port budgets themselves are listed in the Teruelo-BTB integration
notes, section Port budgets.

Register groups that load on a valid bit sit behind clock-gate wrappers
around the ASAP7 integrated clock gate, whose test enable is driven by
``scan_en``. A gated group that has a reset value carries the synchronous
reset in its gate enable, so that reset reaches it while the group is idle.

Resets
^^^^^^

``core_rst_n`` and ``ring_rst_n`` are asynchronous inputs. The top
synchronizes each in its own clock and passes the synchronous reset through
matched register stages, so the top and all four banks leave reset on the
same edge. The edges and minimum lengths are given in the Teruelo-BTB
interface, section Resets. Functional flip-flops use synchronous reset,
because the ASAP7 scan flip-flops have no reset pin. Ring accesses that
cross into the core domain use a four-phase handshake through synchronizer
wrappers, so a reset of either side returns both sides to idle.

Test
^^^^

We use full scan. Every functional flip-flop is replaced by a scan flip-flop
after floorplanning, and the chains are stitched in placement order after the
first global placement. A chain never mixes the two clocks. Right after the
tree both levels reorder each chain's inner flops along the tree's leaves,
so that neighbours in a chain share a leaf and their hops need no hold
buffer (record *Scan chains along the clock tree's leaves*, in runs/).

=====  ======  =========================================================
level  chains  use
=====  ======  =========================================================
top    20      four of its own and four through each bank, all on top
               ports at the north edge
bank   4       three on ``core_clk``, one on ``ring_clk``
=====  ======  =========================================================

The chain numbering is given in the Teruelo-BTB interface, section Ports of
the block. The reset synchronizers stay off the chains, and the reset inputs
are held high in shift. ``scan_en`` gets its own buffer tree. Scan ports are
declared in the RTL with their outputs tied low, and are listed as inserted
ports in the sign-off configuration.


Floorplan
---------

The outline is an L. Its bounding box has a width to height ratio of 3:2, and
it gives up the north-east corner, one third of the width by two fifths of the
height, to the instruction TLB. The four banks fill the full-height western
two thirds as a 2 by 2 array. A horizontal channel runs between the rows and a
vertical channel between the columns, and their crossing is the hub.

First sizes
^^^^^^^^^^^

These sizes are estimates, to be remade from the first synthesis. A bank
holds about 8,400 um2 of cells and 5,600 um2 of SRAM (four macros of 16.7 by
84 um). At 62% starting utilization that is 14,000 / 0.62, about
22,600 um2, so a bank is about 150 um square.

At the hub's west boundary the horizontal channel carries two insert buses
each way and the lookup, return, miss, line-stream and ring wires, about
1,525 east-west wires in all (estimate). Only M7 passes over the banks, so
they run on M4 and M6, which give 36.5 tracks per um together. Used at 70% at
most, that is 25.6 tracks per um, and the channel needs 1,525 / 25.6, about
60 um. The western part is square because the array is, so the vertical
channel comes out as wide. That also fits the south arm's L2 pins and the
33 um wide staging SRAMs.

================================  ==================  =========================================
item                              size                derived from
================================  ==================  =========================================
bank                              150 x 150 um        22,600 um2 at 62%
channels                          60 um               1,525 wires on M4 and M6 at 70%
western part                      360 x 360 um        2 x 150 + 60
bounding box                      540 x 360 um        the western part is two thirds of the width
notch                             180 x 144 um        one third of 540 by two fifths of 360
east region                       180 x 216 um        below the notch
area of the L                     168,480 um2         540 x 360 less the notch
top area outside the banks        about 78,500 um2    less four banks of 22,500 um2
top content                       about 12,000 um2    cells and its nine SRAMs (6,200 um2)
================================  ==================  =========================================

The outline's proportions are fixed and the array sets its height, so the
top's own content sits at about 15% density, mostly in the east region. The
spare area takes decap and ECO spare cells. The first top-level global route
confirms the channel width.

Outline at RTL freeze
^^^^^^^^^^^^^^^^^^^^^

The RTL is frozen from the commit that states this outline. The first
synthesis gave a bank of 23,650 cells, far below the planned 65,000, so the
sizes above shrank. The floorplan script derives every size below from the
bank's synthesized area at 62% starting utilization, and the first routes of
both levels confirm it.

================================  ====================  ==========================================
item                              size                  from
================================  ====================  ==========================================
bank                              129.6 x 131.76 um     starting utilization 62.2% at placement
vertical channel                  62.64 um              south arm with the staging SRAMs
horizontal channel                58.32 um              M4 and M6 at 63.1% in the routed top
bounding box of the L             486 x 324 um          3:2, the array sets its height
notch (north-east)                162 x 129.6 um        one third of the width by two fifths of
                                                        the height, from (324, 194.4) um
area of the L                     136,469 um2           486 x 324 less the notch
================================  ====================  ==========================================

After freeze an RTL change needs a reason from a report, a review finding or
a failing test, and is named in its commit.

Banks
^^^^^

Every bank places all of its signal pins on one edge, within the half nearest
the hub, and is mirrored so that this edge faces the horizontal channel.

=============  ==========  ===========  =================
instance       quadrant    orientation  pin edge
=============  ==========  ===========  =================
``u_bank0``    north-west  R0           south, east half
``u_bank1``    north-east  MY           south, west half
``u_bank2``    south-west  MX           north, east half
``u_bank3``    south-east  R180         north, west half
=============  ==========  ===========  =================

Each SRAM's pins (left edge, M4) face the logic that uses them, in the banks
and in the top.

Regions
^^^^^^^

Every arm of the channels holds logic, so the plan has no plain channel, and
any gap between banks that holds no logic is 12 um at most.

The top's own logic is small for its arms and gathers where its timing pulls
it, near the hub, along the banks' pin edges and at the south edge. The rest
of each arm takes ECO spare gates on a lattice of 8.64 um, laid down on the
routed top before fill. A lattice point gets a spare gate (NAND2, NOR2, INV
or BUF in turn, its inputs on a tie-low cell beside it) unless logic or a
macro lies within 1.08 um of it. Every point then has logic close by, which
bounds a square without logic to about 10.8 um; the routed top of release
1.1 measures 9.5 um and its ECO 9.45 um, release 1.2's top and ECO 9.72 um. The spares are fixed and marked dont-touch, and
only their tie nets are routed, so the routed top keeps its wires and
timing. The ECO leaves them in place.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - region
     - holds
   * - west arm of the horizontal channel
     - lookup and miss ports with their registers, the return merge, transport
       toward the hub
   * - hub
     - lookup bank select and broadcast, nothing else
   * - channel in front of each bank's pins
     - that bank's dispatch register with its bypass or staged select, and its
       insert credit counter
   * - south arm of the vertical channel
     - L2 ports with their registers, tags and tracker, staging SRAMs and
       scheduler, ``core_clk`` entry
   * - north arm of the vertical channel
     - ring and scan ports, the top's ring node, configuration registers and
       counters, ``ring_clk`` entry
   * - east arm of the horizontal channel
     - the link to the east region
   * - east region, below the notch
     - footprint table SRAMs, accumulation table, recently prefetched table,
       miss queue, prefetch generator

Pin edges
^^^^^^^^^

===================  ==================================  =====  =========================  ============
edge                 ports                               pins   room                       track use
===================  ==================================  =====  =========================  ============
top, west            lookup and miss                     190    60 um arm, M4 and M6       9%
top, south           L2 ports, ``core_clk``,             608    60 um arm, M5 and M7       28%
                     ``core_rst_n``
top, north           ring and scan                       61     60 um arm, M5 and M7       3%
bank, pin edge       every bank port                     726    75 um half edge, M5        46%
===================  ==================================  =====  =========================  ============

Layers
^^^^^^

ASAP7 routes M1, M3, M5 and M7 vertically and M2, M4, M6 and M8 horizontally.

=====  =========================================  ===============================================
level  signals                                    supply
=====  =========================================  ===============================================
bank   M1 to M6                                   rails and grid up to M6, supply pins on M6
top    M1 to M7, only M7 over the banks           M8 and M9 mesh, bumps on M9, via stacks down to
                                                  each bank's M6 supply pins
=====  =========================================  ===============================================


Power
-----

Supply enters at bump sites on M9, each rail's bumps 50 um apart, about 67
sites a rail over the L (estimate). These bumps are the sources of the drop
analysis. The static drop limit of 3% a rail is shared between the levels,
because their drops add.

=====  =====  ==================================================  ==================
level  share  measured                                            at 0.7 V nominal
=====  =====  ==================================================  ==================
bank   1%     from its M6 supply pins to its cells                7 mV
top    2%     from the bumps to the banks' supply pins and the     14 mV
              top's own cells
=====  =====  ==================================================  ==================

The specification assumes each SRAM's power for the drop analysis, and the
sign-off configuration gives these figures to the sign-off command. The
command adds them to the power that the SRAM's own Liberty view gives on the
workload (3.2 mW for each of the kit's SRAMs at TT), so the analysis loads
more than the specification assumes. The figures below are those of the
release 1.1 sign-off runs (macro power of each level's report, by instance).

=====  ==========================  ===========  =========  ==============
level  SRAMs                       assumed      Liberty    loaded
=====  ==========================  ===========  =========  ==============
bank   4 ``fakeram_256x128``       4 mW each    12.9 mW    28.9 mW
top    4 ``fakeram_256x64``        3 mW each    12.9 mW    24.9 mW
top    2 ``fakeram7_64x256``       3 mW each    6.4 mW     12.4 mW
top    3 ``fakeram7_64x28``        1 mW each    9.7 mW     12.7 mW
block  four banks and the top      85 mW        80.6 mW    165.6 mW
=====  ==========================  ===========  =========  ==============

The drop figures are therefore conservative: of the top's 187.8 mW, 80.6 mW
is SRAM power beyond the specification's assumption (51.6 mW of it in the
banks' own runs).

Cell and clock power come from the workload run on each level's final
netlist. The banks hold about 260,000 of the 290,000 cells and 116 mW of the
loaded SRAM power, so nearly all of the current through the top's grid is the
banks'. The top's drop analysis must therefore load each bank's M6 supply pins
with that bank's full power, which is its SRAM power plus the cell and
clock power of the bank's own workload run. A bank with no power value fails
the analysis, and is never counted as zero.

The sign-off command loads each bank copy with the power of the bank's own
passing run, 31.5 mW at TT on the workload (28.9 mW of it SRAM, 16 mW
assumed and 12.9 mW from the SRAMs' Liberty view). Our own check
``make ir-levels`` adds the top's drop at each bank's pins to the bank's
own drop, per rail, against 3%, and fails when the top's run counted a bank
with no power of its own.

The top's current is mostly the SRAMs': sign-off loads a 64x28 SRAM with 6 mA
and a 256x64 or 64x256 SRAM with 9 mA, each through its M4 supply bars,
while the top's 42,000 cells draw about 11 mW in all. The top's grid
therefore carries its current on the layers that hold no signals and
thickens only over the SRAMs:

* four 1.6 um M9 straps under each 16 um bump pad, and 1.7 um M8 straps
  every 5.4 um, so that the M9 and M8 resistance between a bump and an SRAM
  25 um away stays small,
* M5 and M6 straps of their own every 1.08 um over every 256x64 and 64x28
  SRAM, joined to the core's M7 straps,
* a pair of M5 straps at each row end beside a bank or an SRAM, where the
  last cells otherwise hang up to 10.8 um of thin rail from a strap.

Between sign-off runs, ``make quick-ir`` estimates the drop of a layout with
the cells' power of the last sign-off workload run. It agrees with sign-off
within 0.1% at each rail's worst node when the power is the layout's own
(third top layout record).


Late kit update
---------------

After first closure the late kit update lands. Its banned cells are listed in
the Teruelo-BTB interface, section Late kit update, together with the wire
capacitance it raises. We build it by a script from the installed kit, as a
Liberty copy without the banned cells and RC rules with the raised
capacitance. The stock rule decks still apply, because the update only removes
cells and raises capacitance.

We take the update by ECO at every level, banks first and then the top on the
banks' new views. The frozen design's RTL and scripts stay as they are, and
the ECO is a script on its database with its own sign-off configuration under
the same limits. The ECO leaves no banned instance and moves no macro, port or
bank boundary.

The base design keeps room for the update in two ways:

* Paths whose load is mostly wire (lookup transport in cycles 1 and 5,
  dispatch, and the L2 and fetch port paths) close in the base design with at
  least 10% of the period as setup slack at SS. A path that spends most of its
  cycle driving wire slows by roughly that much when M4 to M7 capacitance
  rises 15% (estimate). Every
  routed base layout is also timed with the update's RC rules, and these paths
  must meet setup there too.
* The replacements add little area. An ``AO22x1`` becomes an ``AOI22xp5``
  and an ``INVx1`` of the same total area (0.131 um2), and a ``BUFx2`` becomes
  a ``BUFx3`` (0.073 to 0.087 um2). They do add cells that need free sites
  close by. We keep the final bank utilization at or below 70% (estimate), so
  that the ECO's legalization moves cells only a short way.


Verification
------------

The specification and a reference model come before the RTL. The reference
model is written from the Teruelo-BTB interface and predicts every lookup
response, prefetch request and credit of the block. The self-checking top-level
testbench is written from the specification by someone other than the RTL's
author. It drives fetch, misses and an L2 model with a random latency,
compares every lookup response and request with the model, and checks the
credit, tag and staging rules by assertion. The model also follows the fill
path cycle by cycle, as the interface's sections on credits, staging and
insert timing fix it, and the bench compares ``fill_credit`` in every cycle
and the cycle from which lookups see each insert. Every run must pass on the RTL
and on the synthesized and final netlists. The kit gives only empty stub
models of ``fakeram7_64x256`` and ``fakeram7_64x28``, so we simulate every
SRAM with our own model.

Every reset run holds its resets low for exactly the minimum length given in
the Teruelo-BTB interface, section Resets, starts from a random state, and is
repeated with the reset placed in each cycle of a ring access crossing between
the clocks.

===============  ==============================================================================
run              what it does
===============  ==============================================================================
workload         L2 offers a fill in every cycle in which it holds a credit, fetch looks up
                 every cycle, random L2 latency. Prints ``FIGURE fill_lines_per_kcycle`` and
                 ``FIGURE lookup_latency_cycles`` and gives the activity for power.
random           random traffic on every port, checked against the model, with stray-tag fills
staging          starts with staged lines for three banks and a fill offered every cycle,
                 staging must empty; then heads 63, 64 and 65 stamp writes apart and three
                 heads in circular order, each followed by a quiet point and four bypassed
                 fills into every bank, and a fill without a credit on an outstanding tag
tags             all 64 tags outstanding, single tags freed and taken again
core_reset       core reset alone in mid-traffic, a lookup, miss and fill in the first cycle
                 after it, the L2 model leaving reset as late as allowed
ring_reset       ring reset alone in mid-traffic, a ring access in the first cycle after it
both_resets      both resets together, accesses on every port in the first cycle after them
ring             frames to every node, accesses at and below the minimum spacing, overrun,
                 collect, accesses during a core reset; then every ring register written
                 with complementary patterns and read back, the addresses one bit away
                 from a defined one, and a read value collected at several distances
directed         footprint and predecode cases: a trained region missed line by line, a
                 stray visit ORed into a stored footprint, every branch type, a 32-bit
                 instruction at halfword 31, a fifth branch in a line; a fill with no credit
                 at E4, a stray-tag fill and a fill at its tag's handshake edge
loop             staged lines ordered by every stamp bit, across the stamp's wrap and with
                 staging full, beside a busy bank and beside bypasses; bursts of 63 staged
                 lines of one bank drained against another bank's; then one line looked up
                 every cycle while fills arrive, prints ``FIGURE fill_lines_per_kcycle``
replacement      full sets refilled in orders that reach every pseudo-LRU choice; then, after a
                 core reset, every set of every bank filled in the order 0, 1, 2, 3, 0, 2,
                 1, 3 with each victim checked by lookup, and refills of present lines
                 while lookups hold the banks' SRAMs
===============  ==============================================================================

Our own scripts cover what the sign-off command does not:

======================================  ==============================================================
script                                  checks
======================================  ==============================================================
scan shift simulation                   a pattern shifted through every chain of the scanned
                                        netlist at each level arrives intact and with the chain's
                                        length
four-state reset simulation             from all-unknown flip-flops and SRAMs, no control output
                                        (valids, hit, credits) is unknown after reset, including a
                                        lookup and a miss in the first cycle
flat timing                             the top's netlist with the four banks' netlists and
                                        parasitics, timed flat at every mode and corner
targets not measured by sign-off        SLVT at most 28% of cells at each level and in the block,
                                        outline, plain channels at most 12 um, starting
                                        utilization, pin edges, macro orientation, chains (at
                                        the top also those through the banks, each on the
                                        bank chain's clock) and routing layers, no banned
                                        instance after the ECO, and
                                        clock-path slew on the final layout if the SDC limits it
======================================  ==============================================================


Sign-off and open items
-----------------------

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for
the bank and for the top under the specification's limits. The bank is run
whole first, and the top's run needs the bank's run to have passed on the same
GDS and RTL. The design is signed off when one ``make signoff`` from a clean
checkout gives SIGNOFF PASS at both levels, for the base design and for its
ECO, and our own scripts pass. Until then every miss stands in
``signoff/pending`` with its figure.

Both levels are built from RTL to GDS by ``make bank`` and ``make top``, and
taken through the late kit update by ``make eco-bank`` and ``make eco-top``.
``make signoff`` runs the sign-off command on the bank, the top, the bank's
ECO and the top's ECO in that order, and then our own checks on both
designs. All four give SIGNOFF PASS, and ``signoff/pending`` lists
nothing. Release 1.2's release run, one ``make signoff
SIGNOFF_MODE=--release`` from a fresh clone, is recorded in the record
*Release 1.2: one make signoff from a clean checkout*. The plain channels of
design review row DR-11 are closed by the spare-gate lattice: the widest
square without logic in an arm is 9.72 um against 12 um (``make
check-gaps-top``).
