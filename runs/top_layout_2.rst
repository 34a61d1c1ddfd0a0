Top level, power grid for the banks' load
=========================================

The first top sign-off (see the first top sign-off record) failed its drop
analysis at 22.7% on VDD and 41.5% on VSS, with the banks counted at no
power. Once the bank had a passing workload run, each bank's 31.5 mW would
load its M6 pins as well. We rebuilt the top's grid against that load, and
took the top to GDS again with ``make top`` (cores 0 to 7, 8 threads, about
5.5 minutes from synthesis; the route itself about 4 minutes).

Finding the causes
------------------

The sign-off analysis takes about 20 minutes with its workload run, so we
judged grids with a quick static analysis of our own in the router's tool
on the routed database: the same layer resistances, the SRAMs at the
specification's power, each bank at 31.5 mW, and the cells at a uniform
input activity of 0.2, which is not the workload's. Its figures are
estimates and serve only to compare grids.

=====================================================  =========  =========
grid                                                   VDD        VSS
=====================================================  =========  =========
first run's grid, banks at 25 mW                       6.8%       15.2%
M7 and M8 straps, own straps on the 64x28 SRAMs        5.2%       6.9%
same, bumps back at 12.5 um, 16 um pads                3.8%       3.9%
same, M5 at 5.4 um                                     2.5%       2.5%
banks at 31.5 mW, M5 at 5.4 um                         3.8%       1.5%
same, M7 and M8 straps over the banks too              1.5%       1.4%
same with M5 at 10.8 um (the grid of this run)         2.6%       3.0%
=====================================================  =========  =========

Three causes stood out. The 64x28 SRAMs, 6 um high, got one core M5 strap
and no M6 strap, so their whole current ran along the M4 supply bars to one
via. The strip of cells under the staging column hung on rails that no strap
reached (PDN-0257). And the banks' current ran along their thin M6 pin bars
from the two or three M9 straps of a rail that cross each bank, which alone
was 26 mV. M9 in pairs of 1.6 um straps instead of one 3.2 um strap (M9 may
be 2 um wide at most) changed little.

What went into the grid
-----------------------

* M7 straps (0.544 um, 10.8 um pitch) and M8 straps (1.6 um, 10.8 um) join
  the M6 straps to the M9 bump straps everywhere, over the banks as well,
  where the bank grid now has them too.
* The 64x28 SRAMs get M5 and M6 straps of their own every 2.16 um, joined
  to the core's M7.
* The bumps are back at the 12.5 um offset, and each bump feeds its strap at
  five points over its 16 um pad. ``scripts/power_sources.py`` writes those
  points from the grid stage into ``signoff/top.toml``, and CI checks that
  they match.
* The strip under the staging column is kept free of cells.

M5 at 5.4 um cost too much routing. With M5 at 5.4 um and the M7 straps
above, the south arm's routes detoured, the global route's overflow after
repair rose from 35,402 to 53,763, and the L2 port paths missed by up to
130 ps. With M5 at 5.4 um and M7 at half density (0.288 um, 21.6 um), the
routed top missed setup by 18.5 ps and hold by 22.7 ps; with M5 at 10.8 um
it missed setup by 7.7 ps and met hold. We kept M5 at 10.8 um, and with it
the quick analysis reads 2.6% on VDD and 3.0% on VSS, in the cells beside
the staging SRAMs, so the top's 2% share is expected to be missed.

Port registers
--------------

After repair, a port register more than 20 ps off the mean clock arrival is
moved to a leaf net within 40 um whose arrival brings it closer
(``flow/top_port_clocks.tcl``, sourced by the clock tree and routing
stages). The first version put up to 30 registers on one leaf, which then
arrived late itself; counting the loads it adds took the farthest port
register at SS from +50.3 to +39.7 ps and setup from -7.7 to +21.4 ps.
Holding every port register in a 30 um band along its edge during the
timed placement was tried as well and failed: the fill tag register then
sat 150 um from the tracker it decodes, and that path missed by 731 ps at
placement.

An ECO stage on the routed database (repair on extracted parasitics, the
changed nets routed again) was tried against the last 7.7 ps. Its repair
touched 9,584 nets, because the hold repair took every path under its
15 ps margin, and the incremental route left 4 violations and shorts that
stopped extraction. It is not part of the flow.

Result
------

===========================  =================  =================
figure                       first routed top   this run
===========================  =================  =================
setup slack, final (SS)      +17.5 ps           +21.4 ps
hold slack, final            +11.0 ps           +2.9 ps
router violations            0                  0
cells                        57,282             57,746
SLVT share                   6.3%               5.8%
hub channel M4 / M6 use      62.4% / 64.9%      63.1% / 63.1%
port register off the mean   +49.0 ps (SS)      +39.7 ps (SS)
drop, quick analysis         not made           2.6% / 3.0%
===========================  =================  =================

The figures of this run come from the flow's own reports; the sign-off
figures are in the second top sign-off record. The plan's 30 ps bound on the
port registers is still missed at SS (+39.7 ps) and TT (+30.0 ps), and
``make clocks-top`` fails on it.
