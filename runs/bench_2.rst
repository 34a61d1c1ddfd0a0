Testbench 2: the fill path to the cycle
========================================

The top-level testbench now predicts the fill path of Teruelo-BTB cycle by
cycle, as the rewritten sections Credits, Bypass and staging, Insert timing
and Lookups and inserts on one set of the Teruelo-BTB interface fix it.
Before this change the bench allowed any insert to become visible within 24
edges of its fill and left the order of staged lines free, so it could not
tell a late credit or a wrong staging order from a correct one. The new
model lives in ``tb/teruelo_model.sv`` (class ``fill_path``) and is driven
from the bench's per-edge check, from the ports only.

What the model predicts
-----------------------

The model steps once per ``core_clk`` cycle from E4 of every core reset. It
takes the fills, the fills dropped for their tag and the lookups that the
bench samples, and keeps the state below.

=======================  ===============================================================  =================================
state                    rule                                                             section
=======================  ===============================================================  =================================
credit queue             64 credits in cycle E4; one leaves in each cycle that starts     Credits
                         with credits queued, and ``fill_credit`` is 1 in the next
                         cycle; returns join at the end of their cycle
fill decision            in cycle N+2 for a fill sampled at N; bypass when the bank has   Bypass and staging
                         a free slot and no staged line of it was read in N+1
free slots of each bank  4 after reset; a bypass or a staged read takes one; a line       Bypass and staging, Insert timing
                         that leaves the input buffer in cycle k gives it back from k+3
staging                  stamps count staging writes; in a cycle without a write the      Bypass and staging
                         oldest eligible head is read, eligible meaning lines staged,
                         no read of the bank in t-1, and a free slot left after this
                         cycle's bypass
bank pipeline            input buffer from u+1, predecode, entry after k+2, tag read and  Insert timing
                         write in the first two cycles without a lookup read
lookup reads             a lookup sampled at L reads its bank's SRAMs in L+2 unless the   Insert timing
                         bank's lookups are off or it repeats the last line read with
                         no insert written into that set since
=======================  ===============================================================  =================================

From this the model gives ``fill_credit`` for every cycle and the cycle ``w``
in which each insert is written. The bench's set tracker then holds that
insert invisible to lookups sampled before edge ``w-1`` and requires it from
``w-1`` on. Where a lookup hit the same set between the insert's tag read
and its write, the specification does not say whether the victim is taken
before or after that lookup's PLRU touch, so the tracker allows any way for
that insert.

Checks
------

=====================================================  ==============================================
check                                                  runs
=====================================================  ==============================================
``fill_credit`` equals the model in every cycle        every run, from E4 of each core reset
lookups see each insert from edge ``w-1`` exactly      every run, while the model is in step
every credit back and every inserted line found at     every run (unchanged ``quiesce`` and sweep)
each quiet point
each bank takes four fills in a row by bypass after a  every run in which the model came back in step
quiet point where the model came back in step
=====================================================  ==============================================

A mismatch of ``fill_credit`` prints one error line with the cycle, the
value expected and seen, and the model's view: the credits queued, where
the last credit came from, the last staged line read (bank, stamp and
cycle), and each bank's staged lines, head stamp and free slots. The model
then stands aside until the next quiet point, so that one fault gives one
line. A lookup mismatch prints the allowed answers and, for each open insert
of the set, the edge from which it is seen. ``+path_trace=EDGE`` prints the
model's state for 400 cycles from that edge.

Where the model lets go
-----------------------

Three events leave the outcome open, and the model does not guess at them:
a write of a bank's CONFIG that changes it (its edge is set by the ring's
clock crossing), a ring reset (a write in flight may or may not be done),
and a cycle whose eligible heads lie more than 63 staging writes apart (their
order is free). From then on lookups may see a line in flight from 7 edges
after its fill and must see it at the next quiet point, and the credit
checks that depend on the free choice are off. The model comes back in step
at the first edge at which the L2 holds all 64 credits and no fill, credit
or lookup has been seen for 40 edges (and 160 edges after the event, the
longest a configuration write can take to land); there the specification
fixes every bank at four free slots. A core reset restarts the model at E4,
since the specification fixes the state there.

Directed cases
--------------

The staging cases are scripts of ``window_script`` (in the model file): from
a quiet point bank 0 is held off its SRAMs by lookups of other lines every
cycle and its lines stage, bursts of 16 fills for banks 3, 2 and 1 pass
through staging, and a tail drawn from a seed mixes fills and lookups. We
took each seed as the first one for which the model, run on its own from a
quiet point, reaches the case while the script asks the L2 for no more lines
than it can hold ahead (52 plus one every fourth cycle; 56 plus 0.28 a
cycle for the stamp-order script). The bench checks that the model reached
the case in the run as well, so a seed that stops working fails the run.
The L2 model is stocked with requests 128 script cycles ahead, from misses
on regions trained with the eight lines of bank 0 or the 24 lines of banks
1 to 3, and a scripted fill that finds no line of its bank is an error.

