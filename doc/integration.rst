Teruelo-BTB integration notes
=============================

Teruelo-BTB is a hardened block of the server core. It sits in an L-shaped
outline whose north-east notch belongs to the instruction TLB, takes fetch
lookups and I-cache misses on its west edge, talks to the L2 on its south edge,
and joins the configuration ring and the scan chains on its north edge. Inside
it are a top level (``teruelo_btb``) and four copies of one hardened bank
partition (``teruelo_bank``). Sizes and the floorplan are derived in the
Teruelo-BTB plan, and the behaviour at the ports is given in the Teruelo-BTB
interface.

Chip integration receives the top as one block. The bank's views are handed
over too, because the top's netlist and GDS instantiate the bank and because a
flat check of the chip needs them.

Both levels of the base design are built and signed off. The figures below
come from these runs, and each figure names its run by the short name in the
first column:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - run
     - run record
     - layout
   * - bank sign-off
     - *Bank, second full sign-off*
     - the bank of commit d631a6a
   * - top sign-off
     - *Top level, closure runs and third full sign-off*
     - the top of commit df39d03
   * - top own checks
     - the same record, our own checks on the top sign-off layout
     - the top of commit df39d03
   * - bank ECO sign-off
     - *Late kit update: the closed layouts under the update, and the ECO*,
       section The bank's ECO
     - the bank sign-off layout after the late kit update ECO

The bank rebuilt from scratch gives the same GDS as the bank sign-off layout,
and the top sign-off read that GDS.


Outline and pins
----------------

The die area in the top's DEF is an L with its origin at the south-west
corner. Its bounding box is 486 x 324 um, and the notch of 162 x 129.6 um
stands at its north-east corner, from (324, 194.4) um to (486, 324) um, so the
L covers 136,469 um2. The four banks fill the western two thirds as a 2 by 2
array, and the east region below the notch holds the footprint table and the
prefetcher.

Every layer of the stack is used over the whole L. Signals route on M2 to M7
(only M7 crosses the banks), and the supply grid has M8 and M9 to itself, so
no layer is left for chip routes over the block.

Signal pins lie on three edges, each interface in the arm of the channel that
leads to it (x along the south and north edges, y along the west edge):

=====================  ================================  =====  =====  ================  ======================
interface              ports                             edge   pins   layers            span (um)
=====================  ================================  =====  =====  ================  ======================
fetch lookup           ``lookup_*``                      west   107    M4 (65), M6 (42)  y 132.9 to 169.0
miss notification      ``miss_*``                        west   83     M4 (48), M6 (35)  y 136.0 to 144.3
L2, prefetch and fill  ``pf_*``, ``fill_*``              south  606    M5 (358), M7      x 130.7 to 193.3
                                                                       (248)
core clock and reset   ``core_clk``, ``core_rst_n``      south  2      M5                x 134.7 and 162.8
ring                   ``ring_*``                        north  20     M5 (12), M7 (8)   x 130.7 to 161.0
scan                   ``scan_en``, ``scan_in``,         north  41     M5 (23), M7 (18)  x 131.2 to 193.3
                       ``scan_out``
=====================  ================================  =====  =====  ================  ======================

That is 190 pins on the west edge, 608 on the south edge and 61 on the north
edge, and the edges agree with the Teruelo-BTB interface, section Ports of the
block. Every lookup and miss pin lies between y = 132.9 and 149.5 um except
``lookup_resp_valid``, at 169.0 um. The east edge and the notch carry no pins.
The position of every pin is in the pin order file of the hand-off views.


Cells
-----

Release 1.2 counts, from the sign-off runs (synthesized and placed cells,
fill, decap, taps and macros left out) and ``make cell-kinds`` (kinds):

==================  ===========  =======  =======  ====================  ==========  =====
level               synthesized  placed   hold     other repair and      after the   SRAMs
                                          buffers  port buffers          ECO
==================  ===========  =======  =======  ====================  ==========  =====
bank (each of 4)    23,646       30,524   2,967    3,370                 32,156      4
top (own logic)     28,861       42,151   5,555    6,423                 42,922      9
whole block         123,445      164,247  17,423   19,903                171,546     25
==================  ===========  =======  =======  ====================  ==========  =====

