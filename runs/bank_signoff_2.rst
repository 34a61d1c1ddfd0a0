Bank, second full sign-off
==========================

The bank was rebuilt with every signal pin on M3 (see the top layout record
for why the M5 pins had to go) and taken through the whole sign-off with
``signoff run signoff/bank.toml -j 8 --record``. The run took 18 minutes on
cores 0 to 7. The verdict is SIGNOFF PASS, with 27 checks passed and frozen,
antenna, rebuilt, levels, goals, faults and record not applicable.

A first run on the same layout (into ``build/bank/signoff_full``) passed
every check as well, but failed on the pending rows left from the first
sign-off (mutants, gatesim, power, ir, record), since nothing failed under
them any more. The rows were removed and the run repeated.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===========================  ====================  ==========================
figure                       value                 bar
===========================  ====================  ==========================
setup slack, func SS         +70.7 ps              0
hold slack, func FF          +11.3 ps              0
setup slack, shift SS        +5.57 ns              0
port register off the mean   10.5 ps (SS)          43.5 ps
power, workload at TT        31.46 mW              (the top's IR analysis
                                                   loads each bank with it)
static drop VDD / VSS        0.35% / 0.27%         1%
line / branch coverage       97.3% / 96.3%         90%
mutants caught, all          27 of 30              85%
mutants caught, control      18 of 20              70%
router violations            0                     0
cell area                    4,993 um2
wire length                  251,121 um
===========================  ====================  ==========================

Mutants that survived are listed in the report with their place in the
RTL: one set's pseudo-LRU update (``u_way_state.g_set[216].plru_next``),
a bit of the inserts counter's address compare, the ring node's ready flag
during a request, a bit of the lookups counter's write data and the insert
unit's ``held_full`` condition.

The bench then got register pattern and way order checks (see the
testbench commits), and the run was repeated on the same layout (cores 0
to 6, 26 minutes). A first repeat failed its design check with 14 bench
runs, against a limit of 12, so the checks joined the ring and replacement
runs. The second repeat gives SIGNOFF PASS again, with 30 of 30 mutants
caught (19 of 20 in control logic) and coverage of 99.1% of lines and 98.4%
of branches. The one survivor changes the insert unit's ``held_full``
capture, whose value cannot differ from the one it replaces, since only the
insert engine changes those valid bits and it handles one entry at a time. The drop analysis feeds the bank at its own M6 pins;
the drop from the bumps to those pins is the top's.