=====================================  =================  ==================================================================
case                                   run                what the model saw in the run
=====================================  =================  ==================================================================
(a) stamp order from stamp 0           ``test=loop``      script of seed 3920 at the start of the run: every stamp bit (0 to
                                                          6) decided an order, 13 orders across the wrap past 127, 26
                                                          ordered reads; then bank 3 held until staging held all 64 lines
                                                          (7 cycles full) and its drain
(b) one bank busy, the others drain    ``test=loop``      17 ordered reads while a bank with staged lines had no free slot
(c) bypass beside a staged line        ``test=loop``      1 bypass with a staged read of its own bank in the same cycle
                                                          (two free slots), 111 bypasses that kept their bank from a read
                                                          (one free slot)
(d) heads 63, 64 and 65 writes apart,  ``test=staging``   each case from its own core reset, then no traffic until every
three cyclic heads                                        credit is back (bound 2S+20 cycles for S credits out), then the
                                                          quiet point and the capacity probe
(e) capacity probe                     every run with a   each bank takes four fills in four consecutive cycles, all
                                       quiet point after  bypassing, credits checked cycle by cycle
                                       the model let go
(f) line after a 62-line burst         ``test=loop``      three scripts of ``link_script`` after case (a), the other bank 1,
                                                          2 and 3, bursts from stamps 17, 82 and 19: the 63rd line (stamps
                                                          79, 16 and 81) and a head 1 write younger decided one order each
=====================================  =================  ==================================================================

The stamp-order script needs the stamps to count from 0, so it runs first in
the loop run, before any staging write; the directed run has configuration
writes, after which the model no longer knows the absolute stamp.

Runs
----

We ran the sign-off's design and bench groups on the working tree:

``taskset -c 0-6 signoff run signoff/top.toml --only design,bench -j 7 --out /var/cache/teruelo-tb-build/so_bench``

It gave ``PASS design 14 of 14`` and ``FAIL bench 15 of 16 items passed``:
11 of the 12 runs end with BENCH PASS and ``test=staging`` ends with
``BENCH FAIL (3 errors)``. Cycles are the last core edge of each run,
seconds the simulator's wall time in the sign-off's log.

==============  ==========  ======  =======  ===================================
run             result      cycles  seconds  fill path
==============  ==========  ======  =======  ===================================
workload        BENCH PASS  8,399   1.14     exact throughout
random, seed 1  BENCH PASS  10,721  1.40     2 configuration writes, 2 probes
random, seed 2  BENCH PASS  10,893  1.38     2 configuration writes, 2 probes
staging         BENCH FAIL  10,434  1.47     window cases, see below
tags            BENCH PASS  4,572   0.61     exact throughout
core_reset      BENCH PASS  8,399   1.14     1 configuration write, 1 probe
ring_reset      BENCH PASS  7,595   1.01     1 ring reset, 1 probe
both_resets     BENCH PASS  17,675  2.49     restarted at E4 of every core reset
ring            BENCH PASS  68,491  8.30     28 configuration writes, 7 probes
directed        BENCH PASS  12,686  1.58     3 configuration writes, 3 probes
loop            BENCH PASS  12,284  1.62     cases (a) to (c) and (f), exact throughout
replacement     BENCH PASS  66,572  9.36     4 configuration writes, 1 probe
==============  ==========  ======  =======  ===================================

=====================  =========================  =====
figure                 before (sign-off of HEAD)  after
=====================  =========================  =====
rtl_simulation_s       34.4                       31.5
fill_lines_per_kcycle  1000                       1000
lookup_latency_cycles  7                          7
=====================  =========================  =====

To make room we shortened two cases that repeat what others cover: the ring
run's three configuration phases run 150, 120 and 120 cycles of traffic
instead of 250, 200 and 200, and the both-resets sweep keeps a core reset in
every cycle of the ring-to-core transfer but places the sparse ones after it
every 24 core cycles instead of every 12 (5 instead of 9). The wall times
vary by about 10% from run to run on this machine; the same runs took 33 s
to 38 s in our own runs on cores 4 to 6.

Case (f) adds 2,195 cycles to the loop run (10,089 before) and about 0.24 s.
The figures in the tables are from the sign-off run above on cores 0 to 6
with seven jobs. Before case (f), the same groups on cores 4 to 6 with three
jobs gave 32.0 s.

