Top level: first placement at full size
=======================================

We took the top from synthesis through placement (``make top``) with the
bank's abstract from its placed database, so every figure that crosses a bank
pin rests on that abstract and is an estimate. The SRAMs have typical views
only. Timing is at the slow corner with ideal clocks and placement
parasitics, before the clock tree and before timing repair.

Floorplan
---------

The bank abstract is 129.6 x 131.76 um. With 60 um channels and the 1.08 um
core margin the array side rounds to 324 um, so the L's bounding box is
486 x 324 um and the notch is 162 x 129.6 um from (324, 194.4). The die is a
polygon of six corners, and the rows, pins and power straps follow it.

=========================  =============================
item                       value
=========================  =============================
vertical channel           62.64 um
horizontal channel         58.32 um
core area                  155,719 um2
macros                     74,489 um2 (4 banks, 9 SRAMs)
C4 bumps                   per rail every 50 um on M9
=========================  =============================

The banks turned about the y axis (``u_bank1`` MY, ``u_bank3`` R180) could
not be placed on the track grid as a whole. The bank has signal pins on both
M3 and M5, and after the mirror no shift puts both layers on the top's
tracks. We now shift each bank by less than a pitch to put the M3 pins (420
of them) on track, which leaves the 305 M5 pins 6 nm off their tracks,
inside the pin's own width. Detailed routing has not yet shown whether the
router reaches them cleanly. Pins on one vertical layer would remove the
question.

Placement regions
-----------------

The regions are applied to the first global placement only. We tried them
four ways on a 150 x 150 um stand-in abstract, before the bank's own views
were built:

===  ===============================================  ==========  ===========  =========
run  regions                                          WNS (ps)    TNS (ps)     hub
===  ===============================================  ==========  ===========  =========
A    made at the floorplan, by name                   failed      failed       --
B    made after scan swap, registers by name          -290.6      -43,486      27.8%
C    as B, and the logic joins its neighbours'        -585.4      -175,888     22.8%
D    as C, with a timing-driven first placement       -173.7      -4,762       24.9%
===  ===============================================  ==========  ===========  =========

Run A stopped in global placement: the scan swap makes new flops, which
belong to no region, and the regions left them too few rows. In run B only
registers carry their units' names, so the 14,000 logic cells between them
were crowded into the east arm, the one area outside every region. Run C
fixed the membership but placed the prefetcher's logic across the whole east
region, and its late paths grew. Run D keeps C's membership with a
timing-driven first placement, and is the basis of the flow. The regions are removed
after that placement, because repair and clock buffers join no region and
the placer closes each region to cells outside it.

Results
-------

The bank's views were rebuilt while this work went on. With the second
views and the same floorplan, the prefetch generator's paths to the tags in
the south arm, which cross bank 3 within one cycle, became the worst by far.
We then gave the generator its own region, the east link at the lower east
end of the horizontal channel, next to the south arm:

===  ============  =================  ==========  ===========  ==================
run  bank views    generator region   WNS (ps)    TNS (ps)     failing endpoints
===  ============  =================  ==========  ===========  ==================
E    first         east region        -299.0      -6,102       82
F    second        east region        -739.1      -32,212      over 200
G    second        east link          -96.8       -14,983      350
===  ============  =================  ==========  ===========  ==================

Run G is the flow now:

=======================  ==============
figure                   value
=======================  ==============
cells after synthesis    27,137 (11,361 registers)
cells after placement    34,550
scan flops               11,359 (chains 0 to 2 on core_clk, 3 on ring_clk)
cell area                6,620 um2, with taps
setup WNS (SS)           -96.8 ps
setup TNS (SS)           -14,983 ps
hold WNS (SS)            +11.2 ps
SLVT share               6.1%
global route overflow    0, with 1.8% of the die over 100% in one estimate
setup at global route    -98.6 ps WNS, -10,699 ps TNS
=======================  ==============

Cell density after placement, by area (``reports/regions.txt``)::

    area          row_um2   cell_um2  density  cells
    west_arm       6998.4      787.2    11.2%   4731
    hub            3634.5     1103.9    30.4%   6122
    east_arm       6998.4      923.5    13.2%   5349
    south_arm      3609.4     1541.0    42.7%   7980
    north_arm      7684.2      412.5     5.4%   2009
    east          27047.2     1852.1     6.8%   8359
    east_link      1749.6      193.7    11.1%    948

The hub stays well under its 60% limit. The south arm, which holds the fill
port, tracker, tags and staging logic beside the staging SRAMs, is the
densest area. The global route's tightest spot is at the pin corner of
``u_bank2`` next to the hub (118% of what detailed routing can fill).

Worst paths
-----------

Of the 350 failing endpoints, 300 are in the prefetcher, 22 in the tags, 20
in staging and 8 in the dispatch registers:

===========================================================================  ========  ===========================================
path                                                                         slack     cause
===========================================================================  ========  ===========================================
``u_fill.u_port.q[544]`` to staging ``u_side0`` ``wd_in[13]``                -96.8 ps  tracker read, bank decision and SRAM write in one cycle
``u_prefetch.u_footprint_table.u_write_queue.read_pointer`` to
``u_prefetch.u_recent_table.g_entry[6].footprint_q[25]``                     -89.2 ps  17 gate levels inside the prefetcher
``pf_ready`` to ``u_tags.u_request.q[16]``                                   -8.1 ps   the input is used in the same cycle, after 480 ps outside
===========================================================================  ========  ===========================================

In runs E and F, ``pf_ready`` also drove the generator's state across the
die (-299 ps in run E), through ``candidate_ready``. The generator's new
place hides most of that, but the path stays a cycle long and 200 um wide: a
registered ready on the prefetcher's side would remove it. The bank ports
have margin: the returns leave the banks with 512 ps to spare, the lookup
request reaches ``u_bank2`` with 188 ps, the dispatch buses reach the banks
with 334 ps, and the closest port is ``pf_pline[17]`` with 11.5 ps.

Early sign-off
--------------

``signoff run signoff/top.toml --early build/top/place.def`` passed lock,
placement (taps), exceptions and constrained, and failed sdc::

    FAIL  sdc  19 of 21 items passed
      fail input_delay/func: scan_in[0], ... : no [[timing.port]] gives input_ns
      fail output_delay/func: scan_out[0], ... : no [[timing.port]] gives output_ns

The limits give the scan ports no budget in the functional mode, and without
a delay they fail constrained instead. With a functional entry for them of
[0, 0.1] ns in and out, in a scratch copy of the configuration, the same run
gave SIGNOFF PARTIAL. A first run had also found the return registers' bit 0
unconstrained, since the bank ties ``lookup_resp_target[0]`` low and its
view has no arc there. Both SDC files now hold that pin at 0.

Not run or not checked
----------------------

* Clock tree, timing repair, routing and the full sign-off.
* The channel use on M4 and M6 at the hub, which the global route gives only
  for the whole die (M4 12.2%, M6 11.7%).
* The 12 um rule for strips without logic is met by construction (every
  gap between macros is a halo or less) but no script measures it.
* The reset synchronizers' second stages are scanned, since the scan swap
  leaves only registers that sample a reset port as plain flops.
