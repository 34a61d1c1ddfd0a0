Hand-off views that time as sign-off
====================================

Release 1.2's hand-off set, read in a plain OpenSTA session without the
sign-off installation, gave other figures than sign-off for two reasons.
This record gives the causes, the fix in ``make handoff``, the new own
check ``make check-handoff`` and its results on release 1.2's set and on
the new one. Every figure here comes from the working tree of commit
c2bf4d4 with the changes that this record describes, run on the release
1.2 build (the layouts and sign-off runs of commit bd09e59), on cores 0 to 3.

Causes
------

The hand-off SPEF was the flow's own extraction. Sign-off extracts the
layout again in OpenROAD, from the final DEF, with the kit's via resistance
set on the cut layers, which the technology LEF leaves at zero. The two
extractions differ by more than the vias: over the bank's 31,740 nets the
flow's SPEF holds 46.96 pF and 11.56 Mohm, sign-off's 43.18 pF and 11.76
Mohm. Setting the kit's via values on the cut layers before the router's
own extraction did not change its result (11.56 Mohm either way), so the
router cannot give sign-off's parasitics.

The kit's clock gates condition the falling arc from ``CLK`` to ``GCLK`` on
``(ENA) + (!ENA * SE)``. With that condition OpenSTA passes no rising edge
through a gate whose ``SE`` is held high, which shift mode does. The session
on release 1.2's bank set found the clock at the gates' outputs with a
falling arrival only, and 5,604 of the bank's 5,885 registers (11,632 of the
top's 12,126) without a rising edge at the clock pin. Sign-off reads copies
of the kit's sequential Liberty with that condition removed.

Fix
---

