The top's late kit update ECO: buffers grown in place, detours routed again
===========================================================================

The first record of the late kit update (*Late kit update: the closed
layouts under the update, and the ECO*) left the top's ECO open after four
attempts. This record follows it from attempt 5, on the same closed top
(layout of commit df39d03) and the bank ECO's views, with ``make eco-top``
on cores 0 to 7 and 8 threads.

Where the load came from
------------------------

Of the top's 19,032 banned instances, 17,884 are ``BUFx2``. Their names
tell what inserted them: 9,163 come from hold repair and 8,721 from setup
and slew repair (4,510 ``load_slew``, 3,450 ``rebuffer``, 599 ``input``,
87 ``output``, 74 ``max_length``, 1 ``wire``). The latter drive long wires,
and in the hold-buffer footprint (``HB2xp67``) they cost up to 690 ps. The
kit has no other buffer of the ``BUFx2`` width, and ``BUFx3`` is one site
wider, so the earlier attempts upsized 5,493 to 6,427 of them and let
legalization move them; about 14,000 nets then lost their wires.

In the closed layout 6,605 of the 8,721 repair buffers have a free site on
one side. The stage now swaps these straight to ``BUFx3`` grown into that
site, on the side that keeps the input pin in place, and the hold buffers
to ``HB2xp67``. A buffer that then costs setup and has no room takes the
SLVT flavour of the hold footprint first, and ``BUFx3`` with legalization
only if that is still too slow. Nets whose wires no longer fit are timed on
estimated wires before repair.

Attempts
--------

=====  ==============================================  =================================================
#      change                                          result
=====  ==============================================  =================================================
5      buffers grown in place, as above                legalization check failed: repair had shifted
                                                       three grown cells, which legalization did not
                                                       put back; they now are
6      the same, and the SLVT step before ``BUFx3``    setup -339.4 ps after the swaps (was -690.2),
                                                       6,629 grown in place, 1,705 to SLVT, 574 moved
                                                       by legalization; 11,409 nets lost their wires
                                                       (was 14,152); the route left 29 violations
                                                       after four calls, at the staging SRAMs' west
                                                       pins (x = 157.5 um)
7      a call that leaves violations takes the wires   round 1 routed clean in two calls (79, then 0);
       within 0.5 um of them along into the next       routed setup -89.4 ps at 8 ends and 29 slew
                                                       and load misses; round 2's route of 615 nets
                                                       ended with 6,111 violations, and further calls
                                                       stopped at once ("more nets than tracks" at
                                                       x 132 to 137 um, y 142 to 147 um)
8      no second round of repair; detoured nets are    the detours went (19 nets), but the slew repair
       routed again from new global routes, then       that followed took 490 nets, among them nets
       cells of the same footprint mend the rest       over the banks, and their route ended with
                                                       10,874 violations (stopped; seen first on the
                                                       saved database of round 1)
9      slew repair held to the nets that miss their    closed by the stage's timer (setup +1.6 ps,
       limit (every other net dont_touch)              hold +0.3 ps); sign-off then failed hold by
                                                       0.8 ps at FF on ``u_ring_node.access_data[30]``
                                                       (from ``ring_in_data[6]``) in both modes, since
                                                       its fast corner extracts at minimum RC
10     the mending aims 3 ps past hold                 closed, see below
=====  ==============================================  =================================================

Why round 1 missed setup
------------------------

The worst path of attempt 7 after routing ran from ``u_tags.u_request``
to ``pf_pline[14]``, with a ``BUFx6f`` (``rebuffer23531``) taking 201.3 ps.
Neither of its cells changed. Its input net ``net23531`` runs 62 um down
the column beside the south-west bank, and was routed 65.8 um long in the
closed layout and 286.7 um long after the ECO. The window rip-up had taken
its wire off, and the router took it back along its global route, which the
first round's incremental global route had sent round the congestion. Seven
more nets on failing paths had the same fault (59.2 for 18.2 um, 90.6 for
29.1 um, 210.2 for 38.0 um and so on).

Routed again from new global routes, ahead of the other nets, on the saved
database of round 1 (cores 0 to 7, 8 threads): ``net23531`` took 68.6 um,
the other seven 19 to 47 um, with no router violation, and setup went from
-89.5 ps at 8 ends to -6.2 ps at one. Routed again along their old global
routes instead, they kept their lengths but one (-54.8 ps).

