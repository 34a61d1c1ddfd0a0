Teruelo-BTB design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and who worked from the requirements and the plan alone. They worked
concrete cases through the plan by hand, recomputed its budgets, and reported
only faults they could show with a failing case. No simulation or flow was run
for the review. The plan was then fixed as each row says, and no requirement
was eased. A second reading of the fixed plan added DR-13.

The SLVT share and the list of banned cells were not reviewed, because the
plan left both to the specification.

The status column gives each row's state after the third top sign-off
(SIGNOFF PASS, recorded with its closure runs in the third top layout
record) and the sign-off of the top's late kit update ECO (second ECO
record), and names the run or check it rests on. DR-11 was closed later by
spare gates over the arms (record of the spare gates), with the top and its
ECO signed off again (record of the top's ECO on the spare-gate layout).

.. list-table::
   :header-rows: 1
   :widths: 6 14 26 7 24 17 6

   * - id
     - finding
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - status
   * - DR-1
     - every miss in a region asked for the whole footprint again
     - A region trained on lines 0 to 7 is entered cold. The I-cache misses
       lines 0, 1 and so on about 30 cycles apart, and each miss requests all
       eight lines again, so 64 requests go out for 8 lines and swamp the tags
       and the miss queue.
     - high
     - A table of recently prefetched regions. A later miss in such a region
       requests its own line only, and only if that line was not in the
       footprint already issued.
     - directed run (misses to lines 0 to 7 of a trained region give exactly
       8 requests), assertion in every run that a footprint is issued once a
       visit
     - holds: directed run passes in the bench of the third top sign-off
   * - DR-2
     - keeping fills in order per bank held staging at half rate
     - Three banks each have one staged line, so every new fill for them is
       staged behind it. The single-port staging SRAMs are then written three
       cycles in four and drain at most every other cycle, and the rate falls
       to between 0.5 and 0.67 lines a cycle and stays there.
     - high
     - A fill bypasses staging whenever its bank has a free input slot, and
       the order of inserts into one bank is free.
     - staging run (staging empties and ``fill_lines_per_kcycle`` reaches the
       goal), assertion in every run that no fill is staged while its bank has
       a free slot
     - holds: staging run and its assertion pass in the bench of the third top sign-off
   * - DR-3
     - the bank's insert rate was overstated
     - Every insert needs a tag read and a write on single-port SRAMs that
       lookups also use, so a bank takes at most one line in two free cycles.
       A loop inside one line, looked up every cycle, leaves its bank no free
       cycle at all.
     - medium
     - Each bank keeps its last looked-up line and its entry in a register, and
       repeated lookups of that line leave the SRAMs free. The bank rate is
       stated as one line every ``max(32/LANES, 2)`` cycles, and one line a
       cycle for the block needs ``LANES`` of 16 or more.
     - workload run at ``LANES`` = 32 with random L2 latency, loop run, both
       printing ``fill_lines_per_kcycle``
     - holds: workload and loop runs give 1000 fills per 1,000 cycles (third top sign-off)
   * - DR-4
     - the newest footprint replaced the stored one
     - A region trained on lines 0 to 11 is touched once on a wrong path at
       line 20. The footprint {20} overwrites {0..11}, and the next miss
       prefetches two lines.
     - medium
     - The new footprint is ORed into the stored one when the tag matches.
       The write already reads the set, so this costs no extra access.
     - directed run (train lines 0 to 11, stray lookup at line 20, force the
       eviction, miss at line 0, expect lines 0 to 11 and 20)
     - holds: directed run passes in the bench of the third top sign-off
   * - DR-5
     - L2 credits and tags did not survive a core reset
     - The L2 holds 40 credits and tags 0 to 39 across a core reset of the
       block. The block grants 64 more, 104 against 64 staging entries, and a
       late fill with tag 3 is inserted under another line's address.
     - high
     - A core reset is also a reset of the L2 interface, and the L2 drops the
       block's requests and credits. The specification states the first credit
       edge after reset. The block keeps an outstanding bit per tag, and drops
       and counts a fill that has no credit or a stray tag.
     - core_reset run (reset in mid-traffic, L2 model leaving reset as late as
       allowed), directed run (stray-tag fill, fill at its tag's handshake
       edge, fill without a credit at E4), staging run (fill without a
       credit on an outstanding tag)
     - holds: these runs pass in the bench of the sign-off runs of record
       *Both levels on the mended RTL*
   * - DR-6
     - the synchronous reset never reached clock-gated groups
     - Valid and PLRU bits load only on an insert, so their clock gate is
       closed during reset. After a core reset a lookup in the first cycle hits
       a stale entry, and after power-up ``lookup_resp_hit`` is unknown.
     - medium
     - A gated group that has a reset value carries the reset in its gate
       enable.
     - four-state reset simulation from all unknown, core_reset run (train,
       core reset alone, a lookup in the first cycle after reset expects a
       miss)
     - holds: four-state reset run reads every valid bit (9,358 registers, 0 unknown) and core_reset run passes
   * - DR-7
     - a ring node lost back-to-back accesses
     - The four-phase handshake takes about four ring cycles. A second write to
       the same node arrives at cycle 3 and is lost silently, a lost read
       leaves its collect not ready for good, and during a core reset every
       write is lost.
     - medium
     - Each node holds one pending access and a sticky overrun flag that the
       ring can read. The specification states the minimum spacing of accesses
       to one node, and core-register accesses during a core reset are dropped
       with a status.
     - ring run (back-to-back writes to one node at and below the spacing,
       a write and a read during a core reset)
     - holds: ring run passes in the bench of the third top sign-off
   * - DR-8
     - the footprint table had no valid bits
     - After power-up the SRAM holds unknown values, the first miss reads
       unknown tags, and ``pf_valid`` goes unknown.
     - medium
     - 1,024 valid flip-flops, cleared by reset, qualify the tag compare.
     - four-state reset simulation with a miss in the first cycle after reset,
       ``pf_valid`` never unknown
     - holds: four-state reset run on the RTL, no unknown output
   * - DR-9
     - the hub was overfilled
     - Four 587-bit dispatch registers and the 64-entry tracker in a 50 by
       50 um hub come to about 5,100 scan flip-flops and 1,859 um2, and with
       their multiplexers fill about 95% of the hub before any buffer.
     - high
     - Each bank's dispatch register sits in the channel in front of its pins,
       the tracker moves to the south arm, and the hub keeps only the lookup
       select and broadcast.
     - floorplan check after placement (cell density per top region, at most
       60% in the hub)
     - holds: hub at 33.2% after placement in the third top layout record
   * - DR-10
     - the horizontal channel was short of tracks
     - At the hub's west boundary about 1,525 east-west wires meet 1,822 M4
       and M6 tracks in a 50 um channel, 84% use, and only M7 crosses the
       banks.
     - medium
     - The channel is about 60 um wide for at most 70% use, which makes the
       bounding box about 540 by 360 um.
     - top-level global route with the bank's abstract (no overflow, M4 and
       M6 use at most 70% in the channel)
     - holds: channel M4 65.4% and M6 65.6% at global route, no overflow, no router violation (third top layout record)
   * - DR-11
     - the north arm was a plain channel of 50 um
     - With identical banks in the square western part, both channels have
       the same width along their whole length, so the north arm was 50 um
       wide and held no logic, over the 12 um allowed for a plain channel.
     - medium
     - The north arm holds the top's ring node, configuration registers and
       counters. Every arm holds logic, and any gap without logic is 12 um at
       most.
     - floorplan check after placement (fails any top-level strip without
       logic wider than 12 um)
     - holds: ``make check-gaps-top`` finds at most 9.5 um without logic in the arms and channels of the routed top of release 1.1 (was 42.8 um), and 9.45 um on the top's ECO; release 1.2's layouts at most 9.72 um, on the ECO as well, with 172 spare gates on an 8.64 um lattice where the top's own logic leaves the arms empty (spare gate record)
   * - DR-12
     - output ports were launched far from their pins
     - ``pf_*`` and ``fill_credit`` launched from the hub, 150 um from the
       south pins, spend about 100 ps of the 480 ps budget in wire. The
       further claim that insertion delay is charged to the budget does not
       hold, since budgets count from the mean clock arrival at the registers.
     - medium
     - Port registers sit within about 30 um of their pins, the L2 outputs
       are registered at the south edge, and every port register is at the
       mean clock arrival within 30 ps.
     - sign-off port budgets and port-register skew at SS after the clock
       tree, and the same timing with the late kit update's RC rules
     - holds at the base kit: port skew 18.5 ps, port registers +19.9 ps, flat timing passes (third top layout record); with the update, in the top ECO sign-off: port skew 23.9 ps at SS, setup +17.3 ps, hold +2.6 ps (second ECO record)
   * - DR-13
     - the top's drop analysis left out the banks' current
     - The top's 2% share must carry the banks' load as well as its own. The
       banks hold about 260,000 of the 290,000 cells and 64 mW of SRAM power
       against the top's 21 mW, so an analysis that feeds only the top's own
       cells passes a grid that fails once the banks draw their current.
     - high
     - The top's drop analysis loads each bank's M6 supply pins with that
       bank's full power, from the bank's own workload run, and fails if a
       bank has no power value.
     - the top's drop analysis with the banks' loads (sign-off ir, and
       ``make ir-levels``)
     - built and holds: drop 1.78%/1.85% with each bank at 31.46 mW, ``make ir-levels`` passes


