Top level, clock tree to GDS
============================

We took the placed top through the clock trees, timing repair, global and
detailed routing, fill and the GDS merge with ``make top``, on the bank's
abstract from its final database. One ``make top`` takes the top from
synthesis to GDS in about 3.5 minutes on cores 0 to 7, and the bank takes
another 100 s when its views are out of date. The picture of the layout is
``runs/top_layout.png``.

Bank pins on one layer
----------------------

The first route of the top stopped before detailed routing. The bank had its
signal pins on M3 and M5, and the floorplan can only put one of the two
layers on the top's tracks. The router found no access point for any of the
305 M5 pins, in every orientation:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_bank1/lookup_resp_hit (teruelo_bank). 1220 pins have none

We moved every bank pin to M3 in the bank's settings and rebuilt the bank.
M5 was tried first, but its 48 nm pitch leaves 667 places on every second
track of the half edge for 726 pins (PPL-0024), while M3's 36 nm pitch
leaves 900. The bank closes as before:

==========================  ================  ================
bank figure                 M3 and M5 pins    M3 pins
==========================  ================  ================
setup slack, final (SS)     +38.7 ps          +43.3 ps
hold slack, final           +13.6 ps          +11.4 ps
``core_clk`` tree latency   194.4 - 223.0 ps  220.2 - 247.9 ps
router violations           0                 0
cells                       34,054            34,359
SLVT share                  12.4%             14.7%
==========================  ================  ================

With ideal clocks the bank's placement now misses setup by 30.8 ps (it met
with 16.7 ps before), which the repair after the tree closes. The bank's
sign-off run was made on the earlier GDS and has to be repeated.

Clock trees
-----------

The top builds its trees with the bank's settings (BUFx4, BUFx6f, BUFx12,
BUFx12 root, clock wires estimated on M5, 55 ps slew aim, 30 ps skew
bound). The bank's clock pins carry the bank's insertion delay in their
timing views (``max_clock_tree_path``, 206 to 212 ps at SS for the usual
input slews), and the tree builder counts it, so the top's registers come
out level with the banks' registers. The latency range below includes the
banks' own insertion delay:

.. code-block:: text

   [INFO CTS-0901]  Latency 185.5 - 422.8 ps, skew 237.3 ps, largest slew at a register 55.1 ps, wire 35826 um
   [INFO CTS-0901]  Latency 202.0 - 314.5 ps, skew 112.5 ps, largest slew at a register 50.3 ps, wire 1012 um

``make clocks-top`` writes the arrivals on the extracted final layout to
``reports/clock_balance.txt``. The bank's registers are taken as its clock
pin arrival plus the middle of its minimum and maximum clock tree path at a
20 ps input slew (191, 142 and 114 ps at SS, TT and FF):

===================================  =============  =============  =============
``core_clk`` figure                  SS             TT             FF
===================================  =============  =============  =============
top registers, mean                  390.4 ps       286.2 ps       227.2 ps
top registers, range                 356 - 441 ps   262 - 328 ps   208 - 264 ps
bank clock pins                      168 - 172 ps   124 - 129 ps   100 - 104 ps
bank registers, estimate             358 - 363 ps   266 - 270 ps   214 - 218 ps
bank registers against top mean      -32 to -27 ps  -20 to -16 ps  -13 to -9 ps
SRAM clock pins against top mean     -26 to +37 ps  -18 to +30 ps  -14 to +26 ps
farthest port register off the mean  +49.0 ps       +40.2 ps       +35.2 ps
===================================  =============  =============  =============

``ring_clk`` reaches its 80 registers at 279 ps (SS), and its port registers
lie within 13.0 ps of the mean. The SRAM clock pins are leaves of the
register tree, as in the bank. The bank registers run 9 to 32 ps ahead of
the top's, since the tree builder balances to the bank's maximum clock tree
path rather than to its middle.

The port register that lies farthest off the mean is ``u_fill.u_line.q[86]``,
which the setup repair after the tree delayed for the fill path. It misses
the 30 ps that the plan allows at every corner. In the layout before the
last grid change the farthest port register lay 22.5 ps off the mean, so
this moves from layout to layout, and the repair after the tree has to be
kept from skewing port registers (see the sign-off record).

Repair and routing
------------------

After the tree the SDC is read again and setup is repaired at SS and hold
at FF, both loaded, with the bank's margins (10 ps setup, 15 ps hold). Hold
repair stopped at its buffer limit after 8,590 buffers, nearly all of them
on scan hops, with every end meeting hold by at least 2.6 ps. The repair on
global routes added 6,278 buffers on 5,405 nets into or over the banks
(RSZ-9972) and 6,079 more hold buffers. The top ends at 57,282 placed cells.

Correction (later): an earlier version of this record called 60,000 a
ceiling on placed cells. ``cells = 60000`` in the limits is the top's planned
size, and sign-off bounds synthesized cells at 1.5 times it (90,000); placed
cells have no such bound. The buffers are still the cost to cut (area, power
and current in the south arm).

Signals route on M2 to M7 and clocks on M4 to M7, with 25% of each layer held
back in global routing. Detailed routing ran with 8 threads and closed in 16
passes, and the router's checker found nothing after fill:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7683.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-9903] check_drc: 0 violations.

The horizontal channel where it enters the hub (``reports/channel_use.txt``,
counted from the first global route's guides, supply straps taken off the
tracks):

