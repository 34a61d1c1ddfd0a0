Teruelo-BTB interface
=====================

Teruelo-BTB answers fetch with the next branch of a line, seven cycles after
the PC, and fills itself from the L2 with the lines that a footprint
prefetcher asks for. This document gives what is seen at the ports of the
block (``teruelo_btb``) and of its bank partition (``teruelo_bank``), and at
the configuration registers. It is written to be verified from. Sizes and
derivations are in the plan.

Edges are counted on ``core_clk`` unless ``ring_clk`` is named. "Sampled at
edge N" means the value present just before rising edge N, and cycle N is
the cycle that ends at edge N. A lookup, miss or fill is a *transfer* when
its valid input is 1 at a sampling edge and the block is out of reset.


Clocks and modes
----------------

=============  =========  ==========================================
clock          frequency  use
=============  =========  ==========================================
``core_clk``   1.15 GHz   every port except the ring (period 869.5 ps)
``ring_clk``   100 MHz    ring ports, asynchronous to ``core_clk``
=============  =========  ==========================================

In scan shift mode (``scan_en`` = 1) both clock pins run at 100 MHz from the
tester and the reset inputs are held high. In functional mode ``scan_en`` is
0 and ``scan_in`` is ignored.


Ports of the block
------------------

Every data output is 0 in every cycle in which its valid output is 0, and
every output is 0 while the logic behind it is in reset.

==========================  ===  =====  ============  ======================================================
port                        dir  width  clock, edge   description
==========================  ===  =====  ============  ======================================================
``core_clk``                in   1      south         core clock
``core_rst_n``              in   1      south         core reset, active low, asynchronous
``lookup_valid``            in   1      west          a lookup this cycle
``lookup_pc``               in   48     west          PC of the lookup
``lookup_resp_valid``       out  1      west          answer to the lookup sampled 7 edges earlier
``lookup_resp_hit``         out  1      west          a branch was found
``lookup_resp_type``        out  3      west          branch type (table below)
``lookup_resp_offset``      out  5      west          halfword offset of the branch in its line
``lookup_resp_target``      out  48     west          target address, 0 for returns and indirect branches
``miss_valid``              in   1      west          an I-cache miss this cycle
``miss_vline``              in   42     west          virtual line address of the miss (``va[47:6]``)
``miss_pframe``             in   40     west          physical frame of the miss (``pa[51:12]``)
``pf_valid``                out  1      south         prefetch request
``pf_ready``                in   1      south         the L2 takes the request
``pf_pline``                out  46     south         physical line address (``pa[51:6]``)
``pf_tag``                  out  6      south         tag that the fill will carry
``fill_valid``              in   1      south         a fill this cycle
``fill_tag``                in   6      south         tag of the request being filled
``fill_data``               in   512    south         the line, halfword ``i`` in bits ``[16i+15:16i]``
``fill_bitmap``             in   32     south         bit ``i`` marks a branch start at halfword ``i``
``fill_credit``             out  1      south         one fill credit granted to the L2 this cycle
``ring_clk``                in   1      north         ring clock
``ring_rst_n``              in   1      north         ring reset, active low, asynchronous
``ring_in_valid``           in   1      north         ring byte valid (``ring_clk``)
``ring_in_data``            in   8      north         ring byte
``ring_out_valid``          out  1      north         ring byte valid (``ring_clk``)
``ring_out_data``           out  8      north         ring byte
``scan_en``                 in   1      north         scan shift enable
``scan_in``                 in   20     north         scan chain inputs
``scan_out``                out  20     north         scan chain outputs, 0 in the RTL
==========================  ===  =====  ============  ======================================================

Scan chains are inserted after synthesis. Chains 0 to 3 are the top's own,
and chains ``4+4b`` to ``7+4b`` pass through ``u_bank<b>``. In each group of
four, chains 0 to 2 hold ``core_clk`` flip-flops and chain 3 holds
``ring_clk`` flip-flops. The reset synchronizers are on no chain.


Lookup
------

A lookup sampled at edge N is answered on the response ports sampled at
edge N+7, exactly, whatever else the block is doing. Lookups are never
refused and never delayed.

The line address is ``line = lookup_pc[47:6]``. The line lives in bank
``line[1:0]``, set ``line[9:2]``, and carries the 12-bit partial tag

