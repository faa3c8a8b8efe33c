=====================
Placement at 850 MHz
=====================

Both levels were taken through synthesis, floorplan, power grid, global
placement with scan stitching, timing repair and detailed placement by
``make all``. Timing is read at SS with the func constraints, 35 ps of setup
uncertainty and 5% derates, before the clock tree.

Ripple carries in the adders
============================

The first slice placement (four tail banks) missed by about 500 ps at global
placement, with repair stalled at its first iteration::

    Startpoint: g_bank[3].u_engine.select_q[1]_reg
    Endpoint: g_bank[3].u_engine.g_lane[0].u_add.stage1_aligned[24]_reg
                                -505.5   slack (VIOLATED)
    0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -380.490 | -325708.6 | -226370.9 | 1165 | ...stage1_aligned[24]_reg/D

Yosys's default carry mapping had built ripple chains in every FP32 adder, and
the slice missed by 303 ps already at synthesis. The flow now maps carries
with Yosys's Han-Carlson adder and a delay target of 800 ps, for about 85
cells more. The adder itself was then restructured (operands ordered by
exponent alone, the sign of a near difference from a fraction compare, and
rounding folded into the far adder's carry tree), which took the bank
engine's stage 1 from about 1,165 to 988 ps and stage 2 from 1,136 to 810 ps
with an ideal clock.

Scan inputs timed at core speed
===============================

The first top placement missed by 257.6 ps, all on paths from the south-edge
``scan_in`` ports to SI pins at the north of the west strip::

    Startpoint: scan_in[15] (input port clocked by core_clk)
    Endpoint: u_output_stage.g_entry[8].entry_q[72]_reg/SI
    indigirka_bwe place func: setup WNS -257.6 ps, TNS -502.9 ps, hold WNS 10.0 ps

OpenSTA times the SI arc even with ``scan_en`` held at 0. These paths carry
data only in shift, which times them at 10 ns, so func, capture and bist now
drop their setup check with a written reason, and keep the hold check. A
second cause was found in the same run. The lockup latch at each slice
entry first sat at the end of the top segment and left a 500 um wire in half
a cycle (-350 ps). The flow now places it beside the slice's pin.

Results
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Utilisation
     - SLVT
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
   * - ``bwe_slice``
     - 57,469
     - 7,570
     - 54.3%
     - 4.2%
     - -13.5 / -16.8
     - 9.8
   * - ``indigirka_bwe``, first
     - 41,724
     - 6,562
     - 81.6% of the L
     - 4.5%
     - -257.6 / -502.9
     - 10.0
   * - ``indigirka_bwe``, scan inputs excepted
     - 41,663
     - 6,557
     - 81.6% of the L
     - 4.4%
     - 0.0 / 0.0
     - 10.1

The slice's worst path runs from the ``dsp_in`` register to the east-edge
``dsp_out`` pin 166 um away, since one register feeds both the bank engines
and the pass-through. The next is the bank engine's forward select, whose
register fans out to more than 100 loads in the cycle of the adder's
alignment stage. Both are within the 59 ps that the trial netlist allows, and
both are the first candidates for the next RTL change.

Scan chains: the slice has 4 chains of 1,997 or 1,998 flops. Each of the 16
top chains is a top segment of 590 or 591 flops and one slice chain, so every
chain is within 0.05% of the mean. A lockup latch sits at each slice entry and
where chain 0 crosses from reg_clk to core_clk.

Not checked here: hold with a built clock tree, routing, IR drop, DRC and LVS.
