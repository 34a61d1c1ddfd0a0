Release 1.2: one make signoff from a clean checkout
===================================================

``make signoff SIGNOFF_MODE=--release`` ran as one command on a fresh clone
of commit bd09e59, placed beside the folder that holds the locked limits
and the locked testbench, with an empty build folder: it built both levels
and both ECOs from RTL, ran ``signoff run NAME.toml --release`` (signoff
1.6d) on bank, bank_eco, top and top_eco, one at a time on cores 8 to 14
with ``-j 7``, and every own check on both designs on cores 0 to 7. A
release run compares each design's figures with ``runs/signoff.csv`` and
allows nothing open. Release 1.2 is commit bd09e59; the commits after it
change records and documents only. The layouts are those of the flow of
commit ba5d265 (runs O and P of the record *Release 1.2 layouts: hold and
repair buffers cut at their causes*); the commits between change records
(``runs/signoff.csv`` among them), documents and a reporting script.

Order and times (start 08:24:30, end 10:59:17, 2 h 35 min in all; no other
run shared the machine):

=================================  ===================  ==========================
step                               cores                minutes
=================================  ===================  ==========================
bank from RTL to GDS and abstract  0 to 7               1.5
bank sign-off                      8 to 14              27.5
top to GDS, bank ECO               0 to 7, beside it    4
bank ECO sign-off                  8 to 14              26.5
top ECO                            0 to 7, beside it    under 1
top sign-off                       8 to 14              49
top ECO sign-off                   8 to 14              50
own checks, both designs           0 to 7, beside it    4, in the top ECO sign-off's time
drop of both levels after the ECO  0 to 7               under 1
=================================  ===================  ==========================

Each level was built once. The bank, top and bank ECO databases and the
top ECO's DEF are identical to those of the ``--record`` runs (md5
3afaed4e, 1ac5acbf, 78ddd2bd and f59ce97e), so both ECOs' moved cells match
the committed [frozen] exceptions (69 in the bank, 665 at the top).

The lock check passes in all four runs (bank and top: 3 of 3 items, the
ECOs: 2 of 2): the locked limits and the locked testbench equal the
project's copies. In release 1.1's run the check was N/A, since that clone
lay where the check found nothing to compare.

Sign-off
--------

==========  ==============================  =============  ============  ============  =========  ==========
design      verdict                         setup at SS    hold at FF    port skew     drop       power
==========  ==============================  =============  ============  ============  =========  ==========
bank        SIGNOFF PASS, 29 checks         +90.1 ps       +9.2 ps       10.1 ps       0.29%      31.45 mW
bank_eco    SIGNOFF PASS, 30 checks         +24.3 ps       +9.8 ps       9.2 ps        0.32%      31.49 mW
top         SIGNOFF PASS, 30 checks         +22.0 ps       +7.2 ps       23.8 ps       1.89%      187.10 mW
top_eco     SIGNOFF PASS, 31 checks         +8.3 ps        +6.4 ps       23.1 ps       1.85%      187.51 mW
==========  ==============================  =============  ============  ============  =========  ==========

The figures equal those of ``runs/signoff.csv``; each run's record check
passed (17 of 17 items) and its report holds ``"release": true``. Drop is
the worse rail against the supply, port skew the ports' registers' spread
about their mean arrival at SS, power at TT on the bench's workload. The
sign-off printed (seconds are from each run's start; the notes under each
line are left out):

Bank
^^^^

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 13 s
   PASS  grid         7 of 7 items passed, 18 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  design       14 of 14 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  electrical   13 of 13 items passed, 111 s
   PASS  parasitics   3 of 3 items passed, 112 s
   PASS  corners      11 of 11 items passed, 112 s
   PASS  slack        36 of 36 items passed, 113 s
   PASS  lvs          7 of 7 items passed, 133 s
   PASS  crossings    6 of 6 items passed, 133 s
   PASS  macros       7 of 7 items passed, 135 s
   PASS  routing      6 of 6 items passed, 232 s
   PASS  constrained  19 of 19 items passed, 426 s
   PASS  clocks       16 of 16 items passed, 427 s
   PASS  exceptions   3 of 3 items passed, 427 s
   PASS  sdc          21 of 21 items passed, 427 s
   PASS  rtl          7 of 7 items passed, 525 s
   PASS  bench        16 of 16 items passed, 1271 s
   PASS  drc          3 of 3 items passed, 1337 s
   PASS  coverage     3 of 3 items passed, 1388 s
   PASS  gatesim      24 of 24 items passed, 1403 s
   PASS  power        4 of 4 items passed, 1418 s
   PASS  ir           2 of 2 items passed, 1454 s
   PASS  mutants      2 of 2 items passed, 1650 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_fill_lines_per_kcycle=1000 bench_lookup_latency_cycles=7 synth_cells=23646 die_area_um2=17076 core_area_um2=15966 cell_area_um2=4686 wire_length_um=2.576e+05 power_mw=31.452 period_ns=0.8695 setup_slack_ns=0.090123 hold_slack_ns=0.009162 timed_endpoints=25298 exceptions=12 excepted_endpoints=824 max_delays_ns=10.87
   SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Bank ECO