``make handoff`` now extracts each design's SPEF with
``scripts/handoff_spef.tcl`` in OpenROAD, from the final DEF, the kit's
LEF (and the bank's abstract LEF for the top), the kit's rules (the late
kit update's for an ECO) and the via resistance of the kit's
``setRC.tcl`` (V1 to V3 17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 6.3).
The four SPEF files equal sign-off's ``parasitics/SS.spef`` byte for byte
except for the date line. Sign-off extracts once and times SS, TT and FF
on that one file (its run folders hold only ``SS.tcl`` and ``SS.log``, and
its three SPEF files have one checksum), so each hand-off folder carries
the same file for all three corners.

``scripts/handoff_clock_gates.py`` writes the kit's sequential Liberty of
LVT and SLVT at each corner into every folder as
``asap7sc7p5t_SEQ_<flavour>_<corner>_nldm_220123_icg.lib``, with the
condition removed from each clock gate's output arc that holds whenever the
test pin is high (10 cells a file). Leaving out the header, the files equal
sign-off's copies except that sign-off leaves an empty line where the
condition stood. The integration notes (section Hand-off views) list the
files that a timer reads for each design.

Check
-----

``make check-handoff`` replaces ``make check-handoff-sdc``, which stays as
a name for it, since the README names it. For each design it checks the
MANIFEST and compares every net's total capacitance and resistance with
sign-off's SPEF (0.1%). At each mode and corner a timer session reads only
the hand-off netlist, SPEF and SDC and the Liberty of the integration
notes, and the whole design's and the port paths' worst setup and hold
slack must come within 1 ps of sign-off's. Every register's clock pin must
get both edges of a clock, and the register count must equal sign-off's.

Commands, each ``FLOW_HOME=/opt/orfs/flow taskset -c 0-3 make ... CPUS=0-3
CHECK_CPUS=0-3 CHECK_THREADS=4``:

- ``make handoff`` with ``-o`` for every stamp, for the final ``.odb``,
  ``.def``, ``.gds`` and ``.v`` and the abstract views of the four designs,
  and for ``build/kit_update/READY``: 1 min 51 s. Without them make would
  have run the GDS merges, the top's abstracts, the kit update and both
  ECOs again (see below).
- ``make check-handoff``: 28 of 28 runs passed (4 folders, 24 timing
  runs). After the generated Liberty's header comment was reworded, the set
  was built again and checked again: 27 of 28 passed. The bank's func FF
  session stopped at once ("extra characters after close-brace"), because
  a comment of ``scripts/handoff_port_timing.tcl`` was being rewritten as
  it read the file, and the check failed it ("the timer session wrote no
  rows"). Run again alone (``check_dir=build/checks_handoff_rerun``) it
  passed. Every figure of the two full runs and the rerun is the same.
- ``make check-handoff HANDOFF_CHECK_ROOT=/var/cache/teruelo-handoff-1.2
  check_dir=build/checks_handoff_1.2``, on a copy of release 1.2's set
  taken before the new one was built: all 28 runs failed. Its result lines
  below were written again from that run's session rows by
  ``scripts/check_handoff.py timing``, after the line had learnt to count
  missing figures.

Largest difference from sign-off, release 1.2's set against the new set
(ps; "missing" counts the port figures that the session did not find):

==========  =====  ======  ===============  ===============  ==========  ==========  =========
design      mode   corner  1.2 design       1.2 ports        1.2         new design  new ports
                                                             unclocked
==========  =====  ======  ===============  ===============  ==========  ==========  =========
bank        func   SS      12.437           3.661            0           0.000       0.001
bank        func   TT      1.535            2.330            0           0.000       0.000
bank        func   FF      0.561            1.749            0           0.000       0.001
bank        shift  SS      3636.164         8 missing        5,604       0.000       0.001
bank        shift  TT      3.354            21.597, 4 m.     5,604       0.000       0.000
bank        shift  FF      3647.028         8 missing        5,604       0.001       0.001
top         func   SS      3.301            3.408            0           0.000       0.000
top         func   TT      1.674            2.179            0           0.000       0.000
top         func   FF      5.039            5.039            0           0.000       0.001
top         shift  SS      52.761           6.126, 4 m.      11,632      0.000       0.000
top         shift  TT      28.730           5.524, 4 m.      11,632      0.000       0.000
top         shift  FF      17.709           5.031, 4 m.      11,632      0.000       0.001
bank_eco    func   SS      13.304           6.119            0           0.000       0.001
bank_eco    func   TT      1.308            3.932            0           0.001       0.001
bank_eco    func   FF      0.695            2.695            0           0.000       0.000
bank_eco    shift  SS      3642.561         8 missing        5,604       0.000       0.001
bank_eco    shift  TT      3662.763         8 missing        5,604       0.000       0.000
bank_eco    shift  FF      3659.407         8 missing        5,604       0.000       0.001
top_eco     func   SS      2.770            4.493            0           0.000       0.001
top_eco     func   TT      1.897            2.667            0           0.000       0.001
top_eco     func   FF      7.581            1.778            0           0.000       0.001
top_eco     shift  SS      60.376           12.138, 4 m.     11,632      0.000       0.001
top_eco     shift  TT      3748.706         8 missing        11,632      0.000       0.000
top_eco     shift  FF      3787.860         8 missing        11,632      0.000       0.001
==========  =====  ======  ===============  ===============  ==========  ==========  =========

The new set has no unclocked register in any run. Its SPEF files match
sign-off's to the last digit (largest gap 0.0000 fF and 0.000 ohm on every
net). Release 1.2's SPEF differs on every net of every design, by up to
6.9 fF and 145.7 ohm on one net (top ECO), and has nets that sign-off's
lacks (``insert_vline[0]``, ``lookup_pc[0]``). Two lines of each check:

::

  bank shift SS      setup +9235.0 (+5598.8)  hold  +32.8 (+29.9)  largest gap 3636.164 ps, ports 0.000 ps (8 missing)  unclocked 5604 of 5885  FAIL
  bank shift SS      setup +5598.8 (+5598.8)  hold  +29.9 (+29.9)  largest gap 0.000 ps, ports 0.001 ps (0 missing)  unclocked 0 of 5885  PASS

Bad inputs
----------

- Release 1.2's set, above, fails every run of the check.
- ``tests/cases/handoff_spef_without_vias``: ``python3 scripts/check_handoff.py
  views --name case --folder tests/cases/<case>/handoff --spef
  SS=case_cell_SS.spef --signoff tests/cases/<case>/signoff --tolerance
  0.001`` fails on the one net, whose three resistors lack a V1 cut each
  (51.6 ohm).
- ``tests/cases/handoff_clock_gate_unknown_condition``: ``python3
  scripts/handoff_clock_gates.py --out build/clock_gates
  tests/cases/<case>/clock_gate.lib`` stops on a clock gate whose output arcs
  are conditioned on the enable alone. With ``when : "ENA + SE"`` in its
  place, the script writes the copy without it.

Not checked and open
--------------------

- Make's stamps and timestamps: the release 1.2 build was made in another
  clone (``/work/rel12``). The top ECO's stamp names the bank ECO's
  abstract by that clone's absolute path (``bank_eco_abstract`` in
  ``flow/eco.mk``), so make would run the top ECO again although every
  checksum is the same, and this checkout's files are newer than the
  build's, so the timestamp rules (GDS merges, the top's abstracts, the kit
  update, the ECOs) would run too. Hence the ``-o`` list. Nothing under the
  layouts or sign-off runs changed.
- The bank's hand-off Liberty, which the top reads, is still written on the
  flow's extraction, as the top's sign-off read it. It was compared only
  through the top's runs.
- The ECO designs' sessions read the late kit update's Liberty from
  ``build/kit_update``, which is not part of a hand-off folder.
- Only OpenSTA was tried as the integrator's timer. GDS, DEF, LEF and the
  pin order file are checked by their MANIFEST checksums alone.
- ``flow/eco_top.tcl`` says that sign-off's fast corner extracts at minimum
  RC. The sign-off runs of release 1.2 extract once for all three corners.