Review of release 1.1
---------------------

Release 1.1 was reviewed as chip integration would take it. Each finding
below names the check or run that closes it.

.. list-table::
   :header-rows: 1
   :widths: 6 16 30 7 24 17

   * - id
     - finding
     - detail
     - severity
     - fix
     - closing check or run
   * - R-1
     - hand-off SDC is not self-contained
     - Each delivered SDC sourced the sign-off installation's helper for
       the mean clock arrival, so a timer session without that
       installation could not read it.
     - high
     - ``make handoff`` writes one SDC a mode and corner, with each
       clock's reference register (the one that sign-off's run of the same
       layout counts the port budgets from) written by name, and a header
       naming the corner and the run.
     - ``make check-handoff-sdc``: the port paths' worst setup and hold
       slack of every design, mode and corner, read in a session that
       cannot reach the helper, within 1 ps of sign-off's; it fails on
       release 1.1's SDC (tests/cases). Release 1.1's and release 1.2's
       four designs: 24 of 24 runs each within 0.001 ps. With the hand-off SPEF and the kit's own
       Liberty in place of the sign-off run's, the figures differ by up to
       8.1 ps and shift mode loses its gated registers (listed in the
       integration notes).
   * - R-2
     - SRAM power said to be the specification's assumption
     - The integration notes gave the top's nine SRAMs 50.0 mW "as the
       specification assumes it", while the specification assumes 21 mW.
       The sign-off command adds each SRAM's assumed power to the power of
       its own Liberty view.
     - medium
     - The plan and the integration notes give the power that the
       analysis loads, by level (assumed, Liberty, loaded), and say that
       the drop is conservative by the Liberty part.
     - sign-off reports' macro power by instance (release 1.1: top
       29.0 mW of Liberty plus 21.0 mW assumed, each bank 12.9 plus 16.0)
   * - R-3
     - a tool's name outside tools/
     - The make targets of the equivalence check, the CI steps that called
       them and the Makefile's path into the tool's folder were named after
       the equivalence tool.
     - low
     - The targets are ``equivalence-bank`` and ``equivalence-top``, and
       the stages script is named in the tools' make include.
     - CI steps bank-equivalence and top-equivalence run the new targets
   * - R-4
     - releases named by tags that a clone does not carry
     - The README named releases by tags, which a fresh clone of main does
       not list.
     - low
     - The README and the release records name each release by its commit
       (1.0 is 55dfbe1, 1.1 is e9cd6bc); the tags stay as a convenience.
     - README, section State of the work


