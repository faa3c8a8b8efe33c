===========================
Indigirka-BWE specification
===========================

Indigirka-BWE is the gradient scatter-accumulate engine of the backward pass in
a GNN training accelerator. The chip has one engine in each of its 16 compute
tiles. The engine takes edge gradients from the message unit on two AXI4-Stream
inputs at one beat per cycle each, and adds the eight BF16 gradient lanes of
every edge into the FP32 sums of the edge's destination vertex. At the end of a
tile it sends one sum of eight FP32 lanes for every vertex of the tile on a
256-bit AXI4-Stream output to the writeback unit.

A degree classifier looks up every destination in a hub map and tags it hub or
tail. A tail vertex belongs to one of four slices, and its edges are
accumulated in that slice. A hub vertex receives more edges than one bank could
take, so its edges are spread round-robin over a replica in every slice, and a
merge tree adds the four replicas at tile end. The engine is built in ASAP7 for
850 MHz as four copies of one hardened partition, ``bwe_slice``, under the top
level ``indigirka_bwe``.

You control the engine through a register port on its own clock, and you test
it through full scan, March memory BIST and an IEEE 1149.1 TAP. The ports,
registers and TAP registers are specified in the Indigirka-BWE interface.

Levels and sizes
================

The design has 24 SRAM macros, 16 in the slices and 8 at the top. Every cell
count and area in this document is an estimate from the first synthesis
(Yosys, ASAP7 SS), and is redone from the placed design.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (first synthesis)
     - Macros
     - Limits
   * - Partition
     - ``bwe_slice``
     - ``u_slice0`` to ``u_slice3``
     - 48,280 each
     - 4 x fakeram7_64x256 each
     - ``signoff/bwe_slice.limits.toml``
   * - Top, own logic
     - ``indigirka_bwe``
     - 1
     - about 42,500, counted at four tail banks
     - 2 x fakeram7_256x32, 6 x fakeregfile_128x64
     - ``signoff/indigirka_bwe.limits.toml``

The sizing parameter ``TAIL_BANKS`` (B) sets the number of tail banks in each
slice, and 2 to 6 are legal. The design is built with B = 3, which was set in
the RTL package ``bwe_pkg`` after the first synthesis. Each tail bank has its own
read-modify-write engine with four FP32 adders, so one bank more or less moves
a slice by about 10,000 cells, and conflict stalls rise as banks fall. At four
banks the 20 adders of a slice, about 1,700 to 1,970 cells each, made up two
thirds of its cells.

.. list-table::
   :header-rows: 1

   * - Tail banks
     - Cells per slice (first synthesis)
     - Beats per cycle (dispatcher cycle model)
     - Vertices in a tile
   * - 2
     - 37,473
     - 1.964
     - 512
   * - 3 (built)
     - 48,280
     - 1.998
     - 768
   * - 4
     - 58,294
     - 1.9998
     - 1,024

The plan estimated about 27,000 cells for a slice and 16,000 for the top's own
logic. Two banks come nearest to the slice estimate but fall short of the goal
of 1.99 beats per cycle, so three banks were chosen. A slice is therefore about
48,000 cells, and the whole design about 235,000. The planned sizes are
corrected to the synthesized ones, and nothing was padded or cut to meet
them. In the top, the output FIFO, which is built from flip-flops, takes about
12,000 cells, the hub map with its 64-entry hub table about 6,000, and the
collars of the staging FIFO register files about 3,700. The floorplan holds up
to five tail banks. Six need a taller slice and a new L.

A tile covers up to 1,024 vertices that share the upper six bits of their
16-bit vertex number. The engine places a destination as follows, with
``u = v[9:2]``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - At B = 3
   * - Local vertex ``v``
     - ``dest[9:0]``
     - ``dest[9:0]``
   * - Tile base
     - ``dest[15:10]``, which must equal the active base
     - ``dest[15:10]``
   * - Slice
     - ``v[1:0]``
     - ``v[1:0]``
   * - Tail bank
     - ``u mod B``
     - ``u mod 3``, 0 to 2
   * - Tail word
     - ``u div B``
     - ``u div 3``, 0 to 63
   * - Vertices in a tile (NV)
     - ``min(1024, 256 B)``
     - 768
   * - Hub index ``h``
     - 0 to 63, word ``h`` of the hub bank in every slice
     - 0 to 63

At B = 3 a tile holds 768 vertices, and a beat whose ``v`` is 768 or more is
dropped.

Clocks, resets and modes
========================

The three clocks are asynchronous to each other. ``reg_clk`` may run at any
frequency relative to ``core_clk``, provided each reset is held for its
minimum length below at the clocks in use. Each crossing goes through a
``bwe_sync`` two-flop synchroniser, carries a level that stays stable until the
other side has answered, or carries a toggle.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin side
     - Contents
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - west
     - the datapath, the slices, the BIST engines, the core side of the
       register port and the status that the TAP captures
   * - ``reg_clk``
     - 4.0 ns (250 MHz)
     - south
     - the register port front end
   * - ``tck``
     - 20 ns (50 MHz)
     - south
     - the TAP controller, the instruction register, the test data
       registers and ``test_mode``

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted and
released at any time, because each passes through a two-flop synchroniser in
its own domain. Their clocks must run while they are asserted, since every
scanned flip-flop has a synchronous reset or none. ``reg_clk`` may stop while
no register access is in progress and ``reg_rst_n`` is high. Only the ``tck``
flops reset asynchronously, and they stay out of the scan chains.

