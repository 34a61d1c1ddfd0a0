Bank, first placement
=====================

The bank's core is sized from the synthesized area at 62% utilization, with
every plain flop counted at the size of its scan twin. That gives a die of
129.6 x 131.76 um (core 125.28 x 127.44 um). The four ways stand in one row
along the north edge, way 0 and way 2 turned MY so that their pins face
east, way 1 and way 3 at R0 facing west, which leaves two logic channels of
about 26 um in front of the pins. All 726 signal pins lie on the south edge
in its east half, on M3 and M5.

Scan takes 5,879 flops. The two reset registers (``core_reset_n``,
``ring_reset_n``) stay plain. The chains are stitched after the first global
placement:

=====  ==========  =====
chain  clock       flops
=====  ==========  =====
0      core_clk    1,938
1      core_clk    1,939
2      core_clk    1,939
3      ring_clk    63
=====  ==========  =====

Timing at SS, with ideal clocks and placement parasitics, meets everywhere:

.. code-block:: text

   setup_worst_slack_ps 16.7
   setup_tns_ps 0.0
   hold_worst_slack_ps 11.6
   cells 26546
   slvt_share 0.152
   utilization 0.624

The worst paths all run from a way's read data through the tag compare to
the PLRU bits of the 256 sets (24 cells, 240 ps of it in the SRAM with its
10% derate, about 130 ps in the buffer tree that spreads the hit way over
the sets):

============================================  ====================================  ========
family                                        worst endpoint                        slack
============================================  ====================================  ========
SRAM read to PLRU update                      ``u_way_state.g_set[223].plru_bits``  16.7 ps
lookup and insert into the SRAM enables       ``g_way[2]`` ``ce_in``                32.2 ps
SRAM read to the hit entry                    ``u_lookup.entry_3``                  50.2 ps
predecode to funnel                           ``u_funnel.branch_count``             54.0 ps
outputs                                       ``scan_out[2]``                       81.9 ps
============================================  ====================================  ========

A trial global route of this placement (M2 to M6, 25% adjustment) left 12
gcell edges over their adjusted capacity, all with free tracks, and a worst
slack of 3.1 ps.

Floorplan change
----------------

On the RTL of the day before its release we first placed the macro row flush
with the east edge and kept the core at least one channel wider than the row.
That core came out wider than 62% asks for, and its west strip was too narrow
to hold much. We now let the row span the core and give any spare width to
the two channels.

=========================  ===========  ===========
figure                     east-flush   full width
=========================  ===========  ===========
core (um)                  138 x 127    125 x 127
utilization after repair   56.5%        62.4%
worst setup slack          35.5 ps      55.1 ps
=========================  ===========  ===========

What was not checked
--------------------

No clock tree is built yet, so the slacks above are for ideal clocks, and
the SRAM clock pins will see their own insertion delay after the tree. Hold
is not judged before the tree. The early sign-off run passes lock,
placement (taps), constraints and exceptions, and fails ``sdc`` only because
the bank's sign-off configuration does not yet list the port budgets
(``[[timing.port]]``). With those entries added to a copy of the
configuration the same run ends SIGNOFF PARTIAL.
