=======================
Indigirka-BWE interface
=======================

This document specifies what you see at the ports of ``indigirka_bwe`` and of
its partition ``bwe_slice``, with ``TAIL_BANKS`` = 3 as built, so a tile holds
NV = 768 vertices. The design, its tile flow and its number rules are given
in the Indigirka-BWE specification. All sums on the output follow its section
Number formats and accumulation order, and the states named here are those of
its section Tile flow.

Top-level ports
===============

Every output comes from a register. ``tdo`` comes from a register on the
falling edge of ``tck``. The edge inputs and the core clock and reset are on
the west edge, the output stream on the north edge, and the register port,
TAP and scan ports on the south edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Direction
     - Clock
     - Description
   * - ``core_clk``
     - 1
     - in
     - own
     - core clock, 850 MHz
   * - ``core_rst_n``
     - 1
     - in
     - asynchronous, synchronised to ``core_clk``
     - core reset, active low
   * - ``reg_clk``
     - 1
     - in
     - own
     - register port clock, 250 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - 1
     - in
     - asynchronous, synchronised to ``reg_clk``
     - register port reset, active low

Edge inputs
-----------

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Direction
     - Clock
     - Description
   * - ``s0_axis_tdata``
     - 160
     - in
     - ``core_clk``
     - input 0 beat, laid out as in the table of input beats
   * - ``s0_axis_tvalid``
     - 1
     - in
     - ``core_clk``
     - input 0 beat valid
   * - ``s0_axis_tready``
     - 1
     - out
     - ``core_clk``
     - input 0 ready, registered
   * - ``s0_axis_tlast``
     - 1
     - in
     - ``core_clk``
     - last beat of input 0 for this tile
   * - ``s1_axis_tdata``
     - 160
     - in
     - ``core_clk``
     - input 1 beat, laid out as for input 0
   * - ``s1_axis_tvalid``
     - 1
     - in
     - ``core_clk``
     - input 1 beat valid
   * - ``s1_axis_tready``
     - 1
     - out
     - ``core_clk``
     - input 1 ready, registered
   * - ``s1_axis_tlast``
     - 1
     - in
     - ``core_clk``
     - last beat of input 1 for this tile

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Direction
     - Clock
     - Description
   * - ``m_axis_tdata``
     - 256
     - out
     - ``core_clk``
     - eight FP32 sums of one vertex
   * - ``m_axis_tuser``
     - 17
     - out
     - ``core_clk``
     - global vertex (bits 15:0) and hub flag (bit 16)
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``core_clk``
     - output beat valid
   * - ``m_axis_tready``
     - 1
     - in
     - ``core_clk``
     - output ready from the writeback unit
   * - ``m_axis_tlast``
     - 1
     - out
     - ``core_clk``
     - last beat of the tile

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Direction
     - Clock
     - Description
   * - ``csr_req``
     - 1
     - in
     - ``reg_clk``
     - access request
   * - ``csr_we``
     - 1
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - 10
     - in
     - ``reg_clk``
     - word address
   * - ``csr_wdata``
     - 32
     - in
     - ``reg_clk``
     - write data
   * - ``csr_ack``
     - 1
     - out
     - ``reg_clk``
     - access acknowledge
   * - ``csr_rdata``
     - 32
     - out
     - ``reg_clk``
     - read data, valid while ``csr_ack`` is 1

TAP and scan
------------

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Direction
     - Clock
     - Description
   * - ``tck``
     - 1
     - in
     - own
     - test clock, 50 MHz, asynchronous
   * - ``tms``
     - 1
     - in
     - ``tck``, rising edge
     - test mode select
   * - ``tdi``
     - 1
     - in
     - ``tck``, rising edge
     - test data in
   * - ``tdo``
     - 1
     - out
     - ``tck``, falling edge
     - test data out
   * - ``trst_n``
     - 1
     - in
     - asynchronous
     - TAP reset, active low, acting directly on the TAP flops
   * - ``scan_en``
     - 1
     - in
     - ``core_clk`` and ``reg_clk`` in shift
     - scan shift enable
   * - ``scan_in``
     - 16
     - in
     - ``core_clk`` and ``reg_clk`` in shift
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - ``core_clk`` and ``reg_clk`` in shift
     - scan chain outputs

