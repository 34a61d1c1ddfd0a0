Release 1.2 layouts: hold and repair buffers cut at their causes
================================================================

Release 1.1 carried 12,412 hold buffers at the top and 7,005 in each bank,
and the top another 13,279 repair buffers, against 28,741 synthesized top
cells. This record follows the runs that cut them at their causes, with no
RTL or bench change: scan chains ordered along the clock tree's leaves at
both levels, hold margins measured stage by stage, and the router's
crosstalk buffering turned off at the top. Keeping the port registers and
the banks' clock pins at the mean clock arrival took most of the runs.

All runs are ``make bank`` and ``make top`` on cores 0 to 7 with eight
threads, each a few minutes long. Counts are those of ``make cell-kinds``
(``scripts/cell_kinds.py``) on the final DEF, and timing figures are the
flow's own stage reports (setup at SS, hold at FF) unless a sign-off run is
named.

Causes found
------------

**Scan hops.** The chains were stitched by placement before the tree, so
neighbours on a chain hung on different leaves and 7,830 of the top's and
4,177 of each bank's hold buffers sat on scan hops (record *Scan chains
along the clock tree's leaves*). Both levels now take the order along the
leaves after the tree. The top's scan hops keep 658 hold buffers (run I).

**Repair buffers at the top.** The buffers were drawn by kind
(``make repair-image-top``) and traced back to the nets of the netlist
that they split (``make repair-nets-top``). In release 1.1, 7,252 load and
slew buffers and 789 long-wire buffers came from the global route stage's
repair, which reported 5,298 nets "into or over blocks that need sharper
edges" and buffered 6,059 nets with 7,464 buffers. That is the router's own
crosstalk cure, aiming at edges of about 71 ps among the banks, where the
libraries allow 320 ps. Sign-off times no crosstalk. The broadcast nets
from the fill and staging units in the south arm to the four dispatch
registers (about 1,080 nets of about 210 um) took most of them. Only five
routed nets pass over a bank, so routes over the banks were not a cause,
and planned repeaters or layer rules were not needed. On the same tree
stage database, the repair with the cure turned off inserted 95 buffers in
87 nets. The top now turns it off (``crosstalk_buffering 0``, through the
repair settings hook of ``tools/pnr_hooks.tcl``). The 5,194 timing
rebuffers mostly come from the first timing-driven global placement
(6,933 stand in ``global_place.def`` of release 1.1), not from setup
repair, and were left alone.

**Hold margins.** Every hold repair kept 15 ps. ``make hold-margin-bank``
and ``hold-margin-top`` now compare, endpoint by endpoint, the slack that
each stage's repair left with the routed slack (record *Hold margins by
stage, measured on release 1.1*). A stage that a later repair follows must
cover the 99th percentile of the losses near its margin, the last stage the
largest, each with a guard of 3 ps. Measured on release 1.1 the proposal
was 6 and 12 ps in the bank and 10, 7 and 6 ps at the top (tree, route,
finish). With the chains reordered and the crosstalk cure off the losses
shrank, and the same rule on runs I, J and K gave the margins below. Each
is the largest that runs J and K asked for (run I still had margins near
release 1.1's proposal). The top's finish stage keeps 6 ps rather than 4.

=====  ======  ==========  ===========================  =========
level  stage   release     cover asked by runs I, J, K  release
               1.1 (ps)    (ps)                         1.2 (ps)
=====  ======  ==========  ===========================  =========
bank   tree    15          5, 4, 5                      5
bank   route   15          9, 7, 6                      7
top    tree    15          5, 6, 6                      6
top    route   15          5, 6, 5                      6
top    finish  0           4, 4, 4                      6
=====  ======  ==========  ===========================  =========

The finish stage's 6 ps covers the extraction difference
between the flow and sign-off (up to 3.8 ps near failing ends on release
1.1). Run M's own comparison asks for no more than these (bank 5 and 7,
top 5, 5 and 5 ps).

