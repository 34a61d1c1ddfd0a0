Hold margins by stage, measured on release 1.1
==============================================

Every hold repair call of the flow keeps 15 ps in hand at the fast corner
(``hold_margin`` in the level settings). The routed layouts of release 1.1
carry 7,005 hold buffers in the bank and 12,412 in the top, and most of them
pad ends that met hold already. We measured, endpoint by endpoint, how much
hold slack each repair stage left and how much of it sign-off found on the
routed layout, and derived each stage's margin from the differences.

Method
------

Each hold repair call of the tree stage (``flow/cts.tcl``), the route stage
(``flow/route.tcl``) and the top's finish stage (``flow/top_finish.tcl``)
sits between two procs of ``flow/hold_endpoints.tcl``. ``hold_snapshot``
notes the instances and the hold slack of every endpoint before the call.
``report_hold_endpoints`` then takes the instances that the call added,
follows each one's fanout through combinational cells to the timed
endpoints (register and macro pins, output ports) and writes
``build/<level>/reports/<call>_hold_endpoints.txt``. That file lists every
timed endpoint with its slack before and after the call on the stage's own
parasitics, which are placement estimates in the tree stage, global routes
in the route stage and the routed SPEF in the finish stage, and with the
number of new cells in front of it. The calls after the top's post-repair
scripts are named ``cts_post`` and ``route_post``.

For the routed slack we take sign-off's own figures. The timing folders of
a sign-off run hold the hold slack of every endpoint at FF in each mode
(``timing/<mode>/FF/sta.tsv``), and we use the worse of the two modes. Our
own timer (``scripts/routed_hold.tcl``) reads the final database and SPEF
at the fast corner, one mode a run, and serves where a layout has no
sign-off run. Its third mode, ``layout``, is the stages' own view, the
functional SDC with ``scan_en`` left free.

``scripts/hold_margin.py`` groups the calls by stage and takes the
difference of stage slack and routed slack at each endpoint, so a positive
difference means that the stage was optimistic. Endpoints that a later
stage buffered again are kept apart, because their routed slack includes
the later buffers. What a margin must cover is set by the endpoints that
end up near it. An end padded to 60 ps can lose 40 ps and still pass (the
SRAM write data inputs of the bank do just that), while an unbuffered scan
hop that the stage left at 18 ps loses 7 ps and becomes the bank's worst
end. The margins below are therefore taken from every endpoint whose slack
after the stage is less than 10 ps over the stage's margin and that no
later stage buffered again, buffered by this stage or not.

The comparison runs with ``make hold-margin-bank`` and ``make
hold-margin-top``. ``HOLD_SIGNOFF_ROOT`` names a folder of sign-off runs of
the same layouts (here the release 1.1 runs), and ``HOLD_GUARD`` the guard
in ps.

Rebuild
-------

We rebuilt both levels from the tree stage onward, on cores 11 and 12 with
two threads. The stamps of release 1.1 record eight threads, so a plain
``make THREADS=2`` would have started over at synthesis. The placed
layouts were therefore held with ``make CPUS=11-12 THREADS=2 -o
build/bank/place.odb bank`` and ``make CPUS=11-12 THREADS=2 -o
build/bank/place.odb -o build/top/place.odb top``. The bank took 71 s from
the tree stage to its abstract, the top about 6.5 minutes to GDS. Both
layouts came out the same as those of release 1.1.

=======  ====================================  ========
level    ``final.def`` md5, release 1.1        rebuilt
=======  ====================================  ========
bank     ``80656198ac3de1d551b9081ebce845c8``  same
top      ``6b3fefa59bcb35d59e66b9f4dba45564``  same
=======  ====================================  ========

Our timer against sign-off
--------------------------

On the bank our timer's worst FF hold slack is +11.4 ps in both modes,
against +11.3 ps at sign-off, which is within 0.2 ps. On the top it reads
+1.6 ps against sign-off's +0.6 ps, 1.0 ps apart, at the same end
(``ring_in_data[6]`` to ``u_ring_node.access_data[30]``). The two extract
the same wires differently. The flow's extraction of the bank holds 45.7 pF
of net capacitance against 42.0 pF in sign-off's, and endpoint by endpoint
the two timers differ as follows (ps, our timer minus sign-off).