The top's other buffers are 5,194 timing rebuffers, 388 load and slew
buffers and 841 port buffers, and it holds 164 spare gates with their tie
cells for a metal ECO. Release 1.1 placed 194,538 cells, with 40,432 hold
buffers.

Supply and bumps
----------------

The block has one supply domain, ``VDD`` and ``VSS``, shared by cells and
SRAMs. The top's supply pins are its M9 straps. The chip provides C4 bumps on
M9, 16 um pads on a 50 um grid for each rail, with the two rails interleaved
at 25 um in a checkerboard. A bump feeds the four 1.6 um M9 straps under its
pad. Pad centres, in the top's coordinates:

=====  =====  =========================================  ===========================================
rail   bumps  western part (full height)                 east region (below the notch)
=====  =====  =========================================  ===========================================
VDD    52     x 37.78 to 287.78, y 35.18 to 285.18 um,   x 337.78 to 487.78, y 35.18 to 185.18 um,
              6 x 6                                      4 x 4
VSS    61     x 12.78 to 312.78, y 10.18 to 310.18 um,   x 362.78 to 462.78, y 10.18 to 160.18 um,
              7 x 7                                      3 x 4
=====  =====  =========================================  ===========================================

These bumps are the sources of the block's drop analysis. The top's sign-off
configuration lists each bump as five points along each of its straps over
the 16 um of the pad (980 points on VDD and 1,220 on VSS), written from the
power grid stage's bump list. The drop outside the block, up to the bumps, is
the chip's.

The top sign-off takes power at TT (0.70 V, 25 C) on the testbench's workload
run, so the currents below are that power over 0.70 V. Each rail carries the
same current.

===========================  ==========  ==========  ==================
load                         power       current     run
===========================  ==========  ==========  ==================
whole block                  187.1 mW    267.3 mA    top sign-off
each bank                    31.45 mW    44.9 mA     bank sign-off
four banks                   125.8 mW    179.7 mA    bank sign-off
top's nine SRAMs             50.0 mW     71.4 mA     top sign-off
top's cells and clocks       11.3 mW     16.1 mA     top sign-off
===========================  ==========  ==========  ==================

On average that is 5.1 mA a VDD bump and 4.4 mA a VSS bump. The SRAM power
is more than the specification assumes: the sign-off command adds the assumed
power of each SRAM to the power of the SRAM's own Liberty view on the
workload. The top's nine SRAMs load 50.0 mW, 21.0 mW assumed and 29.0 mW
from Liberty, and each bank's four SRAMs 28.9 mW, 16.0 mW assumed and 12.9 mW
from Liberty (release 1.1 and 1.2 sign-off runs alike, macro power by
instance). The drop
figures are therefore conservative by 80.6 mW of SRAM power over the block.
The activity comes from a run without cell delays (glitch power is left out),
and no other corner was analysed, so the figures are estimates until the
chip's memories replace the abstract ones.

The static drop limit is 3% a rail from the bumps to every cell. It is split
between the levels because their drops add (Teruelo-BTB plan, section Power):
1% in a bank, from its M6 supply pins to its cells, and 2% in the top, from the
bumps to the banks' supply pins and the top's own cells. The sign-off analysis
is static, with ideal supplies at the bump points. Our own check ``make
ir-levels`` adds the top's drop at each bank's pins to the bank's own drop.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 10 14

   * - drop
     - VDD
     - VSS
     - limit
     - run
   * - bank, from its pins to its cells
     - 0.29% (2.0 mV)
     - 0.29% (2.1 mV)
     - 1%
     - bank sign-off
   * - top, from the bumps to its cells and the banks' pins
     - 1.78% (12.4 mV, at the staging SRAM ``u_staging.u_side2``)
     - 1.89% (13.2 mV, at a hold buffer at (133.1, 8.6) um)
     - 2%
     - top sign-off
   * - top and bank added at the banks' pins, worst bank
     - 1.83% (12.8 mV, ``u_bank0``)
     - 1.35% (9.4 mV, ``u_bank3``)
     - 3% (21 mV)
     - top own checks