Edge input streams
==================

Each input is an AXI4-Stream sink. A beat is taken in a cycle in which both
``tvalid`` and ``tready`` are 1. The rules for ``tready`` are given in the Indigirka-BWE
specification, section Tile flow.

.. list-table:: Input beat (``sN_axis_tdata``)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[16i+15:16i]``, i = 0 to 7
     - lane i
     - BF16 gradient of lane i
   * - ``[137:128]``
     - ``v``
     - local vertex, ``dest[9:0]``
   * - ``[143:138]``
     - base
     - tile base, ``dest[15:10]``
   * - ``[151:144]``
     - mask
     - bit ``144+i`` enables lane i
   * - ``[159:152]``
     - reserved
     - must be 0

Every beat taken on input n is counted in ACCEPTn. The table gives what the
engine does with it.

.. list-table::
   :header-rows: 1

   * - Beat
     - Effect
     - Counted in
   * - base equal to the active base, mask not 0
     - each enabled lane is added to vertex ``v``, disabled lanes are left
       unchanged
     - ACCEPTn
   * - base equal to the active base, mask 0
     - nothing is added
     - ACCEPTn
   * - a reserved bit set, a base other than the active base, or ``v`` of 768
       or more
     - dropped, nothing is added
     - ACCEPTn and DROPn

A beat with ``tlast`` ends its input's part of the tile whatever its contents.
If it is dropped or has mask 0, it is staged as a last-only token, so the tile
still ends. STALLn counts the cycles in ACCUM in which ``tvalid`` is 1 and
``tready`` is 0. Whether the cycles of ACCUM before ``tready`` first rises in a
tile are counted is free.

Output stream
=============

The output is an AXI4-Stream source. ``tdata``, ``tuser`` and ``tlast`` stay
stable while ``tvalid`` is 1 and ``tready`` is 0. ``tvalid`` is withdrawn
without a transfer only by a core reset, as given under Resets. A beat already
presented when a BIST request arrives stays valid and unchanged until it is
accepted, during or after the session.

.. list-table:: Output beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``tdata[32i+31:32i]``, i = 0 to 7
     - lane i
     - FP32 sum of lane i
   * - ``tuser[9:0]``
     - ``v``
     - local vertex
   * - ``tuser[15:10]``
     - base
     - the tile's active base
   * - ``tuser[16]``
     - hub
     - 1 for a merged hub, 0 for a drained tail vertex
   * - ``tlast``
     - last
     - 1 on the NV-th beat of the tile

Each tile sends exactly NV beats, one for every vertex of the tile. The hub
beats come first, in ascending hub index. The tail beats follow in an order
that is free, so a consumer must identify them by ``tuser``. A vertex that no
edge has reached leaves with ``+0`` in every lane.

Register port
=============

The register port is a four-phase handshake in ``reg_clk``.

#. You raise ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata``
   stable. They must stay stable until ``csr_req`` falls.
#. The engine raises ``csr_ack``. For a read, ``csr_rdata`` is valid and
   stable while ``csr_ack`` is 1. For a write it is 0.
#. You lower ``csr_req``.
#. The engine lowers ``csr_ack``. You may then raise ``csr_req`` for the next
   access.

An access is passed to ``core_clk`` and performed there once, so its length
depends on both clocks and is not fixed. Accesses are performed one at a time
in the order given. A read of a counter or of STATUS returns its value in one
core cycle. A counter read includes every event more than two core cycles
before ``csr_req`` rises and none after ``csr_ack`` rises.

Registers
=========

