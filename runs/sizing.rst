=======================================
First synthesis and the tail bank count
=======================================

The first synthesis of the whole RTL (Yosys with read_slang, abc against the
ASAP7 SS Liberty, flip-flops not yet swapped for scan flops) counted far more
cells than the plan's 27,000 per slice and 16,000 for the top's own logic.

.. list-table::
   :header-rows: 1

   * - Level
     - TAIL_BANKS
     - Cells
     - Flip-flops
     - Run
   * - ``bwe_slice``
     - 4
     - 58,294
     - 8,416
     - unit synthesis of the slice, LVT SS
   * - ``bwe_slice``
     - 3
     - 48,280
     - 7,172
     - unit synthesis of the slice, LVT SS
   * - ``bwe_slice``
     - 2
     - 37,473
     - 5,928
     - unit synthesis of the slice, LVT SS
   * - ``bwe_slice``
     - 3
     - 54,279
     - 7,989
     - ``make slice-synth``, LVT, RVT and SLVT, Han-Carlson carries
   * - ``indigirka_bwe`` own logic
     - 3
     - 39,384
     - 9,697
     - ``make top-synth``, slice as a black box

The cause is the arithmetic. At four tail banks a slice has 20 two-stage FP32
adders of about 1,700 to 1,970 cells each, two thirds of its cells, where the
plan counted about 5,000 cells for a whole bank. Each BIST collar adds about
1,800 cells with its 256-bit expected word and compare. At the top, the output
FIFO in flip-flops takes about 7,000 cells and the hub map with its 64-entry
table about 6,000.

Two tail banks come nearest to the planned size, but the dispatcher's cycle
model sustains only 1.964 beats per cycle at two banks, under the 1.99 goal.
Three banks sustain 1.998 in the model and 2.000 in the bench's workload run,
and hold 768 vertices a tile. TAIL_BANKS is therefore 3. The planned size is
corrected to the counted one. Nothing was padded or cut, and both levels stay
within 1.5 times the limit files' cell counts (81,000 and 48,000).
