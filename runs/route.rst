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

The slice's databases were built by the scripts as they stood before the
top's clock-tree, port-buffer and global-routing settings of the second
pass were added. Those settings are off for the slice; a rerun of its
placement stage with the new script differed from the kept database only in
the mirroring of one flop (``u_readout.chain_data_q[87]_reg``, S against
FS), and the later stages were not rerun.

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

The top's second clock tree
===========================

The top's flops sit in the west strip, beside the staging macros, but 240
registers stand east of the slices' west edge: lockup latches at the slice
crossings, the BIST controller's request and done flops and one lane of
the merge tree's receive registers, in the channels. With them in, the tree
builder's bounding box spanned the die, its branch points fell over the
slices, and the detours reached the strip again through long wires::

    clkbuf_6_14__f_core_clk_regs/Y   (BUFx12f)    31.0 ps
    wire7460/Y                       (BUFx16f)    69.2 ps   42.9 fF
    clkbuf_leaf_119_core_clk_regs/Y  (BUFx8)     124.5 ps

The strip's flops were clocked between 512 and 707 ps at SS. A tap at the
tree's root could not clock the farthest slice early enough either: its
clock pin lies on its south edge, about 600 um from the port.

``flow/cts.tcl`` now does four things that the level's settings turn on
(``cts_far_of_master``, ``cts_cut_delay_chains``, ``cts_balance_blocks``
in ``flow/config/indigirka_bwe.tcl``):

* It takes the registers east of the slices' west edge off the tree before
  the build, and hangs them afterwards in clusters of up to 16 within
  20 um, each on a buffer driven from the tap that best matches the flops'
  mean arrival.
* It keeps the tree builder's delay chains, which balance the gated
  branches; the slice cuts them.
* It gives each slice a trunk of its own from the clock port, buffered
  along its length. One shared trunk clocked the farthest slice's registers
  at 442 ps plus its insertion, and a delay buffer on one branch moved the
  others.
* It brings the nearer slices to the farthest with delay buffers ahead of
  their trunks, and the top's flops to the slices with delay buffers ahead
  of the register tree's root, adding or removing one at a time until the
  mean of all the flops is nearest the slices.

The top reads the slice's hand-off views, written from the routed and
extracted slice. Their clock insertion at SS is 162.7 to 288.1 ps, about
25 ps shorter than the clock-tree view's that the first pass used.

``make top-cts`` then logged::

    Clock of u_slice0's registers at 690.3 ps, the latest block's at 686.3 ps
    Clock of u_slice1's registers at 682.8 ps, the latest block's at 686.3 ps
    Clock of u_slice2's registers at 686.9 ps, the latest block's at 686.3 ps
    Delayed the core_clk register tree by 10 buffers of 29.1 ps: its flops at 664.7 ps, the blocks' at 686.3 ps
    Mean clock arrival at SS of all the core_clk flops: 672.7 ps, the blocks' registers at 678.3 ps

The first run of this tree, after repair and legalisation, clocked the
top's own flops between 639 and 718 ps at SS (5th to 95th percentile,
placement parasitics). The gated entry registers of the output FIFO
(4,609 flops, median 645 ps) ran about 50 ps ahead of the ungated ones, and
the input registers of ``s1_axis`` about 40 ps behind. The stage closed to
-3.4 ps of setup and 7.5 ps of hold with 9,201 hold buffers, 905 of them in
20 by 17 um beside the ``s1_axis`` pins. Global routing then left 4
overflows there (M4 and M6, capacity 14, usage 18) after its 50 extra
iterations, and read -1,019 ps on the slice readout wires to the output
FIFO before repair; it was stopped.

The stage now also delays each leaf buffer or clock gate whose flops run
15 ps or more ahead of the mean, with buffers of about 25 ps, in two
passes::

    Flops of core_clk at SS, 5th, 50th and 95th percentile: 633.7 670.4 727.6 ps
    Delayed 21 of 508 leaf buffers and clock gates of core_clk, whose flops' mean was 672.7 ps
    Delayed 25 of 508 leaf buffers and clock gates of core_clk, whose flops' mean was 682.6 ps
    Flops of core_clk at SS, 5th, 50th and 95th percentile: 670.1 686.0 727.6 ps

Moving late leaves to earlier taps within 40 or 80 um was tried on the
first run's database and spread the flops further (95th percentile from
718 to 747 ps), since each move loaded its new tap; late leaves stay.

