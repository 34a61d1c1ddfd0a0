Top level: placement after the fill and prefetch RTL changes
============================================================

The first top placement (see the first top placement record) missed setup at
SS by 96.8 ps with ideal clocks. Three cones were too deep for one cycle, and
all three were fixed in the RTL, since the insert and miss paths have no
latency bound.

========================================================  ==============  ==============
path                                                      before (ps)     after (ps)
========================================================  ==============  ==============
fill port register to staging SRAM write data             -96.8           removed
tracker read to the new fill line register                --              +22.0
line register to staging SRAMs                            --              +28.9
pf_ready through candidate_ready into the generator       -8 to -739      removed
write queue pointer to recently prefetched footprints     -89.2           +233.5
footprint valid selection (new read register)             --              +31.6
========================================================  ==============  ==============

The fixes were a line register between the tracker read and the bypass or
staging decision, a one-entry holding register in the south arm so that
``candidate_ready`` comes from a flip-flop, and a register of the set's tag,
valid and PLRU bits at the footprint read. A fill into an idle bank is now
seen by lookups 7 edges after it is sampled (the specification allows 24).

Result of ``make top`` (SS, ideal clocks, placement parasitics, bank abstract
from its placed database, so an estimate):

::

    stage place
    setup_wns_ps 0.0
    setup_worst_slack_ps 22.0
    setup_tns_ps 0.0
    hold_worst_slack_ps 11.7
    cells 36637
    flops 12563

=======  =========  ==========  =======  ========
run      WNS (ps)   TNS (ps)    cells    flops
=======  =========  ==========  =======  ========
first    -96.8      -14,983     34,550   11,813
second   +22.0      0           36,637   12,563
=======  =========  ==========  =======  ========

All eleven bench runs pass on the changed RTL. The next worst paths (the
64:1 tracker read, the staging oldest-head choice and repair buffering on
the candidate fanout) pass with 22 to 36 ps. Not yet run: clock tree,
routing and the full sign-off of the top.