Clocks and resets
-----------------

==================  =====  =====  =======  ===================  ====================================================
port                edge   layer  x (um)   hold low for         at the boundary
==================  =====  =====  =======  ===================  ====================================================
``core_clk``        south  M5     162.83                        enters below the hub, feeds the top's tree and the
                                                                banks' trees
``ring_clk``        north  M5     161.00                        asynchronous to ``core_clk``, has its own tree
``core_rst_n``      south  M5     134.70   64 ``core_clk`` and  asynchronous, active low, synchronized inside
                                           6 ``ring_clk``
                                           cycles
``ring_rst_n``      north  M5     133.16   6 ``ring_clk`` and   asynchronous, active low, synchronized inside
                                           16 ``core_clk``
                                           cycles
==================  =====  =====  =======  ===================  ====================================================

The edges and layers are those of the top's DEF. The minimum lengths, the
edges on which the block leaves reset and what a reset of one domain alone
does are given in the Teruelo-BTB interface, section Resets. Two of its rules
bind the chip. Both clocks must run while either reset is asserted, and the
L2 must drop this block's outstanding requests and credits whenever
``core_rst_n`` is asserted, because a core reset of the block is also a reset
of its L2 interface.

The block makes no clock of its own. Its Liberty views carry its insertion
delay, and the chip's clock tree is balanced against it, as the top balances
itself against the banks. In scan shift both clock pins run at the shift
frequency from the tester.

Insertion delay
^^^^^^^^^^^^^^^

The top sign-off gives the mean clock arrival at the block's registers, from
the clock pin, as 386.1, 287.8 and 232.1 ps for ``core_clk`` at SS, TT and FF,
and 286.0, 217.0 and 177.6 ps for ``ring_clk``. Our own check ``make
clocks-top`` on the same extracted layout (top own checks) gives the spread
and the banks' clock pins. The bank's own arrival is the mean from its clock
pin to its registers, which the bank's abstract writes beside each Liberty
view (5,821 ``core_clk`` and 64 ``ring_clk`` registers).

============  ======  ===============================  ==================  ================
clock         corner  top's registers, mean (range)    banks' clock pins   bank's own
============  ======  ===============================  ==================  ================
core_clk      SS      381.9 ps (355.9 to 404.5)        175.5 to 189.9 ps   200.2 ps
core_clk      TT      283.7 ps (265.7 to 299.7)        133.1 to 142.5 ps   147.4 ps
core_clk      FF      228.3 ps (214.4 to 240.7)        109.0 to 115.8 ps   118.4 ps
ring_clk      SS      284.8 ps (276.8 to 287.0)        174.4 to 178.7 ps   101.9 ps
ring_clk      TT      215.7 ps (211.5 to 218.1)        133.6 to 137.9 ps   75.1 ps
ring_clk      FF      176.2 ps (174.3 to 178.6)        110.3 to 114.4 ps   59.9 ps
============  ======  ===============================  ==================  ================

The top puts sized buffers beside the banks' clock pins where that brings
the banks' registers level with its own at SS and FF together (one BUFx6f on
``u_bank2``'s ``core_clk``). The banks' registers then lie within 8.5 ps of
the top's mean at every corner, the pin plus the bank's own mean against the
table's mean. The top sign-off reads a clock skew of 46.1 ps and a worst
clock slew of 46.9 ps.


Timing views and corners
------------------------

Every level is timed at three corners of the ASAP7 kit, each with its cell
Liberty and extraction:

======  =================  ==========  ====================================
corner  conditions         RC          sign-off use
======  =================  ==========  ====================================
SS      0.63 V, 100 C      max         setup
TT      0.70 V, 25 C       nominal     power, clock slew
FF      0.77 V, 0 C        min         hold
======  =================  ==========  ====================================

The SDC adds 26 ps of setup and 8 ps of hold uncertainty and 5% on-chip
variation. The SRAMs have a typical view only, so their own delays are
derated by 10% each way at every corner.

