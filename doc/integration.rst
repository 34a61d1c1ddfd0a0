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


Deliverables
------------

Every level is delivered twice, once for the base design and once for its
ECO with the late kit update, each from its own database.

=========================  ======================================================================
view                       content
=========================  ======================================================================
database                   the routed layout database, also written as DEF
GDS                        final layout, the bank's GDS inside the top's
LEF                        abstract with pins, obstructions and the outline
Liberty                    timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
                           FF (0.77 V, 0 C)
netlist                    final Verilog netlist, scan chains stitched
SPEF                       parasitics extracted from the final layout
SDC                        constraints for functional mode and for scan shift
timing abstract            the bank's Liberty views, by which the top is timed
pin order                  every port bit with its edge, layer and position along the edge,
                           written from the placed database
=========================  ======================================================================

The top's outline is rectilinear. Its DEF gives the L as the die area, and its
LEF describes the L by an outline on the overlap layer inside the bounding
box, so that the instruction TLB can be placed in the notch. The SRAMs are the
kit's abstract macros, which have no layout of their own, so the GDS holds an
empty cell for each SRAM type, to be replaced by the chip's memories.

Each corner's Liberty view is written in a session of its own from an SDC that
sets no driving cell on the clock ports. A driving cell there would be counted
into every arc of the view.


Clocks and resets
-----------------

=================  =====  ======================================================================
port               edge   at the boundary
=================  =====  ======================================================================
``core_clk``       south  enters below the hub, feeds the top's tree and the banks' trees
``ring_clk``       north  asynchronous to ``core_clk``, has its own tree
``core_rst_n``     south  asynchronous, active low, synchronized inside
``ring_rst_n``     north  asynchronous, active low, synchronized inside
=================  =====  ======================================================================

The block makes no clock of its own. Its insertion delay is in its Liberty
view, and the chip's clock tree is balanced against it, as the top balances
itself against the banks. In scan shift both clock pins run at the shift
frequency from the tester.

The minimum reset lengths, the edges on which the block leaves reset and what
a reset of one domain alone does are given in the Teruelo-BTB interface,
section Resets. Two of its rules bind the chip. Both clocks must run while
either reset is asserted, and the L2 must drop this block's outstanding
requests and credits whenever ``core_rst_n`` is asserted, because a core reset
of the block is also a reset of its L2 interface.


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

The bank's port budgets stay inside the block. They come from the top's
floorplan and are not set yet.


Supply and bumps
----------------

The block has one supply domain, ``VDD`` and ``VSS``, shared by cells and
SRAMs. The chip provides C4 bumps on M9 over the whole L, each rail's bumps
50 um apart, and these bumps are where the block's drop analysis feeds its
grid. The top's mesh is on M8 and M9 and reaches the banks' M6 supply pins.
The block keeps its static drop within 3% a rail from the bumps to every
cell, shared between the levels (Teruelo-BTB plan, section Power). The drop
outside the block, up to the bumps, is the chip's.

The SRAM power in the drop analysis is the specification's assumption, and
the cell and clock power come from the testbench's workload run. The block's
power figures are therefore estimates until the chip's memories replace the
abstract ones.


Scan
----

The block has full scan with ``scan_en``, ``scan_in`` and ``scan_out`` on the
north edge. Twenty chains reach the top's ports, four of the top's own and
four through each bank, numbered as the Teruelo-BTB interface, section Ports
of the block, gives. A chain never mixes the two clocks. In shift, ``scan_en`` opens every clock gate and the
reset inputs are held high. Chain lengths come from scan insertion and are
reported with the netlist. The scan outputs are tied low in the RTL, so only
the delivered netlist shifts.


Late kit update
---------------

The late kit update is taken by ECO at both levels, on the frozen base
databases. It moves no macro, port or bank boundary, so the outline, the LEF
pins, the pin order and the SDC stay those of the base design. The GDS,
netlist, SPEF and Liberty change and are delivered again as the ECO's set. No instance
of a banned cell is left in it.


What is not yet produced
------------------------

Nothing in this document has been built yet. None of the views above exists
for either level or either database, and no pin order, chain length,
insertion delay or power figure has been measured. The bank's port budgets
are not set, and the way the top's LEF marks the notch has not been tried in
a chip-level placement. These views will be built by make from a clean
checkout once the flow is in place.
