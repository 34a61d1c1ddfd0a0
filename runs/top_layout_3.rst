Top level, closure runs and third full sign-off
===============================================

The second top sign-off ended open on the static drop (4.13% and 4.16%
against 2%), and two of our own checks failed: flat timing (-44.8 ps at the
``pf_pline`` outputs) and the port registers' 30 ps bound (+38.2 ps). This
record covers the closure runs that followed, each ``make top`` on cores 0
to 7 (about 5.5 minutes from synthesis), and the full sign-off of the last
one. The layout is the one built from commit df39d03.

Static drop
-----------

Sign-off's drop analysis takes about 15 minutes after its workload run, so
we first made a quick analysis of our own (``make quick-ir``,
``scripts/quick_ir.tcl``) agree with it: the same layer and via
resistances, the bump points that sign-off reads, each SRAM and bank loaded
as sign-off loads it (an SRAM's Liberty power plus its ``macro_mw``, each
bank 31.46 mW) and every cell at the power of sign-off's own workload run.

==================================================  ==============  ==============
layout, power                                        quick VDD/VSS   sign-off
==================================================  ==============  ==============
second sign-off layout, its own workload power       4.02% / 4.21%   4.13% / 4.16%
run C, its own workload power                        1.86% / 1.77%   1.78% / 1.85%
run C, power of an earlier run matched by name       1.76% / 1.34%   (same run)
==================================================  ==============  ==============

With a run's own workload power the two agree within 0.1% at the worst node
of each rail, though the node itself can differ. With the power of an older
run, matched by instance name and master, the estimate misses the hot spots
of cells that repair renamed, so the estimate is only as good as its power.

The worst nodes were the SRAMs' own supply nodes: a 64x28 SRAM draws 6 mA
and a 256x64 SRAM 9 mA through M4 bars under one thin core M5 strap, and a
64x28 SRAM at the south edge lies 15 to 20 um south of the nearest VDD bump
row, so its current also ran 20 um down two 1.6 um M9 straps. A stand-in
bump above that SRAM took its drop from 2.1% to 1.3%, which split the drop
into the grid above the SRAM and the path to the bump. The cells next in
line sat at row ends beside the staging column and the banks, up to a whole
strap pitch (10.8 um) from the nearest M5 strap of a rail. The fixes, each
judged with the quick analysis on the routed layout before a run:

* M5 and M6 straps of their own every 1.08 um (0.312 and 0.416 um) over the
  256x64 and 64x28 SRAMs: 4.0% to 3.1% at the footprint SRAMs.
* Four M9 straps under each 16 um pad, each fed by the bump (the grid
  generator drops straps that stand closer than about 2 um), and M8 straps
  of 1.7 um every 5.4 um. M8 and M9 carry no signals, so neither costs
  routing. With the rest, 2.1% to 1.8% at the south-edge SRAM.
* A pair of M5 straps at every row end beside a bank or an SRAM, instead
  of M5 at half the pitch in the whole vertical channel (run A), which gave
  the same drop but crowded the channel's routes.

Clocks of the two levels
------------------------

Flat timing put the banks' registers 23 ps ahead of the top's at SS (418.4
against 441.6 ps), which moved the mean that the port budgets count from.
The bank's abstract now writes the mean clock arrival of its registers
beside each Liberty view (199.3 ps at SS), and after the tree
``flow/top_bank_clocks.tcl`` puts clock buffers in front of each bank clock
pin while they bring pin arrival plus that mean nearer the top's mean. One
buffer a bank was enough: the banks' means came to -5.2 to +11.5 ps from the
top's (443.6 ps), and flat timing at SS reads the banks 10.9 ps after the
top. Flat setup at SS went from -44.8 to +3.9 ps, hold at FF to +1.2 ps.

Fill port and the last misses
-----------------------------

The first closure run (A) missed setup by 26.9 ps and the second (B) by
63.6 ps, both at ``fill_data`` inputs: the fill port registers stood in the
hub, 175 um from their pins, and the input paths also carried hold
buffers. The 544 data and bitmap port registers now stay in a band along
the south edge through placement (``fill_band_height``, 10.8 um). A band of
21.6 um (run E) and a square for the fill tag register at the tracker
(run G) each missed setup on the tag decode by 11 to 15 ps, and were left
out. The port registers' worst offset from the mean fell from +38.2 to
+19.9 ps at SS (``make clocks-top``, bound 30 ps).

