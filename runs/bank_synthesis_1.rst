Bank, first synthesis
=====================

The first synthesis of ``teruelo_bank`` from the released RTL (``LANES`` =
32) gives 23,650 cells, 5,881 of them registers, in 3,503 um2 of standard
cells beside the four ``fakeram_256x128`` ways (5,618 um2). That is about a
third of the 65,000 cells that the plan allowed for, so the partition comes
out smaller than its first estimate of 150 um square.

``LANES`` stays at 32, the top of the range the architects accept. The
block's one line per cycle needs 16 or more (the plan, section Levels and
names), and our bank with fewer lanes takes a line every ``32/LANES + 1``
cycles, because its lane register is held through both funnel cycles, so 16
lanes would give one line in three cycles. Fewer lanes would also move the
count further from the planned 65,000 cells. No logic is added to reach a
size.

Synthesis maps with the slow LVT library only, keeps every register of the
RTL by name and polarity, and keeps the 273 instantiated clock gates.

Synthesis estimates that the clock of 870 ps is missed by 17 ps once wires,
the clock tree and port buffers are added, on the path from the
``lookup_resp_hit`` register to its port (the synthesis log excerpt is kept
with the tool notes).

The estimated miss is on the lookup response outputs. The estimate takes port
delays from the clock source and so charges the outputs with a clock tree
that our budgets, which count from the mean register arrival, do not. Placement
(see the placement record) meets every output with over 80 ps to spare, so we
left synthesis as it is.

=====================  ==========
figure                 value
=====================  ==========
cells                  23,650
registers              5,881
clock gates            273
cell area              3,503 um2
macro area             5,618 um2
run time               46 s CPU
=====================  ==========
