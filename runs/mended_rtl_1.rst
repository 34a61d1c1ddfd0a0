Both levels on the mended RTL
=============================

Two faults of the top's RTL are mended, and the design was laid out again
from it at both levels, with the late kit update taken by ECO on that base.
The top's floorplan and scan check was added in the same change, so the
new layout is the first that it holds.

The faults and their fixes
--------------------------

The staging unit set ``oldest[b]`` for a head that was older than every
other eligible head. Two heads exactly 64 writes apart are each older than
the other, so ``read_take`` had two bits: the dispatch took a slot of both
banks while only one line was read, and the other bank kept a slot fewer
until the next core reset. Three heads in circular order modulo 128 are
each beaten by another, so ``read_take`` was 0 and nothing left staging
while nothing else changed. The unit now takes the single oldest head where
the stamps give one, and otherwise the head of the lowest-numbered eligible
bank, so ``read_take`` has exactly one bit in every cycle without a staging
write in which a bank is eligible (commit d8a3184).

The fill unit checked a fill's tag in the cycle after the fill was sampled,
against outstanding bits that already held the request taken at the fill's
own edge. Such a fill was accepted under the request's line and freed its
tag, which the next request then carried while the L2 still held the
first. The tag check and the tag release now leave out the tag taken at
the fill's sampling edge, from a one-cycle register of the last taken tag,
as the credit count already did. The interface's Tags section states the
rule. The fix adds 64 cells to the top's synthesis (28,925 against 28,861).

The bench's staging run holds the window-edge cases that showed the first
fault (record *Testbench 2: the fill path to the cycle*), and the directed
run now sends a fill at its tag's handshake edge. On the RTL before the
fix both fail, and on the mended RTL every run passes at both levels:

.. code-block:: text

   RTL of commit 07ff1c9, test=directed:
   ERROR core edge 1484 ring edge 128: request carries tag 0, which is outstanding
   ERROR core edge 1485 ring edge 128: fill at handshake: next request took tag 0, expected 1 with tag 0 outstanding
   ERROR core edge 2133 ring edge 185: node 0 register 16 read 2 (00000002), expected 3 to 3
   RTL of commit 07ff1c9, test=staging:
   ERROR core edge 4949 ring edge 429: fill_credit 0 in cycle 4949, expected 1; ...
   mended RTL, sign-off bench at both levels:
   PASS  bench        16 of 16 items passed

Layouts
-------

The bank's RTL did not change, and the bank and its ECO came out byte for
byte as in release 1.2 (``final.odb`` 3afaed4e and 78ddd2bd). The top was
built from synthesis in 3 minutes on 8 threads, and its ECO in under one.

The first ``make signoff SIGNOFF_MODE=--record`` (run 1) gave SIGNOFF PASS
on all four designs, but our flat timing failed hold at both levels:

.. code-block:: text

   FLAT func slow hold WNS -0.0062 TNS -0.0076 endpoints 2 FAIL   (closed)
   FLAT func fast hold WNS -0.0022 TNS -0.0022 endpoints 1 FAIL   (closed)
   FLAT func slow hold WNS -0.0028 TNS -0.0028 endpoints 1 FAIL   (ECO)
   make signoff: failed: flat-timing eco-flat-timing

The failing ends are the gated miss port registers
(``u_stream.u_miss_port.q[60]`` and ``q[80]``), from ``miss_vline[20]``
and ``miss_vline[40]``. Sign-off read the same path at +0.5 ps, the top's
worst hold, and the flow's finish stage at +12.4 ps. Flat timing counts the
port budget from the mean arrival of every register, the banks' included,
which lies 7 ps earlier. The finish stage read the SDC, and with it the
mean clock arrival that the port budgets count from, before the routed
parasitics, which left these paths 10 ps better in the flow than on the
routed wires. It now reads the SDC again after them (commit aa7727e).
The endpoint reads 2.5 ps before repair, the finish stage adds 2 hold
buffers, and nothing before the finish stage changed.

Run 2 took the top and its ECO again from the finish stage, the ECO's
changes naming the same 587 cells, and ran the sign-off command on top and
top_eco (``signoff run NAME.toml -j 14 --record`` on cores 1 to 14, one
after the other) and every own check of ``make signoff`` on both designs.
The bank's and the bank ECO's sign-off runs of run 1 stand, since their
layouts and RTL are those of run 2.

Sign-off
--------

==========  =====  ==============================  ===========  =======  ==========  =====  =========
design      run    verdict                         setup, SS    hold     port skew   drop   power, TT
==========  =====  ==============================  ===========  =======  ==========  =====  =========
bank        1      SIGNOFF PASS, 28 checks         +90.1 ps     +9.2 ps  10.1 ps     0.29%  31.45 mW
bank_eco    1      SIGNOFF PASS, 29 checks         +24.3 ps     +9.8 ps  9.2 ps      0.32%  31.49 mW
top         1      SIGNOFF PASS, 29 checks         +53.5 ps     +0.5 ps  15.1 ps     1.94%  187.23 mW
top_eco     1      SIGNOFF PASS, 30 checks         +18.2 ps     +4.9 ps  18.4 ps     1.84%  187.66 mW
top         2      SIGNOFF PASS, 29 checks         +53.5 ps     +7.4 ps  15.1 ps     1.94%  187.23 mW
top_eco     2      SIGNOFF PASS, 30 checks         +18.2 ps     +6.7 ps  18.4 ps     1.84%  187.66 mW
==========  =====  ==============================  ===========  =======  ==========  =====  =========