While bringing the model up, its first version required two free slots
after this cycle's bypass before a staged read of the same bank, where the
specification asks for one (two before the bypass). The replacement run's
staged-contents case showed ``fill_credit`` 1 where that model expected 0 in
cycle 38993; with the rule as written every run but the staging run passes.

The line after a 62-line burst
------------------------------

Case (f) covers the link that the staging buffer keeps from each line to the
next line of its bank. The buffer takes the lowest-numbered free entry for
each write, which is not in the specification but is what we saw: from empty,
with no read between, the k-th line takes entry k-1. A burst of 62 or more
lines into an empty buffer therefore places its 62nd line in entry 61, and the
next line of that bank becomes its bank's head through the link of entry 61.

Each script holds bank 0 off its SRAMs and sends 69 fills of bank 0. Six of
them fill the bank's own stages and 63 are staged without a read, so the 62nd
and 63rd lines are both of bank 0. The lookups then move to the other bank,
which takes 16 scripted fills (those for which the L2 holds a credit) and is
held for 110 cycles more. Bank 0 drains alone at one line every second
cycle, and the other bank becomes eligible in the very cycle in which the 63rd
line heads bank 0. The 63rd line must win that cycle because the other bank's
head is the next line written (in the first script, stamps 79 and 80), and
bank 0 then has no line left, while the other bank has a second one::

  correct order   63rd line in t, other bank in t+1, other bank in t+3
  other first     other bank in t, 63rd line in t+1, other bank in t+2

The credit queue is empty during the drain, so the order shows at
``fill_credit`` two cycles later. The model counts the case when the line that
follows the 62nd of a clean burst is an eligible head with stamp bit 5 clear
and another eligible head is 1 to 31 writes younger; a stamp read with bit 5
set would then reverse the order. The three scripts use the other banks 1, 2
and 3, and their bursts start at stamps 17, 82 and 19, which gives the 63rd
line stamps 79, 16 and 81 (bit 6 set and clear). Before each script the bench
checks that the 63rd stamp will have bit 5 clear, and if not stages 20 lines
of bank 0 and drains them to move the base on (not needed in this run). The
run fails if the model is not in step with known stamps at the start of a
script, or if a script ends without the case.

We took the run and hold values from the model run on its own from a quiet
point, over the other bank, a lead of 0 to 2 cycles for the move of the
lookups, runs of 8 to 28 fills and holds of 60 to 159 cycles. Exactly one hold
reaches the case for each run and lead (110 for a run of 16), so a script
that comes out of step with the design fails the run rather than passing
quietly.

With the staging link of entry 61 reading bit 5 of the stamp as 1, as in
sign-off's surviving mutant 10 of the top, the loop run fails in the first
script::

  ERROR core edge 2525 ring edge 219: fill_credit 1 in cycle 2525, expected 0; model: 0 credits queued,
  last credit from staged line of bank 1 stamp 81 read in cycle 2524, last staged read bank 1 stamp 81
  in cycle 2524; staging b0:empty/3 free b1:empty/1 free b2:empty/4 free b3:empty/4 free
  ERROR core edge 3198 ring edge 277: staging link case 1: fill path model not in step or stamps unknown

The design read the bank 1 line before the 63rd line of bank 0. The second
line follows from the first: after the mismatch the model no longer knows the
absolute stamps, so scripts 2 and 3 do not run. Built from the same bench,
the design as it is passes every run except ``test=staging`` (the same three
errors as before), and the mutant fails only the loop run.

A fill at its tag's handshake edge
----------------------------------

The directed run now sends a fill in the cycle in which the L2 takes the
request whose tag it carries, which the section Tags makes a fill of a tag
that is not outstanding. The request for a line of bank 1 is held by
``pf_ready`` for four cycles and taken at edge N together with a fill of its
tag, while the L2 holds all 64 credits. The fill carries another line's
content, so an insert under the request's line would show. The bench used to
judge a fill against the tags outstanding after the edge's own handshake and
took such a fill as the request's own. It now judges it against the tags
outstanding before the edge, and the fill path model returns its credit as
that of a fill dropped for its tag.

===============================  =====================================================
check                            expected
===============================  =====================================================
``fill_credit``                  the fill's credit back in cycle N+2 (model)
tag of the next request          the lowest free tag (1), with tag 0 still outstanding
lookup of the request's line     a miss, sampled at edge N+7 or later
``FILLS``, ``FILLS_DROPPED``     read over the ring: unchanged, and one more
after the held fills             both lines hit under their own addresses
===============================  =====================================================

