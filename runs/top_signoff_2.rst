Top level, second full sign-off
===============================

We ran the whole sign-off on the top of the second top layout record, with
the bank signed off on its present GDS, by
``signoff run signoff/top.toml -j 7 --record`` on cores 0 to 6. It took 54
minutes, most of it in mutants and DRC. The verdict is SIGNOFF FAIL with
27 checks passed. The one failure is a pending row left from the first run
(``top:clocks:port_skew/func/SS/core_clk``): the port skew now passes, and
the row is removed, which leaves the run OPEN on the static drop.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  crossings    8 of 8 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  lvs          7 of 7 items passed, 514 s
   PASS  rtl          6 of 6 items passed, 933 s
   PASS  bench        16 of 16 items passed, 946 s
   PASS  power        4 of 4 items passed, 1139 s
   PASS  parasitics   3 of 3 items passed, 1236 s
   PASS  electrical   13 of 13 items passed, 1236 s
   PASS  slack        36 of 36 items passed, 1238 s
   PASS  corners      11 of 11 items passed, 1238 s
   PASS  coverage     3 of 3 items passed, 1522 s
   OPEN  ir           0 of 2 items passed, 1770 s
   PASS  routing      6 of 6 items passed, 1797 s
   PASS  macros       19 of 19 items passed, 1820 s
   PASS  gatesim      24 of 24 items passed, 1939 s
   FAIL  clocks       16 of 17 items passed, 1966 s
   PASS  constrained  19 of 19 items passed, 1966 s
   PASS  exceptions   3 of 3 items passed, 1966 s
   PASS  sdc          21 of 21 items passed, 1967 s
   PASS  mutants      2 of 2 items passed, 3017 s
   PASS  drc          3 of 3 items passed, 3219 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL top (not signed off): 27 passed; failed: clocks; open: ir

Figures
-------

===========================  =====================  ==========================
figure                       value                  bar
===========================  =====================  ==========================
setup slack, func SS         +34.0 ps               0
hold slack, func FF          +2.9 ps                0
port register off the mean   35.7 ps (SS)           43.5 ps (5% of the period)
static drop VDD / VSS        4.13% / 4.16%          2%
power, workload at TT        187.4 mW               (each bank 31.46 mW of it)
line / branch coverage       99.5% / 99.1%          90%
mutants caught, all          29 of 30               85%
mutants caught, control      19 of 20               70%
router violations, opens     0, 0 of 59,459 nets    0
DRC (judged rules)           0                      0
===========================  =====================  ==========================

The worst setup path runs from ``u_credits.held[1]`` to
``u_tags.u_request.q[36]``, the worst hold path from ``ring_in_data[2]`` into
``u_ring_node.access_address[2]``. The flow's own final report read -2.1 ps
of setup at ``pf_pline[7]`` on its single-corner estimate; sign-off's
extraction at each corner gives +34.0 ps. The deck ran on 324 of the die's
1,617 windows, and its 193,260 markers lie in the 15 rules that stock blocks
break as well. The SRAMs are black boxes in DRC and LVS.

The static drop
---------------

The worst drop sits at the 64x28 staging SRAMs at the south edge (28.9 mV on
VDD at ``u_staging.u_side2``, 29.1 mV on VSS at ``u_staging.u_side1``). The
first top run read 22.7% and 41.5% there with the banks at no power; with
each bank now at its own 31.46 mW the grid of the second layout record reads
4.1% a rail. Our own analysis put this grid at 2.6% and 3.0% with a uniform
activity, so the estimate was low at these SRAMs. The grid that met 2% in
that analysis (M5 at 5.4 um) cost the routed top its setup and hold.

Own checks on this layout
-------------------------

===================  ========  ======================================================
check                result    figure
===================  ========  ======================================================
``ir-levels``        pass      bank plus top at the banks' pins 17.3 mV (2.47%) on
                               VDD and 11.7 mV (1.67%) on VSS, against 21 mV
``flat-timing``      fail      func SS setup -44.8 ps at ``pf_pline[44]``, func FF
                               hold -0.1 ps at ``u_ring_node.access_address[2]``;
                               shift passes at both corners
``clocks-top``       fail      port registers up to +38.2 ps off the mean at SS
                               and +30.0 ps at TT, against the plan's 30 ps
``equivalence-top``  pass      the top's final netlist equals its RTL
===================  ========  ======================================================

Flat timing counts the banks' 23,284 registers into the mean clock arrival
from which the SDC's port budgets start. They arrive about 28 ps before the
top's own registers (the top's tree, built on the banks' timing views,
leaves them that much early), so every port budget at the top loses that
much. The top's own run, which times the banks by their views, does not see
it. The hold miss of 0.1 ps sits on a ring input register, where the shift
of the reference moves the input budget the other way.

``ir-levels`` reads the top's drop at one node per bank, the centre of its
pins, since the top's voltage list holds no M6 node inside a bank.

Not run
-------

The shift mode was not searched for crossings, as the command notes. Flat
timing covers the slow and fast corners only. The late kit update is not
started.