Each corner's Liberty view is written in a session of its own with only that
corner loaded, so that each view keeps its own clock-to-output arcs. The view
is written from the routed database and its parasitics, with propagated clocks,
from the functional SDC less its ``set_driving_cell`` lines, because a driving
cell on the clock ports would be counted into every arc. The ECO's views are
written the same way under the late kit update. The Liberty views describe
functional mode. Scan shift is timed from the shift SDC. In release 1.2's
bank views (release run of commit bd09e59) the first table entry of the 142
clock-to-output arcs runs from 192.6 to 359.9 ps at SS, from 138.0 to
266.6 ps at TT and from 106.3 to 213.9 ps at FF, so the fast view carries
the fast corner's delays.

=========================  ================  ===============  ===============
figure                     SS                TT               FF
=========================  ================  ===============  ===============
top, func setup slack      +22.0 ps          +110.5 ps        +160.3 ps
top, func hold slack       +21.5 ps          +13.1 ps         +7.2 ps
top, shift setup slack     +5.54 ns          +5.67 ns         +5.74 ns
bank, func setup slack     +90.1 ps
bank, func hold slack                                         +9.2 ps
=========================  ================  ===============  ===============

The top figures are the top sign-off's, and the bank's are the bank sign-off's.
The top sign-off times the banks by their Liberty views. Our own flat timing
of the top with the four banks' netlists and parasitics passes in both modes,
with a worst setup slack of +29.6 ps at SS and hold slack of +4.7 ps at FF
(top own checks). After the late kit update, with the update's Liberty and
the ECO layouts of both levels, it gives +10.9 ps at SS and +8.0 ps at FF,
and the top's port registers lie at most 25.6 ps off the mean at SS
(record *Release 1.2 layouts*).


Port budgets
------------

The budgets are the specification's. An input budget is the latest time
after the clock edge at which the input reaches the pin, and an output budget
is the time that the receiver needs after the pin before the next edge. Both
count from the mean arrival of the clock at the block's registers, not from
the clock pin, so the block's insertion delay is not charged to them. Every
port register sits close to that mean arrival (Teruelo-BTB plan, section
Clocks). Hold is checked against zero outside delay.

======================  =====  ====================================  ========  ========
interface               edge   ports                                 input     output
======================  =====  ====================================  ========  ========
fetch lookup            west   ``lookup_*``                          350 ps    350 ps
miss notification       west   ``miss_*``                            390 ps
prefetch request        south  ``pf_*``                              480 ps    480 ps
L2 fill                 south  ``fill_*``                            480 ps    480 ps
ring                    north  ``ring_in_*``, ``ring_out_*``         4 ns      4 ns
every port, shift mode         ``*``                                 4 ns      4 ns
======================  =====  ====================================  ========  ========

The L2 budgets are given in one direction only. We hold the returning
signals ``pf_ready`` and ``fill_credit`` to the same 480 ps, because they
belong to the same interface. The ring budgets count on ``ring_clk``, and the
shift budgets on the 10 ns shift clock.

Every port is timed with a ``BUFx4_ASAP7_75t_L`` driving it and a 10 fF
load. The chip should drive each input at least that strongly and load each
output with no more.

The port registers are measured against the mean arrival. The top sign-off
puts the farthest of them 18.5 ps off it at SS, against 43.5 ps (5% of the
period), and ``make clocks-top`` puts the farthest of the 867 ``core_clk``
port registers +19.9 ps off it, against the plan's 30 ps (top own checks).

The bank's port budgets stay inside the block. They come from the top's
floorplan and are set in the bank's sign-off configuration, with the same
driver and load:

===============================================================  ========  ========
bank ports                                                       input     output
===============================================================  ========  ========
``lookup_*``, ``core_rst_n``, ``scan_en``, chains 0 to 2         500 ps    500 ps
``insert_*``                                                     200 ps    200 ps
``ring_*``, chain 3                                              2 ns      2 ns
every port, shift mode                                           4 ns      4 ns
===============================================================  ========  ========


Scan
----

