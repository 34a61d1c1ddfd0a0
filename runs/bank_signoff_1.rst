Bank, first full sign-off
=========================

We ran the whole sign-off on the first routed bank (see the record of the
clock tree to GDS run) with
``signoff run signoff/bank.toml -j 8 --out build/bank/signoff_full``. It
took 70 minutes, most of them in testbench runs that reached no verdict.
The verdict is SIGNOFF FAIL. Every check of the layout passes, and every
failure comes from the testbench, the RTL's port use or the configuration.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 98 s
   PASS  clocks       16 of 16 items passed, 445 s
   PASS  routing      6 of 6 items passed, 2938 s
   PASS  drc          3 of 3 items passed, 3064 s
   PASS  lvs          7 of 7 items passed, 100 s
   FAIL  bench        0 of 11 items passed, 1712 s
   SIGNOFF FAIL bank (not signed off): 19 passed; failed: bench, coverage, mutants, gatesim, structure, crossings, power, ir, record

Layout and timing
-----------------

===========================  ====================  ==========================
figure                       value                 bar
===========================  ====================  ==========================
setup slack, func SS         +77.0 ps              0
hold slack, func FF          +13.6 ps              0
setup slack, shift SS        +5.59 ns              0
clock skew                   34.9 ps
port register off the mean   13.7 ps (SS)          43.5 ps (5% of the period)
clock-pin slew at TT         39.9 ps               60 ps
router violations            0                     0
DRC (judged rules)           0                     0
placed cells                 34,061
cell area                    4,951 um2             (fill, decap and taps aside)
utilization                  66.7%
wire length                  247,089 um            (M2 to M6, none above)
===========================  ====================  ==========================

The worst setup path runs from ``u_predecode`` to ``u_funnel.branch_count``,
and the worst hold path is a scan hop into ``u_input_buffer``. The deck
ran on 37 of the die's 182 windows, and its 18,059 markers all lie in the
13 rules that stock blocks break as well. The SRAMs are black boxes in drc
and lvs, since the kit has no GDS for them. Equivalence of the final
netlist with the synthesized one and with the RTL both pass, with
``scan_en`` held at 0 and the scan outputs left out.

Failures
--------

Each of these stands in ``signoff/pending`` with its figure.

==================  ==========================================================
check               cause
==================  ==========================================================
bench               All 11 tests fail on the RTL. The workload ends with 1,127
                    errors ("request takes tag 13, the lowest free tag is
                    0"), and the two random tests reach no verdict in 10
                    minutes.
coverage, mutants   Both need a passing workload run.
gatesim             0 of 22 runs pass. On ``synth.v`` the workload flags
                    ``lookup_resp_valid`` high during core reset at the first
                    edge. On the final netlist the testbench also checks
                    ``scan_out``, which the stitched chains now drive
                    (15,772 errors, first "scan_out is 73360").
power, ir           No activity, since the workload fails on the final
                    netlist.
structure           ``lookup_resp_target[0]`` is constant, and
                    ``insert_vline[0]``, ``insert_vline[1]`` and
                    ``lookup_pc[0]`` are read by nothing. None of them is
                    listed under ``[[allow]]``.
crossings           1,912 crossings between ``ring_clk`` and ``core_clk`` in
                    ``u_ring_node`` and ``u_registers`` have no
                    ``[[crossing]]`` entry.
record              ``runs/signoff.csv`` has no row for the bank, since no run
                    was made with ``--record``.
==================  ==========================================================

The testbench expects ``scan_out`` to stay low, as the RTL ties it. That no
longer holds on any scanned netlist, so it must either leave the scan
outputs alone when ``scan_en`` is low or compare them against the chains.

After the run the GDS merge was changed to write no time stamps, so that
the same DEF always streams to the same file. The DEF and ``synth.v`` that
the run judged are unchanged, and drc and lvs pass again on the new GDS
(``--only drc,lvs``).

What was not checked
--------------------

No chain was flushed, because sign-off does not trace the chains and our
own scan shift simulation is not written yet. The power figure and the
drop on the M6 supply pins are missing until the workload passes on the
final netlist. The top has not yet read the new abstract.
