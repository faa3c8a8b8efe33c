===========================
Static drop of the top grid
===========================

The first sign-off reading of the routed top (``runs/route.rst``) found a
static drop of 11.4% on VDD and 24.0% on VSS, against the specification's
1.8% at the measured power. This record is a study of the grid on a copy of
that layout. Its figures come from a model, not from ``signoff``, and none
of its candidates is built yet.

The model
---------

The study took a copy of the routed top's final database, removed every
signal and supply wire and the bump pins, rebuilt the grid with pdngen, and
solved each rail with ``analyze_power_grid``. Each instance drew the power
of the sign-off reading (each slice 30.46 mW, each memory its Liberty power
plus 2.5 mW, 188.8 mW in all), M7 to M9 were given 0.4 ohm a square, and
the bump pins were the only sources. On the present grid it reads 11.43%
on VDD and 23.96% on VSS, the sign-off figures to the last digit, so you
can take the other candidates' figures as comparable with sign-off's.

Causes
------

The bumps are the main cause. Both rails' bump pins are centred 25 um into
each 50 um step, but the M8 straps sit 12.5 um away from them: 4.5 um above
the top of a VDD pin, and 4.5 um below the bottom of a VSS pin. The solver
joins a pin's nodes to the grid only through the M8 to M9 vias above it, so
each VSS bump feeds about 29 um of 1.6 um M9 (about 7.4 ohm, 58 mV at
8 mA), and each VDD bump about 1 ohm. This is why VSS drops twice as much
as VDD, although it has 51 bumps against 40.

The rest is the sparse mesh: 1.6 um M8 and M9 straps at a 50 um pitch for
each rail leave M7 runs of up to 25 um, and over the column of staging
memories in the west strip VSS has one M7 strap, which carried 10.3 mA.

Candidates
----------

Each candidate adds one change to the one before it, unless the table says
otherwise. Drops are in percent of 0.63 V.

.. list-table::
   :header-rows: 1

   * - Candidate
     - VDD
     - VSS
     - Change
   * - present grid
     - 11.43
     - 23.96
     - none
   * - c1
     - 5.59
     - 14.30
     - each bump centred on a crossing of its own rail's M8 and M9 straps, on a 50 um lattice
   * - c2
     - 1.80
     - 2.62
     - M8 2.0 um wide at 10 um for each rail
   * - c3
     - 1.60
     - 2.41
     - c2 with M9 2.0 um at 10 um
   * - c4
     - 1.66
     - 2.29
     - c2 with M7 straps (0.544 um at 2.7 um) over each staging memory, joined to M8
   * - c5
     - 1.26
     - 1.67
     - c4 with M8 1.5 um at 5 um for each rail
   * - c6
     - 1.23
     - 1.42
     - c5 with M9 1.5 um at 5 um
   * - c7
     - 1.16
     - 1.43
     - c5 with M9 2.0 um at 10 um
   * - c8
     - 1.24
     - 1.82
     - c7 without the staging memories' M7 straps
   * - c9
     - 1.25
     - 1.33
     - c7 with the VSS bump columns 13 um from the memory column (M9 offset 15 um)

The next grid of the top is c9. Its M8 straps (1.5 um with 1.0 um gaps)
meet the wide-metal spacing rule with no margin, its M9 straps are at the
rule's maximum width of 2.0 um, the staging memories' M7 straps take about
40% of M7's vertical tracks over a column about 12 um wide, and the nearest
VDD and VSS bumps come about 27 um apart (33.6 um with c7). None of this has
been routed or checked against the DRC deck yet.

One bump array
--------------

The grid above fed each rail from bumps on its own 50 um lattice, and the
two lattices interleaved: the routed top had 52 VDD and 63 VSS bump pins,
about twice the sites that one 50 um array holds over the L. The bumps now
stand on one array (``bump_origin_um {24 20}`` from the core corner), whose
63 sites inside the L alternate between VDD and VSS in a checkerboard
(31 VDD, 32 VSS). A site's pin covers every M9 strap of its rail under the
16 um pad that crosses an M8 strap of that rail there. ``pdn`` stops if a
site has no such strap.

