Mutants of the fill-path bench
==============================

Release 1.2's sign-off runs left three mutants alive, none of which a
test answered. This record gives each one's outcome with the bench of
*Testbench 2: the fill path to the cycle*, and how the mutant runs were
made, since the staging run of that bench fails on the design.

Before
------

Release 1.2's runs (commit bd09e59, ``mutants/mutants.csv`` of each
sign-off run):

======  ===========  ==============  ==================================================
level   all          control logic   survivors
======  ===========  ==============  ==================================================
top     29 of 30     19 of 20        10 (all), 91 (control)
bank    30 of 30     19 of 20        106 (control)
======  ===========  ==============  ==================================================

The README and the release 1.2 record gave the top one survivor; it has
two. Survivor 91 is the top's draw of the same condition as the bank's
survivor 106.

::

  10,all,survived,,"rtl/teruelo_top_gated_register.sv:21: u_staging.g_link[61].u_link.q[11] stuck at 1 (Yosys's $dff, pin Q, bit 11 of 13)"
  91,control,survived,,"rtl/teruelo_bank_insert.sv:115: 'phase == WAY_CHOICE' stuck at 1 as the condition of 'if (phase == WAY_CHOICE) begin', in the logic of u_bank0.u_insert.held_full"
  106,control,survived,,"rtl/teruelo_bank_insert.sv:115: 'phase == WAY_CHOICE' inverted as the condition of 'if (phase == WAY_CHOICE) begin', in the logic of u_insert.held_full"

Survivors 91 and 106: why no test exists
----------------------------------------

The insert unit reads its set's valid bits in the tag read and chooses
the way in the next cycle. When a lookup holds off that write, it keeps
the choice's inputs in registers (``held_found``, ``held_full`` and the
rest), loaded in the cycle of the way choice, and chooses from them in the
cycle of the write. ``held_full`` is read only there, and only when no
valid way holds the line's tag. Both mutants change only the cycles in
which ``held_full`` loads: survivor 106 loads it in every cycle but the way
choice, survivor 91 in every cycle. Either way, in the write cycle it holds
``set_full`` of an earlier cycle of the same insert: the tag read's
cycle, the way choice's or a cycle of the wait.

``set_full`` is the AND of the valid bits of the entry's set. The entry's
set cannot change from the tag read to the write, because the entry
register loads only when it is empty or written. The valid bits of a set
change only at an insert's write, made by this same unit, which handles one
entry at a time, or at a core reset, which also returns the unit to its
tag read and empties the entry. The configuration registers do not reach
the valid bits (``insert_enable`` acts at the input buffer), and nothing
clears a single valid bit. So from the tag read to the write ``set_full``
keeps one value, both mutants write the same way as the design, and no
sequence at the block's or the bank's ports can tell them apart.

Sign-off's proof cuts the way-state instance out of the insert unit, so it
sees the valid bits as free inputs and cannot find this. Survivor 106 stays
listed with this cause, and no proof of our own stands in for the
command's. Survivor 91 was set aside by the command in the run below.

After
-----

With the fill-path bench, sign-off's coverage and mutant checks do not run:
they need every run to pass with no mutant on, and ``test=staging`` fails
on the staging unit beyond its stamp window (design review R-11). A run of
the top's function checks on this bench, before the loop run's last case
was added, gave:

::

  OPEN  bench        15 of 16 items passed, 363 s
  ERROR coverage     1 of 2 items passed, 459 s
          error run: run test=staging of teruelo_btb_tb does not pass: BENCH FAIL (3 errors), ...
  OPEN  mutants      0 of 1 items passed, 699 s
          error run: with no mutant on, run test=staging of teruelo_btb_tb does not pass on the RTL as Yosys reads it: ...

These stand in ``signoff/pending``. To answer the survivors anyway we ran
the same two checks on a scratch copy of the project whose bench list left
out ``+test=staging`` and nothing else (eleven runs; the design files and
the bench at commit 3d7b4f9; the draw comes from the RTL, so it is the same
draw): ``signoff run signoff/top.toml --only coverage,mutants -j 7`` on
cores 0 to 6, and the bank's on cores 7 to 14. The runs' verdict lines
report a fault in that copy's pending list (rows with nothing under them),
which is not part of the figures.

======  ===============  ===============  ============================  ==============================
level   all              control logic    survivors and set aside       coverage, lines / branches
======  ===============  ===============  ============================  ==============================
top     30 of 30         20 of 20         91 set aside by rule          99.5% / 99.1%
bank    30 of 30         19 of 20         106 survives; 23 set aside    99.1% / 98.4%
======  ===============  ===============  ============================  ==============================

Survivor 10 is caught by the loop run, on the ``fill_credit`` check of
the burst case that drains 63 staged lines of bank 0 against another
bank's (record *Testbench 2: the fill path to the cycle*):

::

  10,all,caught,test=loop,"rtl/teruelo_top_gated_register.sv:21: u_staging.g_link[61].u_link.q[11] stuck at 1 ..."
  ERROR core edge 2525 ring edge 219: fill_credit 1 in cycle 2525, expected 0; model: 0 credits queued,
    last credit from staged line of bank 1 stamp 81 read in cycle 2524, ...

The same mutant, applied by hand to a copy of the staging unit and run with
all twelve runs, fails only the loop run, with the same line, and every run
but ``test=staging`` passes on the design as it is.

This time the command set the top's survivor 91 aside by its rule for
changes that show only in scan mode or at a RAM's idle pins, and drew
another control mutant in its place, which the bench caught. Release 1.2's
run of the same draw had left it a survivor, so its verdict depends on
whether that analysis finishes. The bank's survivor 106 stays, with the
cause above. The coverage misses are the ring node's lines that were
missed before (``teruelo_ring_node.sv`` lines 127 to 132 and the else at
line 77).

Gate-level simulation of the same bench (``--only gatesim``, release 1.2's
synthesized and final netlists, which are this commit's) passes 22 of 24
items at each level. Only ``synth/test=staging`` and
``final/test=staging`` fail, from every start, with the RTL's first error
line, as ``signoff/pending`` lists them. Not run: the mutant checks with
``--seed`` for another draw.
