Top level, first full sign-off
==============================

We ran the whole sign-off three times on the routed top (see the record of
the clock tree to GDS runs), each with
``signoff run signoff/top.toml -j 8 --out build/top/signoff_full`` on cores
0 to 7, and the last two with ``--record``. A run takes 36 to 38 minutes,
most of it in drc and the mutants. The power sources are the C4 bumps that
the power grid stage lists in ``reports/bumps.txt``, one point a bump on its
M9 strap, in ``[power]`` of the configuration.

The verdict of the last run is SIGNOFF FAIL. Timing, the electrical rules,
routing, DRC, LVS and the function on the final netlist pass.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 402 s
   PASS  electrical   13 of 13 items passed, 395 s
   PASS  lvs          7 of 7 items passed, 510 s
   PASS  routing      6 of 6 items passed, 1300 s
   PASS  gatesim      24 of 24 items passed, 1306 s
   FAIL  clocks       15 of 16 items passed, 1223 s
   FAIL  ir           0 of 2 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 2398 s
   SIGNOFF FAIL top (not signed off): 23 passed; failed: mutants, structure, crossings, ir, clocks, levels

Runs
----

====================  ===============================  ===========================  ====================================
check                 first layout                     reset port and split stacks  two-column stacks and bump offset
====================  ===============================  ===========================  ====================================
slack                 FAIL, shift hold -69.3 ps        PASS                         PASS
electrical            FAIL, ``ring_rst_n`` unbuffered  PASS                         PASS
clocks                PASS                             PASS                         FAIL, port register 45.9 ps off (SS)
drc                   FAIL, M7.W.2 (154)               FAIL, M7.W.5 (1,098)         PASS
ir, VDD               20.2%                            22.0%                        22.7%
ir, VSS               32.7%                            34.8%                        41.5%
structure, crossings  FAIL                             FAIL                         FAIL
levels                FAIL                             FAIL                         FAIL
mutants               FAIL, 60% of control             FAIL, stale pending row      FAIL, stale pending row
====================  ===============================  ===========================  ====================================

Timing and clocks
-----------------

======================================  ==================  ==================
figure                                  second layout       third layout
======================================  ==================  ==================
setup slack, func SS                    +20.6 ps            +17.5 ps
hold slack, func FF                     +8.4 ps             +11.0 ps
setup slack, shift SS                   +5.51 ns            +5.50 ns
``core_clk`` latency (SS)               412.6 ps            397.3 ps
clock skew                              52.7 ps             74.2 ps
port register off the mean              18.6 ps             45.9 ps
clock-pin slew at TT                    35.9 ps (60 ps)     34.1 ps (60 ps)
======================================  ==================  ==================

In the third layout the setup repair after the tree delayed two fill port
registers (``u_fill.u_line.q[86]`` among them) to 45.9 ps after the mean at
SS, against the 43.5 ps (5% of the period) that sign-off allows and the
30 ps that the plan asks for. TT and FF pass. The repair moves port
registers by a different amount in every layout (27.1, 22.5 and 49.0 ps by
our own report), so it has to be kept off the port registers' clock pins.

Drop
----

The drop is far over the 2% of the top's share, and it sits at the SRAMs.
Each SRAM's current enters the grid through the one or two M5 straps that
cross its M4 supply bars, and our straps stand 10.8 um apart:

.. code-block:: text

   fail drop/VDD: 22.713 % (at most 2), 159 mV at u_staging.u_side1.u_macro (182.275, 18.24)
   fail drop/VSS: 41.536 % (at most 2), 291 mV at u_staging.u_side1.u_macro (182.275, 17.856)

In the first run about 5 mA of ``VSS`` current of the staging column ran
down a single M5 strap at x = 184.98 um. The average drop over the cells is
under 1%. Moving the bumps by 12 um put a VDD strap over the footprint SRAMs
and took the VSS straps away from the staging column, which raised the VSS
drop there from 34.8% to 41.5%, so that change has to be taken back. Denser
straps cost timing (see the layout record). A macro grid with straps of its
own over each SRAM failed to connect in pdngen at a 1.08 um pitch and is the
next step. The banks count here with no power at all (sign-off notes that
their power is only what their Liberty states), so the plan's analysis, with
each bank's M6 pins loaded by the bank's own power, has not been made.

Other failures
--------------

The control mutants passed in the second and third runs, so the pending row
for them, which the first run's 60% called for, is removed.

Each of these stands in ``signoff/pending`` with its figure.

=====================  ========================================================
check                  cause
=====================  ========================================================
structure              ``lookup_pc[0]`` is read by no logic and is not listed
                       under ``[[allow]]``
crossings              2,946 crossings between the clocks and from the reset
                       ports have no ``[[crossing]]`` entry (synchronizers on
                       ``ack`` and ``request``, the resets, ``read_value``,
                       ``access_data``)
levels                 no run of the bank's own has judged its present GDS,
                       which changed with the pins on M3
=====================  ========================================================

The record of figures is in ``runs/signoff.csv`` from the last run.

What was not checked
--------------------

The deck ran on 324 of the die's 1,617 windows. The top is timed with the
banks' Liberty views, not flat with their netlists. The banks' power and
their drop share are open until the bank's workload passes.
