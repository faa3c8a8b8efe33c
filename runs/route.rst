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

The detailed router then converged on ten threads in 2 hours 29 minutes
(``make slice-route``, 21.4 CPU hours, 23.9 GB at its peak):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations left
     - Minutes
   * - first
     - 20,790
     - 36
   * - 1 to 3 (optimization)
     - 2,682, then 1,810, then 39
     - 49, 36, 15
   * - 4 to 6 (guides and stubborn tiles)
     - 7, 7, then 0
     - 3, 0.4, 9

The violations that remain after the first pass sit mostly on M2, where the
cells' pins are reached. The next pass should look at pin access before it
looks at layers again, since holding back M2 cut the first pass's count by
only a fifth.

Slice at the finish
===================

The finish stage fills the rows, names the four scan output buffers
``scan_out_buffer_N`` and extracts the wires with the kit's rule set. The
first complete sign-off run showed that the names ``scan_out[N]_buffer``,
with a bit index before their end, defeat the parasitics reader::

    [WARNING STA-1648] .../SS.spef line 1435147, instance scan_out\[0\]_buffer:A not found.
    fail SS: 8 of 66763 loaded nets have no or partial parasitics (unrouted or open?)

Power and IR drop could not run for that reason. The scan stage that creates
the buffers should give them plain names in the next pass, so that the
rename in the finish stage can go.

.. list-table::
   :header-rows: 1

   * - Figure (``make slice-gds``, flow constraints)
     - Result
   * - cells, without fill and taps
     - 65,892 (7,989 flops)
   * - utilisation of the core
     - 57.4%
   * - SLVT share
     - 4.1%
   * - setup WNS / TNS at SS
     - -7.1 / -17.4 ps
   * - hold WNS at FF
     - -0.4 ps (one endpoint)
   * - detailed-routing violations
     - 0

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

The top after its clock tree
============================

With those three fixes the top's clock-tree stage closed to 0.0 ps of setup
and 6.2 ps of hold (SS and FF, flow constraints, placement parasitics, 41,268
cells placed, 3.5% of them SLVT). Its tree is far from balanced, though. The flops' clock
arrives between 274 and 719 ps at SS (445 ps of skew in
``cts.skew.rpt``), and the repair covered the difference with hold buffers.

Global routing of the top closed without overflow after 15 extra iterations
(701,504 um of wire), and the routed estimate of the clock wires moved the
tree further. Timing before repair was -200.3 ps of setup and -154.6 ps of
hold:

* Setup: the output FIFO's clock gate takes its enable from
  ``m_axis_tready``, whose budget leaves 55% of the period outside, and the
  gate is clocked 430 ps before the flops. Repair reached -184 ps on 26
  endpoints. The cure is in the RTL (a registered enable, or no gate on that
  path).
* Hold: paths between flops of one clock, such as the register port's write
  data into the hub map's data register, see 255 ps of skew at FF::

      382.6  382.6   clock network delay (propagated)   (launch)
      637.6  637.6   clock network delay (propagated)   (capture)
                     -154.6   slack (VIOLATED)

Hold repair over 1,972 endpoints made no progress in an hour and was
stopped, so the top has no routed database, GDS or sign-off run. The next
pass must balance the top's tree (its delay chains are cut by
``flow/cts.tcl`` to favour the slice's gated adders, which the top does not
need) and build it with wire values that global routing confirms, before
any more repair.

Complete sign-off of the slice
==============================

The second complete run (``signoff run signoff/bwe_slice.toml --record``),
after the finish stage renamed the scan output buffers, passed size, design,
bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna, power (30.5 mW), ir, drc, lvs,
corners, parasitics, sdc, constrained and exceptions on every measured item.
Three checks miss and stand in ``signoff/pending``::

    fail setup/func/SS: -0.007067 ns (at least 0), g_bank[2].u_engine.stage_valid[3]_reg/QN to g_bank[2].u_engine.g_lane[1].u_add.stage1_aligned[25]_reg/D; 5 of 17086 endpoints miss
    fail hold/func/FF: -0.000355 ns (at least 0), lanes_q[105]_reg/QN to g_bank[0].u_engine.addend_q[0][25]_reg/SI; 1 of 17090 endpoints miss
    fail port_skew/func/SS/core_clk: 0.07066 ns (at most 0.0588), u_readout.chain_data_q[6]_reg/CLK at 0.2221, mean 0.2928
    fail port_buffers: 35 ports meet logic with no buffer or pad between

The drc check ran its deck on 58 of the die's 288 windows, as it draws them,
and judged no marker. The figures of the run are in ``signoff.csv``.
