Release 1.1: one make signoff from a clean checkout
===================================================

``make signoff SIGNOFF_MODE=--release`` ran as one command on a fresh clone
of commit e9cd6bc, with an empty build folder: it built both levels and
both ECOs from RTL, ran ``signoff run NAME.toml --release`` (signoff 1.6d)
on bank, bank_eco, top and top_eco, one at a time on cores 8 to 14 with
``-j 7``, and every own check on both designs on cores 0 to 7. A release
run compares each design's figures with ``runs/signoff.csv`` and allows
nothing open. Release 1.1 is commit e9cd6bc. The commits after it, up to
f7ad354, which carries the tag ``release-1.1`` for convenience, change records
and documents only.

Order and times (start 17:43:54, end 20:11:23, 2 h 27 min in all):

=================================  ===================  ==========================
step                               cores                minutes
=================================  ===================  ==========================
bank from RTL to GDS and abstract  0 to 7               1.5
bank sign-off                      8 to 14              24.5
top to GDS, bank ECO               0 to 7, beside it    4
bank ECO sign-off                  8 to 14              25
top ECO                            0 to 7, beside it    29
top sign-off                       8 to 14              46.5
top ECO sign-off                   8 to 14              about 45
own checks, both designs           0 to 7, beside it    17, in the top ECO sign-off's time
drop of both levels after the ECO  0 to 7               under 1
=================================  ===================  ==========================

Each level was built once. The bank, top and bank ECO databases and the
top ECO's DEF are identical to those of the earlier records (md5
d70d7da8, 04ed661b, 0c96753e and c8e8a25b), so the top ECO's moved cells
match the committed [frozen] exceptions.

The lock check is N/A in these runs: the clone lay outside the folder that
holds the locked limits, so the sign-off found nothing to compare. ``signoff
lock`` in the working checkout, at the same commit, gives ``LOCK PASS``
(0 of 2 locked files missing or changed).

Earlier attempts, stopped by hand
---------------------------------

- Commit c7443cf, ``--record``: stopped after 30 minutes, once the
  ECO's flat timing and clock balance had been added to the recipe
  (commit d54a927), so that the run would cover them.
- Commit 9354864, ``--release``: its log showed the bank built a second
  time, from its floorplan, while the bank's sign-off read it, and the bank
  ECO built twice. In a clean build each stage's stamp was written before
  the file it checks existed, so the next make run found it changed.
  Commit 89de10d makes every built input a prerequisite of its stamp and
  stops on a missing one; on a fresh clone a second ``make bank`` or
  ``make top eco-bank`` now does nothing. That run's bank sign-off had
  passed, but on a layout rewritten under it, so it does not count.

Sign-off
--------

==========  ==============================  =============  ============  ============  =========  ==========
design      verdict                         setup at SS    hold at FF    port skew     drop       power
==========  ==============================  =============  ============  ============  =========  ==========
bank        SIGNOFF PASS, 28 checks         +70.7 ps       +11.3 ps      10.5 ps       0.35%      31.46 mW
bank_eco    SIGNOFF PASS, 29 checks         +25.0 ps       +12.8 ps      9.8 ps        0.37%      31.49 mW
top         SIGNOFF PASS, 29 checks         +10.3 ps       +0.6 ps       18.5 ps       1.85%      187.81 mW
top_eco     SIGNOFF PASS, 30 checks         +7.6 ps        +2.6 ps       24.2 ps       1.85%      188.60 mW
==========  ==============================  =============  ============  ============  =========  ==========

The figures equal those of ``runs/signoff.csv``; each run's record check
passed (17 of 17 items) and its report holds ``"release": true``. The
sign-off printed (seconds are from each run's start; the lock line, N/A
as said above, is left out of each excerpt):