Run C then missed hold by 1.7 ps at one ring input and sign-off's port
buffer check at ``fill_valid``, whose buffer repair had taken out. A level
script now puts a buffer back at any input port whose loads hang on the
port, and a finish stage (``flow/top_finish.tcl``) gives each end that still
misses hold on the routed wires one buffer, with every other cell locked,
and routes only those nets again (one buffer, two nets in the final run).

Runs
----

=====  ===================================================  ==========  =========  =========  ==========
run    change                                               setup (ps)  hold (ps)  cells      drop (sign-off)
=====  ===================================================  ==========  =========  =========  ==========
2nd    second sign-off layout                               -2.1        +2.9       57,746     4.13/4.16%
A      grid, bank clock buffers, dense M5 in the channel    -26.9       +3.1       58,833
B      row-end straps instead of dense M5                   -63.6       +7.3       60,271
C      fill port band                                       +17.9       -2.0       56,688     1.78/1.85%
E      band 21.6 um, port buffers, finish stage             -14.9       +3.5       59,896
G      band 10.8 um, tag square at the tracker              -11.0       +0.4       57,472
F      band 10.8 um, port buffers, finish stage             +0.3        +0.8       56,704     1.78/1.85%
=====  ===================================================  ==========  =========  =========  ==========

Setup and hold are the flow's own final report (SS and FF), cells are the
placed logic cells. Run D, run F at four threads, gave the same figures.
The layouts of the other runs are kept only in this record; run F is the
layout of the commit above.

Buffers by kind in run F, against the second sign-off layout: hold buffers
12,412 (14,669), repair buffers 12,490 (6,278 on global routes alone, not
counted by kind then), 28,751 synthesized cells, 1,490 clock buffers and
one finish buffer. Hold buffers on scan hops were not counted apart and the
scan chains were not reordered along the tree's leaves.

Sign-off
--------

``signoff run signoff/top.toml -j 7 --record`` on cores 0 to 7, with the
bank signed off on its unchanged GDS (the bank rebuilt from scratch gives
the same GDS), took 57 minutes:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 41 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  grid         7 of 7 items passed, 103 s
   PASS  rtl          6 of 6 items passed, 283 s
   PASS  lvs          7 of 7 items passed, 464 s
   PASS  equiv        6 of 6 items passed, 854 s
   PASS  crossings    8 of 8 items passed, 1020 s
   PASS  electrical   13 of 13 items passed, 1197 s
   PASS  parasitics   3 of 3 items passed, 1203 s
   PASS  slack        36 of 36 items passed, 1204 s
   PASS  corners      11 of 11 items passed, 1204 s
   PASS  bench        16 of 16 items passed, 1271 s
   PASS  coverage     3 of 3 items passed, 1521 s
   PASS  macros       19 of 19 items passed, 1938 s
   PASS  exceptions   3 of 3 items passed, 1989 s
   PASS  clocks       16 of 16 items passed, 1989 s
   PASS  constrained  19 of 19 items passed, 1989 s
   PASS  sdc          21 of 21 items passed, 1990 s
   PASS  gatesim      24 of 24 items passed, 2006 s
   PASS  power        4 of 4 items passed, 2047 s
   PASS  routing      6 of 6 items passed, 2185 s
   PASS  ir           2 of 2 items passed, 2341 s
   PASS  mutants      2 of 2 items passed, 3299 s
   PASS  drc          3 of 3 items passed, 3390 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===========================  =====================  ==========================
figure                       value                  bar
===========================  =====================  ==========================
setup slack, func SS         +10.3 ps               0
hold slack, func FF          +0.6 ps                0
port register off the mean   18.5 ps (SS)           43.5 ps (5% of the period)
static drop VDD / VSS        1.78% / 1.85%          2%
power, workload at TT        187.8 mW               (each bank 31.46 mW of it)
coverage, lines / branches   99.5% / 99.1%          90%
mutants, all / control       29 of 30 / 19 of 20    85% / 70%
DRC, LVS, equivalence        pass                   
===========================  =====================  ==========================

Our own checks on the same layout: flat timing passes in both modes at SS
and FF (worst setup +3.9 ps, hold +1.2 ps), ``clocks-top`` passes (+19.9 ps
against 30 ps), ``ir-levels`` passes. ``check-gaps-top`` fails (39.7 um
without logic in the north arm, 42.8 um in the west arm of the horizontal
channel, against 12 um), and stays in ``signoff/pending``.

Not done: the scan chains were not ordered along the tree's leaves, no
hold margin below 15 ps was tried (run C lost up to 17 ps of hold between
the tree's estimate and the routed wires), and long nets over the banks got
no planned routes.
