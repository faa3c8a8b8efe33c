===========================
Indigirka-BWE design review
===========================

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below comes
with a failing case that they worked through, and the plan was fixed before
the RTL was written. The Indigirka-BWE specification and interface carry every
fix. A run named test=NAME is a run of the top-level testbench.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Each input issued only the head of its FIFO, so a head whose bank had
       taken an edge one or five cycles earlier held up the input. With
       uniform destinations this gave about 1.56 beats per cycle, and the
       staging FIFOs filled in about 580 cycles.
     - high
     - An issue window per input issues the oldest ready entry, never ahead
       of an older entry for the same bank. A hub edge takes the first free
       hub bank of its rotation. R1 sets the window at eight entries.
     - test=workload, ``edge_beats_per_cycle`` at least 1.99
   * - DR2
     - When the output FIFO was full for one cycle in the middle of the drain,
       two words reached S1's readout output in the same cycle and two sums
       were lost. The tile never reached its beat count and hung.
     - high
     - Each read reserves its return cycle and an output FIFO entry when it
       is issued. Returned words carry their vertex, and ``tlast`` is set by
       count.
     - test=backpressure, with ``m_axis_tready`` toggled at random and every
       vertex checked once
   * - DR3
     - An input whose last beat was masked or outside the tile lost its
       ``tlast`` when the beat was dropped, so the tile never ended.
     - high
     - A dropped or all-masked beat with ``tlast`` is staged as a last-only
       token.
     - test=tiles, with a dropped and a masked last beat on each input
   * - DR4
     - After a scan session the tester stopped ``tck`` and pulsed ``trst_n``.
       The ``tck`` synchroniser saw no edge, so ``test_mode`` stayed at 1 in
       mission mode, and at power-up the instruction register could hold
       BIST_RUN.
     - high
     - ``trst_n`` resets the TAP controller, the instruction register and
       ``test_mode`` asynchronously, and these flops stay out of the chains.
     - test=resets, with ``trst_n`` pulsed while ``tck`` is stopped, and the
       four-state reset simulation
   * - DR5
     - With the 64 hubs at vertices 960 to 1023, a merge that walked the map
       found its first hub near cycle 240, and merge and drain took about
       1,776 cycles. Two vertices given the same hub index both left their
       sums under the first vertex.
     - medium
     - A 64-entry hub table is written with the map and walked by index. A
       map write that gives an index held by another vertex is refused with
       MAP_DUPLICATE.
     - test=tile with the hubs at the end of the map, and test=registers
       with a duplicate index
   * - DR6
     - With 2 or 3 tail banks some vertices had no bank, with 5 or 6 the new
       banks were never used, and six banks did not fit the slice height.
     - medium
     - The tail bank is ``u mod B`` and the word ``u div B``. A tile holds
       ``min(1024, 256 B)`` vertices, and the floorplan holds up to five
       tail banks.
     - test=tile at the built ``TAIL_BANKS``, with the highest vertex of
       the tile
   * - DR7
     - With back-to-back tiles the inputs reopened one cycle after the output
       ``tlast``, before a register write could change the base, and about
       100 beats of the next tile were dropped as outside the tile.
     - medium
     - TILE_BASE is double-buffered. AUTO_START chooses between starting the
       next tile at once and waiting in IDLE for START. The map is written
       only in IDLE.
     - test=tiles, with a base change and an idle pause with a map reload
   * - DR8
     - About 9,000 scan flops per slice in an outline of 145 x 150 um gave a
       utilisation of 57% or more.
     - medium
     - The slice core grows to about 23,500 um2 (156 x 150 um), the L to
       about 555 um, with a margin east of S3. Redone from the first
       synthesis at three tail banks, the core is about 24,500 um2
       (163 x 150 um) and the L about 580 um wide.
     - the utilisation check of the floorplan script
   * - DR9
     - A credit loop of about 17 cycles against a 14-entry output FIFO ran
       the drain at 14 reads in 17 cycles, and a staging backlog at
       ``tlast`` added about 165 cycles.
     - medium
     - The output FIFO is at least as deep as the longest read round trip.
       The merge and drain figure is taken with empty staging FIFOs, and the
       workload run measures the sustained rate.
     - test=tile, ``merge_drain_cycles`` at most 1,600
   * - DR10
     - The ``tck`` test data registers, a few hundred flops, would shift
       once per 20 ns beside 10 ns neighbours in a chain, or form a chain far
       outside the 3% balance.
     - low
     - Every ``tck`` flop stays out of the chains.
     - the chain balance check and the scan shift simulation

The reviewers also worked through these parts and found them sound: the
five-cycle read-modify-write loop with forwarding at distances 2, 3 and 4 and
a macro read at 6 under the issue rule, the order of one input's updates to a
tail vertex, the hub rotation, the 64-cycle bank clear, the macro read path,
the port budgets, the pin counts against the M4 and M6 pitches, the BIST
session length and the IR split.