======  ======  ============  ===========  ===========  ======
layer   tracks  under straps  free tracks  nets across  use
======  ======  ============  ===========  ===========  ======
M4      1,215   0             1,215        758          62.4%
M6      911     60            851          552          64.9%
both                          2,066        1,310        63.4%
======  ======  ============  ===========  ===========  ======

That meets the plan's 70% with about 130 tracks to spare. Global routing
left one gcell edge over its real capacity on each pass. On the first it
lies at the channel's south edge, at the hub's west boundary (x = 130.0 um,
y = 132.8 um, 24 wires for 21 tracks, next to the pin corner of
``u_bank2``), and after the repair at the west side of the staging SRAM
column in the south arm (x = 157.3 um, y = 95 to 128 um). Detailed routing
cleared both. The layouts of this work gave 61 to 66% use on M6 and 62 to 63%
on M4 at that boundary.

Changes found by the first sign-off run
---------------------------------------

The first full sign-off (see the top sign-off record) failed three items
that the layout could mend, and a fourth appeared in the second run:

* ``ring_rst_n`` met its synchronizer with no buffer. The first global
  placement buffers the reset port nets, ``buffer_ports`` then skips a port
  whose net already starts with a buffer, and the next timed placement takes
  those buffers out again. The first global placement now removes the
  repair buffers on the reset ports, so they get their own port buffers.
* Every stacked via from the M6 straps to the M9 straps had an M7 landing
  as wide as the M9 strap (3.09 um), against the M7 maximum width of
  0.64 um (M7.W.2). Split into single cuts, the landings were 32 nm tall,
  under the M7 minimum width of 44 nm (M7.W.5, 1,098 markers in the second
  run). Each stack now has two columns of cuts, 0.63 um wide.
* The shift mode timed hold between ``core_clk`` and ``ring_clk``, whose
  trees differ by over 100 ps, and 265 crossings failed (-69.3 ps at SS,
  into ``u_ring_node.u_sync_request.meta``). The shift SDC now bounds the
  crossings as the functional SDC and the bank's shift SDC do.
* The bumps were moved by 12 um, so that a VDD strap with its bumps runs
  over the footprint SRAM column at the east edge.

Denser M5 and M6 straps were tried against the drop at the SRAMs. Straps
every 2.7 um on M5 and 5.4 um on M6 took the tracks of the south edge ports
(-173 ps at global route, 2 router violations left), and M6 alone at 5.4 um
ended 19.6 ps short of setup, so the strap pitches are as before.

Figures by stage
----------------

Setup is the worst slack at SS, hold the worst over SS and FF, on placement
estimates up to the tree, global-route estimates at global route and
extracted wires after detailed routing. Overflow counts gcell edges over
their real capacity.

======================  ==========  ========  =========  ========  ===  ===========  =====  ======
stage                   setup (ps)  TNS (ps)  hold (ps)  overflow  DRC  utilization  SLVT   cells
======================  ==========  ========  =========  ========  ===  ===========  =====  ======
placement               -66.6       -121.8    +11.2      --        --   52.3%        3.0%   36,020
tree, before repair     -93.3       -244.0    -48.6      --        --   52.5%        2.9%   37,460
tree, repaired          +30.2       0         +2.6       --        --   52.9%        2.8%   44,925
global route            -7.0        -7.0      -27.4      1         --   52.9%        2.8%   44,925
global route, repaired  -63.9       -256.1    +13.4      1         --   53.5%        4.6%   57,282
detailed route          +3.8        0         +11.6      --        0    53.5%        4.6%   57,282
final, filled           +3.8        0         +11.6      --        0    53.5%        4.6%   57,282
======================  ==========  ========  =========  ========  ===  ===========  =====  ======

The placement figure is for ideal clocks. It moves by tens of ps with small
changes ahead of it (+26.8 ps on the first layout), while the slack after
detailed routing stayed between +3.8 and +18.4 ps on every layout that kept
the strap pitches.

The three layouts that went through sign-off:

==========================  ==============  ===============  ================
figure (flow, final)        first layout    reset port and   two-column stacks
                                            split stacks     and bump offset
==========================  ==============  ===============  ================
setup, SS                   +18.4 ps        +6.8 ps          +3.8 ps
hold                        +3.1 ps         +8.8 ps          +11.6 ps
cells                       54,910          56,172           57,282
SLVT share                  6.3%            5.8%             4.6%
port register off the mean  27.1 ps         22.5 ps          49.0 ps
router violations           0               0                0
==========================  ==============  ===============  ================

GDS
---

The top's cells are streamed as in the bank, and the bank's own GDS then
fills the empty bank cell (``scripts/insert_block_gds.py``). Kit cells that
both hold are shared, and the bank's other cells keep their names where the
top has none of the same name. The fakeram SRAMs stay empty cells.

.. code-block:: text

   wrote build/top/cells.gds: 162 cells from the kit's GDS, 4 empty
   empty cell fakeram_256x128 (no GDS)
   wrote build/top/final.gds: teruelo_bank from build/bank/final.gds, 152 cells shared, 20 copied, 0 of them renamed

What was not checked
--------------------

The flow times SS and FF only, and TT comes from sign-off and
``make clocks-top``. The bank's register arrivals are estimates from its
timing view, since the top is not timed flat with the bank's netlists.