After repair and legalisation (``make top-cts``, SS, placement parasitics)
the top's flops are clocked between 668 and 718 ps (5th to 95th
percentile, median 697 ps), and the slices' registers at 681, 681, 719 and
702 ps (clock pin plus the view's insertion). Setup closed to 0.0 ps and
hold to 8.0 ps with 10,765 hold buffers (82.4% of the L's placeable area
used, macros included). Most hold buffers sit on scan shift paths: in the
first run, 4,493 of the hold-buffer chains ended on a scan input. The chains
are stitched in placement order before the tree, so a shift hop often
crosses between leaves whose clocks differ by more than a flop's
clock-to-output at FF. Chains ordered by clock leaf after the tree would
need far fewer; that is open.

The output FIFO's clock gate
----------------------------

The first tree of this pass missed setup by 206.1 ps at the output
register's clock gate, whose enable follows ``m_axis_tready``::

    Startpoint: m_axis_tready (input port clocked by core_clk)
    Endpoint: u_output_stage.u_output_gate.u_gate
                          685.3  685.3   clock network delay (propagated)
                          439.6 1615.6   clock network delay (propagated)
                                -206.1   slack (VIOLATED)

The gate stands in front of 273 flops spread over 43 by 93 um, so the tree
builder clocks it 246 ps ahead of them, and the port's budget leaves 45% of
the period inside. The output register now loads by enable on the ungated
clock (``rtl/bwe_output_stage.sv``). The top's bench and coverage pass on
the change (``signoff run signoff/indigirka_bwe.toml --only
lock,design,bench,coverage``), and its mutants catch 27 of 30 and 18 of 20
control mutants (``make mutants``), with the same three survivors as
before. Before repair, the worst path from ``m_axis_tready`` then missed by
63.5 ps, into ``u_output_stage.last_q_reg``, and repair closed it.

Global routing of the top, second pass
======================================

With the second tree, the first global route of the top still ran 50
extra iterations and left 4 overflows at one cell of the west strip
(capacity 14, usage 18 on M4 and M6), beside the ``s1_axis`` pins, where
hold repair had put 905 buffers. The top used only 15 to 26% of M4 to M7,
so it now holds back 0.1 of M4 and M5 and 0.05 of M6 and M7 (M2 and M3
as before). The next route closed without overflow after 14 extra
iterations, in 4 minutes 12 seconds, with 680,108 um of wire::

    Timing after global_route: setup WNS -79.3 ps, TNS -1340.5 ps, hold WNS -22.6 ps
    Timing after global_route_repair: setup WNS -38.0 ps, TNS -305.0 ps, hold WNS -5.5 ps

Repair added 1,093 hold buffers, the second route closed without overflow
too, and antenna repair found no violation. The stage's setup limit of
-30 ps stopped it. All the worst paths run from the merge tree's high adder
into the total adder's gated first stage, whose clock gate's flops are
clocked 100 ps ahead of the launching register (706.8 against 605.6 ps),
through 27 cells of the adder's alignment logic. The slice's setup came out
7 ps better after detailed routing and extraction than at its repaired
global route (-14.1 to -7.1 ps), so the top's limit is now -50 ps, and the
routed top is repaired again.

Detailed routing of the top
===========================

The detailed router took the repaired global route on twelve threads
(``make top-route ROUTE_THREADS=12``). Its first pass ended after 31 minutes
with 59,480 violations, against the slice's 20,790, and most of them lie on
M6 and M7::

    Viol/Layer          M2     V2     M3     V3     M4  ...     M6     V6     M7
    Rect Only            0      0      0      0      0  ...   9952      0      0
    Short             1583     71    870     35    271  ...   5371   3745   1078
    eolKeepOut        5034      0    637      0    821  ...     37      0   9924
    Metal Spacing      421      0   1337      0    185  ...   3644      0    856

Global routing had held back only 0.05 of M6 and M7 after the overflow
fix above, while M7 also carries the supply straps every 5.4 um and the
slices block M1 to M6 over most of the die.

The first optimization pass, after 39 more minutes, cleared the lower
layers but not M6 and M7::

    [INFO DRT-0199]   Number of violations = 37348.
    Viol/Layer          M2     V2     M3  ...     M6     V6     M7
    Rect Only            0      0      0  ...   7268      0      0
    Short               98      3    245  ...   5864   3705   1656
    eolKeepOut         960      0    134  ...     27      0  10581
    Metal Spacing       44      0    600  ...   2319      0    723

The run was stopped there, since M6 and M7 were not converging. Every
signal pin of the slice's east and west edges is on M6 (720 on each edge,
0.4 by 0.032 um, about 0.22 um apart), so each slice-to-slice and
slice-to-strip connection meets its pin on M6. The top's grid
(``flow/pdn_indigirka_bwe.tcl``) joins the M2 rails to the M7 straps with
``add_pdn_connect -layers {M2 M7}`` everywhere, channels included: the
channel between slices 1 and 2 (x from 228.5 to 239.3 um) holds 3,512
supply vias and 583 M6 supply shapes in the global-routed database.

A second run of the same route in a scratch folder, stopped after the same
pass, wrote the markers (35,331 in ``route_drc.rpt``). They do not lie in
the channels: 31,315 lie over the slices, all within 20 um of the east or
west edge of slices 1, 2 and 3 (11,472, 11,878 and 7,965), none over
slice 0, and only 648 in the channels between slices. The largest kinds
are EOL keep-out on M7 (8,585), Rect Only on M6 (6,680), shorts on M6
(5,858) and cut shorts on V6 (3,705). So the channel stacks are not the
main cause. The misses sit where the router reaches the slices' M6 edge
pins from above, beside the top's M7 straps and the slices' own M6
supply; why slice 0, whose west pins are just as busy, has none is not yet
understood. That is where the next pass starts.

Cause: slices 1 to 3 stood off the top's M6 tracks
---------------------------------------------------

