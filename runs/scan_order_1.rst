Scan chains along the clock tree's leaves (closure class 4, first runs)
=======================================================================

The closed top holds 12,412 hold buffers, 7,826 of them on scan hops (the
net from one scan flop's QN to the next one's SI, traced through the hold
buffers on it), and each bank 7,005, 4,177 of them on scan hops. The
chains are stitched by location after the first global placement
(``flow/scan_stitch.tcl``), before the tree exists, so two neighbours in a
chain often hang on different leaves of the tree. At the fast corner the
skew between those leaves exceeds a hop's clock-to-Q and wire delay, and
the hold repair after the tree (15 ps margin) buffers the hop.

Fix under test
--------------

``flow/scan_order.tcl`` runs in the tree stage, right after the tree and
before the repair, when a level's settings hold ``scan_order_by_leaf``.
Each chain keeps its flops, its first and its last flop, so the scan ports,
the rule that a chain does not end on a crossing capture and the chain
report stay as they are. Its inner flops are taken leaf by leaf: the leaves
(the drivers of the flops' clock pins, clock buffers or clock gates) in a
snake over the centres of their flops in 10.8 um bands, each leaf's flops
in a snake of their own in 5.4 um bands. Buffers left on old hops go. The
step is committed with no level using it; the runs below set it in the
level's settings (four lines in ``flow/top.tcl``, and the same four in
``flow/bank.tcl`` for run B).

Runs (``make top`` and ``make bank``, cores 0 to 7, eight threads, from
commit e9cd6bc with the settings added; the builds take about five
minutes):

- Run A: the top alone, on the closed bank.
- Run B: both levels.

Leaf changes along the chains (``reports/scan_order.txt``):

=========================  ====================  ===============  =======================================
chain                      flops                 leaves           leaf changes, before to after
=========================  ====================  ===============  =======================================
top 0, 1, 2 (core_clk)     4,009 each            439, 409, 463    3,279, 2,296, 2,370 to 440, 410, 464
top 3 (ring_clk)           78                    10               22 to 11
bank 0, 1, 2 (core_clk)    1,938, 1,939, 1,939   164, 190, 204    1,516, 1,451, 1,140 to 165, 191, 205
bank 3 (ring_clk)          63                    9                32 to 10
=========================  ====================  ===============  =======================================

Cells by kind on the finished layouts (instance names of the repair steps;
logic and clock cells as synthesized and built by the tree; fill, decap
and taps left out):

==========================  =========  ========  ========  ===========  ===========
kind                        top now    run A     run B     bank now     run B bank
==========================  =========  ========  ========  ===========  ===========
hold buffers                12,412     5,743     6,693     7,005        3,221
- on scan hops              7,826      968       1,019     4,177        466
- elsewhere                 4,586      4,775     5,674     2,828        2,755
load and slew buffers       7,252      7,026     6,807     0            0
rebuffer (setup repair)     5,238      5,030     4,849     2,470        2,737
long-wire buffers           787        482       360       0            0
port buffers (in, out)      725        713       729       720          720
spare gates and ties        344        340       344       0            0
all placed cells            57,087     49,671    50,079    34,370       30,880
==========================  =========  ========  ========  ===========  ===========

At the tree stage, before routing, run A has 922 hold buffers on scan hops
(7,630 now) and 4,276 elsewhere (4,322); run B's bank 382 (3,881).

Timing, the flow's own stage reports (setup at SS, hold at FF, on the
router's parasitics):

==============================  ==============  ==============  ==============
figure                          now             run A           run B
==============================  ==============  ==============  ==============
setup / hold, top final (ps)    +0.3 / +0.8     +11.2 / +0.8    +18.4 / +1.5
setup / hold, bank final (ps)   +43.3 / +11.4   (unchanged)     +36.3 / +11.8
router violations               0               0               0
top cell area, finish stage     8,821 um2       8,223 um2       8,256 um2
==============================  ==============  ==============  ==============

Run A's top (``make image-top`` and ``make cells-image-top``; logic cells
grey, spare gates red). As on the closed top (``top_cells.png``), the
logic gathers around the hub and along the banks' pin edges.

.. image:: scan_order_top.png

.. image:: scan_order_top_cells.png

Own checks on the runs' layouts (same targets as for the closed design):

- Run A: scan shift through every chain passes, equivalence of the top's
  netlist passes, SLVT 7.5% of the top's logic cells, the gap check passes
  (widest 10.53 um in the north arm), flat timing passes (+15.2 ps setup at
  SS, +0.9 ps hold at FF), and ``make clocks-top`` passes (port registers
  at most 21.8 ps off the mean).
