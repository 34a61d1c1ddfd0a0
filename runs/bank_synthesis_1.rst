Bank, first synthesis
=====================

The first synthesis of ``teruelo_bank`` from the released RTL (``LANES`` =
32) gives 23,650 cells, 5,881 of them registers, in 3,503 um2 of standard
cells beside the four ``fakeram_256x128`` ways (5,618 um2). That is about a
third of the 65,000 cells that the plan allowed for, so the partition comes
out smaller than its first estimate of 150 um square.

Synthesis maps with the slow LVT library only, keeps every register of the
RTL by name and polarity, and keeps the 273 instantiated clock gates.

.. code-block:: text

   Note: [FLOW-040] 23650 cells, 5881 of them registers, area 9120.9; the clock of 870 ps
         is missed by 17 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)
   Note: [FLOW-046] the latest path runs from u_lookup.lookup_resp_hit$_SDFF_PP0_/QN to lookup_resp_hit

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
