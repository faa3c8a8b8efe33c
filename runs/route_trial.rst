===================================
Clock tree and routing trial, slice
===================================

The placed slice (``make all``, setup WNS -13.5 ps) was taken through a trial
of the clock tree and routing stages in a scratch build folder, with the
scripts that became ``flow/cts.tcl`` and ``flow/route.tcl``. The clock was
wired on M5, and the SRAM clock pins were hung on the register tree after the
tree was built.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Note
   * - clock tree, before repair
     - -16.3
     - -98.6
     - -78.3
     - skew about 220 ps
   * - clock tree, after repair
     - -0.1
     - -0.1
     - 4.2
     - 66,324 cells, 57.8% utilisation, SLVT 4.4%
   * - global route
     - -73.4
     - -5,790.3
     - -3.2
     - no overflow, 661,748 um of wire
   * - global route, after repair
     - -15.3
     - -295.5
     - 0.0
     -

Global routing had no overflow on any layer::

    Total          2818640        963169           34.17%             0 /  0 /  0

Detailed routing did not finish. Its first pass had reached 80% after about
an hour on four threads, with 13,761 violations still open, and was stopped
with the session. The route stage is therefore not yet part of ``make all``,
and no routed database, GDS or sign-off run exists. The clock skew of about
220 ps is the next thing to reduce, since it costs the 58 ps that global
routing lost against placement.