Both levels draw their routing tracks from the die's origin with the
platform's offsets; M6 runs east-west at a 64 nm pitch from 16 nm. The
slice's east and west pins lie on its own M6 tracks, 16 nm past a multiple
of 64 nm from its origin. Slice 0 stood at y = 181.440 um, a whole number
of pitches, so its pins fell on the top's tracks. Slices 1 to 3 stood at
y = 12.960 um, 32 nm (half a pitch) off: each of their 1,440 east and west
pins lay between two of the top's M6 tracks, and the router could reach
them only by off-track M6 and M7 wires. A script over the global-routed
database counted, per macro, the signal pins whose centre is off the
track grid of their layer: 0 for slice 0 and the eight staging memories,
1,440 for each of slices 1, 2 and 3. That matches the markers above.

The floorplan now puts each slice origin on the lcm of its pin layers'
pitches and the placement site (0.432 x 0.064 um): slices 1 to 3 at
y = 12.992 um and slice 0 at 181.504 um (channel 10.832 um), in a die of
600.048 x 347.760 um. All 6,536 macro and slice pins of the new floorplan
are on track. The level check (scripts/check_level.tcl) now judges every
memory and partition pin against its layer's tracks; its damaged top case
moves slice 1 half a pitch and the check fails it with 1,440 pins off.

Third pass on the top, slices on track
--------------------------------------

The same scripts from the floorplan on, with only the slice origins moved
(``make top-route``; THREADS=4 up to global routing, ROUTE_THREADS=12):

* clock tree: flops at 677.1 / 688.7 / 723.9 ps (5th / 50th / 95th
  percentile) at SS, 7,919 hold buffers, setup -5.7 ps, hold 8.2 ps,
  55,184 cells, utilisation 81.6%;
* global route: no overflow after 13 extra iterations, 676,493 um; -63.9 ps
  setup and -8.3 ps hold before repair, -24.2 ps (TNS -110.4 ps) and +3.6 ps
  after it, 371 hold buffers, no antenna violation, 55,684 cells. The worst
  paths run from the merge tree's receive registers into the high adder's
  first stage.

The detailed router's first pass left 23,932 violations (against 59,480
with the slices off track), most on M2 and M3, and M6 and M7 now held
about 1,000 of them. The next passes came down as the slice's had::

    pass          0       1      2     3    4    5    6    7
    violations    23,932  3,401  2,838 217  58   47   46   46
    minutes       23.8    34.9   19.6  13.4 5.1  1.5  1.8  1.7

The 46 left were 41 M3 spacing, 2 M3 shorts and 3 M2 end-of-line
keep-outs. The ninth pass is the router's first stubborn-tiles pass, with
larger windows; its memory grew from 20.6 to 49 GB in its first third and
the kernel killed the run, so no database was written. The scratch markers
of the earlier run put M3 spacing beside the supply via stacks (M2 to M7
under each M7 strap) in the west strip.

The route stage was then given ``-droute_end_iter 8`` for the top, to keep
the database after the plain passes. The rerun repeated the same counts
pass for pass, but the option names the last pass's index, so the router
ran the stubborn-tiles pass 8 as well, and it was killed for memory again
at the same point (39.4 GB at 30%, 49 GB at the kill). The top's route now
ends at pass 7 (``-droute_end_iter 7``). The ECO stage (``flow/eco.tcl``)
routes again, in the same passes, what timing repair touches and what the
route left.

The rerun ending at pass 7 (``make top-route``, ROUTE_THREADS=12, 6,699 s
with a CI run beside it) repeated the counts once more and wrote the
routed database with 46 violations in ``route_drc.rpt``: 41 M3 spacing and
2 M3 shorts, every one between a signal wire (most of them scan_en leaf
nets) and VSS, and 3 M2 end-of-line keep-outs. All but two lie in the west
strip (x from 3.3 to 51.8 um), each about 0.4 to 0.7 um west of a VSS M7
strap (3.7 um plus multiples of 5.4 um), where the grid's M2-to-M7 via
stacks land on M3; none lie beside VDD stacks.

The ECO stage (``make top-eco``, ROUTE_THREADS=12) extracted the routed top
and read setup -2.6 ps (TNS -4.6 ps, 2 endpoints) at SS and hold -4.4 ps
(16 endpoints) at FF, against -24.2 ps and +3.6 ps at global route. Repair
met both in the timing engine: two cells resized (one up, one Vt swap; the
worst endpoint was chain8_slice_lockup/D) and 19 hold buffers, leaving hold
at +5.2 ps; 21 instances changed and 44 nets were left to route. Its
detailed route then counted 801,279 violations at 20% of its first pass
and 1,286,525 at 50% (10.9 minutes, 28 GB), where the slice's trial had
counted none at 20%, so it was stopped. The router evidently does not take
the top's existing wiring as it stands after the incremental global route;
the cause is open. The top therefore has no final database, GDS or
sign-off run.

Cause: the ECO's extraction rewrote the wires
---------------------------------------------

Three probes on the routed top (twelve threads, each stopped early) found
the cause.

.. list-table::
   :header-rows: 1

   * - Probe
     - What ran before the detailed route
     - Violations at 10% of the first pass
   * - routed database as written
     - nothing
     - 60
   * - incremental global route alone
     - ``global_route -start_incremental`` and ``-end_incremental``
     - not routed; no net's guides changed
   * - extraction alone
     - ``extract_parasitics``
     - 791,623