======================  ======  ======  ======  ======  ======
endpoints               min     median  99th    max     count
======================  ======  ======  ======  ======  ======
bank, all               -14.6   +0.5    +2.8    +5.0    12,647
bank, buffered          -4.8    +0.5    +2.7    +4.4    5,995
top, all                -31.6   +0.8    +7.9    +11.2   28,302
top, buffered           -9.1    +0.4    +3.3    +6.0    9,001
bank, sign-off < 20 ps  -2.3    +0.4    +1.4    +2.8    1,876
top, sign-off < 20 ps   -5.8    +0.4    +2.3    +3.8    6,131
======================  ======  ======  ======  ======  ======

The widest differences are at output ports, whose budgets hang on a
reference register that each timer picks by its own clock arrivals, and in
the bank also at a few register inputs behind long gate chains. Since
our timer can read up to 3.8 ps better than sign-off near failing ends, the
comparisons below use sign-off's figures, and our timer only judges the
trial, which has no sign-off run.

Results
-------

Figures from the rebuilt release 1.1 layouts against the release 1.1
sign-off runs (``build/<level>/reports/hold_margin.txt``). "Met before"
counts endpoints whose slack was at or above 0 before the call, which were
buffered for the margin alone.

=====  ======  =====  ======  =========  =========  ==========  ===========
level  stage   calls  margin  new cells  endpoints  met before  again later
=====  ======  =====  ======  =========  =========  ==========  ===========
bank   tree    1      15      5,908      5,632      2,915       1,152
bank   route   1      15      821        1,571      1,571       0
top    tree    2      15      11,875     8,920      7,576       109
top    route   2      15      341        189        125         0
top    finish  1      0       1          1          0           0
=====  ======  =====  ======  =========  =========  ==========  ===========

The setup repair of each stage also inserts hold buffers for ends that miss
hold outright (80 and 196 in the bank, 77 and 118 in the top). They are
not traced, and with the calls above they make up the 7,005 and 12,412.
The bank's route call buffered 56 scan enable pins, which the stages time
with ``scan_en`` free and sign-off holds constant in both modes.

Difference at every endpoint near the margin after the stage, stage slack
minus sign-off's routed slack (ps):

=====  =========  ======  ======  ======  ======  ======
level  stage      count   min     median  99th    max
=====  =========  ======  ======  ======  ======  ======
bank   tree       6,268   -30.1   -0.6    +2.2    +7.5
bank   route      6,018   -10.6   -0.2    +2.8    +8.9
top    tree       11,313  -34.2   +0.2    +6.7    +24.2
top    route      11,577  -40.3   +0.1    +3.3    +10.0
top    finish     448     -14.5   -11.6   +0.7    +2.3
=====  =========  ======  ======  ======  ======  ======

The largest losses sit on a few kinds of end. In the bank they are scan
hops (a register's QN straight into the next one's SI), which the route
stage leaves at 18 to 24 ps and which lose up to 8.9 ps once routed. The
bank's worst end at sign-off, ``u_input_buffer.g_slot[1].vline[9]`` SI, is
one of them (18.6 ps in the route stage, 11.3 ps routed). In the top they
are the ring node's input port paths. ``u_ring_node.access_data[30]`` D
reads 24.8 ps after the tree, 4.0 ps on global routes (where the repair
gave up on it) and 0.6 ps after the finish stage, as at sign-off. Against
our own final timing the finish stage's largest difference is 0.0 ps, so
its 2.3 ps against sign-off is the extraction difference alone.

The tree stage of either level is not what sign-off depends on, because
the route stage repairs again. Of the bank's tree endpoints, 1,152 got
buffers again on global routes, where they read a median of 2.9 ps and up
to 40.0 ps less than after the tree. At 15 ps the tree stage's call also
stops at the repair's buffer limit in both levels (5,908 buffers in the
bank, 8,727 in the first call of the top), with ends still under the
margin.