On the RTL of commit 07ff1c9 the directed run fails from the case on, with
11 errors. The first four, and the two reads of the case::

  ERROR core edge 1484 ring edge 128: request carries tag 0, which is outstanding
  ERROR core edge 1484 ring edge 128: request takes tag 0, the lowest free tag is 1
  ERROR core edge 1485 ring edge 128: fill at handshake: next request took tag 0, expected 1 with tag 0 outstanding
  ERROR core edge 1493 ring edge 129: lookup pc 551ebe78b240 (line 1547af9e2c9 bank 1 set 178) sampled at edge 1486 answered hit 1 type 1 offset 0 target 551ebe78b2a4
  ERROR core edge 1811 ring edge 157: node 0 register 14 read 22 (00000016), expected 21 to 21
  ERROR core edge 2133 ring edge 185: node 0 register 16 read 2 (00000002), expected 3 to 3

That design took the fill as the request's own: it inserted the other line's
content, counted a fill instead of a dropped one and freed tag 0, which the
next request carried again. The staging run fails there too, on the staging
fault that the same fix removes. With the fix of commit d8a3184 every run
passes.
The case adds 759 cycles to the directed run (13,445), and the other eleven
runs print exactly what they printed before.

What fails
----------

The staging run fails on what the specification still requires after the
stamp window's edge. Each case starts from its own core reset.

==================  ========================  =================================================
case                reached in cycle          outcome
==================  ========================  =================================================
heads 63 apart      (ordered, model exact)    passes: drained exactly as predicted
heads 64 apart      4449: bank 0 stamp 6,     drained in 63 cycles (bound 86), but the capacity
                    bank 1 stamp 70           probe after the quiet point fails (below)
heads 65 apart      6236: bank 0 stamp 3,     passes: drained in 65 cycles (bound 102), probe
                    bank 2 stamp 68           passes
three cyclic heads  7928: stamps 7 (bank 0),  fails: 40 credits still out 114 cycles after the
                    68 (bank 1), 72 (bank 2)  last fill (bound 114); probe afterwards passes
==================  ========================  =================================================

After the 64-apart case, the probe sent four fills for bank 0 at edges 4942
to 4945 and then four for bank 1. The run printed::

  ERROR core edge 4949 ring edge 429: fill_credit 0 in cycle 4949, expected 1;
  model: 1 credits queued, last credit from bypass to bank 1 of the fill at edge 4947,
  last staged read none; staging b0:empty/1 free b1:empty/2 free b2:empty/4 free b3:empty/4 free

The credits of the first three bank 0 fills came back in cycle N+2, that of
the fourth (edge 4945) did not, so bank 0 staged its fourth fill: it had
only three free slots at a quiet point where the specification fixes four
(sections Bypass and staging and Credits). The read in the free-order cycle
took a slot that did not come back. The next error line (``capacity probe: 6
of 16 fills bypassed staging in the model``) follows from it, since the model
stands aside after the first mismatch.

After the three cyclic heads in cycle 7928, ``fill_credit`` was 1 up to cycle
7935 and then 0 in every cycle from 7936 to 8047 (112 cycles, past the bound
at 8043), with three banks holding staged lines and no traffic at all: no staged line left staging in
that time, where the specification requires one read in each cycle without
a staging write while a bank is eligible (section Bypass and staging).
Credits flowed again only after the next fills arrived, when the case had
ended. Both faults are left in the staging run as failing checks.

With the staging unit of commit d8a3184, which reads the lowest-numbered
eligible bank's head where the stamps give no single oldest one, the
staging run passes both cases, and so do the other eleven runs (record
*Both levels on the mended RTL*).

What is not checked
-------------------

* While the model stands aside (after a configuration write, a ring reset or
  a free staging order) ``fill_credit`` is not compared and an insert is only
  required to be seen at the next quiet point. The edge at which a
  configuration write lands is not checked at all.
* The victim of an insert into a full set is free among all four ways when a
  lookup hit that set between the insert's tag read and its write, since the
  specification does not say which PLRU state the victim is taken from.
* Stamp-bit coverage is counted only while the absolute stamp is known, that
  is while the model has stayed in step since the last core reset; it is
  required only in the loop run.
* The seeds of the scripts and the run and hold values of the link scripts
  were found by running the model alone; the search itself is not part of the
  bench.
* Case (f) relies on the buffer taking the lowest-numbered free entry. Only
  the link of the 62nd line of a burst is aimed at. Every line of the three
  bursts is followed by a line of its own bank, but a corrupted link of another
  entry would only be seen if another bank's head were eligible beside its
  successor, which the scripts do not arrange.
* The padding before a link script did not run, since every base came out
  with bit 5 of the 63rd stamp clear. The check that a script reached its
  case was seen to fail only with the model alone: holds of 109 or 111
  cycles instead of 110, or a burst from stamp 50, give no such order. If a seed stops reaching its case the run
  fails, and a new seed must be found.
* The E0 uncertainty of the reset synchronizer is not exercised: the bench
  changes both resets on falling edges.