``ptag = line[21:10] ^ line[33:22] ^ {4'b0, line[41:34]}``.

A bank set holds four ways. The line is *present* when a valid way of its set
holds its partial tag (so lines that share bank, set and partial tag alias).
The answer is the first branch of the present entry, in slot order, whose type
is not 0 and whose offset is at or after ``lookup_pc[5:1]``:

==========================  ================================================
output                      value
==========================  ================================================
``lookup_resp_valid``       1
``lookup_resp_hit``         1 if such a branch exists, else 0
``lookup_resp_type``        its type, else 0
``lookup_resp_offset``      its halfword offset, else 0
``lookup_resp_target``      for types 1 to 3, ``{line, offset, 1'b0} + {disp, 1'b0}`` sign-extended, modulo 2^48; else 0
==========================  ================================================

``lookup_pc[0]`` is ignored.

Branch types
^^^^^^^^^^^^

====  ===============  ==========================================================================
code  type             RV64GC instructions
====  ===============  ==========================================================================
0     none
1     conditional      BEQ, BNE, BLT, BGE, BLTU, BGEU; C.BEQZ, C.BNEZ
2     jump             JAL with ``rd`` not x1 or x5; C.J
3     call             JAL with ``rd`` x1 or x5
4     return           JALR with ``rd`` not x1 or x5 and ``rs1`` x1 or x5; C.JR with ``rs1`` x1 or x5
5     indirect jump    JALR with ``rd`` not x1 or x5 and ``rs1`` not x1 or x5; C.JR with other ``rs1``
6     indirect call    JALR with ``rd`` x1 or x5; C.JALR
====  ===============  ==========================================================================

JALR counts only with ``funct3`` 000, and a conditional branch only with
``funct3`` 000, 001, 100, 101, 110 or 111. C.JR and C.JALR need ``rs1`` not
x0 and ``rs2`` x0. Any other halfword pattern is not a branch.

Predecode and entries
^^^^^^^^^^^^^^^^^^^^^

An inserted line is predecoded only at the halfwords that ``fill_bitmap``
marks. At a marked halfword ``i`` the instruction is ``{hw[i+1], hw[i]}`` if
``hw[i][1:0]`` is 11 (32 bits) and ``hw[i]`` otherwise. A 32-bit instruction
at halfword 31 crosses the line and is skipped. A marked halfword that is not
a branch is ignored, and a branch at an unmarked halfword is not seen.

The branches found are kept in ascending offset order, and only the first
four of them. Each becomes a slot of five bits of offset, three of type and a
21-bit signed halfword displacement ``disp``: the branch's immediate shifted
right by one for types 1 to 3 (JAL ``imm[20:1]``, branches ``imm[12:1]``, C.J
``imm[11:1]``, C.BEQZ and C.BNEZ ``imm[8:1]``), and 0 for types 4 to 6.
Unused slots are all zero.

The entry is one 128-bit SRAM word: ``ptag`` in bits ``[127:116]`` and slot
``k`` (0 to 3) in bits ``[29k+28:29k]`` as ``{offset, type, disp}``. A line
with no branch is stored too, with four empty slots.

Insertion and replacement
^^^^^^^^^^^^^^^^^^^^^^^^^

An insert writes the way of its set that is valid and holds its partial tag,
else the lowest-numbered invalid way, else the tree-PLRU victim, and makes
that way valid. Each set has three PLRU bits ``b0``, ``b1``, ``b2``. The
victim is way ``{0, b1}`` when ``b0`` is 0 and way ``{1, b2}`` when it is 1.
Touching way ``w`` sets ``b0 = ~w[1]``, and then ``b1 = ~w[0]`` if ``w[1]`` is
0, else ``b2 = ~w[0]``. Every insert touches the way it writes. A lookup that
reads the SRAMs and finds its line touches that way. Core reset clears every
valid and PLRU bit.

Each bank keeps its last looked-up line and the result in a register. A
repeated lookup of that line is answered from the register and leaves the
SRAMs free for inserts. This register never changes an answer.

Lookups and inserts on one set
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Whether a lookup sees an insert follows from the cycle in which the insert
is written (section Insert timing). An insert that finds its bank idle (no
lookup to the bank, empty input buffer) is seen by every lookup sampled 7
or more edges after its fill was sampled at the fill port, as long as the
staging buffer was empty. Lookups always win a bank's SRAMs, so an insert
into a bank that reads its SRAMs every cycle waits.


Fills, credits and tags
-----------------------

Credits
^^^^^^^

The L2 may send a fill only while it holds a credit. After a core reset the
block grants 64 credits, one in each cycle in which ``fill_credit`` is 1, and
the L2 holds none before them. The block returns one credit for each fill
that bypassed staging, each staged line that has left staging, and each fill
dropped for its tag. It grants at most one credit a cycle, and queues the
rest.

The queue holds 64 credits in cycle E4, the first cycle out of reset. In
every cycle that starts with credits queued, one leaves the queue and
``fill_credit`` is 1 in the next cycle. A credit returned in a cycle joins
the queue at the end of that cycle. A fill sampled at edge N returns its
credit in cycle N+2 when it bypasses staging or is dropped for its tag, and a
staged line returns its credit in the cycle in which it is read from
staging.

The block counts the credits that the L2 holds (granted, less fills
sampled). A credit counts for fills sampled after the edge at which the L2
samples it. A fill sampled while that count is 0 is dropped and counted
(``FILLS_DROPPED``), returns no credit and leaves its tag as it was.

Tags
^^^^

Each request carries a tag, which becomes outstanding when ``pf_valid`` and
``pf_ready`` are both 1. A request takes the lowest tag that is free in the
cycle before it is first presented, and keeps it while it is held. A fill
sampled at edge N frees its tag for requests first presented in cycle N+2. A
fill whose tag is not outstanding is dropped, counted (``FILLS_DROPPED``),
and its credit is returned. A fill sampled at the edge at which the request
with its tag is taken is a fill of a tag that is not outstanding. At most 64
requests are outstanding, and with none free ``pf_valid`` stays 0.

The fill's line is the virtual line address of its tag's request. It goes to
bank ``vline[1:0]``.

Bypass and staging
^^^^^^^^^^^^^^^^^^

The top counts the free input slots of each bank (four after a core reset,
section Bank partition ports). A fill sampled at edge N that keeps its
credit and tag reaches the fill decision in cycle N+2. It goes to its bank
directly (bypass) when the bank has a free slot and no staged line for that
bank was read in cycle N+1, even while older lines for that bank wait in
staging. A bypass takes a slot, and the bank samples the line at edge N+3.
Otherwise the line is written into the 64-entry staging buffer at the end
of cycle N+2.

In each cycle in which the staging buffer is not written, one staged line is
read if any bank is eligible. Bank ``b`` is eligible in cycle ``t`` when it
has lines in staging, no staged line for it was read in cycle ``t-1``, and it
has more free slots than the bypass of cycle ``t`` takes from it (a bank
with a bypass in cycle ``t`` needs two). The lines of one bank leave staging
in the order in which they were written, so only the oldest line of each
bank, its *head*, competes. The read takes a slot of its own bank and
returns its credit in cycle ``t``, and the bank samples the line at edge
``t+2``. A bypass and a staged line for one bank in one cycle thus reach the
bank one cycle apart, the bypass first.

Among the eligible heads the oldest is read. Each staged line carries a
seven-bit stamp, the number of lines written into staging since the core
reset modulo 128, so the first line has stamp 0. Head A is older than head B
when B's stamp minus A's stamp, modulo 128, lies between 1 and 63. This
gives one oldest head whenever the eligible heads were written within 63
staging writes of each other. Only a line that waits while 64 or more newer
lines are written into staging can fall outside that window, because its
bank had no slot or other heads were older. The order among heads outside
the window is free, but a cycle without a staging write still reads exactly
one line when a bank is eligible, and the read takes a slot of that line's
bank only.

An example with three eligible banks, where stamps wrap:

=====  ==================================  ==================
cycle  heads of eligible banks (stamp)     read
=====  ==================================  ==================
t      bank 0 (120), bank 1 (2), bank 2    bank 0, stamp 120
       (10)
t+1    bank 1 (2), bank 2 (10)             bank 1, stamp 2
t+2    bank 0 (121), bank 2 (10)           bank 0, stamp 121
=====  ==================================  ==================

Bank 0 is not eligible in cycle t+1, and bank 1 in cycle t+2, because each
had a line read in the cycle before.

Cases on one line or resource:

======================================  =====================================================
case                                    outcome
======================================  =====================================================
the same line filled twice              both are inserted; the one written into the bank last stays, which is
                                        the earlier fill when it waited in staging while the later one bypassed
lookup and insert on one set            lookup sees the set before or after the insert
bypass and staged line for one bank     the bypass reaches the bank first, the staged line a cycle later
two fills for one bank in one cycle     impossible: the fill port takes one fill a cycle
fill while staging is full              cannot happen while credits are kept (64 credits)
======================================  =====================================================

Insert timing
^^^^^^^^^^^^^

A bank's lines pass its four-slot input buffer, a predecode stage and an
entry register, from which each line is written into the SRAMs with a tag
read and a write. The stages hold one line each, and a bank inserts its lines
in the order in which it sampled them. While the bank's
``CONFIG.insert_enable`` is 1, a line moves as follows:

==================  ======================================================================
stage               rule
==================  ======================================================================
input buffer        a line sampled by the bank at edge ``u`` is in the buffer from cycle ``u+1``
predecode           the oldest buffered line moves in at the end of cycle ``k`` when predecode
                    is empty in cycle ``k`` or its line moves on in cycle ``k``
entry               a line that entered predecode at the end of cycle ``k`` moves on at the end
                    of cycle ``k+2`` or later, in the first cycle in which the entry register is
                    empty or written
tag read, write     the entry takes the first cycle without a lookup read of the bank's SRAMs
                    for its tag read and the next such cycle for its write
slot                a line that leaves the buffer in cycle ``k`` frees its slot for the top
                    from cycle ``k+3``
==================  ======================================================================

A lookup sampled at edge ``L`` reads the SRAMs of its bank in cycle ``L+2``,
unless the bank's ``lookup_enable`` is 0 or the lookup repeats the line of
the last lookup that read them, with no insert written into that line's set
since. An insert written in cycle ``w`` is seen by every lookup sampled at
edge ``w-1`` or later, and by none sampled earlier. With ``insert_enable``
at 0 the oldest buffered line leaves the buffer in every cycle and is
discarded, and the lines already past the buffer are still written.

In an idle bank a line read from staging in cycle ``t`` is sampled by the
bank at edge ``t+2``, enters predecode at the end of cycle ``t+3`` (its slot
is free for the top from cycle ``t+6``), reaches the entry register at the
end of cycle ``t+5``, and is read in cycle ``t+6`` and written in cycle
``t+7``, so lookups sampled at edge ``t+6`` or later see it. A fill sampled
at edge N that bypasses staging is written in cycle N+8 and seen by lookups
sampled at edge N+7 or later.

These rules hold while the configuration is steady. A configuration write
takes effect at an edge that the ring's clock crossing decides.

Sustained rate
^^^^^^^^^^^^^^

With fills offered in every cycle in which the L2 holds a credit and fetch
looking up every cycle, the block accepts at least 980 lines per 1,000
cycles. A bank takes a line at most every ``max(32/LANES, 2)`` cycles; with
``LANES`` = 32 that is every second cycle.


Prefetch
--------

A miss (``miss_valid``) enters a four-entry miss queue. A miss sampled while
the queue is full is dropped and counted (``MISSES_DROPPED``). The queue is
full when all four entries are held at the sampling edge, and an entry that
leaves in the same cycle makes no room. A miss leaves the queue when its
handling starts, once every request of the previous miss has been generated.
Generated requests wait in three registers ahead of ``pf_valid``, so with
``pf_ready`` held at 0 the block takes seven misses of one line each and
drops the eighth. With prefetch
disabled (``CONFIG.prefetch_enable`` = 0) misses are ignored and not counted.
Misses are handled one at a time in arrival order, and all requests of one
miss leave before those of the next.

The region of a miss is ``region = miss_vline[41:5]`` (2 KB), and its line
index is ``miss_vline[4:0]``. The footprint to request is found in this
order:

1. If the region is in the recently prefetched table, only the missed line is
   requested, and only if its bit is not yet in that entry's footprint. The
   bit is then set in the entry.
2. Otherwise the footprint table is read. On a hit the footprint is the
   stored one with the missed line's bit set; on a miss it is the missed line
   alone. The region and that footprint enter the recently prefetched table.

Requests leave over ``pf_valid``/``pf_ready``, one a cycle at most, the missed
line first and then the other lines in ascending index. A request holds
``pf_pline`` and ``pf_tag`` steady until it is taken. The physical line is
``pf_pline = {miss_pframe, miss_vline[5], index}``.

The recently prefetched table has eight entries, replaced in round-robin
order, so a region is prefetched once a visit, where a visit lasts until
eight other regions have been prefetched.

Two misses in one region are handled in order: the second finds the first's
entry in the recently prefetched table and requests its own line only if the
first did not.

Training
^^^^^^^^

Every lookup marks its line in the accumulation table (eight fully
associative entries of region and 32-bit footprint), unless
``CONFIG.training_enable`` is 0. A lookup of a region not in the table takes
the next entry in round-robin order. The region that leaves is written to the
footprint table: its footprint is ORed into the stored one if the region is
there, else it takes the lowest-numbered invalid way, else the set's
tree-PLRU victim (same rule as the banks). Only footprint writes touch the
PLRU bits, and miss reads do not. The set is ``region[7:0]`` and the tag
``region[36:8]``.

A write reaches the footprint table no later than 16 edges after its region
left the accumulation table. Writes wait in a two-entry queue behind miss
reads, and one that finds the queue full is dropped and counted
(``TRAINING_DROPPED``). The accumulation table itself is not read for
prefetches.

Example: lookups in lines 0 to 11 of region R, then eight other regions,
write {0..11} for R. A later lookup of line 20 of R, then eight other
regions, makes the stored footprint {0..11, 20}. A miss at line 0 of R then
requests line 0 and then lines 1 to 11 and 20.


Ring
----

The ring is an 8-bit byte stream on ``ring_clk``. It enters at the top's
node and passes ``u_bank0``, ``u_bank1``, ``u_bank3`` and ``u_bank2``, then an
output register. Each node delays each byte by one cycle, so a byte leaves
``ring_out`` six ``ring_clk`` edges after it was sampled at ``ring_in``.

Frames
^^^^^^

A frame is six bytes in consecutive valid cycles, and frames are separated by
at least one idle cycle. A node restarts its byte count at every idle cycle.

====  ==============================================================
byte  content
====  ==============================================================
0     header
1     register address
2..5  data, least significant byte first
====  ==============================================================

============  =================================================================
header bits   meaning
============  =================================================================
``[7:5]``     hop count: the target is the node this many hops down the ring
``[4:3]``     operation: 0 none, 1 write, 2 read, 3 collect
``[2]``       taken: set by the target
``[1]``       ok: set by the target when it accepted the command or returns a value
``[0]``       overrun: the target's sticky overrun flag, set by the target
============  =================================================================

A node *takes* a frame whose hop count is 0, whose operation is not 0 and
whose taken bit is 0. It sets taken, ok and overrun in the header as it
passes. Any other frame with a hop count above 0 leaves the node with the
count decremented, and the rest pass unchanged. Node hop counts: top 0,
``u_bank0`` 1, ``u_bank1`` 2, ``u_bank3`` 3, ``u_bank2`` 4.

* write: writes the data to the register. ok is 1 if the node accepted it.
* read: fetches the register's value into the node. ok is 1 if accepted.
* collect: the node replaces the four data bytes with the fetched value and
  sets ok if a fetched value is ready, and marks it no longer ready; else ok is
  0 and the data bytes pass unchanged. Collect is served even while the node
  is busy.

Each node holds one access. It is busy from the header of a write or read
that it accepts until the core domain has finished it, at most 10
``ring_clk`` cycles after the frame's last byte. A write or read taken while
busy is dropped with ok 0 and sets the node's sticky overrun flag. A write or
read taken while the core domain is in reset is dropped with ok 0 and does
not set the flag. A collect reports the flag in its header and then clears
it. Accesses to one node must start at least 16 ``ring_clk`` cycles apart,
header to header.

Some finer points of the nodes:

* The overrun bit of a write or read dropped because the node is busy shows
  the flag just set (1). Other taken frames show the current flag.
* An accepted read discards a fetched value that was not collected. A write
  leaves it.
* A taken frame cut short by an idle cycle before its last byte is abandoned,
  although its header already left with ok 1.

Registers
^^^^^^^^^

Registers are 32 bits wide and live in the core domain. Counters count up by
one per event and wrap. A ring write to a counter in the cycle in which it
counts sets it to the written value. A read returns the value at the core
cycle in which the read is done. Unlisted addresses read 0 and ignore writes.

Top node (hop 0):

=======  ==================  =====  ======================================================
address  name                reset  content
=======  ==================  =====  ======================================================
0x00     CONFIG              0x3    bit 0 prefetch_enable, bit 1 training_enable, others 0
0x10     LOOKUPS             0      lookups taken
0x11     MISSES              0      misses entered into the miss queue
0x12     MISSES_DROPPED      0      misses dropped, queue full
0x13     PREFETCHES          0      requests taken by the L2
0x14     FILLS               0      fills accepted (bypassed or staged)
0x15     FILLS_STAGED        0      fills written into staging
0x16     FILLS_DROPPED       0      fills dropped (no credit or stray tag)
0x17     TRAINING_DROPPED    0      footprint writes dropped
=======  ==================  =====  ======================================================

Bank nodes (hops 1 to 4), the same in each bank:

=======  ==================  =====  ======================================================
address  name                reset  content
=======  ==================  =====  ======================================================
0x00     CONFIG              0x3    bit 0 lookup_enable (0: every lookup misses), bit 1 insert_enable (0: inserts are discarded)
0x10     LOOKUPS             0      lookups to this bank
0x11     HITS                0      lookups answered with hit 1
0x12     INSERTS             0      lines written into the SRAMs
0x13     BRANCHES_DROPPED    0      branches after the fourth of a line, counted when the line enters the entry register
0x14     REPEATS             0      lookups answered from the last-line register
=======  ==================  =====  ======================================================

A discarded insert still frees its input slot and returns its credit.
``insert_enable`` is checked when a line leaves the input buffer, so up to
three lines already past it are still written. A discarded line adds nothing
to ``BRANCHES_DROPPED``. With ``lookup_enable`` at 0 a lookup is still
answered (valid, hit 0) and counted in ``LOOKUPS``, and reads no SRAM.
``prefetch_enable`` stops new misses from entering the queue, and misses
already queued are still handled. ``training_enable`` stops lookups from
marking the accumulation table, and writes already under way finish. Counters
move one cycle after their event.


Resets
------

Both resets are asynchronous active-low inputs. Each is synchronized in the
top by two flip-flops of its own clock and then passed through matched
register stages, so that the top and all four banks leave reset on the same
edge. Both clocks must run while either reset is low. ``ring_clk`` may stop
while both resets are high and no ring access is in flight.

After power-up the outputs are unknown until the first reset has reached the
logic (edge F4 below). Outputs are judged only from then on.

Let E0 be the first ``core_clk`` edge that samples ``core_rst_n`` high (the
synchronizer makes E0 uncertain by one edge when the input changes close to
an edge).

====================================  ==============================================
event                                 edge
====================================  ==============================================
logic leaves core reset               after E3
first lookup, miss or fill taken      sampled at E4
first credit (``fill_credit`` = 1)    sampled by the L2 at E5; 64 credits by E68
first request (``pf_valid`` = 1)      not before E5
====================================  ==============================================

The ring reset follows the same table on ``ring_clk``: the first ring byte
taken is sampled at E4 of ``ring_clk``.

Entering reset passes through the same synchronizer and stages. Let F0 be
the first ``core_clk`` edge that samples ``core_rst_n`` low. The logic is in
reset from F3 on, so transfers sampled at F0 to F3 may still be taken.
Transfers sampled at F4 to E3 are not taken, and ``lookup_resp_valid``,
``pf_valid`` and ``fill_credit`` are 0 when sampled at F5 to E4. The ring
follows the same rule on ``ring_clk``: bytes sampled at its F4 to E3 are not
taken, and ``ring_out_valid`` is 0 when sampled at its F5 to E4.

Minimum lengths
^^^^^^^^^^^^^^^

==============  ======================================================
reset           hold low for at least
==============  ======================================================
``core_rst_n``  64 ``core_clk`` cycles and 6 ``ring_clk`` cycles
``ring_rst_n``  6 ``ring_clk`` cycles and 16 ``core_clk`` cycles
==============  ======================================================

Six ``ring_clk`` cycles let the ring side see a core reset through its
synchronizer and drop a pending request, and let that drop reach the core
side before it leaves reset. The core cycles cover the reset synchronizer,
the distribution stages and the longest pipeline (the miss path).

A reset of one domain alone
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Core reset alone returns every core-domain register to its reset value: BTB
valid and PLRU bits, footprint table valid bits, accumulation and recently
prefetched tables, miss queue, tags, credits, staging and all configuration
registers and counters. It is also a reset of the L2 interface: the L2 drops
this block's outstanding requests and credits, and may send fills again only
under credits granted after the reset. The ring keeps running: frames pass
through every node, a write or read taken during the core reset is dropped
with ok 0, and a pending access is abandoned (a read's value is then never
ready). The ring side sees the core reset through a synchronizer, so a write
or read taken up to three ``ring_clk`` cycles after ``core_rst_n`` falls may
still leave with ok 1 and then be abandoned. A write or read taken up to
three ``ring_clk`` cycles after the core domain leaves reset may still be
dropped with ok 0, without setting the overrun flag.

Ring reset alone returns the ring nodes, their pending accesses, fetched
values and overrun flags to idle. A write that reached the core domain before
the reset may or may not be done. Lookups, fills and prefetches go on.

Both resets together do both.


Bank partition ports
--------------------

Each ``teruelo_bank`` has these ports. All are sampled and driven on
``core_clk`` except the ring ports.

============================  ===  =====  ===================================================
port                          dir  width  description
============================  ===  =====  ===================================================
``core_clk``                  in   1      core clock
``core_rst_n``                in   1      core reset, active low, synchronous to ``core_clk``
``ring_clk``                  in   1      ring clock
``ring_rst_n``                in   1      ring reset, active low, synchronous to ``ring_clk``
``lookup_valid``              in   1      a lookup for this bank
``lookup_pc``                 in   48     its PC
``lookup_resp_valid``         out  1      answer
``lookup_resp_hit``           out  1
``lookup_resp_type``          out  3
``lookup_resp_offset``        out  5
``lookup_resp_target``        out  48
``insert_valid``              in   1      a line for this bank
``insert_vline``              in   42     its virtual line address
``insert_bitmap``             in   32     its branch-start bitmap
``insert_data``               in   512    the line
``insert_credit``             out  1      one input slot freed
``ring_in_valid``             in   1      ring byte in (``ring_clk``)
``ring_in_data``              in   8
``ring_out_valid``            out  1      ring byte out, one cycle later
``ring_out_data``             out  8
``scan_en``                   in   1      scan shift enable
``scan_in``                   in   4      chains 0 to 2 ``core_clk``, chain 3 ``ring_clk``
``scan_out``                  out  4      0 in the RTL
============================  ===  =====  ===================================================

A lookup that the bank samples at edge N is answered on its response outputs
in the cycle after edge N+3. The response outputs are 0 in other cycles.

The bank has four input slots. After its reset it pulses ``insert_credit``
in four consecutive cycles, and then once for each line that leaves its input
buffer. The top sends a line only against a credit it holds.

The bank registers each reset input once, so its logic leaves reset one edge
after the reset input is first sampled high. The top drives both reset inputs
from registers.


Late kit update
---------------

The late kit update bans these cells in all three threshold voltages (suffixes
``_L``, ``_R`` and ``_SL`` of ``_ASAP7_75t``):

================================  ============================================================
group                             banned cells
================================  ============================================================
weakest inverter of each family   ``INVxp33``, ``CKINVDCx5p33``
weakest buffer of each family     ``BUFx2``, ``HB1xp67``
four-input AND-OR                 ``AO22x1``, ``AO22x2``, ``AO211x2``, ``AO31x2``
four-input OR-AND                 ``OA22x2``, ``OA211x2``, ``OA31x2``
================================  ============================================================

We read "inverter and buffer" as every cell whose function is ``A`` or
``!A``, taking the clock inverters and hold buffers as families of their own,
and "AND-OR and OR-AND" as the non-inverting AO and OA cells with exactly four
inputs. The inverting AOI and OAI cells are not named by the update and stay
in use. The update also raises wire capacitance per unit length by 10% on M1
to M3 and by 15% on M4 to M7.