^^^^^^^^

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 17 s
   PASS  grid         7 of 7 items passed, 21 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 41 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  electrical   13 of 13 items passed, 89 s
   PASS  parasitics   3 of 3 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  slack        36 of 36 items passed, 95 s
   PASS  corners      17 of 17 items passed, 96 s
   PASS  crossings    6 of 6 items passed, 113 s
   PASS  frozen       8 of 8 items passed, 115 s
   PASS  macros       7 of 7 items passed, 123 s
   PASS  lvs          7 of 7 items passed, 158 s
   PASS  exceptions   3 of 3 items passed, 402 s
   PASS  clocks       16 of 16 items passed, 403 s
   PASS  constrained  19 of 19 items passed, 403 s
   PASS  sdc          21 of 21 items passed, 404 s
   PASS  routing      6 of 6 items passed, 470 s
   PASS  rtl          7 of 7 items passed, 588 s
   PASS  bench        16 of 16 items passed, 781 s
   PASS  coverage     3 of 3 items passed, 1077 s
   PASS  power        4 of 4 items passed, 1096 s
   PASS  ir           2 of 2 items passed, 1192 s
   PASS  drc          3 of 3 items passed, 1303 s
   PASS  gatesim      24 of 24 items passed, 1365 s
   PASS  mutants      2 of 2 items passed, 1597 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_fill_lines_per_kcycle=1000 bench_lookup_latency_cycles=7 synth_cells=23646 die_area_um2=17076 core_area_um2=15966 cell_area_um2=4701.2 wire_length_um=2.5879e+05 power_mw=31.486 period_ns=0.8695 setup_slack_ns=0.024321 hold_slack_ns=0.009778 timed_endpoints=25298 exceptions=12 excepted_endpoints=824 max_delays_ns=10.87
   SIGNOFF PASS bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Top
^^^

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  crossings    8 of 8 items passed, 220 s
   PASS  lvs          7 of 7 items passed, 432 s
   PASS  electrical   13 of 13 items passed, 570 s
   PASS  parasitics   3 of 3 items passed, 574 s
   PASS  slack        36 of 36 items passed, 575 s
   PASS  corners      11 of 11 items passed, 575 s
   PASS  rtl          6 of 6 items passed, 1192 s
   PASS  bench        16 of 16 items passed, 1193 s
   PASS  exceptions   3 of 3 items passed, 1337 s
   PASS  clocks       16 of 16 items passed, 1337 s
   PASS  constrained  19 of 19 items passed, 1337 s
   PASS  sdc          21 of 21 items passed, 1338 s
   PASS  coverage     3 of 3 items passed, 1416 s
   PASS  power        4 of 4 items passed, 1435 s
   PASS  macros       19 of 19 items passed, 1638 s
   PASS  routing      6 of 6 items passed, 1746 s
   PASS  gatesim      24 of 24 items passed, 1789 s
   PASS  ir           2 of 2 items passed, 1918 s
   PASS  mutants      2 of 2 items passed, 2817 s
   PASS  drc          3 of 3 items passed, 2945 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_fill_lines_per_kcycle=1000 bench_lookup_latency_cycles=7 synth_cells=28861 die_area_um2=1.5746e+05 core_area_um2=1.5572e+05 cell_area_um2=7386.7 wire_length_um=8.2787e+05 power_mw=187.1 period_ns=0.8695 setup_slack_ns=0.022037 hold_slack_ns=0.007166 timed_endpoints=56612 exceptions=15 excepted_endpoints=1244 max_delays_ns=10.87
   SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Top ECO