``csr_addr`` is a word address. Words 0 to 255 are the hub map, and the control
and status registers start at 256. The reset values are those after a core
reset. INTERRUPTED is the only bit held in ``reg_clk`` and is reset by
``reg_rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset value
     - Bits
   * - 0 to 255
     - MAP[n]
     - RW, in IDLE only
     - 0 (written by CLEAR)
     - four entries of 8 bits, entry k in bits ``[8k+7:8k]`` for vertex
       ``4n + k``
   * - 256
     - CTRL
     - RW
     - 0
     - bit 0 START, bit 1 AUTO_START
   * - 257
     - TILE_BASE
     - RW
     - 0
     - bits 5:0 pending base
   * - 258
     - STATUS
     - RO
     - 0x0000_0010 (CLEAR)
     - bit 0 IDLE, bit 1 ACCUM, bit 2 MERGE, bit 3 DRAIN, bit 4 CLEAR,
       bit 5 BIST, bits 13:8 active base
   * - 259
     - ERROR
     - RW1C
     - 0
     - bit 0 MAP_BUSY, bit 1 MAP_DUPLICATE, bit 2 INTERRUPTED
   * - 260
     - ACCEPT0
     - RO
     - 0
     - beats taken on input 0, 32 bits, wrapping
   * - 261
     - ACCEPT1
     - RO
     - 0
     - beats taken on input 1
   * - 262
     - DROP0
     - RO
     - 0
     - beats dropped on input 0
   * - 263
     - DROP1
     - RO
     - 0
     - beats dropped on input 1
   * - 264
     - STALL0
     - RO
     - 0
     - cycles in ACCUM with ``s0_axis_tvalid`` 1 and ``s0_axis_tready`` 0
   * - 265
     - STALL1
     - RO
     - 0
     - the same for input 1
   * - 266
     - TILES
     - RO
     - 0
     - tiles completed, counted when the output ``tlast`` is accepted
   * - 267 to 1023
     - reserved
     - none
     - 0
     - read 0, writes ignored

Bits that the table does not name read 0 and ignore writes. A write to a
read-only register or a reserved address is acknowledged and ignored, and sets
no error bit. The counters are cleared only by a core reset.

CTRL
----

Writing 1 to START starts a tile if the engine is IDLE. In any other state the
write is ignored and sets no error bit. START reads 0. AUTO_START is read when
the output ``tlast`` of a tile is accepted. If it is 1 the next tile starts at
once, and if it is 0 the engine goes IDLE. One write can set AUTO_START and
START together. Because the hub map can be written only in IDLE, you must clear
AUTO_START and let the current tile end before you change the map.

TILE_BASE
---------

TILE_BASE holds the base of the next tile. It is copied to the active base
when a tile starts, and STATUS bits 13:8 show the active base. You can
therefore write it during a tile, and the write takes effect at the next
start.

ERROR
-----

Each bit is set by the event below and stays set until you write 1 to it.
Writing 0 leaves a bit unchanged.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - MAP_BUSY
     - a map read or write arrives outside IDLE. It is acknowledged and not
       performed, and a read returns 0.
   * - 1
     - MAP_DUPLICATE
     - a map write is refused for a duplicate hub index. Nothing is written.
   * - 2
     - INTERRUPTED
     - an access is ended by a core reset, as given under Resets.

Hub map
-------

Each map entry describes one vertex.

.. list-table::
   :header-rows: 1

   * - Entry bits
     - Field
     - Meaning
   * - 7
     - hub
     - 1 if the vertex is a hub
   * - 6
     - reserved
     - stored and read back, no effect
   * - 5:0
     - index
     - hub index, used only when bit 7 is 1, stored and read back always

A map write is checked before anything is written. It is refused, with
MAP_DUPLICATE set and neither map copy nor the hub table changed, if two of its
hub entries share an index, or if one of its hub entries has an index that the
hub table holds for a vertex outside this word. Otherwise both map copies get
the word in the same cycle, every hub table entry whose vertex lies in the word
is made invalid, and each hub entry of the new word sets its index's table
entry to that vertex. A hub can therefore be moved from one vertex to another
of the same word in one write, and rewriting a word unchanged is accepted. To
move a hub index to a vertex in another word, you first write the word that
holds it. A map read returns the word from copy 0, which always equals copy 1.