Proposed margins
----------------

A stage that a later repair follows needs to cover the 99th percentile of
its differences, and the later stage catches the rest. The last stage with
a margin must cover the largest difference. To either we add a guard of
3 ps. It stands for what one layout per level cannot show, since the
largest differences come from a few dozen ends, and it is about the size of
our timer's optimism against sign-off near failing ends (99th percentile
1.4 ps in the bank and 2.3 ps in the top, largest 2.8 and 3.8 ps).

=====  ======  =======  =========  ======================================
level  stage   now      proposed   basis
=====  ======  =======  =========  ======================================
bank   tree    15       6          99th percentile 2.2 + 3, rounded up
bank   route   15       12         largest 8.9 + 3, rounded up
top    tree    15       10         99th percentile 6.7 + 3, rounded up
top    route   15       7          99th percentile 3.3 + 3, rounded up
top    finish  0        6          largest 2.3 + 3, rounded up
=====  ======  =======  =========  ======================================

In the bank the route stage remains the last repair, so its margin covers
the largest difference and the bank needs no finish stage at these
margins. A route margin under about 12 ps would leave scan hops to fail at
sign-off, and the bank would then need a finish stage like the top's to
repair them on the routed wires. In the top the finish stage catches what
the route stage leaves, with a margin of 6 ps in place of 0. It buffers
only the ends under its margin, which were 192 at release 1.1 (34 under
3 ps), and lower route margins will bring it more.

The flow has one ``hold_margin`` for both stages and the finish stage's 0
is written into its script, so the proposal needs a margin setting for
each stage.

Trial on the bank
-----------------

We rebuilt the bank from the tree stage with 6 ps in the tree stage (both
of its calls in ``flow/cts.tcl`` set to 6 for the run) and 12 ps in the
route stage (``hold_margin 12``), on cores 11 and 12 with two threads, and
timed it with our timer (``make hold-margin-bank`` without a sign-off
run). The layout and both settings were then put back, and the bank was
rebuilt to release 1.1 again (same ``final.def``).

The stage figures are the flow's own (``build/bank/reports/<stage>_summary.txt``),
in ps.

=======================================  ==============  ==============
figure                                   release 1.1     trial
=======================================  ==============  ==============
hold buffers (instances named hold*)     7,005           5,399
hold buffers of the tree stage's call    5,908           4,219
hold buffers of the route stage's call   821             1,068
hold buffers of the setup repair calls   276             112
cells after routing                      34,359          32,785
cell area after routing (um2)            5,069.2         4,953.2
SLVT share                               0.147           0.154
tree stage, setup / hold                 +11.0 / +9.6    +10.9 / +6.0
global routes, setup / hold              -19.1 / -7.8    -11.5 / -3.6
after route repair, setup / hold         +22.6 / +15.0   +19.0 / +12.0
routed, setup / hold                     +43.5 / +11.3   +39.4 / +10.0
final, setup / hold                      +43.3 / +11.4   +39.2 / +10.1
routed FF hold, our timer, func / shift  +11.4 / +11.4   +10.1 / +10.1
=======================================  ==============  ==============

The trial saves 1,606 hold buffers (23%). Its worst routed hold slack by
our timer is +10.1 ps. Our timer read up to 2.8 ps better than sign-off at
the bank's ends under 20 ps on release 1.1, so sign-off would be expected
at about +7 ps or more, but no sign-off run was made. In the trial the
tree stage no longer reaches the buffer limit, the route stage buffers
1,846 of the tree's ends again (1,152 at release 1.1), and the largest
difference near the route margin, by our timer, is 6.1 ps.

Not run or not checked
----------------------

- No sign-off run of the trial layout, and no trial of the top.
- The bank has no finish stage, and none was added.
- The hold buffers of the setup repair calls are counted but not traced to
  their endpoints.
- The margins rest on one layout per level. The finish stage's figures
  rest on 448 ends and one buffer.