``core_rst_n`` passes through ``bwe_sync`` and two more register stages to
become the synchronous reset of the top's core logic. Each slice gets a
registered copy with one more register per slice at the top, and the slice
registers it again after its pin. A slice therefore leaves reset a few cycles
after the top, and the top sends the slices their first command (the bank
clear) only after the slices' copies have been released.

``reg_rst_n`` passes through its own synchroniser and resets the register port
front end only. ``trst_n`` acts directly on the TAP controller, the
instruction register and ``test_mode``, both when it is asserted and when it is
released, so the TAP can be reset with ``tck`` stopped and answers the first
``tck`` edge after the release. Because ``tms`` must be 1 across the release,
the first edge keeps the controller in Test-Logic-Reset whether or not that
edge still sees the reset.

Each reset clears its own domain only. The table gives what you see when one
reset is asserted alone.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - The control state of the top and the slices is reset. Both inputs
       hold ``tready`` low and the output holds ``tvalid`` low. A tile or
       BIST session in progress is abandoned. CTRL, TILE_BASE, the counters
       and ERROR bits 0 and 1 are cleared. The BIST done flag and results
       are kept, because only the start of a session clears them. A register
       access in progress ends as the Indigirka-BWE interface states in its
       section on resets. After the release the engine runs CLEAR and then
       goes IDLE. The register port front end and the TAP keep their state.
   * - ``reg_rst_n``
     - The register port front end is reset, ``csr_ack`` is low and
       ERROR.INTERRUPTED is cleared. The core keeps running, including a tile
       in progress, and keeps its registers and counters.
   * - ``trst_n``
     - The TAP controller goes to Test-Logic-Reset, the instruction register
       holds IDCODE and ``test_mode`` is 0. The core and the register port
       are not affected, and a BIST session in progress runs to its end.

The minimum lengths below cover every clock, pipeline and handshake that a
reset must clear.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum time low
     - Reason
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles, and at least 4 ``reg_clk`` edges while
       ``reg_clk`` runs
     - Two cycles are needed for the synchroniser to see the reset at all.
       Every control flop of every pipeline has a synchronous reset, so one
       cycle of reset at each flop clears the pipelines, including the
       seven-cycle read-modify-write loop. The core-ready flag that the
       register port keeps in ``reg_clk`` must be seen low by its two-flop
       synchroniser, which 4 ``reg_clk`` edges (16 ns, about 14 core cycles)
       guarantee. Sixteen core cycles cover both at the nominal clocks.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles (16 ns), and at least 8 ``core_clk`` cycles
     - Four cycles cover the front end's synchroniser and at least one cycle
       of reset at every front end flop. Eight core cycles let the lowered
       request level pass the core's synchroniser, so the core lowers its done
       level before the front end leaves reset.
   * - ``trst_n``
     - 20 ns (one ``tck`` period), with ``tms`` at 1 across the release
     - The reset is asynchronous on every flop it clears, so one ``tck``
       period is far more than the cells' minimum pulse width. ``tck`` may
       be stopped.

Modes
-----

Each mode is timed at both levels. Setup uncertainty is 35 ps and hold
uncertainty 8 ps in every mode. Derates are 5% on cells and nets, and 10% on
the fakeram and fakeregfile instances, which have a typical view only. Timing
is signed off at SS 0.63 V 100 C with maximum RC and at FF 0.77 V 0 C with
minimum RC.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``core_clk``
     - ``reg_clk``
     - ``tck``
     - What is timed
   * - func
     - 0
     - 0
     - 1.176 ns
     - 4.0 ns
     - 20 ns
     - the mission function, with the BIST muxes held off by case analysis
   * - capture
     - 0
     - 1
     - 1.176 ns
     - 4.0 ns
     - 20 ns
     - at-speed launch and capture, clock gates under their functional
       enables
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns
     - 20 ns
     - the scan chains through their lockup latches, with both scan clocks
       in phase
   * - bist
     - 0
     - 0
     - 1.176 ns
     - 4.0 ns
     - 20 ns
     - the BIST engines driving every macro at speed

Tile flow
=========

The tile sequencer steps through the states below. STATUS shows the state as
one bit each.

.. list-table::
   :header-rows: 1

   * - State
     - What happens
     - Next state
   * - CLEAR
     - Both hub map copies are written with zero (256 cycles), every hub
       table entry is made invalid, and every slice writes zero to every
       bank word (64 cycles). ``tready`` is low and map accesses are
       refused.
     - IDLE
   * - IDLE
     - The engine waits with ``tready`` low. This is the only state in which
       you can read or write the hub map. TILE_BASE can be written in any
       state.
     - ACCUM on CTRL.START
   * - ACCUM
     - TILE_BASE is copied to the active base as the state is entered. The
       inputs accept edges and the slices accumulate them.
     - MERGE once both inputs have staged their ``tlast``, every staged edge
       has been issued and the last issued edge has been written back
   * - MERGE
     - The merge tree sums the four replicas of every valid hub and sends
       one output beat per hub, eight cycles a hub and at most 512 cycles.
     - DRAIN
   * - DRAIN
     - Every tail vertex's word is read once and sent (768 cycles at
       NV = 768). The state lasts until the output ``tlast`` has been
       accepted.
     - ACCUM if CTRL.AUTO_START is 1, else IDLE
   * - BIST
     - The BIST engines test every macro. ``tready`` is low.
     - CLEAR