Bank
^^^^

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 12 s
   PASS  grid         7 of 7 items passed, 17 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  macros       7 of 7 items passed, 95 s
   PASS  electrical   13 of 13 items passed, 98 s
   PASS  parasitics   3 of 3 items passed, 99 s
   PASS  slack        36 of 36 items passed, 102 s
   PASS  corners      11 of 11 items passed, 103 s
   PASS  crossings    6 of 6 items passed, 120 s
   PASS  lvs          7 of 7 items passed, 138 s
   PASS  routing      6 of 6 items passed, 208 s
   PASS  rtl          7 of 7 items passed, 540 s
   PASS  clocks       16 of 16 items passed, 776 s
   PASS  constrained  19 of 19 items passed, 776 s
   PASS  exceptions   3 of 3 items passed, 776 s
   PASS  sdc          21 of 21 items passed, 777 s
   PASS  bench        16 of 16 items passed, 1047 s
   PASS  power        4 of 4 items passed, 1093 s
   PASS  coverage     3 of 3 items passed, 1101 s
   PASS  ir           2 of 2 items passed, 1180 s
   PASS  drc          3 of 3 items passed, 1270 s
   PASS  gatesim      24 of 24 items passed, 1277 s
   PASS  mutants      2 of 2 items passed, 1479 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_fill_lines_per_kcycle=1000 bench_lookup_latency_cycles=7 synth_cells=23646 die_area_um2=17076 core_area_um2=15966 cell_area_um2=4993.1 wire_length_um=2.5112e+05 power_mw=31.464 period_ns=0.8695 setup_slack_ns=0.070703 hold_slack_ns=0.011324 timed_endpoints=25298 exceptions=12 excepted_endpoints=824 max_delays_ns=10.87
   SIGNOFF PASS bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Bank ECO
^^^^^^^^

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 19 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  parasitics   3 of 3 items passed, 95 s
   PASS  electrical   13 of 13 items passed, 95 s
   PASS  equiv        6 of 6 items passed, 95 s
   PASS  slack        36 of 36 items passed, 102 s
   PASS  corners      17 of 17 items passed, 104 s
   PASS  frozen       8 of 8 items passed, 126 s
   PASS  lvs          7 of 7 items passed, 170 s
   PASS  routing      6 of 6 items passed, 182 s
   PASS  crossings    6 of 6 items passed, 234 s
   PASS  macros       7 of 7 items passed, 326 s
   PASS  rtl          7 of 7 items passed, 440 s
   PASS  clocks       16 of 16 items passed, 941 s
   PASS  constrained  19 of 19 items passed, 941 s
   PASS  exceptions   3 of 3 items passed, 941 s
   PASS  sdc          21 of 21 items passed, 941 s
   PASS  power        4 of 4 items passed, 1055 s
   PASS  coverage     3 of 3 items passed, 1086 s
   PASS  drc          3 of 3 items passed, 1143 s
   PASS  bench        16 of 16 items passed, 1165 s
   PASS  ir           2 of 2 items passed, 1200 s
   PASS  gatesim      24 of 24 items passed, 1282 s
   PASS  mutants      2 of 2 items passed, 1502 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_fill_lines_per_kcycle=1000 bench_lookup_latency_cycles=7 synth_cells=23646 die_area_um2=17076 core_area_um2=15966 cell_area_um2=5008.8 wire_length_um=2.5254e+05 power_mw=31.488 period_ns=0.8695 setup_slack_ns=0.025007 hold_slack_ns=0.012806 timed_endpoints=25298 exceptions=12 excepted_endpoints=824 max_delays_ns=10.87
   SIGNOFF PASS bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Top
^^^

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  crossings    8 of 8 items passed, 91 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  electrical   13 of 13 items passed, 298 s
   PASS  parasitics   3 of 3 items passed, 300 s
   PASS  corners      11 of 11 items passed, 301 s
   PASS  slack        36 of 36 items passed, 302 s
   PASS  lvs          7 of 7 items passed, 418 s
   PASS  rtl          6 of 6 items passed, 827 s
   PASS  constrained  19 of 19 items passed, 887 s
   PASS  clocks       16 of 16 items passed, 887 s
   PASS  exceptions   3 of 3 items passed, 887 s
   PASS  sdc          21 of 21 items passed, 887 s
   PASS  power        4 of 4 items passed, 1240 s
   PASS  coverage     3 of 3 items passed, 1313 s
   PASS  macros       19 of 19 items passed, 1482 s
   PASS  ir           2 of 2 items passed, 1566 s
   PASS  bench        16 of 16 items passed, 1605 s
   PASS  routing      6 of 6 items passed, 1655 s
   PASS  gatesim      24 of 24 items passed, 1747 s
   PASS  mutants      2 of 2 items passed, 2616 s
   PASS  drc          3 of 3 items passed, 2794 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_fill_lines_per_kcycle=1000 bench_lookup_latency_cycles=7 synth_cells=28753 die_area_um2=1.5746e+05 core_area_um2=1.5572e+05 cell_area_um2=8613.9 wire_length_um=9.1331e+05 power_mw=187.81 period_ns=0.8695 setup_slack_ns=0.010326 hold_slack_ns=0.000599 timed_endpoints=56612 exceptions=15 excepted_endpoints=1244 max_delays_ns=10.87
   SIGNOFF PASS top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Top ECO
