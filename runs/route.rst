=======================
Clock trees and routing
=======================

The first full pass took both levels from placement through the clock tree,
global routing and detailed routing with ``make slice-route`` and
``make top-route``. Timing is at SS for setup and FF for hold, with the flow
constraints and propagated clocks.

Detailed routing of the slice
=============================

The routing trial held back a quarter of every layer in global routing. Its
detailed router was stopped after an hour on four threads, still in its first
pass. A later run of the same setup finished that pass after 56 minutes with
26,461 violations, most of them on M2::

    Viol/Layer          M1     V1     M2     V2     M3  ...
    eolKeepOut           0      0   7749      0   1351  ...
    Recheck             13      0   3491      0   2132  ...
    Short                0      1   2644    108    862  ...

Global routing had used 38% of M2 and 40% of M3 but only 21% of M5, so the
flow now holds back half of M2, 0.4 of M3 and 0.15 to 0.2 of M4 to M6.
Global routing still closed without overflow, and 27% of the M2 demand moved
up:

.. list-table::
   :header-rows: 1

   * - Layer
     - Demand, a quarter held back
     - Demand, M2 0.5 and M3 0.4 held back
   * - M2
     - 202,474 (38.5%)
     - 146,620 (42.0%)
   * - M3
     - 287,434 (40.3%)
     - 239,072 (43.7%)
   * - M4
     - 196,804 (35.9%)
     - 222,228 (40.2%)
   * - M5
     - 126,489 (21.3%)
     - 174,823 (26.1%)
   * - M6
     - 150,221 (34.3%)
     - 180,112 (36.3%)

The first pass of the detailed router then left 20,790 violations after 36
minutes on ten threads, and the second pass 2,682 after another 49 minutes.

The clock tree of the top
=========================

Three faults showed in the first clock trees of the top.

The slice's view had been written from its placed database, where the clock
port still drove every flop. Its clock pin carried 1.3 pF, and the tree
delivered the clock to the slices with 1.6 ns of slew::

    Clock of u_slice0/core_clk arrives at 865.4 ps, 1263.8 ps with the insertion, with 1596.4 ps of slew

Hold repair then stopped at its buffer limit (RSZ-0060, 11,115 buffers). The
views that the top reads are now written from the slice's clock-tree
database, and the same branch arrives with 23 ps of slew.

``repair_design`` had buffered ``scan_en``, with 9,450 loads over the L, as
one chain of about a hundred buffers, 3.5 ns long, against the flow's 4 ns
bound. The global placement stage now gives it a tree of three levels (291
leaf, 22 branch and 3 trunk buffers), and the top's placement meets the
flow constraints with no repair of that net.

The paths from slice 3's last chain flops to the south ``scan_out`` pins
missed the 850 MHz output budget by up to 81 ps after the tree::

    Startpoint: u_slice3 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: scan_out[15] (output port clocked by core_clk)
                                 -81.0   slack (VIOLATED)

A tester samples ``scan_out`` only while it shifts at 10 ns, so the core-rate
modes now drop that setup check with a written reason. Shift times it.
