Top level, spare gates over the arms (design review row DR-11)
=============================================================

The floorplan gap check (``make check-gaps-top``) failed on every routed
top so far. It measures the largest square without logic in each arm and
channel, and design review row DR-11 allows 12 um. On the closed top of
release 1.0 it read:

.. code-block:: text

   FAIL north_arm widest gap 39.74 um at (150.23, 265.41) in 130.68..193.34 x 191.16..322.92 um
   FAIL horizontal_channel widest gap 42.77 um at (14.42, 148.23) in 1.08..322.94 x 132.84..191.16 um
   FAIL west_arm widest gap 42.77 um at (14.42, 148.23) in 1.08..130.68 x 132.84..191.16 um
   FAIL east_arm widest gap 28.62 um at (276.21, 162.54) in 193.34..322.94 x 132.84..191.16 um
   ok   south_arm widest gap 5.40 um at (172.80, 1.08) in 130.68..193.34 x 1.08..132.84 um

Cause
-----

Every arm holds logic, but little of it. After placement the north arm
holds 418 um2 of cells on 7,684 um2 of rows (5.4%), the west arm 13.1% and
the east arm 15.0% (``build/top/reports/regions.txt``). The placer draws
each unit's cells towards its pins and its neighbours, so the ring node and
registers sit as a narrow column along the north arm's west edge, and the
lookup and link logic along the banks' pin edges. Spreading the logic over
the arms would lengthen the wires of a top that closes with 10 ps of setup
slack, and repeat its closure.

The plan already gives the top's spare area to decap and ECO spare cells.
We lay the spares on a lattice over the arms, the hub and the channels,
after routing, so that nothing else in the layout moves.

Fix
---

The finish stage (``flow/top_finish.tcl``, which sources
``flow/top_spares.tcl``) now puts a spare gate at every point of an 8.64 um
lattice that has no logic cell and no macro within 1.08 um. Each spare is
a NAND2, NOR2, INV or BUF in turn, with its inputs on a tie-low cell beside
it. Both are fixed and dont-touch, and only their tie nets are routed, in
the same incremental route as the stage's hold buffers. Every lattice point
thus has logic within about 1 um, which bounds a square without logic to
the pitch plus twice that reach, about 10.8 um.

=============================================  ==============
finish stage (``make top``, cores 0 to 7)      figure
=============================================  ==============
lattice points with logic or a macro in reach  295
spare gates placed                             172 (43 of each kind)
points without a free site                     2, at y = 4.32 um among packed cells of the fill port band
router violations                              0
setup / hold at the stage                      +0.4 / +0.6 ps, as before
wire length                                    913,312 um (+30 um)
=============================================  ==============

The picture (``make cells-image-top``, ``runs/top_cells.png``) shows the
logic cells in grey, the spares in red and the macros in outline.

.. image:: top_cells.png

Gap check
---------

.. code-block:: text

   ok   north_arm widest gap 9.50 um at (133.22, 303.48) in 130.68..193.34 x 191.16..322.92 um
   ok   horizontal_channel widest gap 9.18 um at (83.00, 168.75) in 1.08..322.94 x 132.84..191.16 um
   ok   vertical_channel widest gap 9.50 um at (133.22, 303.48) in 130.68..193.34 x 1.08..322.92 um
   ok   hub widest gap 2.81 um at (159.41, 164.97) in 130.68..193.34 x 132.84..191.16 um
   ok   west_arm widest gap 9.18 um at (83.00, 168.75) in 1.08..130.68 x 132.84..191.16 um
   ok   east_arm widest gap 8.75 um at (258.61, 142.83) in 193.34..322.94 x 132.84..191.16 um
   ok   south_arm widest gap 5.40 um at (172.80, 1.08) in 130.68..193.34 x 1.08..132.84 um
   info east_region widest gap 115.29 um at (343.82, 1.08) in 322.94..484.92 x 1.08..193.32 um
   GAPS PASS

==================  ===================  ===================
region              release 1.0          with spares
==================  ===================  ===================
north arm           39.74 um             9.50 um
west arm            42.77 um             9.18 um
east arm            28.62 um             8.75 um
hub                 2.81 um              2.81 um
south arm           5.40 um              5.40 um
==================  ===================  ===================

Note that the spares fill the gaps; the top's own logic is placed as
before. The check counts a spare as logic, since it is a gate that an ECO
can wire in.

Sign-off of the top
-------------------

``signoff run signoff/top.toml -j 7`` (cores 8 to 14, 61 minutes, no
``--record``, on the layout of commit a07ecb5) passed every check:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

======================  ================  ================
figure                  release 1.0       with spares
======================  ================  ================
setup, SS               +10.3 ps          +10.3 ps
hold, FF                +0.6 ps           +0.6 ps
port skew               18.5 ps           18.5 ps
power                   187.81 mW         187.81 mW
static drop             1.85%             1.85%
placed cells            56,730            57,074
cell area               8,591.9 um2       8,613.9 um2
wire length             913,282 um        913,312 um
======================  ================  ================

The figures stayed within the record's bounds, so the run was not
recorded again. The top's late kit update ECO had to be redone on this
base; see *The top's ECO on the spare-gate layout*.