Words 192 to 255 describe vertices 768 to 1023, which lie outside the tile at
``TAIL_BANKS`` = 3. Their entries are stored, read back and included in the
duplicate check, but a hub index given to one of these vertices takes no
output beat.

TAP
===

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register. ``tms`` and ``tdi`` are sampled on the rising edge of ``tck`` and
``tdo`` changes on the falling edge. Every register shifts with bit 0 nearest
``tdo``. Capture-IR loads ``4'b0001``. Test-Logic-Reset selects IDCODE. The
design has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not
provided. Outside Shift-IR and Shift-DR, and after ``trst_n``, ``tdo`` is 0.

.. list-table::
   :header-rows: 1

   * - IR code
     - Instruction
     - Data register
     - Length
     - Effect
   * - ``4'b0001``
     - IDCODE
     - IDCODE
     - 32
     - Capture-DR loads ``32'h0B5E_0001``
   * - ``4'b0010``
     - SCAN_MODE
     - bypass
     - 1
     - ``test_mode`` is 1 while this instruction is current, and every SRAM
       macro is disabled
   * - ``4'b0011``
     - BIST_RUN
     - bypass
     - 1
     - each entry into Run-Test/Idle sends one BIST request to the core
   * - ``4'b0100``
     - BIST_STATUS
     - BIST_STATUS
     - 36B + 109 (217 at B = 3)
     - Capture-DR loads the BIST results
   * - ``4'b1111`` and every other code
     - BYPASS
     - bypass
     - 1
     - none

IDCODE ``32'h0B5E_0001`` has version 0 (bits 31:28), part number 0xB5E0
(bits 27:12), manufacturer code 0 (bits 11:1) and bit 0 set to 1.

BIST_STATUS
-----------

Bit 0 of BIST_STATUS is ``done``. Macro m has its fail flag in bit ``9m+1``
and its first failing address, zero-extended to 8 bits, in bits
``9m+9:9m+2``. The first failing address is that of the first read of
the March sequence that returned a wrong word. After a session in which every
macro passed, only ``done`` is 1.

Capture-DR loads ``done`` and the results only if a BIST request has been
sent since ``trst_n`` was last asserted and the synchronised ``done`` is 1.
Otherwise it loads 0 into every bit. The start of a session clears ``done``
and the results, and its end sets ``done``. A core reset does not clear them,
so you can read a session's result during and after a core reset.

``done`` and the results have no reset, so they are undefined from power-up
until the first session starts. Only ``trst_n`` clears the record of a
request, and Test-Logic-Reset reached through ``tms`` does not, so you assert
``trst_n`` at power-up. A request that reaches the core while it is in reset
starts no session but is still recorded. If that happens before the first
session, BIST_STATUS can capture the undefined power-up values until a session
has started.

With B tail banks, macro m of slice s is ``m = (B + 1)s + b``, where b is the
tail bank or B for the hub bank. The map copies are macros 4B + 4 and 4B + 5,
the register files 4B + 6 to 4B + 11, and BIST_STATUS has 36B + 109 bits. The
table gives the macros at B = 3. In each staging FIFO, register file 0 holds
lanes 0 to 3, file 1 lanes 4 to 7 and file 2 the per-edge fields.

.. list-table::
   :header-rows: 1

   * - m
     - Macro
     - Fail bit
     - Address bits
   * - 0 to 2
     - slice 0, tail banks 0 to 2
     - 1, 10, 19
     - 9:2, 18:11, 27:20
   * - 3
     - slice 0, hub bank
     - 28
     - 36:29
   * - 4 to 6
     - slice 1, tail banks 0 to 2
     - 37, 46, 55
     - 45:38, 54:47, 63:56
   * - 7
     - slice 1, hub bank
     - 64
     - 72:65
   * - 8 to 10
     - slice 2, tail banks 0 to 2
     - 73, 82, 91
     - 81:74, 90:83, 99:92
   * - 11
     - slice 2, hub bank
     - 100
     - 108:101
   * - 12 to 14
     - slice 3, tail banks 0 to 2
     - 109, 118, 127
     - 117:110, 126:119, 135:128
   * - 15
     - slice 3, hub bank
     - 136
     - 144:137
   * - 16, 17
     - hub map copies 0 and 1
     - 145, 154
     - 153:146, 162:155
   * - 18 to 20
     - input 0 staging FIFO, register files 0 to 2
     - 163, 172, 181
     - 171:164, 180:173, 189:182
   * - 21 to 23
     - input 1 staging FIFO, register files 0 to 2
     - 190, 199, 208
     - 198:191, 207:200, 216:209

