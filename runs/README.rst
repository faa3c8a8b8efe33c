====
Runs
====

Each row is one run that decided something. Timing is at SS with the func
constraints, before the clock tree, so hold is read with ideal clocks. A dash
marks a stage that the run did not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first placement, four tail banks
     - ``bwe_slice``
     - timing repair, stopped
     - -380
     - -226,371
     - \-
     - \-
     - \-
     - 15,551 (synthesis, macros included)
     - place.rst
   * - Han-Carlson carries, three tail banks
     - ``bwe_slice``
     - detailed placement
     - -13.5
     - -16.8
     - 9.8
     - \-
     - \-
     - 7,570
     - place.rst
   * - first top placement
     - ``indigirka_bwe``
     - detailed placement
     - -257.6
     - -502.9
     - 10.0
     - \-
     - \-
     - 6,562
     - place.rst
   * - scan inputs excepted
     - ``indigirka_bwe``
     - detailed placement
     - 0.0
     - 0.0
     - 10.1
     - \-
     - \-
     - 6,557
     - place.rst

   * - clock tree and routing trial
     - ``bwe_slice``
     - global route, detailed route stopped
     - -15.3
     - -295.5
     - 0.0
     - 0
     - not reached
     - 8,443
     - route_trial.rst

   * - M2 and M3 held back, ten-thread detailed route
     - ``bwe_slice``
     - finish (filled, extracted), GDS and views
     - -7.1
     - -17.4
     - -0.4 (FF)
     - 0
     - 0 (router)
     - 8,410
     - route.rst
   * - top on the slice's clock-tree view
     - ``indigirka_bwe``
     - clock tree
     - 0.0
     - 0.0
     - 6.2 (FF)
     - \-
     - \-
     - 7,853
     - route.rst
   * - top global route
     - ``indigirka_bwe``
     - global route, hold repair stopped
     - -200.3
     - -11,440.1
     - -154.6 (FF)
     - 0
     - \-
     - 7,853 (before repair)
     - route.rst
   * - top tree balanced to the slices, output gate removed
     - ``indigirka_bwe``
     - clock tree; global route stopped (4 overflows)
     - -3.4
     - -11.4
     - 7.5 (FF)
     - 4
     - \-
     - 7,754
     - route.rst
   * - early leaves delayed, upper layers freed
     - ``indigirka_bwe``
     - global route, stopped at its -30 ps limit
     - -38.0
     - -305.0
     - -5.5 (FF)
     - 0
     - \-
     - 7,870
     - route.rst
   * - top, -50 ps limit at global route
     - ``indigirka_bwe``
     - detailed route, stopped after the first optimization pass
     - -38.0 (global route)
     - -305.0 (global route)
     - -5.5 (FF, global route)
     - 0
     - 37,348 (most on M6, V6 and M7)
     - 7,870
     - route.rst
   * - slices on the M6 tracks
     - ``indigirka_bwe``
     - detailed route to pass 7 (pass 8 killed for memory twice)
     - -24.2 (global route)
     - -110.4 (global route)
     - 3.6 (FF, global route)
     - 0
     - 46 after pass 7
     - 7,803
     - route.rst
   * - ECO with slew repair
     - ``indigirka_bwe``
     - ECO detailed route, stopped in pass 2 (DRT-1231)
     - -5.1 (routed, before repair)
     - -7.7 (routed, before repair)
     - -8.1 (FF, routed, before repair)
     - 0
     - 174 after pass 1
     - \-
     - route.rst
   * - routed top without its ECO, to GDS
     - ``indigirka_bwe``
     - GDS and complete sign-off run (SIGNOFF FAIL)
     - -4.6 (sign-off)
     - -7.2 (sign-off)
     - -7.1 (FF, sign-off)
     - 0
     - 46
     - 7,803
     - route.rst
   * - new grid, spaced V6 cuts, notch rounded, wide tck leaf split
     - ``indigirka_bwe``
     - global route, stopped on one congestion report entry with no layer
       overflow
     - -20.4 (global route)
     - -106.6 (global route)
     - -14.2 (FF, global route)
     - 0 on every layer
     - \-
     - 7,878
     - route.rst
   * - the same, overflow judged by layer
     - ``indigirka_bwe``
     - detailed route to pass 7, then finish and GDS in a scratch folder
       without the ECO
     - -25.8 (routed)
     - -113.8 (routed)
     - -4.8 (FF, routed)
     - 0 on every layer
     - 78, all M3 against the rail stacks
     - 7,878
     - route.rst
   * - the same through its ECO, clock slew buffers, one DRT-1231 retry
       in the repair's session
     - ``indigirka_bwe``
     - ECO, finish, GDS and views under ``make``
     - -0.4 (ECO)
     - -0.4 (ECO)
     - -6.6 (FF, ECO)
     - \-
     - 1,982 in the router's report, 49 in ``signoff``
     - 7,883
     - route.rst
   * - complete sign-off of that top
     - ``indigirka_bwe``
     - ``signoff run``, eight jobs
     - -0.4 (SS)
     - -0.4 (SS)
     - -6.6 (FF)
     - \-
     - 49 routing, 2 LVS shorts, no deck marker
     - 7,883
     - route.rst
   * - the same run again, with the drc row removed
     - ``indigirka_bwe``
     - ``signoff run``, eight jobs; ``mutants`` stopped in Yosys
     - -0.4 (SS)
     - -0.4 (SS)
     - -6.6 (FF)
     - \-
     - 49 routing, 2 LVS shorts, drc passes
     - 7,883
     - route.rst
   * - the same run a third time, pending rows as they stand
     - ``indigirka_bwe``
     - ``signoff run``, eight jobs, SIGNOFF OPEN
     - -0.4 (SS)
     - -0.4 (SS)
     - -6.6 (FF)
     - \-
     - 49 routing, 2 LVS shorts, drc passes
     - 7,883
     - route.rst
   * - ECO with the slices' clock balance, on the route stage's database
     - ``indigirka_bwe``
     - ECO route attempt 2, pass 1, stopped by the kernel for memory
     - \-
     - \-
     - \-
     - \-
     - 2,780 after pass 0 of attempt 2
     - \-
     - route.rst
   * - global route with M2 and M3 held back along the west edge, and the
       slices' clocks balanced there
     - ``indigirka_bwe``
     - global route, stopped
     - -1,986 (global route, before repair)
     - -676,103
     - -39.3 (FF)
     - 28
     - \-
     - \-
     - route.rst
   * - global route with the slew margin, previous slice views
     - ``indigirka_bwe``
     - global route
     - -14.7 (global route)
     - -419.4
     - -26.9 (FF)
     - 0 on every layer
     - \-
     - 7,920
     - route.rst
   * - buffered ports, port registers near the mean, slew margin
     - ``bwe_slice``
     - ECO route attempt 2, after DRT-1231 in attempt 1
     - +1.9 (routed)
     - 0.0
     - -7.0 (FF, routed)
     - 0 on every layer
     - 0 after the route stage
     - \-
     - route.rst
   * - the same, ECO route of every net on its guides, complete sign-off
     - ``bwe_slice``
     - GDS, views, sign-off (SIGNOFF PASS)
     - +11.6 (sign-off)
     - 0.0
     - +2.5 (FF, sign-off)
     - 0 on every layer
     - 0
     - 8,538
     - route.rst
   * - top on the new slice views, two-cut rail stacks
     - ``indigirka_bwe``
     - global route with repair
     - -5.6
     - -16.0
     - +6.6
     - 0 on every layer
     - \-
     - 7,852
     - route.rst
   * - the same, detailed route and ECO (hold repair without estimates)
     - ``indigirka_bwe``
     - ECO route, finish, GDS, views; sign-off stopped
     - -35.8 (finish; m_axis_tready through an ECO hold buffer)
     - -737.4
     - +3.8 (FF, finish)
     - 0 on every layer
     - 0 after the ECO route
     - \-
     - route.rst
   * - the same, ECO hold repair with the setup margin, slew repair at 20%
     - ``indigirka_bwe``
     - ECO route, GDS, views, sign-off (SIGNOFF OPEN at the second run), checks
     - +4.6 (sign-off); flat -36.2
     - 0.0
     - -7.0 (FF, sign-off, 1 scan hop)
     - 0 on every layer
     - 1 (M3 corner spacing, sign-off), 0 in the ECO router's report
     - 7,862
     - route.rst
   * - ECO with the estimate of changed nets, 8 routing threads
     - ``bwe_slice``
     - ECO route, finish; swap trial on its result (build lost with its machine)
     - +1.3 (finish); +13.6 after 3 Vt swaps
     - 0.0
     - +1.7 (FF, finish)
     - 0 on every layer
     - 0 after the ECO route
     - \-
     - route.rst
   * - rebuilt from synthesis, 14 routing threads, swap stage in one session
     - ``bwe_slice``
     - GDS, views, sign-off (SIGNOFF FAIL: 14 nets open after the swaps)
     - +11.8 (sign-off)
     - 0.0
     - +4.7 (FF, sign-off)
     - 0 on every layer
     - 14 open nets (routing, lvs)
     - 8,530.9
     - route.rst
   * - the same, swaps applied by OpenDB with every wire kept
     - ``bwe_slice``
     - GDS, views, complete sign-off (SIGNOFF PASS)
     - +11.8 (sign-off)
     - 0.0
     - +4.7 (FF, sign-off)
     - 0 on every layer
     - 0
     - 8,530.9
     - route.rst
   * - top on the one bump array, M9 at 5 um, output stage with the held-beat mark
     - ``indigirka_bwe``
     - GDS, views; sign-off not complete
     - -43.2 (SS, after the swap stage; -138.0 after the ECO's route)
     - -681.1
     - +2.4 (FF, flow)
     - 0 on every layer
     - 0 in the ECO router's own report
     - 7,936.1
     - route.rst
   * - the same from its route stage, with the ECO's tree behind m_axis_tready and slew swaps
     - ``indigirka_bwe``
     - GDS, views, complete sign-off (SIGNOFF PASS)
     - +6.7 (SS, sign-off)
     - 0.0
     - +4.5 (FF, sign-off)
     - 0 on every layer
     - 0
     - 7,937.8
     - route.rst
   * - the same from its route stage, with a second tree behind m_axis_tready and a 25 ps swap margin
     - ``indigirka_bwe``
     - GDS, views, complete sign-off (SIGNOFF PASS); flat timing passes
     - +23.1 (SS, sign-off); +4.7 (SS, flat)
     - 0.0
     - +4.0 (FF, sign-off); +0.5 (FF, flat)
     - 0 on every layer
     - 0
     - 7,942.2
     - route.rst

The first synthesis and the choice of TAIL_BANKS are in sizing.rst. The
study of the top's grid, on a model, is in grid.rst. The
pictures ``bwe_slice_place.png`` and ``indigirka_bwe_place.png`` show both
levels after detailed placement, ``bwe_slice_final.png`` the routed slice
and ``indigirka_bwe_final.png`` the top after its ECO, as ``make`` builds it.
