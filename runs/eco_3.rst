The top's ECO on the spare-gate layout
======================================

The spare gates of *Top level, spare gates over the arms (design review row DR-11)* change the top's
closed layout, so the late kit update's ECO (``make eco-top``) was run again
on it. Its swaps, in-place growth and first repair came out as on release
1.0 (19,032 banned cells, 6,561 buffers grown in place, setup +7.4 ps after
repair), but its first route differs, as any change of the layout makes it
differ, and the stage that closed release 1.0 failed.

Failed runs
-----------

All runs on cores 0 to 7 with 8 threads. Runs 1, 2 and 6 were whole runs of
the stage; runs 3 to 5 started from the database saved after round 1
(``eco_round_1.odb`` and its parasitics), where
setup missed by 80.1 ps at 14 ends with 25 slew and load misses, and 19
nets on failing paths were routed 1.5 times their pins' span or more (for
example ``net22917``, 283.1 um for 90.1 um).

==  ===============================================  ===============================================
#   change                                           result
==  ===============================================  ===============================================
1   ``make eco-top`` as for release 1.0              the 19 detoured nets, routed again from new
    (layout of a07ecb5, 37 minutes)                  global routes, were each left open at one pin
                                                     ("more nets than tracks"), and four further
                                                     calls on the same nets left the same 19 opens
2   the rip-up window also read for opens, whose     the windows round the 19 opens held 1,304 nets;
    boxes the router writes with spaces (commit      routed again they left 7,298, then 6,809,
    e6bbdf5, 37 minutes)                             6,889 and 7,513 violations
3   windows held to the open's layer and those       560 nets; 1,977, then 7,134, 6,548 and 6,948
    next to it                                       violations
4   another router seed; no first nets; wires        the same 19 opens in each (with no first nets,
    off the tracks                                   19 opens and 5 spacing violations)
5   the router's finish step on the 19 opens         the 19 nets stayed open (extraction refused
                                                     them); 6 spacing violations were left
6   the router's routed repair after round 1, as     routed repair closed (setup +1.2 ps, hold +3.5
    below (commit 637d119, whole run, 35 minutes)    ps at FF, one slew miss), but the mending's
                                                     legalization stopped on 9 overlaps
==  ===============================================  ===============================================

The opens sat at the same pins whatever the seed, order or tracks, and a
look at the new global routes points at them: for 13 of the 19 nets, at
least one pin did not lie wholly inside any guide box of the net's new
global route (for example both pins of ``net39790``, among them
``load_slew39823/Y`` at (130.23, 160.79) um). The detour step has no way
to take its edit back once the router leaves a net open.

Fix
---

After round 1, the top's ECO now calls the router's own repair of a routed
layout (``routed_repair``, a hook in ``tools/``), which extracts, repairs
timing and limits, routes again and takes back any round that leaves
router violations. On the saved round 1 (cores 8 to 14, 12 minutes) it took
setup from -80.1 ps to +1.1 ps and the slew and load misses from 25 to
none, with no router violation. The stage asks it for 3 ps of hold at the
ends that miss, as the mending did, since sign-off extracts the fast corner
at minimum RC. The detour step stays for a router without the hook, and
the bank's ECO uses neither.

The routed repair moves and resizes cells (130 moved, 56 resized and 223
added on the saved round 1), among them buffers that the ECO had grown in
place. The mending's legalization put such buffers back where they had
grown, which overlapped the cells that the repair had placed there (run 6).
Buffers that the repair moved or resized now keep their new place.

The rip-up window of a further route call again leaves opens out, for the
reason above. Its boxes are now read in both forms, and a report whose
boxes do not match its count of violations stops the stage.

Result
------

The ECO of commit a78b2dd (``make eco-top``, cores 0 to 7, 8 threads, 35
minutes) closed in one round. Its figures, from the stage's log:

=================================  ==================  ==================
figure (stage's timer, SS / FF)    release 1.0 ECO     this ECO
=================================  ==================  ==================
banned cells before / after        19,032 / 0          19,032 / 0
buffers grown in place             6,629               6,629
setup after round 1's route        -89.4 ps            -80.1 ps
after the detours / routed repair  -7.6 ps             +1.2 ps (394 cells changed)
setup / hold at the end            +1.7 / +3.5 ps      +1.1 / +3.5 ps
cells added / resized / moved      1,813 / 19,219 /    2,017 / 19,227 /
                                   3,953               4,062
nets routed again                  14,674              14,499 (without those
                                                       of the routed repair)
router violations, DRC             0, 0                0, 0
=================================  ==================  ==================

The count of nets routed again leaves out the nets that the routed repair
routed itself, which the stage does not see. The stage's own figures file
of this run was overwritten by an interrupted repeat of the stage (stopped
after its first route, with the same figures up to there); the figures
above are from the log of the whole run.

``make frozen-except`` wrote the 4,062 moved cells into the top ECO's
configuration. One of them, a tracker register that the repair moved,
has escaped brackets in its DEF name, which the TOML list now escapes in
turn. ``signoff run signoff/top_eco.toml --only frozen`` passed (8 of 8
items, 4,062 changes allowed).

Sign-off of the top's ECO
-------------------------

``signoff run signoff/top_eco.toml -j 10 --record`` (cores 0 to 9, 39
minutes, commit 5f81f24 with the new exception list in the work tree)
passed every check:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

======================  ==================  ==================
figure                  release 1.0 ECO     this ECO
======================  ==================  ==================
setup, SS               +17.3 ps            +7.6 ps
hold, FF                +2.6 ps             +2.6 ps
port skew, SS           23.9 ps             24.2 ps
static drop VDD / VSS   1.76% / 1.85%       1.76% / 1.85%
power                   188.57 mW           188.60 mW
cell area               8,789.1 um2         8,833.0 um2
wire length             918,125 um          919,062 um
======================  ==================  ==================

Setup came out 9.7 ps lower than on release 1.0's ECO: the routed repair
aims at 0 ps on the stage's timer, where the release's mending had ended
at +1.7 ps after the detours, and sign-off reads about 6 to 16 ps more than
the stage's timer here.

Our own checks on the ECO (cores 10 to 14) pass: scan shift of every chain,
the four-state reset, the SLVT share (top 8.8%, bank 15.5%, whole block
13.5% of logic cells), equivalence of both netlists, the frozen exceptions
(4,062 cells), the gap check (9.45 um at most) and the drop of both levels
at the banks' pins (1.91% on VDD and 1.34% on VSS, against 3%).