The extractor rewrites every net's wire when it orders the shapes (all
57,759 wired nets changed their length and shape counts in the probe) and
drops the router's patches. The finish stage had already been written to
save its database before extraction for that reason, but the ECO stage
extracted first and then routed the rewritten wires. Extraction of a routed
stage is now a step of its own (``flow/extract.tcl``, run by the ECO rule
before ``flow/eco.tcl``), which writes only the parasitics. The ECO stage
reads them, and it saves its database before it extracts again for its own
report.

ECO stage, first trial on the slice
-----------------------------------

``flow/eco.tcl`` was run on a copy of the routed slice in a scratch folder
(six threads). Its extraction read the same figures as the slice's sign-off
run: setup -7.1 ps (TNS -17.4 ps, 5 endpoints) and hold -0.4 ps. Repair in
the incremental global route met both in the timing engine: four Vt swaps
took setup to +5.9 ps, and 20 hold buffers took hold to +5.1 ps; 24
instances changed and 50 nets were left to route. The stage's first count
of rerouted nets read 0, because repair_timing already takes the wires off
the nets that it changes; the stage now counts the nets left without wires.
Its detailed route was stopped at 20% of the first pass, at 24 GB, so as
not to starve the top's route of memory. The slice therefore has no ECO
result yet, and its recorded figures stay those of its route stage.

A first sign-off reading of the routed top
------------------------------------------

While the ECO was being mended, the routed top (the route stage's database
with its 46 violations, no ECO) was finished and streamed in a scratch
folder, and ``signoff`` ran every group but the bench, coverage, mutants,
gate-level simulation, DRC and LVS on it (two jobs, 78 minutes, stopped
before clocks, sdc, constrained and exceptions had reported). It decided
three things.