Review of release 1.2
---------------------

Release 1.2 was reviewed as chip integration would take it, and its bench's
surviving mutants were reviewed with it.

.. list-table::
   :header-rows: 1
   :widths: 6 16 30 7 24 17

   * - id
     - finding
     - detail
     - severity
     - fix
     - closing check or run
   * - R-5
     - the hand-off SPEF is not the extraction that was signed off
     - The hand-off SPEF was the flow's extraction, which has no via
       resistance and reads the bank's capacitance 8.7% higher than
       sign-off's. Read with it, the worst slacks moved by up to 13.3 ps
       (bank ECO, functional mode, SS) and the port paths' by up to 6.1 ps.
     - high
     - ``make handoff`` extracts each design as sign-off does, from the
       final DEF with the kit's via resistance, one file a corner.
     - ``make check-handoff``: every net's capacitance and resistance
       equal sign-off's, and 24 of 24 timing runs within 0.001 ps (record
       *Hand-off views that time as sign-off*)
   * - R-6
     - scan shift cannot be timed from the hand-off set with the kit's
       Liberty
     - The kit's clock gates condition their clock arc so that OpenSTA
       passes no rising edge in shift mode, which left 5,604 of the bank's
       5,885 registers unclocked.
     - high
     - Each hand-off folder carries the kit's sequential Liberty with that
       condition removed, written by ``make handoff`` from the installed
       kit, and the integration notes list the files a timer reads.
     - ``make check-handoff``: no unclocked register in either mode of the
       four designs; release 1.2's set fails every run
   * - R-7
     - a mutant called harmless without a test or a shown cause
     - The bank's survivor 106 inverts ``phase == WAY_CHOICE`` in the
       capture of ``held_full`` in the insert unit.
     - medium
     - No sequence at the ports can make ``held_full`` differ, because the
       set's valid bits change only by the insert unit's own write or by a
       reset that also restarts the unit (record *Mutants of the fill-path
       bench*, which also answers the top's survivor 91, the same
       condition). 106 stays a survivor with that cause; the command set
       91 aside by its own rule in the new run.
     - open, with its cause: sign-off's mutant table lists it as survived
   * - R-8
     - a flow step that has never acted
     - The finish stage's step that moves a clock gate one tree level
       higher printed nothing on any layout.
     - low
     - The step is taken out.
     - the top rebuilt from synthesis without it gives release 1.2's
       databases byte for byte (record *Top finish stage, the clock-gate
       step taken out*)
   * - R-9
     - the drain order across banks is not checked
     - The top's survivor 10 holds bit 11 of staging link 61 at 1, bit 5 of
       the stamp that decides which bank's staged line is the oldest, and
       no check noticed. The bench checked staged lines only by their
       arrival within 24 edges.
     - medium
     - The bench predicts, from the ports, every cycle's ``fill_credit``
       and the write cycle of every insert, and checks both in every run,
       with directed stamp-order cases inside the existing runs.
     - the loop run fails with mutant 10 applied, on ``fill_credit``
       (records *Testbench 2: the fill path to the cycle* and *Mutants of
       the fill-path bench*)
   * - R-10
     - the specification's drain order is not the design's
     - The interface said that the oldest staged line whose bank has a
       free slot is sent, with no limit. The design compares seven-bit
       stamps modulo 128, so a line that waits while 64 or more newer lines
       pass staging can lose its place.
     - medium
     - The specification now gives the stamp, its 63-write window, the
       exact credit, fill decision and insert timing, and what must still
       hold beyond the window: one line read in every cycle without a
       staging write while a bank is eligible, and one slot taken, of that
       line's bank.
     - the bench's staging run, on the window-edge cases of R-11
   * - R-11
     - heads outside the stamp window lose a slot or stop the drain
     - Two eligible heads exactly 64 writes apart are each older than the
       other. Both banks' slots are taken and one line is read, so the other
       bank keeps one slot fewer until the next core reset, and after four
       such reads a bank takes no line at all. Three eligible heads whose
       order is circular modulo 128 (stamps 7, 68 and 72) are each beaten
       by another, so no line is read while nothing else changes, and the
       staged lines and their credits wait. Both follow from the ports.
     - high
     - Where the stamps give no single oldest head, the staging unit reads
       the head of the lowest-numbered eligible bank. Inside the window the
       oldest head is still read. Both levels are laid out again on the
       mended RTL.
     - ``test=staging`` passes on the RTL and on both netlists (record
       *Both levels on the mended RTL*)
   * - R-12
     - a stray fill at its tag's handshake edge is accepted
     - A request with tag T is held by ``pf_ready`` at 0. At the edge that
       takes it, a fill with tag T arrives. The fill unit checks the tag a
       cycle later, against outstanding bits that already hold T, so the
       fill is accepted under the request's line and frees T. The next
       request carries T while the L2 still holds the first, whose fill is
       then inserted under the second request's line.
     - high
     - The tag check and the release leave out the tag taken at the fill's
       own sampling edge, from a register of the last taken tag, as the
       credit count already does. The Tags section states the rule.
     - a directed case of the bench fails on the old RTL and passes on the
       mended one (record *Both levels on the mended RTL*)
   * - R-13
     - the top's floorplan and scan targets are checked nowhere
     - The floorplan check was built and run for the bank only, so the
       top's pin edges by port group, its macro orientation and its chains
       were not checked. The top's scan simulation shifts both clocks in
       phase, so a chain mixing ``core_clk`` and ``ring_clk`` would still
       shift, while the shift SDC drops hold between the clocks because no
       chain mixes them.
     - medium
     - The floorplan check also serves the top: edges by port group, macro
       orientation, keep-outs, utilization, every chain on one clock
       including the hops into the banks' chains, and routing layers. It
       runs from ``make top``, CI and ``make signoff``.
     - the top's check on the new layout, and its bad case in
       ``tests/cases``