The bank addresses use 6 of the 8 bits, the register file addresses 7 and the
map addresses all 8.

A session runs for the time derived in the Indigirka-BWE specification,
section Budgets. While it runs, STATUS shows BIST and both inputs hold
``tready`` low. When every engine has finished, ``done`` is set and the engine
runs CLEAR, which writes zero to the hub map, and goes IDLE. You must reload
the hub map after every session.

Scan
====

Top chain ``4s + c`` on ``scan_in[4s+c]`` and ``scan_out[4s+c]`` is a segment
of top flops followed by chain ``c`` of slice ``s``. The chains exist in the
netlist after scan insertion. In the RTL the scan outputs are 0. You shift with
``test_mode`` at 1 (instruction SCAN_MODE) and ``scan_en`` at 1, with
``core_clk`` and ``reg_clk`` at 100 MHz and in phase. While ``test_mode`` is 1,
every SRAM macro is disabled, so shift and capture neither write a macro nor
change its read data, and each macro's outputs hold the last word read. Each
chain inverts, as every scan flop has only a QN output. After scan the mission
state is undefined, so you assert ``core_rst_n`` and ``reg_rst_n`` before
mission use.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource, or says that the order is free.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both inputs carry edges for one vertex.
     - Every edge is applied. The order between the inputs is free.
   * - Both inputs have an edge for one bank in one cycle.
     - One is issued and the other waits for a later cycle. Which goes first
       is free.
   * - Both inputs carry edges for one hub.
     - Every edge is applied to some replica. The split over the replicas
       is free.
   * - A register access and a hub map lookup.
     - They never meet. The map is accessed from the register port only in
       IDLE, and the classifiers look it up only in ACCUM, MERGE and DRAIN.
   * - A map write or read outside IDLE (during a tile, CLEAR or BIST).
     - Acknowledged and not performed. A read returns 0. MAP_BUSY is set.
   * - A TILE_BASE write during a tile.
     - Takes effect at the next tile start. If the write is performed in the
       same core cycle as an automatic start, the new tile gets the old
       value. Since you cannot place a write on a given core cycle, a write
       close to an automatic start may apply to either tile, and STATUS shows
       which base is active.
   * - An AUTO_START write close to the end of a tile.
     - The value held when the output ``tlast`` is accepted decides. A write
       close to that cycle may apply to this tile or to the next.
   * - A map write that gives one hub index to two vertices of the word.
     - Refused with MAP_DUPLICATE.
   * - A map write that gives a hub index held by a vertex in another word.
     - Refused with MAP_DUPLICATE.
   * - A map write that moves a hub index between vertices of the word, or
       rewrites the word unchanged.
     - Accepted. The word's old table entries are replaced together.
   * - A beat with a reserved sideband bit set.
     - Dropped and counted in DROPn. With ``tlast`` it still ends the input.
   * - A beat for another tile base.
     - Dropped and counted in DROPn. With ``tlast`` it still ends the input.
   * - A beat whose ``v`` is 768 or more.
     - Dropped and counted in DROPn. With ``tlast`` it still ends the input.
   * - A beat with mask 0.
     - Taken, nothing added, not counted as dropped. With ``tlast`` it still
       ends the input.
   * - A beat offered after the input's ``tlast``.
     - Not taken until the next tile starts. It then belongs to that tile.
   * - CTRL.START outside IDLE.
     - Ignored. No error bit is set.
   * - A BIST request during a tile.
     - The session starts and the tile is abandoned. Both inputs drop
       ``tready`` within 6 core cycles after the ``tck`` edge that enters
       Run-Test/Idle with BIST_RUN. The output sends no further beat of the
       tile except one already presented, which stays until it is accepted.
       That beat belongs to the abandoned tile and may carry ``tlast``, and
       its transfer neither ends nor counts any later tile. The tile's other
       beats, staged edges and sums are lost, and TILES does not count the
       tile. After the session the engine runs CLEAR, which also clears the
       hub map, and goes IDLE whatever AUTO_START holds. The message unit
       must restart its streams at a tile boundary. The writeback unit must
       discard the held beat and treat the request like a reset of the
       stream.
   * - A BIST request whose ``tck`` edge comes within 6 core cycles of an
       output ``tlast`` or of a tile start.
     - The ending tile may still end and be counted, and the next tile may
       start, before the session abandons the tile in progress.
   * - A BIST request while a session runs.
     - The session starts again from the beginning, and ``done`` stays 0
       until the new session ends.
   * - A register access during BIST.
     - Performed, except that map accesses are refused with MAP_BUSY.
   * - A W1C write to INTERRUPTED in an access that a core reset
       interrupts.
     - INTERRUPTED is set.

