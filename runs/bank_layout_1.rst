Bank, clock tree to GDS
=======================

We took the placed bank (see the placement record) through the clock trees,
timing repair, global and detailed routing, fill and the GDS merge with
``make bank``. The abstract is now written from the final database, with
one corner loaded in each session and from the functional SDC without its
``set_driving_cell`` lines. The whole flow from synthesis to the abstract
took 75 s on cores 0 to 7.

Clock trees
-----------

Both trees are built on LVT buffers (BUFx4, BUFx6f, BUFx12, with a BUFx12
root), with clock wires estimated on M5, a slew aim of 55 ps at SS and a
skew bound of 30 ps. ``core_clk`` got 493 buffers for 5,821 sinks (271
clock gates among them), ``ring_clk`` 17 buffers for 64 sinks.

.. code-block:: text

   [INFO CTS-0901]  Latency 194.4 - 223.0 ps, skew 28.6 ps, largest slew at a register 57.1 ps, wire 11101 um
   [INFO CTS-0901]  Latency 105.1 - 107.3 ps, skew 2.2 ps, largest slew at a register 18.6 ps, wire 108 um

We first took the four SRAM clock pins off ``core_clk`` before the tree and
hung each on the nearest register leaf afterwards. Nearly every register
near the SRAMs sits behind a clock gate, so the nearest ungated leaf was 90
to 143 um away, all four pins landed on one leaf, and the SRAMs were clocked
about 350 ps after the registers (setup -340 ps before repair, and 5,962
hold buffers that still left -209 ps). Left on the clock net, the tree
builder gives each SRAM a leaf buffer of its own on the register tree. On
the final layout the SRAM clock pins then arrive at 188 to 199 ps at SS
(midway between early and late), against a register mean of 190 ps, so we
kept that.

====================================  ==================  ==============
figure                                SRAMs re-hung       SRAMs as leaves
====================================  ==================  ==============
worst setup slack after the tree      -340.5 ps           -23.7 ps
hold buffers in the first repair      5,962               5,806
worst setup, hold after repair        -220.4, -209.2 ps   +17.3, +14.0 ps
====================================  ==================  ==============

Repair
------

After the tree the SDC is read again, so the port budgets count from the
mean register arrival, and setup is repaired at SS and hold at FF with both
corners loaded (10 ps of setup margin, 15 ps of hold margin). Nearly all of
the 5,806 hold buffers sit on the scan hops (QN to SI), which fail hold at
FF by a few ps once the tree has skew. A hold margin of 5 ps still took
3,977 and 10 ps took 4,350, so we kept 15 ps. The global-route repair added
another 566 hold buffers. SLVT stays at 12.4% of the cells, against the 28%
allowed.

Routing
-------

Signals route on M2 to M6 and clocks on M4 to M6, with 25% of each layer's
capacity held back in global routing. Global routing left no gcell edge over
its real capacity (5 edges over the adjusted capacity, all with free
tracks). The detailed route closed in five passes, and the router's checker
found nothing again after fill.

.. code-block:: text

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9903] check_drc: 0 violations.
   [INFO ANT-0002] Found 0 net violations.

Figures by stage
----------------

Setup is the worst slack at SS, hold the worst over SS and FF, on placement
estimates up to the tree, global-route estimates at global route and
extracted wires after detailed routing. The placement figures are for ideal
clocks. Overflow counts gcell edges over their real capacity, and in brackets
those over the capacity that global routing is given.

======================  ==========  ========  =========  ==============  ===  ===========  =====  ======
stage                   setup (ps)  TNS (ps)  hold (ps)  overflow        DRC  utilization  SLVT   cells
======================  ==========  ========  =========  ==============  ===  ===========  =====  ======
placement               +16.7       0         +11.6      0 (12, trial)   --   62.4%        15.2%  26,546
tree, before repair     -23.7       -107.1    -33.3      --              --   62.9%        14.9%  27,056
tree, repaired          +17.3       0         +14.0      --              --   66.2%        8.9%   33,488
global route            +19.2       0         -12.1      0 (5 adjusted)  --   66.2%        8.9%   33,488
global route, repaired  +18.8       0         +15.0      0 (2 adjusted)  --   66.7%        12.4%  34,054
detailed route          +38.8       0         +13.6      --              0    66.7%        12.4%  34,054
final, filled           +38.7       0         +13.6      --              0    66.7%        12.4%  34,054
sign-off                +77.0       0         +13.6      --              0    --           --     --
======================  ==========  ========  =========  ==============  ===  ===========  =====  ======

The clock figures of the sign-off timing:

==========================  ========  ========  ========
figure                      SS        TT        FF
==========================  ========  ========  ========
``core_clk`` mean arrival   188.6 ps  137.3 ps  108.9 ps
``ring_clk`` mean arrival   101.5 ps  74.5 ps   59.0 ps
port register off the mean  13.7 ps   11.4 ps   10.4 ps
==========================  ========  ========  ========

The clock skew is 34.9 ps and the worst clock-pin slew at TT is 39.9 ps
(limit 60 ps). Every one of the 2,452 port registers of ``core_clk`` lies
within 43.5 ps (5% of the period) of the mean at every corner.

GDS
---

The final DEF is streamed by KLayout with the platform's layer map, and the
cells are filled from the kit's LVT and SLVT GDS and kept as instances. The
``fakeram_256x128`` ways have no GDS in the kit and stay empty cells.

.. code-block:: text

   empty cell fakeram_256x128 (no GDS in the kit)
   wrote build/bank/final.gds: 156 cells from the kit's GDS, 1 empty

The picture of the layout is ``runs/bank_layout.png``.

What was not checked
--------------------

The flow's own timing loads SS and FF only. TT is timed by sign-off alone.
The SRAM paths rest on their typical-only views with the 10% derate. The
sign-off run on this layout is in the bank sign-off record.