Clock structure
---------------

The banks' clock pins and the port registers kept the most runs busy.
Three estimates of the tree disagree: the tree stage's placement estimate,
the global routes and the routed wires. On run G the global routes put the
top's mean arrival at SS 50 ps later than the routed wires did (431 against
378 ps), and on run H 78 ps later (470.6 against 392.6 ps), while the tree
stage's estimate came within 5 ps of the routed mean on core_clk.

**Bank clock pins.** Release 1.1 balanced them at SS only, with a whole
BUFx4 as the step. Run C of the scan order record then missed flat hold by
2.6 ps at FF, because the banks' ring registers came 5.2 ps ahead of the
top's. ``flow/top_bank_clocks.tcl`` now puts buffers beside each pin and
picks each one's size among BUFx3, BUFx4, BUFx4f, BUFx5 and BUFx6f so that
the larger of the SS and FF gaps is least, against the mean that the
constraints count from (the sign-off helper's ``mean_clock_arrival``).
BUFx2 is left out because the late kit update bans it.

===  ==============================================  =====================================
run  bank clock pins                                 routed result
===  ==============================================  =====================================
D    sized buffers; a late pin moves up the tree     tree stage: ring pin of u_bank3 28 ps
                                                     late after four moves
E    pins off the tree builder, own branches from    no tree net near the pins left room,
     a tree net within 60 um                         the branches fell back to the clock
                                                     ports and slowed the whole tree (top
                                                     registers up to 488 ps); dropped
F    D, with 0, 1 or 2 levels up tried and the best  tree stage within 3.2 ps; routed ring
     kept                                            pins up to 44 ps early (long wires to
                                                     the moved pins); flat hold -5.8 ps at
                                                     SS
G    F, sized again on global routes                 flat timing passes; routed core_clk
                                                     pins 15 to 23 ps late, since the
                                                     global routes misjudge the tree
H    sized once at the tree stage, no moves          core_clk within 1.1 ps at SS and
                                                     4 ps at FF, ring_clk within 1 ps at
                                                     SS and 6 ps at FF
===  ==============================================  =====================================

Runs H to O keep H's way. On run O the banks' registers lie within 8.5 ps
of the top's mean at every corner (routed, ``reports/clock_balance.txt``),
against +11 ps at SS in release 1.1. Where no buffer is the best choice the
gap stays up to 8.5 ps, since one buffer is the smallest step up.

**Port registers.** The registers that a port reaches are moved among the
leaves of their clock gate when they lie more than a target off the mean.
In release 1.1 the route stage moved them again on global routes. On run H
that moved 33 registers onto one leaf of the gated ``u_tags.u_request``
group, whose slew rose to 140 ps, and ``u_tags.u_request.q[22]`` ended
64.2 ps after the mean (``make clocks-top`` bound 30 ps). They now move at
the tree stage only, with a target of 12 ps (25 before), and once more in
the finish stage on the routed wires with a target of 20 ps, which leaves
10 ps for the late kit update. The same gated group was the latest in runs
F, G, J and K: it sits twelve levels deep (a leaf, the clock gate and three
buffers behind it), and every level grows a little on routed wires. In the
finish stage a clock gate whose port registers stay late therefore takes
its clock one tree level higher, when that brings the group nearer the
mean. No gate needed that on runs L and M, so that step has not run on a
layout yet.

The tree's slew target stays at 45 ps (run C), so that branch buffers keep
room for the update's wire capacitance.

Runs
----

==========  ==========================================  ========  ========  ========  ========  ==============  =====================
run         change                                      top hold  top       bank      bank      top setup /      flat timing and
                                                        buffers   placed    hold      placed    hold (ps)        clocks-top
==========  ==========================================  ========  ========  ========  ========  ==============  =====================
release     (the closed design)                         12,412    57,087    7,005     34,370    +0.3 / +0.8      pass
1.1
F           both levels reordered, slew 45, bank pins   5,988     about     3,221     30,880    +33.6 / +1.9     flat hold -5.8 ps,
            sized at SS and FF, moved up where late               49,100                                         clocks-top 34.5 ps
G           F, pins sized again on global routes, port                                                          pass (clocks 23.7 ps)
            target 12 ps within 60 um
H           pins sized once at the tree stage                                                                   flat setup -1.5 ps,
                                                                                                                clocks-top 64.2 ps
I           port moves at the tree stage only,          6,493     43,697    3,092     30,676    +6.1 / +9.3      pass (clocks 15.8 ps)
            crosstalk cure off, hold margins 6/12 and
            10/7/6
J           margins from I: 5/9 and 5/5/6               4,114     41,041    3,068     30,629    +16.5 / +6.2     fail (clocks 30.0 ps)
K           margins from J: 4/7 and 6/6/6, port moves   4,810     41,549    2,939     30,649    +29.6 / +6.4     pass (clocks 21.4 ps)
            in the finish stage
L           bank tree margin 5, gate step in the        5,555     42,158    2,967     30,528    +35.9 / +6.8     pass (clocks 26.0 ps)
            finish stage
M           L with the bank clock script in one pass    5,555     42,158    2,967     30,528    +35.9 / +6.8     pass (clocks 26.0 ps)
N           M with port buffers named without brackets  5,555     42,158    2,967     30,528    +35.9 / +6.8     pass; gaps 12.04 um
O           N with spare gates beside the banks         5,555     42,164    2,967     30,528    +35.9 / +6.8     pass (clocks 26.0 ps)
            (the release 1.2 layouts)
==========  ==========================================  ========  ========  ========  ========  ==============  =====================

Counts of runs F to H were not taken with ``make cell-kinds``. Run F's
are the instances named ``hold`` and the finish stage's cell count; run F
reused the reordered bank of the scan order record's run B.
The hold buffer counts move by several hundred between runs whose only
difference is a margin of 1 ps in the bank, because a new bank view moves
the top's placement and tree.

Run M is run L with the bank clock script rewritten without the global
route and move-up paths, which no run used any more. Its layouts differ
from L's in instance names only, and every figure is the same.

Run M's top failed its sign-off run: 188 nets had no parasitics, and the
power and drop analysis stopped on ``fill_tag\[4\]_port18460``. With the
crosstalk cure off, repair hung the loads of 117 input ports back on the
ports, and ``flow/top_port_buffers.tcl`` gave each port a buffer named
after the port, bus brackets included, which the extraction escapes and
sign-off then does not find. Run N names them without the brackets
(``fill_tag_4_port``). Its layouts have the same cells and the same
figures as run M's (setup +35.9 ps, hold +6.8 ps, flat timing, clock
balance 26.0 ps and 25.7 ps after the ECO). The bank was not rebuilt.