The engine enters CLEAR after every core reset and after every BIST session,
because BIST leaves test patterns in every macro. Each word read in MERGE or
DRAIN is written back as zero, so the banks are clean for the next tile
without a clear.

``tready`` follows these rules.

* Both inputs hold ``tready`` low from reset, through CLEAR and IDLE, until a
  tile starts. A tile starts on CTRL.START in IDLE, or at once after the output
  ``tlast`` has been accepted when AUTO_START is 1. ``tready`` rises 3 core
  cycles after that ``tlast`` is accepted, and at most 4 core cycles after the
  acknowledge of a START write performed in IDLE.
* In ACCUM, ``tready`` is registered. It falls when the staging FIFO and issue
  window can no longer absorb the beats already in the input pipeline.
* An input holds ``tready`` low from the cycle after its ``tlast`` beat until
  the next tile starts, so a beat of the next tile is never taken with the
  current base.
* ``tready`` is low during BIST and while ``core_rst_n`` holds the core in
  reset.

Every vertex of the tile leaves as exactly one beat. The merged hubs leave
first in ascending hub index, one beat for each valid hub table entry whose
vertex lies in the tile. The tail vertices follow in the order in which their
reads return, which is free and need not be vertex order. The hub vertices are
skipped in the drain. ``tlast`` marks the NV-th beat of the tile.

Number formats and accumulation order
=====================================