With half the bumps, each one feeds about twice the current. The
comparison below was made with ``scripts/grid_drop.tcl`` on one placement
of the top, built through ``place`` with slice views written from the
slice's placed database (ideal clocks), not from its hand-off views. The
slices draw 31.6 mW each and the top's own cells and memories share the
rest of 193.3 mW by area, at 0.63 V, with 0.4 ohm a square on M7 to M9 as
in the study above. The model reads the previous bumps about 1.4 to 2
times higher than the sign-off run on the routed previous layout did, so
only the ratios between rows carry over.

.. list-table::
   :header-rows: 1

   * - Bumps and M9
     - VDD, %
     - VSS, %
   * - two lattices, M9 2.0 um at 10 um (previous top layout)
     - 2.61
     - 1.88
   * - one array, M9 2.0 um at 10 um
     - 2.97
     - 3.04
   * - one array with its west column at 15 um, M9 2.0 um at 10 um
     - 3.14
     - 3.01
   * - one array, M9 1.5 um at 5 um (built)
     - 2.72
     - 2.43

The worst drops lie in the west strip, which draws most of the top's own
power: VSS there rose from 12 to 19 mV with the one array, and its worst
cell moved from beside the staging memories to x 17 um, y 79 um, between
two VSS sites 100 um apart in the west column. Moving the array so that
two columns stand near the strip did not help, because the strip's drop comes
from each pad's own current. An M9 strap of each rail every 5 um (1.5 um
with 1.0 um gaps, the spacing that M8 already holds) puts two or three
straps of a rail under every pad and took back about a fifth of the VSS
drop. Scaled by the ratio to the previous layout's sign-off reading (1.23%
and 1.32%), the built grid comes to about 1.3% on VDD and 1.7% on VSS
against 1.8%. This is an estimate. The sign-off ``ir`` check has not yet
run on a routed top with this grid.

The top placed by ``make top-place`` on the slice's hand-off views gives the
same picture. On its database the model reads 2.66% on VDD and 2.44% on
VSS for the built grid, and 2.55% and 1.94% with the previous grid and
bumps put back on the same placement, which scales to about 1.3% and 1.7%.

Without the constraints read first, the same script gave 66% on VDD on the
built grid. The cause was not found, and every figure above was taken with
the constraints read.

The sign-off ``ir`` check on the routed top with this grid
(``signoff run signoff/indigirka_bwe.toml --only
power,ir,slack,routing,clocks,electrical``) passed at 1.67% on VDD and
1.60% on VSS, fed over 93 and 96 pin shapes on M9. Its solver drew 67.0 mW,
which is the top's own power alone. The check adds each slice's power from
the slice's own sign-off run, and that run was not on the machine, so the
slices' 4 x 31.6 mW are missing from this reading. The previous top layout
read 1.23% and 1.32% with them, at 193.3 mW. Most of the worst drop lies in
the west strip, which the top's own cells draw on, so the reading with the
slices will be higher than this one. How much higher is not known, and the
model's ratios above understate the rise: they put VDD near 1.3% with the
slices, where the sign-off check already reads 1.67% without them.

With the slice's sign-off run made again on this machine, the check counts
each slice with its 31.6 mW. A run of power and ir alone on the same routed
top (``--only power,ir``) drew 193.45 mW and read 1.69% on VDD and 1.61% on
VSS; the complete sign-off run of the top after its ECO's tree behind
``m_axis_tready`` drew 193.4 mW and read the same 1.69% and 1.61%. Adding
the slices' 126.5 mW raised the worst drop by only 0.02 and 0.01 points.
The complete sign-off run of the layout with the ECO's second tree and the
25 ps swap margin drew 193.45 mW and read the same 1.69% and 1.61%.
Where on the L each rail's worst point lies was not read from these runs.