Run N then failed the gap check of the arms (``make check-gaps-top``,
design review DR-11): 12.04 um without logic at the north arm's west edge,
beside ``u_bank0``, against 12 um. The spare gate lattice counted the row
end caps there as logic, since their cell class is not plain ``CORE``, so
the lattice column beside each bank never got spares, and the buffers that
used to fill that strip are gone. Run O counts the end caps as the other
physical cells. It places 164 spare gates instead of 161, the widest gap is
9.72 um (west arm, at the die's west edge; the north arm's is 9.50 um), and
every other figure is run N's. Run O's layouts are the release
1.2 layouts.

Run O by kind
-------------

==================================  =======  =======  =========  =========  =======  =======  ==========  ==========
kind                                top 1.1  top 1.2  top ECO    top ECO    bank     bank     bank ECO    bank ECO
                                                      1.1        1.2        1.1      1.2      1.1         1.2
==================================  =======  =======  =========  =========  =======  =======  ==========  ==========
hold buffers                        12,412   5,555    12,413     5,612      7,005    2,967    7,005       2,967
load and slew buffers               7,252    388      7,544      445        0        0        0           0
timing rebuffers                    5,238    5,194    5,347      5,194      2,470    2,650    2,470       2,650
long-wire buffers                   789      0        1,256      0          0        0        0           0
port buffers, in                    605      713      605        713        649      649      649         649
port buffers, out                   121      128      121        128        71       71       71          71
spare gates and ties                344      328      344        328        0        0        0           0
clock tree cells                    1,496    1,445    1,496      1,445      498      498      498         498
logic rebuilt by repair             72       41       72         41         636      718      636         718
inverters of the ECO's split cells  0        0        1,148      657        0        0        1,634       1,632
tie cells                           4        4        4          4          0        0        0           0
synthesized logic                   28,741   28,355   28,741     28,355     23,037   22,971   23,037      22,971
macros                              13       13       13         13         4        4        4           4
all placed cells                    57,087   42,164   59,104     42,935     34,370   30,528   36,004      32,160
==================================  =======  =======  =========  =========  =======  =======  ==========  ==========