The RTL and the reference model agree bit for bit under the rules below. An
input lane is BF16 and is widened to FP32 as ``{x, 16'h0000}``. A BF16
subnormal is flushed to zero with its sign first. Each bank word starts at
``+0`` in every lane. For each lane whose mask bit is 1, the sum becomes
``fp32_add(acc, fp32(x))``. A lane whose mask bit is 0 is not added at all, so
a ``-0`` sum stays ``-0``.

``fp32_add`` is the IEEE 754 binary32 sum rounded to nearest even, with the
exceptions in the table. It is commutative.

.. list-table::
   :header-rows: 1

   * - Operands or exact sum
     - Result
   * - Either operand is a NaN
     - canonical NaN ``32'h7FC0_0000``
   * - ``+Inf`` and ``-Inf``
     - ``32'h7FC0_0000``
   * - An infinity and a finite value, or two infinities of one sign
     - that infinity
   * - A subnormal operand
     - taken as zero with its own sign
   * - Exact sum zero from operands of opposite sign
     - ``+0``
   * - ``-0`` and ``-0``
     - ``-0``
   * - Nonzero exact sum of magnitude below 2^-126
     - zero with the sign of the sum
   * - Sum that rounds beyond the largest finite value
     - infinity with the sign of the sum

A sum of two normal operands whose magnitude is below 2^-126 is always exact,
so the flush does not depend on how the rounding is done.

A hub's output lane is ``(r0 + r1) + (r2 + r3)`` with the same ``fp32_add``,
where ``rs`` is the replica in slice ``s``.

The orders in which sums are formed are fixed or free as follows.

* The updates of one input to one tail vertex are applied in the order the
  beats were accepted.
* The order between the two inputs for one vertex is free.
* For a hub vertex, the replica that takes an edge depends on which hub banks
  are free in that cycle. The split of a hub's edges over the four replicas is
  therefore free, even for edges from one input. Within one replica the edges
  of one input keep their order.
* The merge order ``(r0 + r1) + (r2 + r3)`` is fixed.

Where an order is free, tests use values whose FP32 sums are exact in every
order, so that the expected result is unique.

Top units and data flow
=======================

An edge passes through the top in the order of the units below.

#. The input stage, one per input, registers ``sN_axis_tdata`` and checks
   the beat. A beat with a reserved sideband bit set, a base other than the
   active one, or ``v`` of NV or more is dropped and counted. A dropped or
   all-masked beat that carries ``tlast`` is staged as a last-only token, so the
   tile still ends.
#. The degree classifier, one per input, reads word ``dest[9:2]`` of hub map
   copy N and takes byte ``dest[1:0]`` as the entry. Bit 7 of the entry marks a
   hub and bits 5:0 give its index. The register port writes both copies in
   the same cycle, so they never differ.
#. The staging FIFO, one per input, has 128 slots in three
   fakeregfile_128x64 macros. Two of them hold the lanes (lanes 0 to 3 and
   lanes 4 to 7), and the third holds the edge's 27 bits of per-edge fields,
   which are the mask, slice, tail bank, word, hub flag, hub index and last
   flag. A slot is freed only when every older edge of its input has left the
   issue window.
#. A prefetch buffer of four entries reads the per-edge fields ahead of the
   issue window, so that the window can take a new edge in every cycle. The
   window has eight entries per input in flip-flops. An entry holds the
   per-edge fields and the edge's FIFO slot in 29 bits, and the lanes stay in
   the register files until the edge is issued.
#. The dispatcher issues from the windows. In each cycle each input issues
   its oldest window entry whose bank is free and which has no older window
   entry for the same bank, so the updates of one input to one vertex keep
   their order. The issued edge's lanes are read from the register files by
   its slot, and the edge reaches the dispatch register three cycles after it
   is issued. A hub edge takes the first free hub bank in its input's
   rotation over the slices, and input 1's rotation starts two slices after
   input 0's. The dispatcher models every bank exactly. A bank accepts an
   edge or command in cycle t only if it accepted nothing in t-1 and t-5, and
   two edges in one cycle never go to one bank. The slices therefore never
   stall and return no credit.
#. The tile sequencer runs the states of the tile flow and, in CLEAR, the
   clear of the map, the hub table and the banks.
#. The replica merge tree walks the 64-entry hub table by index. For every
   valid entry whose vertex lies in the tile, each slice presents its replica
   one FP32 lane per cycle, the top aligns the four lanes, and a pipelined
   two-level FP32 adder tree adds them. Eight lanes make one output beat.
#. The drain walks the tile's vertices in groups of four, one vertex of each
   slice, checks whether each is a hub, and commands a read of each tail
   vertex's word from its slice. A hub vertex leaves an empty cycle.
#. Readout scheduling gives each read a return cycle when it is issued. A
   reservation register marks the cycles in which the readout chain and the
   output FIFO's single write port are taken, and a read is issued only when
   its return cycle is free and a FIFO entry is reserved for it. Returned
   words carry their vertex. The output FIFO has 14 entries, one for each
   cycle of the longest read round trip (to S3), so the drain runs at one
   read per cycle while ``m_axis_tready`` is 1.
#. The output stage sends ``m_axis``. ``tuser`` carries the global vertex and
   the hub flag, and ``tlast`` is set on the NV-th beat by count.

The control plane, ``bwe_control``, holds the reset synchronisers, the
register port (``bwe_register_port`` in ``reg_clk`` and
``bwe_control_registers`` in ``core_clk``), the hub map with its clear,
duplicate check, hub table and hub query (``bwe_hub_map``), the TAP
(``bwe_tap``) and the BIST controller (``bwe_bist_controller``). The input
stages, classifiers, staging FIFOs, issue windows and dispatcher form
``bwe_edge_path``.

The top's dispatch register feeds S0 and S1 directly. S1 passes the dispatch
bus on to S2 and S2 to S3, and the readout comes back the same way, S3 to S2 to
S1 to the top. Every wide bus therefore crosses one channel at a time. The
timing of these hops is given in the section on the drain's return offsets.

Slice units and the read-modify-write loop
==========================================

A slice holds one bank engine beside each of its four macros, and a central
spine. The spine holds the dispatch input register and pass-through, the
readout mux and pass-through, the merge lane serialiser, the BIST engine and
the scan ports. ``slice_id[1:0]`` is strapped at the top and selects the edge
slots, commands and merge slot that are the slice's own. Every slice input is
registered right after its pin, and every output comes straight from a
register.

A bank engine reads the 256-bit word, adds the edge's eight lanes in two halves
of four FP32 lanes through four two-stage FP32 adders, and writes the word
back. An edge occupies the bank's single port for one read and one write, so a
bank takes at most one edge every two cycles, which matches the adders'
half-width throughput. In the table, cycle c is the cycle in which the edge is
in the slice's ``dsp_in`` registers.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Bank engine
   * - c
     - The slot is decoded for this slice and bank.
   * - c+1
     - The address goes to the macro. The word address is compared with the
       edges taken by this bank two, three and four cycles earlier, and the
       one-hot forward select is registered.
   * - c+2
     - The macro's read edge starts the cycle, and ``rd_out`` settles.
   * - c+3
     - ``rd_out`` is in ``rd_q``. Lanes 0 to 3 select their operand and add
       (stage 1).
   * - c+4
     - Lanes 0 to 3 add (stage 2). Lanes 4 to 7 select their operand and add
       (stage 1).
   * - c+5
     - The lanes 0 to 3 result is registered. Lanes 4 to 7 add (stage 2).
   * - c+6
     - The lanes 4 to 7 result is registered. The write word is this result
       with the lanes 0 to 3 result delayed by one cycle.
   * - c+7
     - The macro's write edge starts the cycle.

The loop from the read edge (c+2) to the write edge (c+7) is five cycles,
within the limit of seven. ``rd_out`` goes straight into ``rd_q``, and the
macro's inputs come from registers through only the BIST mux. Under the
dispatcher's rule the read and write of different edges never meet on the port,
because an edge taken at t reads at t+2 and writes at t+7, and a bank takes
nothing at t+1 or t+5.

When an edge follows an earlier edge to the same word of the same bank by d
cycles, the operand mux takes the earlier edge's result from where it stands
when the later edge selects. For this the engine keeps the 128-bit adder
result delayed by one cycle and by two cycles. Lanes 0 to 3 select in the
earlier edge's cycle c+d+3 and lanes 4 to 7 in its cycle c+d+4, and both
halves find their operand in the same place. If several earlier edges match,
the nearest one wins, because its result already contains the others.

.. list-table::
   :header-rows: 1

   * - Distance d
     - Operand of lanes 0 to 3 and of lanes 4 to 7
   * - 1
     - never issued
   * - 2
     - the adder result
   * - 3
     - the result delayed by one cycle
   * - 4
     - the result delayed by two cycles
   * - 5
     - never issued
   * - 6 or more
     - the read register, since the macro already holds the word

The write word needs no register of its own, because the result and its
one-cycle delay hold the two halves in cycle c+6. With forwarding,
back-to-back updates to one hub replica run at the full bank rate of one edge
every two cycles.

Commands use the same port cycles. A drain read (command 1) puts the word on
``rdo_out`` in cycle c+5 and writes zero at c+7. A merge read (command 2) puts
lane i of the hub word into the slice's merge slot in cycle c+5+i and writes
zero. A clear (command 3) writes zero to words 0 to 63 of every bank of the
slice in the 64 cycles that start at c+1.

Read commands do not forward. A read takes its word from the macro and adds
``-0`` to ``+0`` in every lane, so it writes back zero. A read that reached a
bank within 4 cycles after an update to the same word would therefore return
the word without that update. The tile flow rules this out, because merge and
drain start only after the last edge has been written back. Merge reads to one
slice are at least 8 cycles apart, since each one returns its eight lanes
one per cycle.

Memories
========

Every macro sits behind a wrapper that holds its BIST collar, so the functional
and BIST sides share one mux in front of the macro. While ``test_mode`` is 1
(instruction SCAN_MODE), the collar also holds the macro's enables low after
the mux, so scan shift and capture never write a macro and its outputs keep
the last word read. The wrappers are the only places where macros are
instantiated.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Wrapper
     - Use
     - Ports
     - Pins face
   * - fakeram7_64x256
     - 3 tail and 1 hub bank per slice, 16 in all
     - ``bwe_bank_ram``
     - FP32 sums, eight lanes a word
     - 1RW
     - the bank engine
   * - fakeram7_256x32
     - 2, top
     - ``bwe_map_ram``
     - hub map, one copy per input
     - 1RW
     - the classifier
   * - fakeregfile_128x64
     - 6, top
     - ``bwe_fifo_ram``
     - staging FIFOs, three per input
     - 1R1W
     - the FIFO control

None of the macros has a write mask except the register file, whose BIST writes
set every mask bit. The kit has no usable simulation model for these macros, so
the project has its own models with each Liberty's pins. A read returns the
addressed word one cycle after the clock edge, a write replaces the whole word,
and a read of the address being written returns the old word. The bank engine
never reads and writes one address in one cycle.

Test
====

Scan
----

Every ``core_clk`` and ``reg_clk`` flip-flop is scanned. The ``tck`` flops
(the TAP controller, instruction register, IDCODE, BYPASS, BIST_STATUS and the
other test data registers) stay out of the chains, because they hold the test
mode during shift and are tested through the TAP itself.

There are 16 top-level chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Chain ``4s + c`` is a segment of top flops followed by chain ``c`` of slice
``s``, and each slice has four chains. Because every top chain has one slice
chain and one top segment, all 16 are within 3% of the mean length. The first
synthesis counted 7,172 flip-flops in a slice, so a slice chain holds about
1,800. Chains are stitched in placement order by the flow, and the RTL
declares the scan ports only.

A lockup latch (DLLx1) sits wherever a chain crosses a partition boundary or
goes from one clock domain to the other. ASAP7 scan flops have only a QN
output, so the chains invert, and the scan shift simulation allows for it.
Shift runs at 100 MHz on ``core_clk`` and ``reg_clk`` in phase. ``scan_en``
drives the test enable of every clock gate (``bwe_clock_gate`` around
ICGx1_ASAP7_75t_R).

Memory BIST
-----------

March C- runs on all 24 macros in parallel at 850 MHz, with one engine
(``bwe_march_engine``) in each slice and one at the top for its eight macros.
One operation runs per cycle. For each data background the sequence is
up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and up(r0), where 0
is the background and 1 its inverse, which is 10 operations per word. The
backgrounds are all zeros and then the patterns with bit i equal to bit k-1 of
i, for k from 1 to log2 of the pattern width, so an engine runs
1 + log2(width) backgrounds.

The slice engine drives 64 words of 256 bits. The top engine drives 256 words
of 64 bits, and each collar takes the low bits of the pattern and ignores
addresses beyond its macro's depth. Each collar reports a sticky fail flag and
the first failing address, and the TAP reads them in BIST_STATUS.

You start a session through the TAP (instruction BIST_RUN). The request
crosses into ``core_clk``, the sequencer enters BIST and every engine starts.
When every engine is done, ``done`` is set and crosses back into ``tck``, and
the engine runs CLEAR and goes IDLE. ``done`` and the results stay until the
next session starts, which clears them. A core reset leaves them as they are,
so the result of a session can still be read after a core reset. The session
length is derived under Budgets.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instructions are BYPASS, IDCODE, SCAN_MODE (which sets ``test_mode``),
BIST_RUN and BIST_STATUS. The design has no boundary-scan register. The codes
and register layouts are in the Indigirka-BWE interface, section TAP.

Floorplan
=========

The top is an L in a bounding box of about 580 x 320 um. The notch at the
north-east, about 350 x 150 um, holds the tile's NoC router, which another
team owns. These figures follow from the first synthesis, as derived under
Budgets, and are redone from the placed design.

::

   north: m_axis
   +------+----------+
   | OUT  |   S0     |
   |      |          |     NoC router notch
   | IN   +----------+----------+----------+--+
   |      |   S1     |   S2     |   S3     |  |
   | REG  |          |          |          |  |
   +------+----------+----------+----------+--+
          | south strip: clock, reset, scan, BIST
   west: s0/s1_axis, core_clk     south: csr, TAP, scan, reg_clk

The west strip, about 50 um wide, holds from north to south the output stage
and merge tree, then the input stages, hub maps, staging FIFOs, issue windows
and dispatcher, and then the register port, TAP, BIST controller and reset
logic. Its eight macros stand in one column at its east side with their pins
facing west into the strip's logic. The two map macros (42 um each) and six
register files (33.6 um each) stack to about 286 um, within the strip's
height.

S0 and S1 face the strip with their west edges. S1 passes the dispatch bus east
to S2 and S2 to S3, and readout comes back the same way, so every wide bus
crosses only one channel at a time. Over a partition the top has only M7,
which runs north to south, so no east-west bus can cross a slice. A south strip
of about 10 um under S1 to S3 carries the clock trunk, reset, scan and BIST
wiring to the south-edge pins of every slice. S0's south pins face the channel
between S0 and S1. A margin east of S3 holds the ties for its unused
pass-through inputs, and S0's east side does the same.

Channels between partitions are at most 12 um. The width is the strip (50 um),
three channels (36 um), three slices (489 um) and the margin east of S3, about
580 um. The height is the south strip (10 um), S1 (150 um), the channel under
S0 (10 um) and S0 (150 um), 320 um in all.

Inside a slice the four bank tiles stand in two columns of two, each macro
beside its engine with its pins toward the spine. Two macros of 46.8 um stack
to about 98 um of the 150 um height, and the rest holds logic. The slice is
kept at 150 um rather than cut to the two-macro column (about 108 um), because
the taller slice keeps the L and the router's notch close to their planned
shape, leaves the side edges room for their 720 pins and lets a column take a
third macro. The floorplan therefore holds up to five tail banks (three macros
of 46.8 um stack to 140 um). A sixth tail bank would need four in a column
(187 um), which is why six banks need a new floorplan.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - Top, west
     - ``s0_axis_*``, ``s1_axis_*``, ``core_clk``, ``core_rst_n``
   * - Top, north
     - ``m_axis_*``
   * - Top, south
     - ``csr_*``, ``reg_clk``, ``reg_rst_n``, TAP, ``scan_*``
   * - Slice, west
     - ``dsp_in_*``, ``rdo_out_*``
   * - Slice, east
     - ``dsp_out_*``, ``rdo_in_*``
   * - Slice, south
     - ``core_clk``, ``core_rst_n``, ``slice_id``, ``bist_*``, ``scan_*``,
       ``test_mode``

Partitions route M1 to M6 and have their supply pins on M6. The top routes
signals on M1 to M7. M8 and M9 carry only power, fed from one bump array at a
50 um pitch over the whole L, whose sites alternate between VDD and VSS in a
checkerboard. M7 straps join the mesh to the slices' M6 pins.

Clocking
--------

``core_clk`` enters on the west edge. The top's tree drives the top's flops in
the west strip and a trunk along the south strip to each slice's clock pin on
its south edge, and S0's pin is reached through the channel under S0. The top's
tree is balanced to each slice's own insertion delay, measured flat, because
every cross-partition path runs register to register with one channel between.
``reg_clk`` and ``tck`` enter on the south edge next to the register port and
TAP and stay in the south of the west strip. In shift mode ``core_clk`` and
``reg_clk`` are both 100 MHz and in phase, and the lockup latches take up the
skew between chains of the two trees and between partitions.

Integration
===========

These rules concern the units around the engine. The Indigirka-BWE interface
gives the behaviour at the ports that they rest on.

* A core reset or a BIST session abandons the tile in progress. The engine
  takes beats again only after a new tile has started, and it counts every
  beat it takes as part of that tile. The message unit must therefore restart
  both streams at a tile boundary after a core reset or a BIST session, or the
  rest of the abandoned tile would be added into the next one. The writeback
  unit must discard the partial tile. After a core reset it ends without
  ``tlast``. After a BIST request it can end with the beat held on the output,
  which may carry ``tlast``.
* CLEAR writes zero to the hub map after every core reset and every BIST
  session, so you load the map again before the next tile.
* Assert ``trst_n`` at power-up. BIST_STATUS shows a result only after a BIST
  request made since the last ``trst_n``, and only ``trst_n`` clears that
  record.
* Hold ``csr_req`` low while ``reg_rst_n`` is asserted, and assert
  ``core_rst_n`` and ``reg_rst_n`` after scan before mission use.

Budgets
=======

The budgets below are derived by hand from the first synthesis (Yosys, ASAP7
SS), the kit's LEF and Liberty, and the specification's limits. They are
estimates until placement gives real figures. The macro figures rest on a
typical-only model.

Partition area
--------------

The first synthesis at three tail banks gave a slice 48,280 cells in
6,219 um2, of which 7,172 flip-flops (DFFHQNx1, 0.2916 um2) take 2,091 um2.
Scan insertion replaces them with SDFHx1 (0.3645 um2).

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Area
   * - Macros
     - 4 x 33.25 x 46.8 um
     - 6,224 um2
   * - Cells, flip-flops included
     - 48,280 cells, first synthesis
     - 6,219 um2
   * - Scan flip-flops
     - 7,172 x (0.3645 - 0.2916) um2 more
     - about 520 um2
   * - Core at 53%
     - (6,219 + 520 + 6,224) / 0.53
     - about 24,500 um2, 163 x 150 um

The core is about 4% larger than the plan's 23,500 um2. The cells take about
2,100 um2 more than planned, and the macro that three tail banks save gives
back 1,556 um2.

West strip
----------

The top's own logic took about 6,000 um2 in the first synthesis at four tail
banks. Its 10,244 flip-flops add about 750 um2 as scan flip-flops, so the strip
holds about 6,750 um2 of cells. At 53% over the strip's 320 um height they need
about 40 um of width. The column of eight macros (8.36 um wide) at the strip's
east side, with room for the wiring to its pins, adds about 10 um, so the strip
is about 50 um wide.

Static IR drop
--------------

The requirement is 3% per rail at 1.25 times the power of the sustained
two-edge workload, with 2.5 mW for each active macro. Drop is linear in
current, so at the measured workload power the limit is 3% / 1.25 = 2.4%. The
slice's grid hangs from the top's straps, so the two drops add, and the 2.4% is
split as 1.8% at the top and 0.6% in a slice. Power is taken at SS.

Threshold voltage mix
---------------------

SLVT cells are at most 28% of the cells at each level. LVT and RVT cells are
free.

Port budgets
------------

Each budget is the clock period less the external delay and the 35 ps setup
uncertainty. It leaves the time for the path between the pin and the first or
last register.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay
     - Budget inside
   * - ``s0_axis_*``, ``s1_axis_*``, in and out
     - 440 ps
     - 1,176 - 440 - 35 = 701 ps
   * - ``m_axis_*``, in and out
     - 650 ps
     - 1,176 - 650 - 35 = 491 ps
   * - ``csr_*``, in and out
     - 40% of 4.0 ns, 1,600 ps
     - 4,000 - 1,600 - 35 = 2,365 ps
   * - ``tms``, ``tdi``
     - 40% of 20 ns, 8,000 ps
     - 20,000 - 8,000 - 35 = 11,965 ps
   * - ``tdo``, launched on the falling edge
     - 8,000 ps
     - 10,000 - 8,000 - 35 = 1,965 ps

A slice edge carries 720 pins (321 of dispatch and 399 of readout). At the M4
pitch of 48 nm a 150 um edge has about 3,100 tracks, so the pins take less than
a quarter. The 276 output pins on the north edge of the west strip, about
50 um long, take about a quarter of its M5 tracks.

Macro read path
---------------

The fakeram access time is 218 ps, or 240 ps with the 10% derate. From the
macro's clock to ``rd_q`` this leaves 1,176 - 240 - 35 = 901 ps for the wire
and the flop's setup. On the input side the macro's setup is 50 ps, or 55 ps
derated, which leaves 1,176 - 55 - 35 = 1,086 ps for the register, the BIST
mux and the wire. Taken as one sum, 240 + 55 + 35 = 330 ps fits well within
1,176 ps. The macro's hold of 50 ps (55 ps derated, plus 8 ps uncertainty) is
met at the FF corner by the register and the BIST mux.

BIST session
------------

A session lasts as long as its longest engine, since all engines run in
parallel at 10 operations per word and background.

.. list-table::
   :header-rows: 1

   * - Engine
     - Words
     - Pattern bits
     - Backgrounds
     - Cycles
   * - Slice (fakeram7_64x256)
     - 64
     - 256
     - 9
     - 10 x 64 x 9 = 5,760
   * - 256x32 map alone, at its own width
     - 256
     - 32
     - 6
     - 10 x 256 x 6 = 15,360
   * - Top engine (maps and register files)
     - 256
     - 64
     - 7
     - 10 x 256 x 7 = 17,920

The top engine uses 64-bit patterns for its register files, so the map macros
get a seventh background whose low 32 bits repeat a solid one. The session
therefore takes about 17,920 cycles plus a few cycles of crossing, well within
the limit of 50,000 cycles. The CLEAR that follows it, about 260 cycles, is
not part of the session.

Merge and drain
---------------

The merge takes 64 x 8 = 512 cycles and the drain NV = 768 cycles, 1,280 in
all. The limit of 1,600 cycles, counted from the second input ``tlast``
accepted to the output ``tlast`` accepted with empty staging FIFOs, leaves 320
cycles for the rest. That is the ``tlast`` beat's way to the issue window, the
wait until the last edge is written back (the sequencer waits for 16 cycles
without a dispatched edge), the merge pipeline and the last read's round trip.
The drain issues its first reads while the merge's last lanes are still in the
adder tree, and the reservation register keeps the two apart at the output
FIFO.

The tile run puts the hubs at the last 64 vertices, so the drain issues its
last read 64 cycles before its walk ends, and the run's figure (1,265 cycles)
is below 1,280. With the hubs earlier in the tile the figure grows by up to
those 64 cycles and stays within the limit.

Drain return offsets
--------------------

A read command held in the top's dispatch register in cycle t reaches slice s
after ``DSP_HOPS`` = {1, 1, 2, 3} cycles, the slice puts the word on
``rdo_out`` 5 cycles later (``SLICE_READ_LATENCY``), and the word reaches the
top's receive register ``RDO_HOPS`` = {1, 1, 3, 5} cycles after that. The
return offsets are therefore {7, 7, 10, 13} for S0 to S3.

The drain issues one read per cycle and walks the vertices in groups of four,
one vertex of each slice. Every word must reach the output FIFO's single write
port in a cycle of its own, so within a group each slice's place plus its
offset must give a different value modulo 4. With the offsets as they are, no
order of the slices does this, because the four offsets add up to 1 modulo 4
where a collision-free group needs 0. The commands to S1, S2 and S3 share one
channel, since S2 and S3 are fed through S1, so a delay given to one of them
also moves its entry into the channel, and a register in the channel between
two slices delays every slice further east.

The top therefore gives S0 its own command feed, delayed by three registers of
about 24 bits, which makes the offsets {10, 7, 10, 13}, and visits the slices
of each group in the order 3, 0, 2, 1. The words of a group then return 13,
11, 12 and 10 cycles after the group's first read, four different values
modulo 4, and the drain issues one read per cycle without a stall. Merge reads
and the clear are sent to every slice, and S0 takes them three cycles late,
which the merge tree allows for when it aligns the replicas. The edge slots
are not delayed. The reservation register still guards the empty cycles of
hub vertices and output backpressure.

Throughput
----------

With destinations uniform over the tile, the dispatcher must sustain at least
1.99 beats per cycle over both inputs in steady state, where issuing only the
FIFO heads would reach about 1.56. The dispatcher's cycle model, at four tail
banks with uniform destinations, gives the rates below for the size of the
issue window.

.. list-table::
   :header-rows: 1

   * - Window entries per input
     - Beats per cycle (dispatcher cycle model)
   * - 4
     - 1.986
   * - 5
     - 1.996
   * - 8
     - 1.9998

The window is built with eight entries, and its prefetch buffer lets it take a
new edge in every cycle. At three tail banks the model gives 1.998.

The two staging FIFOs hold 256 edges, which absorb a steady shortfall of
0.01 beats per cycle for about 25,600 cycles before ``tready`` falls. A rate
taken from the first accepted beat would hide such a shortfall for that long.
The workload run therefore sends 65,536 beats per input and takes
``edge_beats_per_cycle`` over a steady window that starts 26,000 cycles after
the first accepted beat and ends at the last accepted beat.

Verification
============

The self-checking testbench drives ``indigirka_bwe`` and checks every output
beat and register read against the reference model. Each run is selected with
``+test=NAME``. The runs below were made in Verilator on the RTL at B = 3, and
every one passes. No run on a netlist is reported here.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - workload
     - sustained traffic on both inputs, 65,536 beats each with 64 hubs, and
       the edge rate
   * - tile
     - one tile ending with empty staging FIFOs, the hubs at the last 64
       vertices, the highest vertex, and the merge and drain time
   * - bist
     - the TAP registers, a BIST session with a beat waiting and a START
       ignored, the clear after it, pattern-sensitive faults for every data
       background of every engine and stuck bits in the map copies, each
       reported in exactly its macro, a session cut by a core reset, and
       ``trst_n`` with ``tck`` stopped
   * - hazards
     - updates to one word at distances 1 to 7, hot hubs, both inputs on
       one vertex, and dropped or masked last beats addressed to a hub while
       every hub bank is busy
   * - numbers
     - rounding, carries, cancellation, infinities, NaN and subnormals
   * - registers
     - every register, the map access and duplicate rules, the counters, and
       map accesses with ``core_clk`` slower than ``reg_clk``
   * - resets
     - each reset alone in traffic and in accesses, then all three together
       from random states
   * - transfer_resets
     - a core reset and a register reset in each cycle of a register
       transfer, and a core reset in each cycle of a map write refused for a
       duplicate hub index, after which MAP_DUPLICATE must read 0
   * - backpressure
     - random output backpressure, and dropped and masked last beats
   * - tiles
     - back-to-back tiles, a base change, idle mode and a map reload
   * - held_last
     - a tile's ``tlast`` beat held on the output through a BIST session,
       then taken in the next tile's drain without ending or counting it

.. list-table::
   :header-rows: 1

   * - Figure printed by the testbench
     - Run
     - Limit
     - Result, Verilator on RTL at B = 3
   * - ``edge_beats_per_cycle``, beats accepted on both inputs per cycle over
       the steady window
     - test=workload
     - at least 1.99
     - 2.000
   * - ``merge_drain_cycles``, from the second input ``tlast`` accepted to the
       output ``tlast`` accepted, with empty staging FIFOs
     - test=tile
     - at most 1,600
     - 1,265
   * - ``bist_cycles``, one BIST session
     - test=bist
     - at most 50,000
     - 18,061

``bist_cycles`` runs from the TAP's entry into Run-Test/Idle with BIST_RUN to
the capture that first shows ``done``. The bench polls ``done`` through the
TAP about every 100 ns, so the figure can be up to about 120 cycles above the
session's own length.