^^^^^^^

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 45 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  crossings    8 of 8 items passed, 138 s
   PASS  electrical   13 of 13 items passed, 314 s
   PASS  parasitics   3 of 3 items passed, 315 s
   PASS  slack        36 of 36 items passed, 325 s
   PASS  corners      17 of 17 items passed, 326 s
   PASS  frozen       8 of 8 items passed, 338 s
   PASS  lvs          7 of 7 items passed, 476 s
   PASS  equiv        6 of 6 items passed, 709 s
   PASS  rtl          6 of 6 items passed, 952 s
   PASS  power        4 of 4 items passed, 1185 s
   PASS  coverage     3 of 3 items passed, 1206 s
   PASS  bench        16 of 16 items passed, 1406 s
   PASS  ir           2 of 2 items passed, 1454 s
   PASS  clocks       16 of 16 items passed, 1516 s
   PASS  exceptions   3 of 3 items passed, 1516 s
   PASS  constrained  19 of 19 items passed, 1516 s
   PASS  sdc          21 of 21 items passed, 1516 s
   PASS  macros       19 of 19 items passed, 1600 s
   PASS  gatesim      24 of 24 items passed, 1610 s
   PASS  routing      6 of 6 items passed, 1639 s
   PASS  mutants      2 of 2 items passed, 2535 s
   PASS  drc          3 of 3 items passed, 2722 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_fill_lines_per_kcycle=1000 bench_lookup_latency_cycles=7 synth_cells=28753 die_area_um2=1.5746e+05 core_area_um2=1.5572e+05 cell_area_um2=8833 wire_length_um=9.1906e+05 power_mw=188.6 period_ns=0.8695 setup_slack_ns=0.007633 hold_slack_ns=0.002616 timed_endpoints=56612 exceptions=15 excepted_endpoints=1244 max_delays_ns=10.87
   SIGNOFF PASS top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Our own checks
--------------

All run by the same command, on the same layouts:

=============================  ==========================================  ==========================================
check                          closed design                               ECO
=============================  ==========================================  ==========================================
bump lists in the configs      2,200 points match (top and top_eco)
scan shift, bank and top       pass                                        pass
four-state reset (RTL)         pass                                        the same RTL, pass
SLVT share of logic cells      bank 14.7%, top 6.6%, block 12.3%           bank 15.5%, top 8.8%, block 13.5%
equivalence, bank and top      equivalent                                  equivalent
flat timing, both modes        setup +3.9 ps SS, hold +1.2 ps FF           setup +0.6 ps SS, hold +2.8 ps FF
clock balance (clocks-top)     +19.9 ps against 30 ps                      +26.6 ps against 30 ps
drop of both levels            worst 1.89% VDD, 1.32% VSS (3%)             worst 1.91% VDD, 1.34% VSS (3%)
gaps without logic (DR-11)     widest 9.50 um (12 um)                      widest 9.45 um (12 um)
frozen exceptions                                                          4,062 cells match the ECO's changes
=============================  ==========================================  ==========================================

The ECO's flat timing and clock balance read the update's Liberty and its
extraction a corner; they were run here for the first time in a sign-off
recipe (before, by hand on the same layouts, with the same figures).

The command's last line was ``make signoff: every level and check
passed``; its largest process held 13.1 GB.