.. list-table::
   :header-rows: 1

   * - Check
     - Reading
     - What followed
   * - electrical
     - 279 pins over the 320 ps slew limit at SS (worst 498 ps), 9 at TT and
       8 at FF; all on long nets along the slices' west edges, such as
       dsp_lanes and chain_cmd_vertex (168 um, two loads, an INVx2 driver)
     - the ECO stage now runs ``repair_design`` on the extracted
       parasitics before timing repair
   * - slack
     - setup -4.6 ps (2 endpoints, m_axis_tready to the output stage's read
       select), hold -7.1 ps (scan_in[3] to a hub map register), in every
       mode; the ECO had read -2.0 ps and -4.4 ps on these paths
     - the ECO stage read its constraints before the parasitics, so the
       port budgets, which follow the clock's mean arrival, were taken from
       estimated clock wires (676.9 ps against 680.0 ps); it now reads the
       parasitics first
   * - ir
     - 11.4% on VDD and 24.0% on VSS against 1.8%; 189 mW in all, each
       slice counted at its own run's 30.46 mW; worst at the input 1
       staging memories in the west strip, and 30 to 70 mV on VSS even
       over the slices
     - open; the M8 and M9 straps are 1.6 um wide at a 50 um pitch for each
       rail, and sign-off takes 0.4 ohm a square on M7 to M9, so 25 um of
       one strap alone is about 6 ohm
   * - crossings
     - the BIST result crossings from the slices (u_slice*.bist_fail and
       bist_fail_addr into the TAP's data register) were unlisted, since
       the entry named them as slice_bist_fail; the test_mode entry matched
       no crossing, since every mode holds test_mode by case analysis
     - entries mended in ``signoff/indigirka_bwe.toml``
   * - equiv, rtl
     - the slices' scan inputs differ from the synthesised netlist, since
       the flow stitches them; rtl also found 141 registers of the output
       stage whose next state differed, all through registers that
       synthesis had merged or renamed (the slices' reset copies, the
       command channel's op delay line, the chain command registers)
     - the slices' scan inputs are listed as rewired under
       ``[[inserted]]`` and the merged registers under ``[[retimed]]``
   * - routing
     - the router's 46 markers again: 41 M3 spacing and 2 M3 shorts
       against the supply via stacks, 3 M2 end-of-line keep-outs
     - open

Size, structure, antenna, placement, grid, power, macros, parasitics and
corners found nothing failing in that reading.

The ECO with slew repair
------------------------

The mended ECO stage (``make top-eco``, ROUTE_THREADS=12) read the routed
top at setup -5.1 ps (TNS -7.7 ps) and hold -8.1 ps, the finish stage's
figures, with 279 slew misses. ``repair_design`` found 233 slew
violations, resized 110 cells and put 20 buffers into 161 nets; setup repair
resized one cell and hold repair added 20 buffers. 151 instances changed,
and 302 nets were left to route.

Its first run was killed by the kernel for memory in the router's third
pass (29.6 GB), while a sign-off reading ran beside it. The rerun alone
went as follows.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Minutes
   * - 0
     - 2,180
     - 21.4
   * - 1
     - 174
     - 19.2
   * - 2
     - stopped at 80%
     - 4.5

In its third pass the router stopped with ``[ERROR DRT-1231] Pin
u_merge_tree.u_add_total.stage1_large[17]_reg/SE does not have access
point``. That register was not changed, no changed cell lies within 5 um
of it in its row, and its scan enable net (scan_en_leaf_107_y) kept its
wires, so the repair cannot be its cause. The ECO stage has no database
yet; taking the wires off such a net and routing again is the next step.

A via name shared by both levels
--------------------------------

The first complete sign-off run on the routed top stopped its LVS at
``bwe_slice is not drawn as in its library``. Both levels' DEFs had made a
via cell named VIA_VIA45_1_2_58_58, 184 nm tall in the slice and 384 nm in
the top, and the GDS stage keeps a level's own cell where a block's cell
has the same name, so the slices took the top's via. The stage now renames
a block's via cells after the block before it merges them; a comparison of
the merged stream with the slice's own stream then found all 132 of the
slice's cells drawn as in the slice.

The routed top to GDS, without its ECO
--------------------------------------

With the ECO stopped, the route stage's database went through the flow's
finish and GDS scripts in a scratch folder (``flow/finish.tcl`` reading it
in place of the ECO's database, then ``flow/gds.tcl``), so that the top has
a stream and a complete ``signoff`` run. ``make`` does not make this layout,
since the ECO stage comes between. Finish read setup -5.1 ps (TNS -7.7 ps) at SS
and hold -8.1 ps at FF with the flow's SDC, and 46 router violations.

The complete run (six jobs, ``--record``, 96 minutes) ended SIGNOFF FAIL.
It read ``signoff/pending`` at its start, before the top's rows were
rewritten, so every check that found nothing failed on a stale row; the
table gives what each check measured.

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
   * - lock, size, design, bench, coverage, structure, crossings, equiv,
       rtl, gatesim, antenna, placement, grid, power, parasitics, corners,
       macros
     - nothing failing
   * - electrical
     - 279 slew misses at SS (worst 498 ps against 320 ps), 9 at TT, 8 at FF
   * - slack
     - setup -4.6 ps (2 endpoints) at SS, hold -7.1 ps (1 endpoint) at FF
   * - ir
     - 11.43% on VDD and 23.96% on VSS against 1.8% (``grid.rst``)
   * - lvs
     - the router's two M3 shorts, VDD to net13915 and VSS to net9020
   * - clocks
     - clock slew at TT 101.1 ps against 60 ps on two of the TAP's clock
       pins (u_control.u_tap.data_q[157]_reg/CLK the worst)
   * - constrained
     - no bound on the scan path from core_clk into the register port's
       rdata_q[19]_reg/SI (reg_clk) in func, capture and bist
   * - mutants
     - passes; the survivors are input 0's stall reset, the
       map done flag, input 1's token flag, slice 1's drain select and its
       readout valid reset
   * - sdc, exceptions, record
     - nothing failing but the stale pending rows; record wrote 19 figures
       to ``signoff.csv``
   * - drc
     - 77,623 V6 spacings under 45 nm (V6.S.1-2-3) in the grid's via stacks
       on 427 of the die's 2,135 windows; the core grid's M2-to-M7 connect
       has no ``-cut_pitch``
   * - levels
     - the slice's run is SIGNOFF FAIL and predates the change of
       ``rtl/bwe_output_stage.sv``

The project's own checks ran on the same netlist and database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_chains.tcl``
     - 16 chains of 2,587 to 2,589 flops, 9,449 scan flops, none off a chain
   * - ``scripts/netlist_sim.py shift``
     - every chain shifted through, 2,653 or 2,654 bits checked a chain
       (build 11.7 minutes)
   * - ``scripts/netlist_sim.py bist``
     - the bench's BIST run passes (build 18.6 minutes)
   * - ``scripts/clock_levels.tcl``
     - top flops at 609.5 to 660.1 ps at SS, slice flops at 568.2 to
       709.3 ps, 141.1 ps of skew over all flops at SS and 113.0 ps at FF
   * - ``scripts/check_level.tcl``
     - SLVT 3.25%, pins, orientation and tracks pass; the channels north
       of slices 2 and 3 measure 12.93 um to the notch, against 12 um
   * - ``scripts/flat_timing.tcl``
     - func, capture and bist at SS: setup -23.8 ps (m_axis_tready to the
       output stage's read select, -4.6 ps with the slice's timing model)
       and hold -8.8 ps (slice 1's readout register to the merge tree's
       receive lane); at FF hold -0.4 ps on the same path; shift passes at
       both corners

Flat timing first failed its parasitics judgement on 4,541 drivers without
parasitics in every mode: all were the outputs of the slices' clock-tree
dummy loads (clkload cells), which drive no net. The script now leaves out
drivers with no load, counts them apart, and still fails when the slice's
SPEF is cut to its first 1,000 nets (257,128 drivers unannotated).

The top rebuilt on a new grid
-----------------------------

The top was rebuilt from its floorplan with five changes, each from a
finding of the complete sign-off run above.

.. list-table::
   :header-rows: 1

   * - Change
     - Finding
     - Result in the new build
   * - The grid of ``grid.rst``: M8 straps of 1.5 um on a 5 um pitch, M9
       straps of 2 um on a 10 um pitch, M7 straps over the staging
       memories, and bumps centred on each rail's M8 and M9 crossings on
       its own 50 um lattice
     - static drop of 11.43% on VDD and 23.96% on VSS
     - 52 VDD and 63 VSS bumps
   * - ``-cut_pitch 0.078`` on the M2-to-M7 rail stacks
     - 77,623 V6 spacings under 45 nm
     - V6 cuts 46 nm apart in all 19,467 rail stacks of ``pdn.odb``
   * - the notch's south edge rounded to the nearest row pair, not up
     - 12.93 um of channel north of slices 2 and 3, against 12 um
     - notch from y = 181.440 um, 10.77 um of channel
   * - the scan path from ``scan_in`` into reg_clk SI pins keeps the
       bound of the core_clk to reg_clk scan crossings; only the paths
       into core_clk SI pins lose their setup check
     - no bound on the path into the register port's rdata_q[19]_reg/SI,
       the first flop of chain 0
     - not read yet
   * - a tck leaf whose sinks spread over 50 um gets a twin buffer for
       the half farther from it
     - 101.1 ps of clock slew at TT on a TAP leaf 99.7 um wide
     - one leaf split (99.7 um, 3 of its 6 sinks moved)

``make top-gds top-views`` ran the rebuild with ``ROUTE_THREADS=14``. Its
figures are at SS with the flow's SDC unless noted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - place
     - 42,004 cells, setup 0.0 ps, hold 0.3 ps
   * - clock tree
     - core_clk flops at 680.3, 689.9 and 729.2 ps (5th, 50th and 95th
       percentile), setup -38.4 ps and hold -118.2 ps before repair,
       11,059 hold buffers (7,919 in the build before), then setup
       -1.4 ps and hold 7.4 ps, 55,696 cells
   * - global route
     - no overflow after 14 extra iterations, 681,830 um, setup -53.4 ps
       and hold -22.1 ps before repair, 792 hold buffers; after repair
       setup -20.4 ps (TNS -106.6 ps) and hold -14.2 ps, 56,638 cells
   * - detailed route, passes 0 to 7
     - 27,363 / 6,784 / 6,324 / 706 / 244 / 150 / 98 / 78 violations in
       120 minutes, at 27.7 GB at most
   * - finish, in a scratch folder from the route stage's database
     - setup -25.8 ps (TNS -113.8 ps), hold 6.8 ps at SS and -4.8 ps at FF

The route after repair stopped the stage twice. Its congestion report named
one gcell in the west strip (24.51, 184.68 um) whose vertical usage of 3
exceeded a capacity of 2 "on Layer -", while the router's final table gave
zero overflow on every layer. A second route with 150 iterations ended
after six with the same entry. The entry belongs to the router's
two-dimensional estimate and no layer is over, so the stage now judges the
total of that table, fails without one, and routes again with 150
iterations where a layer is over. The detailed router then reached the
same area without a violation.

All 78 markers of the detailed route are on M3, between a signal and the
M3 landing of a rail stack (44 shorts, 32 spacings and 2 end-of-line
keep-outs), 76 of them in the west strip. They are the same kind as the
46 of the build before, and more of them, since the clock tree stage put about 3,100 more
hold buffers into the strip. The ECO's passes are to clear them. The ECO
stage was not run on this build: with its detailed route and the complete
sign-off run of about 100 minutes each, neither could end in this session.

The scratch layout, whose picture is ``indigirka_bwe_final.png``, went
through the project's level check and a part of ``signoff``. The level check passes every item, with 10.77 um of channel
north of slices 2 and 3 and SLVT 3.16%.

Two partial ``signoff`` runs read the scratch layout with a copy of the
configuration that names its database and stream: one of ``ir``,
``clocks``, ``constrained``, ``slack`` and ``electrical`` (eight jobs), and
one of ``drc`` and ``lvs`` (six jobs).

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the rebuilt top
   * - ir
     - 1.66% on VDD and 1.33% on VSS against 1.8%, over 52 and 63 bumps
       (11.43% and 23.96% before); the check failed only on its stale
       pending row
   * - slack
     - setup -32.1 ps at SS in func, capture and bist on 8 scan paths from
       scan_in[0] into the register port's SI pins, the reg_clk end of the
       chain that the new bound now times; no other setup miss; hold
       -4.8 ps at FF on 2 endpoints (the dispatcher to u_slice0's
       dsp_in_lanes[107])
   * - electrical
     - 283 slew misses at SS (worst 551 ps), 2 at TT
   * - constrained
     - passes; the check failed only on its stale pending row
   * - clocks
     - clock slew at TT of 90.5 ps against 60 ps on one TAP clock pin,
       u_control.u_tap.data_q[147]_reg/CLK (101.1 ps on two pins before);
       the split judges a leaf by its placed spread, and this routed leaf
       is not yet read
   * - lvs
     - the router's two M3 shorts, one to VDD and one to VSS
   * - drc
     - no V6.S.1-2-3 marker (77,623 before); 21 V7 cuts not inside M7 and
       M8 (V7.AUX.1) from (37.90, 92.91) um, over a staging memory, where
       the memories' own M7 straps meet the core grid's M8

The rebuilt top through its ECO
-------------------------------

Three changes came before the ECO ran on the rebuilt top, each from the
partial reading above.

.. list-table::
   :header-rows: 1

   * - Change
     - Finding
     - Result
   * - the ECO hangs clock pins over 60 ps of slew at SS on a buffer
       halfway between their driver and them
     - a far TAP register at 96.7 ps at SS (90.5 ps at TT) at the end of
       a routed tck leaf of 34 um, and six registers on the TAP's inverted
       clock at 71.9 ps
     - 2 buffers, and no clock pin over 60 ps after the ECO's route;
       the ``clocks`` check passes
   * - the finish stage removes grid vias whose cuts overhang their metal
     - 21 V7.AUX.1 cuts: where a staging memory's M7 strap ends 31 nm
       inside a core M8 strap, pdngen put one row of 32 nm V7 cuts, whose
       via has an enclosure of -1 nm on M8
     - 3 vias removed; ``drc`` finds no marker on its 427 windows
   * - ``scan.sdc`` bounds ``scan_in`` to the reg_clk SI pins at one
       reg_clk period
     - setup -32.1 ps on 8 paths: the port's input delay counts from the
       registers' mean clock arrival (686 ps at SS), which
       ``-ignore_clock_latency`` does not take off a port, so the core
       period left the port 20 ps
     - 2,792 ps of slack on the earlier layout; no scan path misses in
       the complete run

The flow reads ``scan_in`` with a setup false path of its own, so the SDC
change does not alter what the flow repairs. Its stage stamps still count
every SDC of the level, so ``make`` takes the top's stages as changed from
the floorplan on.

``make top-gds top-views`` (ROUTE_THREADS=14) then ran the ECO stage, finish,
GDS and views on the route stage's database.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - read of the routed top
     - setup -25.8 ps (TNS -113.8 ps), hold -4.8 ps, 283 slew misses, 7
       clock pins over 60 ps
   * - repair
     - 2 clock buffers; ``repair_design`` found 256 slew violations,
       resized 127 cells and put 18 buffers into 175 nets; setup repair
       swapped one cell's Vt; hold repair added 16 buffers. 164 instances
       changed and 326 nets were left to route.
   * - detailed route, first attempt
     - stopped in pass 0 at 80% (1,931 violations) with ``[ERROR
       DRT-1231] Pin u_output_stage.g_entry\[11\].entry_q\[222\]_reg/SE
       does not have access point``, on a scan enable net (net7682) that
       the repair had not touched
   * - detailed route, second attempt in the same session
     - 4,409 / 2,172 / 2,128 / 2,010 / 1,993 / 1,989 / 1,988 / 1,982
       violations after passes 0 to 7, against 727 at 10% of the first
       attempt's pass 0
   * - after the ECO
     - setup -0.4 ps, hold -6.6 ps, 149 slew misses, no clock pin over
       60 ps, 56,674 cells
   * - finish
     - 3 grid vias removed; setup -0.4 ps at SS, hold 5.9 ps at SS and
       -6.6 ps at FF

The second attempt started from about 1,900 more violations than the
first, although it had only one net more to route, and it did not
converge. The router kept state from the failed call. The ECO stage now
routes in sessions of its own (``flow/eco_route.tcl``, driven by
``flow/eco_route.sh``): the repair session writes ``eco_repaired.odb``, and
each attempt reads it afresh, takes the wires off every net listed by an
earlier attempt's DRT-1231, and routes. A stopped attempt lists its net
and ends, and the script starts the next one, three at most. On the slice
the repair session and the routing session's read and first pass ran as
they should; that run was stopped at 30% of pass 0 to leave the memory to
the top's sign-off run. The new stage has not run on the top.

Most of the router's 1,982 markers lie in the west strip, on the long
nets from the dispatcher to the slices' west pins whose drivers the slew
repair resized (net4541 alone has 145). ``signoff``, reading the layout
itself, finds 49 routing violations, all on M3 where signals cross a rail
stack's M3 landing in the west strip, and two shorts in LVS.

The complete sign-off run (eight jobs, ``--record``, 88 minutes, while CI
and the own checks ran beside it) ended SIGNOFF FAIL on ``drc`` alone, which
failed only on its own pending row: the deck found no marker on the 427
windows that it drew, where the row had expected the router's violations.

``make checks`` ran on the same layout and netlist, with the slice's
databases and views held as they are.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the top after its ECO
   * - scan chains and shift
     - 16 chains of 2,587 to 2,589 flops; every chain shifts through on the
       final netlist, and the bypassed flop fails as it must
   * - BIST on the final netlist
     - passes in 18,061 cycles
   * - four-state reset run
     - 6 control outputs known in all 3,743 samples after reset
   * - level check
     - every item passes; SLVT 3.18%, channels within 12 um
   * - clock levels at SS
     - 149.8 ps of skew over all flops; slice 1's clock pin at 404.6 ps
       against 438.2 to 447.2 ps at the other slices, and its flops 8.0 ps
       before the top's median where the others are 25.9 to 34.9 ps after
   * - flat timing
     - all 8 sessions fail: setup -12.9 ps at SS (``m_axis_tready`` to the
       output stage), hold -34.3 ps at SS and -17.7 ps at FF (slice 1's
       readout to the merge tree's receive lanes), shift hold -9.5 ps at
       SS and -7.8 ps at FF

The flat hold miss is not seen at the top with the slice's Liberty. For
``rdo_out_merge[78]`` the SS view gives 364 to 374 ps from core_clk,
where flat timing reads 287 ps from the slice's clock pin to that pin.
Its flop is clocked 185 ps after the slice's clock pin, against a median
of 228 ps, so the view's arc, 77 to 87 ps longer, does not follow that
flop's early clock. The receive lanes are clocked late (724 ps), so the
top's hold repair, which reads the view, left 34 ps. Hold repair of the
top against flat timing, or against a view that keeps the earliest clock
arrival, is the next step, together with the slice 1 trunk.

A second complete run (eight jobs, ``--record``, 81 minutes), with the
``drc`` row removed, passes ``drc`` (3 of 3 items) and gives the same
figures in every other check. It ended SIGNOFF FAIL on ``mutants`` alone:
Yosys's read of the flattened top stopped at its OPT_CLEAN pass a minute
in, without an error line, the fault that keeps the top's mutant run out
of CI. The first run had passed ``mutants`` on the same RTL (90% of
mutants and of control mutants caught). Between the two runs every check
has passed or is open with its row in ``signoff/pending``, but neither run
alone is SIGNOFF OPEN.

A third complete run (eight jobs, ``--record``, 76 minutes), on the same
layout and with the pending rows as they stand, ended SIGNOFF OPEN. It
passes 24 checks, ``drc`` and ``mutants`` among them (90% of mutants and of
control mutants caught), and is open on routing, lvs, slack, electrical
and levels, each with its row in ``signoff/pending`` and the same figures
as the first two runs. It is the top's complete run of record, and its
figures equal those already in ``runs/signoff.csv``.

Clock balance across the levels, and the slice's port registers
===============================================================

Flat timing had missed hold by 34.3 ps where slice 1's readout meets the
merge tree, and the slice's complete run had one port register 70.7 ps
ahead of its clock's mean. This pass looked for the cause of each and
changed the flow. Neither level has yet been rebuilt through all of it.

Slice 1's trunk
---------------

The clock tree stage balances the four slices' trunks on wire estimates
from placement, and its log put their registers within 8 ps of each other
(684.4 to 692.5 ps at SS). On the routed and extracted top the slices'
clock pins read as below, in the flow's own timing of the final database.

.. list-table::
   :header-rows: 1

   * - Slice
     - Trunk, port to its last buffer
     - Delay buffers at its end
     - Clock pin at SS
   * - 0
     - about 145 um
     - 9
     - 466.6 ps
   * - 1
     - about 300 um
     - 6
     - 422.3 ps
   * - 2
     - about 480 um
     - 3
     - 467.6 ps
   * - 3
     - about 670 um
     - none
     - 458.5 ps

Slice 1's trunk wire took 0.39 ps a micron after extraction, against 0.50
to 0.55 ps on the other three, so its pin came 43 ps early. The estimate
cannot see such a difference, and the top's hold repair reads the slice's
Liberty, whose single arc per output follows the slice's late registers.

``flow/block_clocks.tcl`` now measures the blocks' clock pins in the ECO,
on the extracted wires, and puts delay buffers (BUFx4) ahead of the last
buffer of each early trunk until its pin is nearest the latest one. Each
buffer is taken at the mean delay of the trunks' existing delay buffers,
29.2 ps. On the final database of the top above, the plan is two buffers
ahead of slice 1, which move its pin to 472.8 ps in the flow's timing
before the ECO's route (the other three stay at 458.5 to 467.6 ps).

The same balance at global routing, ahead of the repairs, did not serve.
A trial (the previous slice views held) whose global route also held back
0.6 of M2 and M3 in a band 20 um wide along the west edge left 28
overflows (M4 15, M6 11, M2 2) and 762,821 um of wire, against none and
676,493 um before. Its estimate put the slices' pins at 462.8, 492.8,
577.5 and 565.0 ps and asked for seven buffers, and its setup read
-1,986 ps, on a net that the detours had made 2.6 ns long. The band and
the balance at global routing were both dropped, and the balance runs in
the ECO only.

The ECO on the top, in sessions of their own
--------------------------------------------

The ECO ran once more on the top's route stage database, in a scratch
folder, with the new balance and a setup margin of 10 ps.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - repair
     - two delay buffers ahead of slice 1, two clock slew buffers;
       ``repair_design`` resized 127 cells and added 18 buffers; setup
       repair resized 45 cells (44 of them a Vt swap); 16 hold buffers;
       410 nets to route
   * - routing attempt 1
     - stopped with DRT-1231 on
       ``u_output_stage.g_entry[11].entry_q[222]_reg/SE`` near the end of
       pass 0, after about 50 minutes, as in the previous ECO; its net,
       net7682, was listed
   * - routing attempt 2, a new session with net7682 unwired
     - pass 0 finished with 2,780 violations in 34 minutes; pass 1 reached
       1,359 at half way, when the kernel stopped the session for memory
       (24 GB), since the slice's router (20.6 GB) ran beside it

So a fresh session does get past the pin that stops the first, but the
ECO's route on the top has not yet finished. Its route and the slice's
must not run side by side.