The block has full scan with ``scan_en``, ``scan_in`` and ``scan_out`` on the
north edge. Twenty chains reach the top's ports, four of the top's own and
four through each bank, numbered as the Teruelo-BTB interface, section Ports
of the block, gives. A chain never mixes the two clocks. In shift, ``scan_en``
opens every clock gate and the reset inputs are held high. The chains are
stitched in placement order, and their lengths on the signed-off layouts are:

===============================  =========  ============================
chains                           clock      flip-flops in each
===============================  =========  ============================
0 to 2 (top)                     core_clk   4,009
3 (top)                          ring_clk   78
``4+4b`` to ``6+4b`` (bank b)    core_clk   1,938, 1,939 and 1,939
``7+4b`` (bank b)                ring_clk   63
===============================  =========  ============================

Between the top's scan ports and a bank's scan pins there are only buffers,
so a chain through a bank is exactly the bank's chain. The scan outputs are
tied low in the RTL, so only the delivered netlist shifts.


Banks
-----

The bank is 129.6 x 131.76 um (its DEF's die area). All 726 of its signal pins
are on M3, along its south edge between x = 64.8 and 128.9 um of its own
coordinates, the half nearest the hub. Its supply pins are M6 straps across
the bank, which the top's grid reaches by via stacks. The bank routes up to
M6, and the top crosses it on M7 only.

The pins are on one layer because the top's floorplan can put only one of two
layers on the top's tracks. With the bank's pins on M3 and M5 the router found
no access point for any of the M5 pins, and M5 alone has room for only 667 of
the 726 pins on the half edge, against 900 places on M3 (run record *Top level,
clock tree to GDS*, section Bank pins on one layer).

Each bank is mirrored so that its pin edge faces the horizontal channel, as
the Teruelo-BTB plan, section Banks, lays out. The placements in the top's DEF
(lower-left corner and DEF orientation):

=============  ==========  ======================  ===========  =================
instance       quadrant    lower-left (um)         orientation  pin edge
=============  ==========  ======================  ===========  =================
``u_bank0``    north-west  (1.08, 191.16)          N            south, east half
``u_bank1``    north-east  (193.338, 191.16)       FN           south, west half
``u_bank2``    south-west  (1.08, 1.08)            FS           north, east half
``u_bank3``    south-east  (193.338, 1.08)         S            north, west half
=============  ==========  ======================  ===========  =================

N, FN, FS and S are R0, MY, MX and R180.


Hand-off views
--------------

Every level is handed over twice, once for the base design and once for its
ECO with the late kit update, each from its own database. ``make handoff``
writes them under ``build/handoff/<design>/``, where the design is ``bank``,
``top``, ``bank_eco`` or ``top_eco`` and the cell is ``teruelo_bank`` or
``teruelo_btb``:

=========================  ======================================  ======================================================
view                       files                                   content
=========================  ======================================  ======================================================
database                   ``<cell>.odb``                          the routed layout database
DEF                        ``<cell>.def``                          the same layout as DEF, with the L as die area
GDS                        ``<cell>.gds``                          final layout, the bank's GDS inside the top's
LEF                        ``<cell>.lef``                          abstract with pins, and obstructions over the L only
Liberty                    ``<cell>_SS.lib``, ``<cell>_TT.lib``,   timing at SS, TT and FF, one session a corner
                           ``<cell>_FF.lib``
netlist                    ``<cell>.v``                            final Verilog netlist, scan chains stitched
SPEF                       ``<cell>_SS.spef``,                     parasitics of the final layout as sign-off extracts
                           ``<cell>_TT.spef``, ``<cell>_FF.spef``  them, with via resistance, one file a corner
SDC                        ``<cell>_func_<corner>.sdc``,           constraints for functional mode and for scan shift
                           ``<cell>_shift_<corner>.sdc``           at SS, TT and FF, port budgets resolved
clock gates                ``asap7sc7p5t_SEQ_<flavour>_<corner>``  the kit's sequential Liberty of LVT and SLVT at each
                           ``_nldm_220123_icg.lib``                corner, the clock gates' clock arc without its condition
pin order                  ``<cell>_pins.csv``                     every pin with its direction, edge, layer, position
                                                                   and order along the edge
checksums                  ``MANIFEST``                            MD5 of every file of the folder
=========================  ======================================  ======================================================

The LEF's size is the 486 x 324 um bounding box. Its obstructions cover the
L alone, as two rectangles on each layer (0 to 486 um by 0 to 194.4 um, and 0
to 324 um by 194.4 to 324 um), so that the notch stays free for the
instruction TLB. The top's netlist and GDS instantiate ``teruelo_bank``, whose views are those
of ``bank`` (or ``bank_eco`` for ``top_eco``). The SRAMs are the kit's
abstract macros, which have no layout of their own, so the GDS holds an empty
cell for each SRAM type, to be replaced by the chip's memories.

The SPEF is extracted from the final DEF as sign-off extracts the layout,
by OpenROAD with the kit's extraction rules (the late kit update's for an
ECO) and with the via resistance of the kit's layer RC script
(``$PLATFORM/setRC.tcl``), which the technology LEF does not give:

