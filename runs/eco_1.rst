Late kit update: the closed layouts under the update, and the ECO
=================================================================

The update is built by ``make kit-update`` (``scripts/kit_update.py``) from
the installed kit into ``build/kit_update``: 99 cell groups of the 33 banned
masters removed from 27 of the 46 cell Liberty files, and wire capacitance
per unit length raised by 1.10 on M1 to M3 and 1.15 on M4 to M7 in the
flow's layer RC and in the extraction rules (every ratio read back from the
written files). A banned list with an unknown cell stops it
(``tests/cases/kit_update_unknown_cell``).

The ECO's load
--------------

``make update-timing-bank`` and ``make update-timing-top`` time each closed
routed layout with the base kit and with the update, one corner a session,
the SDC read after extraction. The top's banks keep their base views.

=====  ===================  ===============  ===============  ==========================
level  check                base kit         update           banned instances
=====  ===================  ===============  ===============  ==========================
bank   func setup, SS       +64.0 ps         +49.0 ps         6,607 a copy (4,914 BUFx2_L)
bank   func hold, FF        +11.4 ps         +12.7 ps
top    func setup, SS       +12.6 ps         -6.6 ps (2)      19,032 (16,851 BUFx2_L)
top    func hold, FF        +1.6 ps          +3.6 ps
=====  ===================  ===============  ===============  ==========================

Banned instances are counted on the closed layouts of commit df39d03 (the
top's own cells; each bank copy holds the bank's). The timer here reads the
SDC after extraction, so its base figures differ from sign-off's by a few
ps; the two columns are made the same way. ``scripts/check_eco.py`` fails on
both closed layouts, as it must (banned instances present).

The bank's ECO
--------------

``make eco-bank`` (``flow/eco.tcl``) starts from ``build/bank/final.odb`` and
writes ``build/bank_eco``. It swaps each banned cell in place for an allowed
cell of the same footprint (BUFx2 to HB2xp67, INVxp33 to INVxp67,
CKINVDCx5p33 to CKINVDCx8, HB1xp67 to HB2xp67), splits each AND-OR and
OR-AND cell into its inverting gate and an inverter, upsizes former BUFx2
that then miss setup to BUFx3, legalizes only new and resized cells with
the rest locked, repairs setup and hold only at the ends that miss, routes
only the touched nets, fills, and extracts with the update's rules. It also
writes the bank's abstract under the update, one corner a session.

===============================  ===========  ===========
figure                           before       after
===============================  ===========  ===========
banned instances                 6,607        0
setup, func SS (sign-off)        +70.7 ps     +25.0 ps
hold, func FF (sign-off)         +11.3 ps     +12.8 ps
static drop (sign-off)           0.35%        0.37%
cells swapped in place                        4,973
cells split (inverters added)                 1,634
cells resized / moved                         6,607 / 71
nets rerouted (sign-off)                      7,326
router violations, DRC                        0, 0
===============================  ===========  ===========

Right after the swaps and before repair, setup at SS read -128.7 ps on
1,373 ends, since the hold-buffer footprint is slow where a BUFx2 drove
wire. Repair upsized 44 of those buffers and the route closed in one round.
``scripts/check_eco.py`` passes: no banned instance, 4 macros, 728 pins and
the die as closed. The 71 moved cells are the upsized buffers, each listed
under ``[frozen]`` in ``signoff/bank_eco.toml``.

``signoff run signoff/bank_eco.toml -j 6 --record`` (cores 8 to 14, 34
minutes):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  grid         7 of 7 items passed, 28 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  frozen       8 of 8 items passed, 89 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  lvs          7 of 7 items passed, 142 s
   PASS  crossings    6 of 6 items passed, 255 s
   PASS  routing      6 of 6 items passed, 471 s
   PASS  electrical   13 of 13 items passed, 674 s
   PASS  parasitics   3 of 3 items passed, 674 s
   PASS  slack        36 of 36 items passed, 675 s
   PASS  corners      17 of 17 items passed, 675 s
   PASS  macros       7 of 7 items passed, 1190 s
   PASS  bench        16 of 16 items passed, 1445 s
   PASS  coverage     3 of 3 items passed, 1489 s
   PASS  power        4 of 4 items passed, 1509 s
   PASS  ir           2 of 2 items passed, 1591 s
   PASS  drc          3 of 3 items passed, 1660 s
   PASS  rtl          7 of 7 items passed, 1660 s
   PASS  exceptions   3 of 3 items passed, 1676 s
   PASS  constrained  19 of 19 items passed, 1677 s
   PASS  clocks       16 of 16 items passed, 1677 s
   PASS  sdc          21 of 21 items passed, 1677 s
   PASS  gatesim      24 of 24 items passed, 1737 s
   PASS  mutants      2 of 2 items passed, 2012 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top's ECO
-------------

``make eco-top`` runs the same stage on ``build/top/final.odb`` with the
banks' views from the bank's ECO. It did not close in this session, in four
attempts (cores 0 to 7, 8 threads, 12 to 30 minutes each):

===  ==========================================================  ==========================================
#    change                                                      result
===  ==========================================================  ==========================================
1    as for the bank                                             legalization stopped (DPL-0038, 971 sites
                                                                 short): the closed layout's fill port band
                                                                 region still held its cells
2    regions of the closed layout dropped; a call that leaves    round 1 routed clean (41 violations, then
     violations is taken up again on its wires, then with the    0 once the 57 nets named lost their wires);
     nets it names routed anew                                   setup -97.6 ps at 7 ends; round 2's route
                                                                 of 577 nets ended with 14,671 violations
3    round 2 legalizes only its own new and grown cells          the same: round 2's route ended with 13,878
4    round 1 aims 25 ps past setup (``flow/eco_top.tcl``)        repair left -7.2 ps at 1 end on estimated
                                                                 wires; the route of 18,733 nets ended with
                                                                 52 violations after three further calls
===  ==========================================================  ==========================================

The load is far larger than the bank's. Of 19,032 banned instances, 17,884
are BUFx2 swapped to the hold-buffer footprint, and right after the swaps
setup at SS read -690.2 ps on 3,644 ends, so repair upsized 5,493 to 6,427
of them to BUFx3, one site wider, and about 14,000 nets lost their wires.
A second round then breaks the route outright, which points at a fault in
our stage (what a round leaves in place for the next one) rather than at
the router; the bank's second round routed only 2 nets and never showed it.
Not tried: swapping the former setup and repair buffers straight to BUFx3
and only the hold buffers to the hold footprint, which would spare most of
the repair and of the rerouting; and finding why the second round's route
breaks. ``signoff/top_eco.toml`` is ready (update's corners, [frozen] from
the closed layout, bumps) but has not run, since there is no ECO layout.