Resets
======

The minimum length of each reset is given in the Indigirka-BWE
specification, section Resets. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Port
     - Outcome
   * - ``core_rst_n``
     - edge inputs
     - ``tready`` falls within 6 core cycles after the assertion. Beats
       taken before are lost with the tile. After the release ``tready``
       stays low through CLEAR and IDLE until a tile starts, and the message
       unit must then begin a new tile.
   * - ``core_rst_n``
     - output
     - ``tvalid`` falls within 6 core cycles after the assertion. A beat not
       yet accepted and the rest of the tile are lost, and the tile has no
       ``tlast``.
   * - ``core_rst_n``
     - register port
     - An access in progress ends as in the interrupted-access rule below.
       Registers and counters take their reset values, and the hub map reads
       0 once CLEAR has ended.
   * - ``core_rst_n``
     - TAP
     - The TAP is not affected. A BIST session in progress is abandoned, and
       BIST_STATUS reads 0 until a new session ends. The result of a
       finished session is kept through the reset.
   * - ``reg_rst_n``
     - register port
     - ``csr_ack`` falls within 4 ``reg_clk`` edges after the assertion and
       is 0 while the front end is in reset. An access in progress is
       abandoned without an acknowledge. The core may or may not have
       performed it, and a read's data is lost. INTERRUPTED is cleared.
   * - ``reg_rst_n``
     - other ports
     - Not affected. A tile in progress continues.
   * - ``trst_n``
     - TAP
     - The controller goes to Test-Logic-Reset, the instruction register
       holds IDCODE and ``test_mode`` falls. A shift in progress is
       abandoned.
   * - ``trst_n``
     - other ports
     - Not affected. A BIST session in progress runs to its end, and no
       session is started by the reset. A ``trst_n`` asserted within 2 core
       cycles after the ``tck`` edge that enters Run-Test/Idle with BIST_RUN
       may cancel that request.

The register port follows these rules when one side is reset (the
interrupted-access rule).

#. The front end keeps a core-ready flag, synchronised into ``reg_clk``,
   that is 1 while the core is out of reset.
#. A request made while core-ready is 0 waits without an acknowledge.
#. The core performs a request only on a rising edge of the request level
   that it receives through its synchroniser. The flop that holds the
   previous level has no reset, so a request level that is still high after
   a core reset is not performed again.
#. An access is in progress from the request until its acknowledge. If
   core-ready falls while the front end still waits for the core, it
   acknowledges the access once with ``csr_rdata`` 0 and sets INTERRUPTED.
   If the core's done level arrives first, the access ends normally, and a
   read returns the register's value. The core's read data register has no
   reset, so a core reset that arrives while the done level is crossing
   cannot change the data. A write that a core reset cuts may have been
   performed, and the reset removes any effect it had. A core reset after
   the acknowledge does not affect the access.