Without the macros, as the targets count them, the top holds 42,151 placed
cells (57,074 in release 1.1) and each bank 30,524 (34,366). The top's
hold buffers on scan hops fell from 7,830 to 658 on run I; on run M they are
counted with the rest.

The release 1.1 and 1.2 tops with their buffers by kind (hold cyan, load
and slew orange, timing rebuffers magenta, long-wire green, port buffers
yellow, logic grey):

.. image:: top_buffers_1_1.png

.. image:: top_buffers_1_2.png

The late kit update ECO on run O (run P)
----------------------------------------

``make eco-bank`` and ``make eco-top`` on run O (cores 9 to 14 and 0 to
7, eight threads), then ``make frozen-except``. The top's column is run P,
the ECO with 5% of slew in hand (section Sign-off of run O):

===============================  ==============  ==============  ==============  ==============
figure (the stage's own report)  bank 1.1        bank 1.2        top 1.1         top 1.2
===============================  ==============  ==============  ==============  ==============
banned cells before              6,607           4,021           19,032          5,954
setup / hold after (ps)          +25.0 / +12.8   +10.9 / +10.5   +1.1 / +3.5     +8.3 / +8.0
moved cells ([frozen] except)    71              69              4,062           665
placed cells after               36,004          32,160          59,104          42,935
===============================  ==============  ==============  ==============  ==============

The top's banned cells fell with its buffers: 5,297 BUFx2 against 17,884.
On the ECO layouts ``make eco-clocks-top`` puts the port registers at most
25.6 ps off the mean (bound 30 ps), and flat timing with the update's
views passes (setup +10.9 ps at SS, hold +8.0 ps at FF, both modes), both
on run P; run O's ECO gave 25.7 ps, +10.9 and +7.6 ps.

Own checks on run O before sign-off
-----------------------------------

- ``make flat-timing``: passes in both modes, setup +29.6 ps at SS, hold
  +17.1 ps at SS and +4.7 ps at FF.
- ``make clocks-top``: port registers at most 26.0 ps off the mean
  (``u_reset.u_core_sync.meta``, early), bound 30 ps.
- ``make check-gaps-top``: widest gap without logic 9.72 um in the west
  arm and on the ECO as well (the north arm's: 9.50 and 9.45 um) (runs I to M were not checked for gaps).
- ``signoff run signoff/top.toml --only electrical,slack,clocks`` on run
  M's top: PASS,
  setup +22.0 ps, hold +5.6 ps. With the crosstalk cure off no slew or
  load limit of the libraries or constraints is missed.

Sign-off of run O
-----------------

``signoff run NAME.toml --record`` (signoff 1.6d, cores 8 to 14, ``-j 7``)
on the four designs, one at a time, with our own checks on cores 0 to 7:
first as one ``make signoff SIGNOFF_MODE=--record`` on run M, stopped when
the top failed (the bracket names above), then by hand on runs O and P in
the order that ``make signoff`` keeps. The bank and its ECO were not
rebuilt after their runs, and their DEFs stayed byte-identical.

The first top ECO sign-off (run O) failed its electrical check: two hold
buffers that the ECO had turned from BUFx2 into the update's hold footprint
(HB2xp67), ``hold16321`` driving an SRAM input and ``hold19422``, reached a
slew of 323.6 ps at SS against 320 ps. The stage's own extraction had them
under the limit, since sign-off's extraction counts via resistance. Run P
repeats the top's ECO with 5% of slew kept in hand (``eco_slew_margin``);
``hold16321`` becomes a BUFx3, the electrical check passes, and the ECO
moves 665 cells instead of 663. The bank's ECO, which keeps no margin, came
out the same.

Sign-off figures, release 1.1 / 1.2 (``runs/signoff.csv`` of commit
f7ad354 and now):

==================  =====================  =====================  =====================  =====================
figure, 1.1 / 1.2   bank                   bank_eco               top                    top_eco
==================  =====================  =====================  =====================  =====================
setup slack         +70.7 ps / +90.1 ps    +25.0 ps / +24.3 ps    +10.3 ps / +22.0 ps    +7.6 ps / +8.3 ps
hold slack          +11.3 ps / +9.2 ps     +12.8 ps / +9.8 ps     +0.6 ps / +7.2 ps      +2.6 ps / +6.4 ps
power at TT         31.46 mW / 31.45 mW    31.49 mW / 31.49 mW    187.81 mW / 187.10 mW  188.60 mW / 187.51 mW
cell area           4,993 um2 / 4,686 um2  5,009 um2 / 4,701 um2  8,592 um2 / 7,387 um2  8,833 um2 / 7,432 um2
wire length         251.1 mm / 257.6 mm    252.5 mm / 258.8 mm    913.3 mm / 827.9 mm    919.1 mm / 829.8 mm
synth cells         23,646 / 23,646        23,646 / 23,646        28,753 / 28,861        28,753 / 28,861
timed endpoints     25,298 / 25,298        25,298 / 25,298        56,612 / 56,612        56,612 / 56,612
excepted endpoints  824 / 824              824 / 824              1,244 / 1,244          1,244 / 1,244
exceptions          12 / 12                12 / 12                15 / 15                15 / 15
==================  =====================  =====================  =====================  =====================

Own checks on run O and its ECO (run P): scan shift through every chain at
both levels, four-state reset, SLVT share (bank 18.9%, top 6.4% of logic
cells), equivalence of both levels' netlists, flat timing in both modes at
SS and FF, ``clocks-top`` (26.0 ps) and ``eco-clocks-top`` (25.6 ps),
the gap check (9.72 um) and ``ir-levels`` (1.83% on VDD at ``u_bank0``,
1.35% on VSS; ECO 1.85%) all pass, as do ``check-power-sources`` and
``check-frozen-except``.

``make handoff`` and ``make check-handoff-sdc`` on these layouts: each
hand-off SDC, read without the sign-off installation, gives the port
paths' worst setup and hold slack of its sign-off run within 0.001 ps in
all 24 runs (four designs, two modes, three corners), on sign-off's own
extraction and Liberty copies.

Hold margins against sign-off's own routed slack (``make hold-margin-bank``
and ``hold-margin-top`` with ``HOLD_SIGNOFF_ROOT=build/signoff``): the
cover that each stage asks for is 5 and 7 ps in the bank, and 6, 6 and 6 ps
at the top, equal to the margins in use. No endpoint that a stage left
within its margin ends below 0.

Not done or not run
-------------------

- The step that moves a clock gate one tree level higher has not acted on
  any layout (runs L and M needed none).
- Banks' clock pins that need less than one buffer's delay keep up to
  8.5 ps of gap; a finer step (another tap on the tree) was not tried.
- Crosstalk is not analysed by sign-off or by us; the top's edges among
  the banks are now only as sharp as the libraries' limits ask.
- The timing rebuffers from the first timing-driven placement were not
  studied further.