- Run B: scan shift, four-state reset, SLVT (bank 18.5%, top 6.2%, block
  15.0%), equivalence of both levels and the gap check pass. Two fail:
  ``make clocks-top``, a port register (``u_tags.held``) 60.2 ps off the
  mean at SS (bound 30 ps), and flat timing, hold -0.0 ps at one endpoint
  at FF in both modes. The top's tree came out different on the new
  bank views (129 leaves instead of 103; registers from 370 to 462 ps at
  SS, against 381 to 425 ps now). ``u_tags.held`` hangs on
  ``clkbuf_leaf_123_core_clk``, a BUFx4 with 22 sinks and a 94 ps slew at
  the end of a deeper branch (``clkbuf_leaf_25_core_clk``, then
  ``clkbuf_7_0__f_core_clk``), so it arrives 60 ps after the mean. Not
  yet fixed.

Late kit update ECO on run A
----------------------------

``make eco-top`` on run A's top (cores 0 to 7, eight threads; the bank's
ECO rebuilt the same):

==================================  ===================  ===================
figure (the stage's own report)     ECO of the closed    ECO of run A
                                    top (eco_3 record)
==================================  ===================  ===================
banned cells before                 19,032               13,597
banned cells after                  0                    0
rounds                              1                    1
cells added / resized / moved       2,017 / 19,227 /     2,505 / 13,755 /
                                    4,062                4,077
setup / hold at the stage (ps)      +1.1 / +3.5          +2.3 / +5.2
router violations                   0                    0
placed cells after the ECO          58,893               51,967
==================================  ===================  ===================

Own checks on run A's ECO, with the update's views: flat timing passes
(setup +2.3 ps at SS, hold +5.2 ps at FF, both modes), scan shift and
equivalence of the top pass, the gap check passes (9.45 um). The clock
balance fails: ``make eco-clocks-top`` puts ``u_tags.held`` 41.5 ps off
the mean at SS (bound 30 ps; 26.2 ps at TT). The register hangs on
``clkbuf_leaf_66_core_clk`` (BUFx4, 14 sinks), one of the 15 leaf buffers
that ``clkbuf_leaf_27_core_clk`` (BUFx6f, a branch buffer despite its
name) drives. With the update's extraction that branch net carries 52.9 fF
instead of 39.3 fF and its slew rises from 89 to 118 ps, so the register
arrives 48 ps later than on run A's base layout. The same register is the
worst one in run B's base layout, at the end of another weak branch.

A first try at a fix moved port registers off leaves whose buffer hangs on
another leaf's net (an edit of ``flow/top_port_clocks.tcl``, run A rebuilt,
not committed). It moved none: ``clknet_leaf_27_core_clk`` drives only
leaf buffers, so ``u_tags.held``'s leaf is not below a register leaf, and
the layout came out as run A's.

Run C: run A with a tighter clock slew
--------------------------------------

Run C is run A with ``clock_max_slew`` at 45 ps instead of 55 ps in
``flow/top.tcl``, so that the tree's branch buffers keep room for the
update's heavier wires (one run, cores 0 to 7, ``make top``, then ``make
eco-top``):

==================================  ===================  ===================
figure                              run C                run C's ECO
==================================  ===================  ===================
setup / hold, stage report (ps)     +27.3 / +0.6         +4.8 / +12.5
placed cells                        49,145               51,120
hold buffers on scan hops / other   972 / 4,448
port registers off the mean at SS   18.1 ps, pass        24.4 ps, pass
(``clocks-top``, bound 30 ps)
flat timing, func mode              setup +17.1 ps SS;   setup +3.2 ps SS,
                                    hold -2.6 ps FF,     hold +9.1 ps FF,
                                    FAIL at 3 ends       pass
scan shift, equivalence, gaps       pass                 pass
SLVT of the top's logic cells       7.0%                 10.2%
banned cells before the ECO                              14,268, 0 after
ECO cells added / resized / moved                        1,975 / 14,371 /
                                                         4,364, one round
==================================  ===================  ===================

The ECO's clock balance now passes. The base layout's flat timing misses
hold by 2.6 ps at three ``ring_clk`` ends of the ring node
(``u_ring_node.access_data[26]``, ``[25]`` and ``access_address[2]``),
which the flow's own report of the top alone does not see: flat, the
banks' ring registers (mean 183.2 ps) pull the mean arrival that the
ring ports' budgets count from below the top's own (188.4 ps). Not yet
fixed; sign-off was not run on run C.

What it means
-------------

Reordering the chains along the leaves removes about 6,700 of the top's
hold buffers (run A) and 3,800 of each bank's (run B), with setup and hold
held at both levels and an ECO that still closes in one round. It is not
adopted yet: the top's port register ``u_tags.held`` ends on a weakly
driven clock branch and misses the plan's 30 ps in run A's ECO and in run
B. The branch buffers are sized at the tree stage for a 55 ps slew on the
base kit's wires; run C's 45 ps target gives them room for the update's
heavier wires and passes the clock balance after the ECO, but leaves a
2.6 ps hold miss at three ring node inputs in the flat timing of the base
layout. The next steps are to close that miss, then sign off both designs
on the reordered chains. Not run: sign-off on either run's
layouts, the drop and power of the reordered designs. The closed design
and its sign-off stay on the chains as stitched before the tree.