=============  =============
cut layer      resistance
=============  =============
V1, V2, V3     17.2 ohm
V4, V5         11.8 ohm
V6, V7         8.2 ohm
V8             6.3 ohm
=============  =============

The signal wires end at M7, so no signal net crosses V9, for which the
script has no value. The rules hold one model, which sign-off uses at every
corner, so the three SPEF files of a design are the same. Each equals the
sign-off run's own extraction of the layout except for its date line. Up
to release 1.2 the hand-off SPEF was the flow's extraction, which has no
via resistance and 8.7% more capacitance in the bank (46.96 pF against
sign-off's 43.18 pF). Read with it, the bank ECO's worst functional setup
slack at SS came out 13.3 ps off sign-off's, and its port paths 6.1 ps.

Each SDC file holds the level's constraints for one mode and one corner,
and a timer needs nothing else to read it. The port budgets count from the
mean clock arrival at the block's registers (section Port budgets). A file
states them with ``-reference_pin`` against the clock pin of one register
for each clock, the register that the level's sign-off run found nearest
that mean at the file's corner. The register differs between corners. The
bank's ``core_clk`` budgets, for example, count from
``u_predecode.g_group[0].displacement[108]$_DFF_P_/CLK`` at SS and from
``u_way_state.g_set[146].plru_bits[2]$_SDFFE_PP0P_/CLK`` at FF, so each
file must be read with the Liberty and SPEF of its own corner. The header of
a file names the sign-off run, the checksum of the DEF that the run read
and the checksum of the database. ``make handoff`` stops where the sign-off
run of a design read another layout or another version of the constraints.

Reading the views
^^^^^^^^^^^^^^^^^

A timer reads, for one design at one corner, the netlist, the corner's SPEF,
the SDC of the mode and corner and the Liberty below, and propagates the
clocks after the SDC (``set_propagated_clock [all_clocks]``). ``$PLATFORM``
is ``$FLOW_HOME/platforms/asap7``, and ``<corner>`` is ``SS``, ``TT`` or
``FF``. The standard cells are those of LVT and SLVT, in the files
``asap7sc7p5t_<group>_<flavour>_<corner>_nldm_<date>.lib.gz`` for the groups
AO (211120), INVBUF (220122), OA (211120) and SIMPLE (211120). The
sequential cells come from the folder's ``_icg.lib`` copies, and the kit's
``asap7sc7p5t_SEQ_*`` files must not be read beside them, since both
define the same cells.

==========  ================================  ================================  ======================================
design      standard cells                    SRAMs                             other
==========  ================================  ================================  ======================================
bank        ``$PLATFORM/lib/NLDM``            ``$PLATFORM/lib/NLDM/``           ``bank/asap7sc7p5t_SEQ_*_<corner>``
                                              ``fakeram_256x128.lib``           ``_nldm_220123_icg.lib``
top         ``$PLATFORM/lib/NLDM``            ``$PLATFORM/lib/NLDM/``           ``top/asap7sc7p5t_SEQ_*_<corner>``
                                              ``fakeram_256x64.lib``,           ``_nldm_220123_icg.lib``,
                                              ``fakeram7_64x256.lib``,          ``bank/teruelo_bank_<corner>.lib``
                                              ``fakeram7_64x28.lib``
bank_eco    late kit update,                  as bank                           ``bank_eco/asap7sc7p5t_SEQ_*_<corner>``
            ``build/kit_update/lib``                                            ``_nldm_220123_icg.lib``
top_eco     late kit update,                  as top                            ``top_eco/asap7sc7p5t_SEQ_*_<corner>``
            ``build/kit_update/lib``                                            ``_nldm_220123_icg.lib``,
                                                                                ``bank_eco/teruelo_bank_<corner>.lib``
==========  ================================  ================================  ======================================

The late kit update (``make kit-update``) removes the banned cells from the
kit's Liberty and keeps its sequential files as they are. The kit's clock
gate ``ICGx1_ASAP7_75t_L``, which our RTL instantiates, gives its falling
arc from ``CLK`` to ``GCLK`` the condition ``(ENA) + (!ENA * SE)``. With the
kit's file, OpenSTA passes no rising edge through a gate while scan shift
holds ``SE`` high, and leaves 5,604 of the bank's 5,885 registers
unclocked in shift mode. Sign-off times them with that condition removed,
and the ``_icg.lib`` copies, written by ``scripts/handoff_clock_gates.py``
from the kit's files at every ``make handoff``, do the same. They equal
sign-off's copies of the kit files except for their header.

``make check-handoff`` reads a hand-off set as a chip integrator will and
compares it with the four sign-off runs. For each design the MANIFEST must
hold every file of the folder with its checksum, and every net of each
SPEF must have sign-off's total capacitance and resistance within 0.1%.
At every mode and corner a timer session (OpenSTA) then reads the files
above and nothing of the sign-off installation. Any message while reading
fails the run, except the kit's Liberty warning 1212 and the black boxes
made for fill, decap and tap cells. The worst setup and hold slack of the
whole design and of the port paths, by direction and clock, must come
within 1 ps of the sign-off run's, the session must find as many registers
as sign-off, and every register's clock pin must get both edges of a clock.
The views of release 1.2's layouts pass in all 24 runs, with at most 0.001
ps between any figure and sign-off's and no unclocked register. Release
1.2's own hand-off set fails the same check (record *Hand-off views that
time as sign-off*).