A second round of ordinary repair breaks the route whether it runs in the
same session or in a fresh one from the saved database (both tried: 13,946
and 14,538 violations after the router's first iteration, with and
without timing-driven routing), so it is not a state of the session. Its
incremental global route ended with 714 to 756 gcell edges over their
adjusted capacity in the channel beside the south-west bank, and the
router's window rip-up then found more nets than tracks there.

What is left after the detours, on the same test: one setup miss of
-6.2 ps, one hold miss of -0.1 ps at FF, and 25 pins over the 320 ps slew
limit (worst 633.9 ps) with one load over its limit. One resize of the same
footprint mended setup (+0.3 ps) and one hold buffer mended hold (+2.2 ps).

The result
----------

Attempt 10 is the ECO of commit 7f09536 (``make eco-top``, cores 0 to 7, 8
threads, 20 minutes), signed off in the top ECO sign-off below. Its figures, from ``build/top_eco/reports/eco_figures.txt``
(timing by the stage's own timer, with the update's Liberty and
extraction):

=====================================  ============  =============
figure                                 before        after
=====================================  ============  =============
banned instances                       19,032        0
setup, func SS                         -6.6 ps       +1.7 ps
hold, func FF                          +3.6 ps       +3.5 ps
slew and load misses                                 0
cells swapped in place                               17,884
buffers grown into a free site                       6,629
buffers to the SLVT hold footprint                   1,705
cells split (inverters added)                        1,148
cells added / resized / moved                        1,813 / 19,219 / 3,953
nets routed again                                    14,674
router violations, DRC on the filled                 0, 0
layout
=====================================  ============  =============

The "before" timing is the closed layout timed under the update
(*Late kit update: the closed layouts under the update, and the ECO*,
section The ECO's load). Along the way:

=====================  ===========  ========  ==========  ============
step                   setup SS     failing   hold FF     slew, load
=====================  ===========  ========  ==========  ============
swaps                  -339.4 ps    520       +0.2 ps     271
placed (estimated)     -6.7 ps      1         +0.2 ps     170
repaired (estimated)   +7.4 ps      0         +0.2 ps     0
routed                 -89.4 ps     8         +0.4 ps     29
detours routed again   -7.6 ps      1         +0.3 ps     2
mended and routed      +1.7 ps      0         +3.5 ps     0
=====================  ===========  ========  ==========  ============

The route of round 1 took 13,886 nets: 79 violations after the first call,
none after the second, which also took the wires of 1,260 nets near the
violations along. The 19 detours were routed with no violation, and the
mending routed 14 nets (one resize, two hold buffers, one buffer on the
net over its slew limit). ``scripts/check_eco.py`` passes: 0 banned cells,
13 macros, 861 pins and the die as closed. The 3,953 moved cells (buffers
grown to the left, so that their input pin stays, and the 574 that
legalization placed) are the [frozen] exceptions of the top's ECO
configuration, written by ``make frozen-except``.

The bank's ECO was rebuilt with this stage and gave the same DEF (MD5
34d99cb81f59) and netlist as the bank ECO sign-off run, since none of the
new steps is on for the bank.

Sign-off of the top's ECO
-------------------------

The layout of attempt 9 failed only on hold in its first full run (slack 34
of 36: -0.8 ps at FF on ``u_ring_node.access_data[30]`` in both modes),
which led to attempt 10. The first full run on attempt 10's layout
(``signoff run signoff/top_eco.toml -j 7 --record``, cores 8 to 14, 53
minutes, commit 7f09536) passed every check but one:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
           error run: frozen.except needs its reason, in words (three or more)
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL top_eco (not signed off): 29 passed; failed: frozen

Its figures went to ``runs/signoff.csv``: setup +17.3 ps at SS, hold +2.6
ps at FF, 188.57 mW. With the reason of the exceptions written into the
configuration, ``--only frozen`` passed (8 of 8 items, 3,953 changes
allowed), and the release run follows in *Release 1.0: sign-off of the
closed design and its ECO*.

Correction
----------

The window rip-up of attempt 7 read only violation boxes written as
``(x, y)``. The router writes an open at a pin as ``( x, y )``, with spaces,
so for opens no window was found and each further call routed only the
nets named in them. Shorts and spacing violations, which the closures of
attempts 7 to 10 met, were read. The fault was found when the ECO of a later
base layout stopped on 19 opens at pins that four calls on the same nets
could not clear; it is described, with the fix, in *The top's ECO on the
spare-gate layout*.