#. After an interrupted access, and after ``reg_rst_n``, no access starts
   until core-ready is 1 and the core has lowered its done level from the
   previous access.
#. You should hold ``csr_req`` at 0 while ``reg_rst_n`` is asserted. A request
   still high when the front end leaves reset is taken as a new access and
   performed once. A write repeated this way leaves the same state, because
   every register write is idempotent and a repeated START is ignored outside
   IDLE.

An access in the first cycle after a reset ends is handled as follows.

* After ``core_rst_n``, a register request waits until core-ready is 1, a few
  ``reg_clk`` cycles after the core's release, and is then performed. A map
  access is refused with MAP_BUSY until CLEAR has ended, at most 280 core
  cycles after the release, so you wait for STATUS.IDLE before you load the
  map. A BIST request made while the core is in reset, or less than 4 core
  cycles after the release, may be ignored, and a later one is served.
* After ``reg_rst_n``, the front end takes ``csr_req`` once its synchroniser
  has released, and starts the access when the core's done level is low.
* After ``trst_n``, the first rising edge of ``tck`` is taken by the
  controller. ``tms`` must be 1 across the release.

Slice ports
===========

Every ``bwe_slice`` port is in the ``core_clk`` domain. Every input is
registered right after its pin, and every output comes straight from a
register. Fields of the two edge slots and of the four merge slots are packed
with slot 0 in the low bits.

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Direction
     - Clock
     - Description
   * - ``core_clk``
     - 1
     - in
     - own
     - core clock
   * - ``core_rst_n``
     - 1
     - in
     - ``core_clk``
     - synchronous reset, active low, from a register at the top
   * - ``slice_id``
     - 2
     - in
     - static
     - slice number, strapped at the top
   * - ``dsp_in_valid``
     - 2
     - in
     - ``core_clk``
     - edge slot valid, one bit a slot (slot 0 from input 0)
   * - ``dsp_in_hub``
     - 2
     - in
     - ``core_clk``
     - the slot's edge goes to the hub bank
   * - ``dsp_in_slice``
     - 4
     - in
     - ``core_clk``
     - destination slice, 2 bits a slot
   * - ``dsp_in_bank``
     - 6
     - in
     - ``core_clk``
     - tail bank, 0 to 2, 3 bits a slot
   * - ``dsp_in_word``
     - 12
     - in
     - ``core_clk``
     - tail word, or hub index for a hub edge, 6 bits a slot
   * - ``dsp_in_lanes``
     - 256
     - in
     - ``core_clk``
     - eight BF16 lanes, 128 bits a slot
   * - ``dsp_in_mask``
     - 16
     - in
     - ``core_clk``
     - lane enables, 8 bits a slot
   * - ``dsp_in_cmd_op``
     - 2
     - in
     - ``core_clk``
     - command, 0 none, 1 drain read, 2 merge read, 3 clear
   * - ``dsp_in_cmd_slice``
     - 2
     - in
     - ``core_clk``
     - slice that takes a drain read
   * - ``dsp_in_cmd_bank``
     - 3
     - in
     - ``core_clk``
     - tail bank of a drain read, 0 to 2
   * - ``dsp_in_cmd_word``
     - 6
     - in
     - ``core_clk``
     - tail word of a drain read, or hub index of a merge read
   * - ``dsp_in_cmd_vertex``
     - 10
     - in
     - ``core_clk``
     - local vertex returned with a drain read
   * - ``dsp_out_*``
     - as ``dsp_in_*``
     - out
     - ``core_clk``
     - the ``dsp_in`` registers, passed to the next slice east
   * - ``rdo_in_valid``
     - 1
     - in
     - ``core_clk``
     - readout word valid, from the next slice east
   * - ``rdo_in_data``
     - 256
     - in
     - ``core_clk``
     - readout word
   * - ``rdo_in_vertex``
     - 10
     - in
     - ``core_clk``
     - local vertex of the readout word
   * - ``rdo_in_merge_valid``
     - 4
     - in
     - ``core_clk``
     - merge slot valid, slot k for slice k
   * - ``rdo_in_merge``
     - 128
     - in
     - ``core_clk``
     - merge slots, one FP32 lane of 32 bits each
   * - ``rdo_out_*``
     - as ``rdo_in_*``
     - out
     - ``core_clk``
     - readout toward the top, west edge
   * - ``bist_start``
     - 1
     - in
     - ``core_clk``
     - one-cycle pulse that starts the slice's BIST session
   * - ``bist_done``
     - 1
     - out
     - ``core_clk``
     - 1 from the end of the session until the next ``bist_start`` or reset
   * - ``bist_fail``
     - 4
     - out
     - ``core_clk``
     - fail flag per macro, bits 0 to 2 tail banks, bit 3 hub bank, kept
       from the first failure until the next ``bist_start``, and 0 while the
       slice is in reset
   * - ``bist_fail_addr``
     - 24
     - out
     - ``core_clk``
     - first failing address, 6 bits a macro in the order of ``bist_fail``
   * - ``scan_en``
     - 1
     - in
     - ``core_clk`` in shift
     - scan shift enable
   * - ``test_mode``
     - 1
     - in
     - static
     - test mode from the TAP, which disables the slice's macros while it is 1
   * - ``scan_in``
     - 4
     - in
     - ``core_clk`` in shift
     - slice scan chain inputs
   * - ``scan_out``
     - 4
     - out
     - ``core_clk`` in shift
     - slice scan chain outputs, 0 in the RTL