The pin order file has the columns ``pin``, ``direction``, ``edge``,
``layer``, ``x_um``, ``y_um`` and ``order``. It is written from the final DEF.
A pin's position is the centre of its shape, and the order counts from south
to north on the west and east edges and from west to east on the south and
north edges. The supply pins are listed with the edge ``area``. The file
writer fails if a signal pin lies more than 1 um off the outline.

Nothing generated is committed. Make builds every view from a clean
checkout, from the RTL through both levels and their ECOs.


Late kit update
---------------

The late kit update is taken by ECO at both levels, on the frozen base
databases. Its banned cells and raised wire capacitance are given in the
Teruelo-BTB interface, section Late kit update. The ECO moves no macro, port
or bank boundary, so the outline, the LEF pins, the pin order and the SDC stay
those of the base design. The GDS, netlist, SPEF and Liberty change and are
delivered again as the ECO's set.

The bank's ECO
^^^^^^^^^^^^^^

The bank's ECO starts from the bank sign-off layout. It swaps each banned
cell in place for an allowed cell of the same footprint, splits each
four-input AND-OR and OR-AND cell into its inverting gate and an inverter,
upsizes to ``BUFx3`` the former ``BUFx2`` that then miss setup, legalizes
only the new and resized cells with every other cell locked, repairs only the
ends that miss, and routes only the touched nets again. The bank ECO sign-off
passes under the update's Liberty and extraction rules, and so does its
check that the ports, pins, outline, logic, clock tree and placement are kept
(with the moved cells listed as exceptions):

===============================  ===========  ===========
figure                           before       after
===============================  ===========  ===========
banned instances                 4,021        0
setup slack, func SS             +90.1 ps     +24.3 ps
hold slack, func FF              +9.2 ps      +9.8 ps
static drop                      0.29%        0.32%
power, workload at TT            31.45 mW     31.49 mW
cells swapped in place                        2,389
cells split (inverters added)                 1,632
cells resized / moved                         4,021 / 69
nets routed again                             7,546
router violations, DRC                        0, 0
===============================  ===========  ===========