Review of the tile and reset rules
==================================

A second review worked through the tile boundaries, the resets of each clock
domain and the register port. Every finding was accepted.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR11
     - After a reset or a BIST session the hub table was cleared but the hub
       map kept old or random contents. An edge to a vertex that the stale map
       marked as a hub went to a replica that the merge never read, and its
       gradient was lost.
     - high
     - After every core reset and every BIST session the engine clears both
       map copies (256 cycles), the hub table and every bank before
       ``tready`` rises or any map access is performed.
     - test=resets and test=bist, each with a tile right after the clear
   * - DR12
     - An idle engine accepted the next tile's edges before the base and the
       map had been written, so they were dropped or classified by the old
       map.
     - high
     - ``tready`` stays low from reset or tile end until the next tile
       starts by START or AUTO_START, and TILE_BASE is copied at that start.
     - test=tiles
   * - DR13
     - A hub map read through the register port during a tile would take the
       single port of copy 0 in a cycle in which input 0's classifier needs
       it.
     - medium
     - A map read outside IDLE is acknowledged and not performed, returns 0
       and sets MAP_BUSY.
     - test=registers
   * - DR14
     - A write that gave two vertices of one word the same hub index passed
       the duplicate check. A write that moved a hub from one vertex of a
       word to another was either refused or left two table entries.
     - medium
     - The four new entries are checked against each other and against hubs
       outside the word. An accepted write replaces all the word's old table
       entries together.
     - test=registers
   * - DR15
     - Resetting one clock domain in the middle of a register access could
       make the other side perform the access twice or acknowledge an access
       that was never performed.
     - medium
     - The access state lives in ``reg_clk`` with a synchronised core-ready
       flag. An interrupted access ends once with an acknowledge and
       INTERRUPTED. No new access starts until the core is ready and its old
       done level is low. Each reset has a minimum length.
     - test=resets, with each reset alone and together in each cycle of an
       access
   * - DR16
     - With the release of ``trst_n`` synchronised to ``tck``, the TAP
       ignored the first two ``tck`` edges after the release, so a tester
       that starts at the first edge lost its place in the state machine.
     - medium
     - The TAP flops are reset and released directly by ``trst_n``, and
       ``tms`` must be 1 across the release.
     - test=resets, and the four-state reset simulation

Review of the changed plan
==========================

The plan as changed by the second review was reviewed in the same way. Every
finding was accepted. Each fix is in the design as built, except for the
parts that the table marks as open.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 32 14

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With uniform destinations an issue window of four entries reached
       1.987 beats per cycle when it refilled without a gap, and 1.959 when
       each issue left a refill bubble of one cycle, short of 1.99 either
       way.
     - high
     - The window has eight entries per input, and a prefetch buffer of four
       entries lets it refill in every cycle.
     - test=workload, and the dispatcher's cycle model
   * - R2
     - The workload figure was averaged from the first to the last accepted
       beat. The 256 staging entries absorb a deficit of 0.01 beats per cycle
       for about 25,600 cycles, in which the inputs still run at full rate,
       so the average over a run of 32,768 beats per input could not show
       the shortfall.
     - medium
     - The workload run sends 65,536 beats per input, and the figure is taken
       over a steady window that starts 26,000 cycles after the first
       accepted beat and ends at the last.
     - test=workload, ``edge_beats_per_cycle`` at least 1.99
   * - R3
     - A session failed, and a core reset then cleared the results while the
       synchronised ``done`` was still 1, so BIST_STATUS read ``done`` with
       every macro passing.
     - medium
     - ``done`` and the results clear only when a session starts, not on a
       core reset. They are undefined from power-up until the first session,
       and BIST_STATUS loads them only after a request made since the last
       ``trst_n``. Open: the slices' own BIST output registers are reset by
       the core reset, so a capture while the slices are in reset shows
       their 16 macros as passing. A first request that reaches the core in
       reset runs no session but lets BIST_STATUS load the undefined
       power-up values.
     - no bench run yet
   * - R4
     - A register write was cut by a core reset while ``csr_req`` stayed
       high. After the reset the core saw the synchronised request level
       rise again and performed the write a second time.
     - medium
     - The core acts only on a rising edge of the synchronised request
       level, and the flop that holds the previous level has no reset. An
       access is complete at its acknowledge.
     - test=transfer_resets
   * - R5
     - A core reset or a BIST session in the middle of a tile abandoned it,
       and the beats that the message unit still sent for it entered the
       next tile.
     - medium
     - An integration rule, given in the specification's section
       Integration. After a core reset or a BIST session the message unit
       restarts its streams at a tile boundary.
     - none, as a rule for the units around the engine
   * - R6
     - After ``trst_n`` with ``tck`` stopped, ``tdo`` kept its value from the
       last shift.
     - low
     - The ``tdo`` flop is reset by ``trst_n`` as well.
     - test=resets and test=bist