Hold is the worst of the three corners (run 2: the top's at FF, +20.3 ps
at SS; run 1: at SS, on the miss port path). Drop is the worse rail, port
skew the spread of the port registers about their mean arrival at SS. In
every run the bench passed 16 of 16 items with every one of the twelve
runs, gate simulation 24 of 24 items, coverage 99.5% of lines and 99.1% of
branches at the top and 99.1% and 98.4% at the bank, and mutants 30 of 30
and 19 of 20 at both levels. The survivors are the bank's 106 and the
top's 91, which change when the insert unit's ``held_full`` loads, and no
sequence at the ports can change the value it holds (record *Mutants of
the fill-path bench*). The command's sample of mutants drew none in the
lines that this change added. The lock check passed in every run.
Run 2's top ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   figures: ... setup_slack_ns=0.053464 hold_slack_ns=0.007438 timed_endpoints=56640 ...
   SIGNOFF PASS top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and its top ECO:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   figures: ... setup_slack_ns=0.018217 hold_slack_ns=0.006726 timed_endpoints=56640 ...
   SIGNOFF PASS top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Our own checks
--------------

Run 2, on cores 0 to 3 beside the top ECO's sign-off:

=============================  ========================================  ========================================
check                          closed design                             ECO
=============================  ========================================  ========================================
floorplan and scan, top        10 of 10 checks pass                      (the ECO keeps the placement)
bump lists in the configs      2,200 points match (top and top_eco)
scan shift, bank and top       pass                                      pass
four-state reset (RTL)         pass                                      the same RTL, pass
SLVT share of logic cells      bank 18.9%, top 4.5%, block 15.1%         bank 19.7%, top 5.4%, block 16.1%
equivalence, bank and top      equivalent                                equivalent
flat timing, both modes        setup +58.1 ps SS, hold +13.6 ps SS,      setup +10.9 ps SS, hold +16.4 ps SS,
                               +9.1 ps FF                                +7.8 ps FF
clock balance (clocks-top)     15.2 ps against 30 ps                     16.8 ps against 30 ps
drop of both levels            worst 1.83% VDD, 1.35% VSS (3%)           worst 1.85% VDD, 1.37% VSS (3%)
gaps without logic (DR-11)     widest 9.99 um in the east arm (12 um)    widest 9.99 um in the east arm (12 um)
frozen exceptions                                                        bank 69 and top 587 cells match the
                                                                         ECOs' changes
=============================  ========================================  ========================================

The top's floorplan and scan check on the new layout:

.. code-block:: text

   ok   utilization            0.196 of 66672 um2, planned 0.180
   ok   keep-outs              0 cells inside the 2.16 um halos of 13 macros, 0 soft blockages for 0 planned
   ok   pin-sides              859 signal pins, 0 off the outline, 0 off their settings' edge or span, 0 off the planned edge, 0 in no group
   ok   macro-orientation      13 macros, off plan:
   ok   scan-chains            4 chains, 12112 flops, 0 scan flops off chain
   ok   scan-hops              16 chains through 4 banks, 20 of 20 scan inputs
   ok   routing-layers         signals to M7, clocks to M7, limit M7; 0 supply shapes above M9
   check_floorplan: all checks passed

On its bad case (``tests/cases/top_port_moved_hop_crossed``) the check
fails ``pin-sides`` on ``miss_valid`` moved to the south edge and
``scan-hops`` on chains 4 and 7 crossed at ``u_bank0``.

``make handoff`` wrote the four hand-off sets from these layouts, and
``make check-handoff`` passed 28 of 28 items (each design's parasitics,
and its timing at every mode and corner within 0.001 ps of its sign-off
run with no unclocked register), with the worst hold of the top at +7.4 ps and of the top ECO
at +6.7 ps at FF.

Layout figures
--------------

=============================  =================  =================
figure                         release 1.2 top    mended RTL top
=============================  =================  =================
placed cells, without macros   42,151             42,703
hold buffers                   5,555              5,634
top ECO, placed cells          42,922             43,478
=============================  =================  =================

The pictures ``runs/top_layout.png`` and ``runs/top_eco_layout.png`` are
of run 2's layouts.

What was not run
----------------

* No release run (``SIGNOFF_MODE=--release``) was made on these layouts,
  and run 2 did not repeat the bank's two sign-off runs or pass through
  ``make signoff`` as one command.
* The landing test ``.ci/run`` was rehearsed on a fresh clone of commit
  6ff775f with an empty HOME (14 of 14 steps in 1,715 s, the top's
  floorplan check among them); the later commits change records,
  documents and pictures only.
* The top's worst hold at sign-off was +0.5 ps at SS in run 1. The finish
  stage repairs hold to a margin of 6 ps in its own view, and the sign-off
  view of the port paths is now the flow's, but no margin is kept for the
  difference of flat timing beyond that.