The ``dsp_in`` and ``rdo_out`` ports are on the west edge, the ``dsp_out`` and
``rdo_in`` ports on the east edge, and the rest on the south edge.

Slice behaviour
---------------

The cycles below count from cycle c, in which an edge slot or command is in
the slice's ``dsp_in`` registers. The same values are on ``dsp_out`` in cycle
c, so the next slice east has them in cycle c+1.

* The slice takes edge slot i when ``dsp_in_valid[i]`` is 1 and the slot's
  ``dsp_in_slice`` field equals ``slice_id``. A hub edge goes to word
  ``dsp_in_word`` of the hub bank, and a tail edge to word ``dsp_in_word`` of
  tail bank ``dsp_in_bank``. The lanes whose mask bits are 1 are added.
* The slice takes a drain read when ``dsp_in_cmd_slice`` equals
  ``slice_id``. Every slice takes a merge read or a clear, whatever
  ``dsp_in_cmd_slice`` holds.
* An edge or read command uses the bank's port at c+2 (read) and c+7 (write).
* An edge to a word that the same bank took an edge for 2, 3 or 4 cycles
  earlier adds to that edge's forwarded result, so every update is applied.
  A read command takes its word from the macro and is never forwarded.
* A drain read puts the word on ``rdo_out_data`` with ``rdo_out_valid`` and
  ``rdo_out_vertex`` set to ``dsp_in_cmd_vertex`` in cycle c+5, and writes the
  word back as zero.
* A merge read puts lane i of the hub word into merge slot ``slice_id`` of
  ``rdo_out_merge`` in cycle c+5+i, for i from 0 to 7, and writes the word
  back as zero.
* A clear writes zero to words 0 to 63 of every bank of the slice in the 64
  cycles from c+1.
* A word that the next slice east holds on its ``rdo_out`` in cycle x is on
  this slice's ``rdo_out`` in cycle x+2, and so are the merge slots other than
  the slice's own.

The slice never stalls and returns no credit, so the top must keep these
rules, and the slice's behaviour is not defined when one is broken.

* A bank takes an edge or command in cycle t only if it took nothing in t-1
  and t-5. Two edges in one cycle never go to one bank.
* A read command never reaches a bank within 4 cycles after an edge to the
  same word.
* Merge reads are at least 8 cycles apart.
* Nothing else is sent to a slice while its clear runs.
* The slice's own readout word never falls due on ``rdo_out`` in the same
  cycle as a word passed from ``rdo_in``.
* Nothing is sent to a slice from its ``bist_start`` until its ``bist_done``
  rises.