^^^^^^^

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 39 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  frozen       8 of 8 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  electrical   13 of 13 items passed, 234 s
   PASS  parasitics   3 of 3 items passed, 234 s
   PASS  slack        36 of 36 items passed, 243 s
   PASS  corners      17 of 17 items passed, 245 s
   PASS  crossings    8 of 8 items passed, 249 s
   PASS  lvs          7 of 7 items passed, 480 s
   PASS  rtl          6 of 6 items passed, 633 s
   PASS  constrained  19 of 19 items passed, 802 s
   PASS  clocks       16 of 16 items passed, 802 s
   PASS  exceptions   3 of 3 items passed, 802 s
   PASS  sdc          21 of 21 items passed, 803 s
   PASS  coverage     3 of 3 items passed, 1376 s
   PASS  power        4 of 4 items passed, 1404 s
   PASS  bench        16 of 16 items passed, 1470 s
   PASS  macros       19 of 19 items passed, 1503 s
   PASS  gatesim      24 of 24 items passed, 1641 s
   PASS  routing      6 of 6 items passed, 1796 s
   PASS  ir           2 of 2 items passed, 1873 s
   PASS  mutants      2 of 2 items passed, 2852 s
   PASS  drc          3 of 3 items passed, 2987 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_fill_lines_per_kcycle=1000 bench_lookup_latency_cycles=7 synth_cells=28861 die_area_um2=1.5746e+05 core_area_um2=1.5572e+05 cell_area_um2=7431.6 wire_length_um=8.2978e+05 power_mw=187.51 period_ns=0.8695 setup_slack_ns=0.008315 hold_slack_ns=0.006401 timed_endpoints=56612 exceptions=15 excepted_endpoints=1244 max_delays_ns=10.87
   SIGNOFF PASS top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Our own checks
--------------

All run by the same command, on the same layouts:

=============================  ==========================================  ==========================================
check                          closed design                               ECO
=============================  ==========================================  ==========================================
bump lists in the configs      2,200 points match (top and top_eco)
scan shift, bank and top       pass                                        pass
four-state reset (RTL)         pass                                        the same RTL, pass
SLVT share of logic cells      bank 18.9%, top 6.4%, block 15.7%           bank 19.7%, top 8.4%, block 16.9%
equivalence, bank and top      equivalent                                  equivalent
flat timing, both modes        setup +29.6 ps SS, hold +4.7 ps FF          setup +10.9 ps SS, hold +8.0 ps FF
clock balance (clocks-top)     26.0 ps against 30 ps                       25.6 ps against 30 ps
drop of both levels            worst 1.83% VDD, 1.35% VSS (3%)             worst 1.85% VDD, 1.37% VSS (3%)
gaps without logic (DR-11)     widest 9.72 um in the west arm (12 um)      widest 9.72 um in the west arm (12 um)
frozen exceptions                                                          bank 69 and top 665 cells match the ECOs' changes
=============================  ==========================================  ==========================================

The command's last line was ``make signoff: every level and check
passed``, and it exited 0.

Notes from the runs
-------------------

- The mutant runs pass (2 of 2 items at each level) with one survivor
  each, the same as in release 1.1's runs. In the bank, survivor 106
  inverts the insert unit's condition ``phase == WAY_CHOICE`` in the logic
  of ``held_full``, whose captured value cannot differ from the one it
  replaces (record *Bank, second full sign-off*). At the top, survivor 10
  holds bit 11 of staging link 61 at 1; that bit is bit 5 of the write
  stamp of the entry that follows entry 61 in a bank's list, which decides
  which bank's staged line is the oldest. The bench's staging checks do not
  catch a wrong choice there. That is a weakness of the bench, which is
  locked at release 1.1 and which this release does not change.
- The gap check's figure here is the widest square over all arms (9.72 um
  in the west arm). The release 1.2 layout record first gave the north
  arm's (9.50 um) as the widest; it now gives both.
- ``make handoff`` and ``make check-handoff-sdc`` are not part of ``make
  signoff``. Run after it in the same clone, on cores 0 to 7 (730 s in
  all), each hand-off SDC read without the sign-off installation gave the
  port paths' worst setup and hold slack of its sign-off run within
  0.001 ps in 24 of 24 runs (four designs, two modes, three corners).
- The landing test ``.ci/run`` is not part of ``make signoff`` either; it
  was rehearsed after it (below).

Landing test rehearsal
----------------------

``.ci/run`` on another fresh clone of bd09e59, beside the locked files,
with an empty HOME and an empty build folder, after the release run and
with nothing else running: 13 of 13 steps passed in 1,445 s.

=====================  ========  ==========================================
step                   seconds   cores
=====================  ========  ==========================================
bank-flow              93        0 to 7
bank-early             61        0 to 7
bank-floorplan-check   1         0 to 7
bank-layout            125       0 to 7
bank-equivalence       43        0 to 7
top-flow               154       0 to 7
top-early              77        0 to 7
top-power-sources      2         0 to 7
top-layout             495       0 to 7
top-gaps               3         0 to 7
top-equivalence        40        0 to 7
top-function           1,023     8 to 14, beside the layout steps
bank-function          422       8 to 14, after top-function
=====================  ========  ==========================================

The lock checks of the early and function steps passed here, since the
clone lay beside the locked files; in a clone elsewhere they are N/A.