The 69 cells moved are upsized buffers, each moved by the legalizer to the
nearest free site. The bank's mean clock arrival after the ECO is 207.7,
152.8 and 122.6 ps for ``core_clk`` at SS, TT and FF, and 102.9, 75.9 and
60.4 ps for ``ring_clk``, 7.5 ps later than the base bank's for ``core_clk``
at SS.

The top's ECO
^^^^^^^^^^^^^

The top's ECO runs the same stage on the top sign-off layout, with the banks'
views from the bank's ECO. Most of its banned cells are ``BUFx2`` of hold
and setup repair, so those of setup repair take ``BUFx3`` in a free site
beside them where there is one, rather than the slower hold-buffer
footprint. Its repair keeps 5% of slew in hand, since sign-off's extraction
reads slews a little higher than the stage's own. After the first round,
the router's own repair of the routed layout mends what the route lost,
taking back any round that leaves a router violation, and what still misses
is mended by cells of the same footprint. The top ECO sign-off passes under
the update's Liberty and extraction rules:

===============================  ===========  ===========
figure                           before       after
===============================  ===========  ===========
banned instances                 5,954        0
setup slack, func SS             +22.0 ps     +8.3 ps
hold slack, func FF              +7.2 ps      +6.4 ps
port register skew, SS           23.8 ps      23.1 ps
static drop, VDD / VSS           1.78/1.89%   1.77/1.85%
power, workload at TT            187.1 mW     187.5 mW
cells swapped in place                        5,297
buffers grown into a free site                1,320
cells split (inverters added)                 657
cells added / resized / moved                 771 / 5,955 / 665
nets routed again                             5,057
router violations, DRC                        0, 0
===============================  ===========  ===========

The "before" column is the top sign-off run, timed with the kit's own
Liberty and rules. The 665 moved cells are listed as exceptions of the
frozen placement in the top's ECO configuration. The 164 spare gates stay
where they are, fixed, for a later metal ECO.


Open items and limits
---------------------

The sign-off's pending list holds what is still open against a limit, each
row with its figure. The other items are limits of the delivered views and
work that was not done.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - item
     - figure or state
     - from
   * - SRAMs
     - the kit's abstract ``fakeram`` macros, with empty cells in the GDS,
       typical-only timing views derated by 10% and power of their
       Liberty view plus the specification's assumed power
     - top sign-off
   * - power and drop
     - at TT only, on one workload, without glitch power and with the SRAM
       power of Liberty plus the assumed power
     - top sign-off
   * - drop of the two levels together
     - ``make ir-levels`` reads the top's drop at one node per bank, the
       centre of its pins
     - top own checks
   * - easternmost VDD bump column
     - pads centred at x = 487.78 um, 1.78 um beyond the east edge. Only the
       westmost of each pad's four straps lies inside the die, and only that
       strap is fed in the drop analysis.
     - bump list of the top's grid
   * - scan chains
     - reordered along the clock tree's leaves at both levels; the chain
       report lists each chain's flops in order
     - scan order record
   * - hand-off views
     - built by ``make handoff`` for all four designs and read back by
       ``make check-handoff`` in OpenSTA only. The ECOs' sets name the late
       kit update's Liberty, which the hand-off folder does not carry. The
       top's LEF keeps the notch free of obstructions, but the notch has not
       been tried in a chip-level placement.
     - hand-off views
   * - whole ``make signoff``
     - run as one command from a clean checkout as a release for releases
       1.1 and 1.2 (commit bd09e59: all four designs SIGNOFF PASS, lock check
       included, every own check passed, 2 h 35 min on 15 cores)
     - release 1.1 and 1.2 records
   * - crosstalk
     - not analysed. The top's repair keeps to the libraries' and
       constraints' slew and load limits and gives no net sharper edges
       against crosstalk
     - record *Release 1.2 layouts*
