Release 1.0: sign-off of the closed design and its ECO
======================================================

Release 1.0 is commit 55dfbe1, which holds this record and the README of the
release; the tag ``release-1.0`` marks it for convenience but a clone does not
carry it. Each of the four designs was signed off with ``signoff run NAME.toml
--release`` (signoff 1.6d, cores 8 to 14, ``-j 7``), which compares the
figures with ``runs/signoff.csv`` and allows nothing open for the design.
The layouts are those of the records named below; the runs read them from
``build/``.

=========  ==============================  ==================  ============  ===========================
design     layout                          release run         minutes       verdict
=========  ==============================  ==================  ============  ===========================
bank       bank sign-off layout            commit c3ca2db      27            SIGNOFF PASS, 29 checks
           (*Bank, second full sign-off*)
top        top sign-off layout             commit c3ca2db      57            SIGNOFF PASS, 30 checks
           (*Top level, closure runs and
           third full sign-off*)
bank_eco   bank ECO (*Late kit update:     commit 5c2e144      34            SIGNOFF PASS, 30 checks
           the closed layouts under the
           update, and the ECO*)
top_eco    top ECO (*The top's late kit    commit f28a419      57            SIGNOFF PASS, 31 checks
           update ECO*, attempt 10)
=========  ==============================  ==================  ============  ===========================

The bank's, the top's and the bank ECO's runs were made with uncommitted
edits of the ECO stage, hand-off rules and checks in the work tree, none of
which these designs read (their stamps were unchanged, and the bank's ECO,
rebuilt with the later stage, gave the same DEF). The top ECO's run needed
the record of a run of its own first (*The top's late kit update ECO*,
section Sign-off of the top's ECO).

Bank, closed design
-------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  macros       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       17 of 17 items passed
   figures: synth_cells=23646 power_mw=31.464 setup_slack_ns=0.070703 hold_slack_ns=0.011324
   SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, closed design
------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       19 of 19 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   figures: synth_cells=28753 power_mw=187.81 setup_slack_ns=0.010326 hold_slack_ns=0.000599
   SIGNOFF PASS top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Bank ECO
--------

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  macros       7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      17 of 17 items passed
   PASS  frozen       8 of 8 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        1 of 1 items passed
   PASS  record       17 of 17 items passed
   figures: power_mw=31.488 setup_slack_ns=0.025007 hold_slack_ns=0.012806
   SIGNOFF PASS bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Top ECO
-------

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  frozen       8 of 8 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      17 of 17 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       19 of 19 items passed
   PASS  rtl          6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   figures: power_mw=188.57 setup_slack_ns=0.017307 hold_slack_ns=0.002626

Port skew at SS is 23.9 ps for the top's ECO (18.5 ps before) and 9.8 ps
for the bank's, static drop 1.76% / 1.85% and 0.37%.

Our own checks
--------------

Run on the same layouts beside the release runs (cores 0 to 7):

=============================  ==========================================  ==========================================
check                          closed design                               ECO
=============================  ==========================================  ==========================================
scan shift, bank and top       pass                                        pass
four-state reset (RTL)         pass, 9,358 state registers, 0 unknown      the same RTL
SLVT share                     bank 14.7%, top 6.6%, block 12.3%           bank 15.5%, top 8.8%, block 13.6%
equivalence, bank and top      equivalent                                  equivalent
flat timing, both modes        setup +3.9 ps SS, hold +1.2 ps FF           not run: reads the kit's own Liberty
clocks-top                     +19.9 ps against 30 ps                      not run
drop of both levels            pass (worst 1.89% VDD, 1.32% VSS)           pass (worst 1.91% VDD, 1.34% VSS)
bump lists in the configs       pass (both configurations)
frozen exceptions                                                          pass, 3,953 cells
no banned cell, macros, pins   (fails on the closed layouts, as it must)   pass
gaps without logic (DR-11)     FAIL: 39.7 um north arm, 42.8 um west arm   FAIL: the same
=============================  ==========================================  ==========================================

``make signoff`` was not run as one command from a clean checkout; these
parts were run one by one on the layouts of the records.
