# Indigirka-BWE

Indigirka-BWE is the gradient scatter-accumulate engine of a GNN training
accelerator's backward pass. It takes edge gradients on two 160-bit AXI4-Stream
inputs, adds the eight BF16 lanes of every edge into FP32 vertex sums, keeps a
replica of every hub vertex in each of four slices, and at tile end merges the
replicas and drains every sum on one 256-bit AXI4-Stream output. It is built in
ASAP7 for 850 MHz as four copies of one hardened partition, `bwe_slice`, under
the top level `indigirka_bwe`, with 24 SRAM macros.

The design is **not signed off** as a whole. The slice, `bwe_slice`, is
signed off: rebuilt by `make` on the current flow to GDS and views, its
complete `signoff` run is **SIGNOFF PASS** (27 checks; setup slack
+11.6 ps, hold +2.5 ps, port skew 35.4 ps against 58.8 ps, static drop
0.31%), with its figures in `runs/signoff.csv` (`runs/route.rst`, "The
slice on the new flow, through its ECO to sign-off").

The top level, `indigirka_bwe`, is being rebuilt on the slice's new
views with the current flow. Its placement, clock tree and global route
have run (no overflow; setup -5.6 ps and hold +6.6 ps after the global
route's repair), and so has its detailed route, which ends with no
violation (78 on the build before) and setup met and hold -0.2 ps on its
extracted wires. Its ECO, GDS, views and sign-off run have not yet run to
their end. The top's figures in the table below and its rows in
`signoff/pending` are those of the previous top layout, built by the flow
before the changes in `runs/route.rst`: its complete run was SIGNOFF OPEN
on routing (49 M3 violations where signals cross the rail stacks' M3
landings), LVS (two of those shorts), slack (setup -0.4 ps, hold -6.6 ps),
slew (149 pins) and the slice's run, which was open then. Flat timing
across the hierarchy on that layout missed hold by 34.3 ps at SS, where
slice 1 was clocked 43 ps before the other slices; the ECO now brings the
slices' clock pins together on extracted wires. The rail stacks now carry
two cuts a level, so their M3 landings are 0.11 um wide instead of 0.50 um.
The RTL is frozen at commit f032879.

![Top level after its ECO, as make builds it](runs/indigirka_bwe_final.png)

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.176 ns | slice WNS +11.6 ps; previous top layout -0.4 ps (1 endpoint, in the merge tree); flat -12.9 ps (m_axis_tready to the output stage) | complete `signoff run` of each level, `scripts/flat_timing.tcl`, `runs/route.rst` |
| hold, FF 0.77 V 0 C | 0 ps | slice +2.5 ps; previous top layout -6.6 ps at FF and -1.6 ps at TT (one scan hop); flat -17.7 ps at FF and -34.3 ps at SS (slice 1's readout into the merge tree) | complete `signoff run` of each level, `scripts/flat_timing.tcl`, `runs/route.rst` |
| edge throughput | at least 1.99 beats per cycle | 2.000 | bench `test=workload` |
| merge and drain per tile | at most 1,600 cycles | 1,265 | bench `test=tile` |
| BIST session | at most 50,000 cycles | 18,061 (RTL, and the final netlist of the top with its slices) | bench `test=bist`, `scripts/netlist_sim.py bist` |
| slice cells | about 27,000 planned, at most 81,000 synthesized | 54,275 synthesized, 67,363 routed | `runs/sizing.rst`, `runs/route.rst` |
| top own cells | about 16,000 planned, at most 48,000 synthesized | 39,384 synthesized, 56,674 after the ECO (11,059 hold buffers after the clock tree) | `runs/sizing.rst`, `runs/route.rst` |
| slice starting utilisation | 53% | 52.97% at floorplan, 57.87% routed | `scripts/check_level.tcl` on the routed slice |
| SLVT share | at most 28% of cells | slice 4.11% routed, previous top layout 3.18% after the ECO | `scripts/check_level.tcl` |
| scan chains within 3% of the mean | 3% | slice 4 chains of 1,997 to 1,998 flops; top 16 chains of 2,587 to 2,589, every chain shifted through on the final netlist | `scripts/scan_chains.tcl`, `scripts/netlist_sim.py shift` |
| detailed-routing violations | 0 | slice 0; previous top layout 49 in `signoff` (all on M3, 25 of its 27 shorts against the rail stacks' landings), 1,982 in the ECO router's own report | complete `signoff run` of the top, `runs/route.rst` |
| static IR drop | 1.8% top, 0.6% slice | slice 0.31% on VDD and 0.30% on VSS (31.6 mW); previous top layout 1.65% on VDD and 1.33% on VSS | complete `signoff run` of each level, `runs/grid.rst` |
| DRC, LVS, antennas | clean | slice: drc and lvs pass; previous top layout: the deck finds no marker on its 427 windows, LVS finds two M3 shorts, OpenROAD's antenna check finds none (`signoff` has no ASAP7 antenna rules) | complete `signoff run` of each level |

The bench figures come from `signoff run signoff/indigirka_bwe.toml --only
lock,design,bench` on the RTL (Verilator), where all ten runs pass.

## RTL freeze

The RTL in `rtl/` is frozen at commit f032879, the last change to it, which
loads the output register by enable (its reason is in `runs/route.rst`).
Both levels have a complete `signoff` run on that RTL, and their open items
lie in the layout, the clock tree and the constraints. A later change to
`rtl/` needs a reason from a report, a review or a failing test, and is
listed in this section with its commit.

## Using the repository

The tools are the installed `signoff` command, Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog and KLayout, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. `signoff` is the
project's sign-off, and only its SIGNOFF PASS counts as signed off.

The test command is `make ci`. It runs `signoff` on the sources, the bench and
its coverage at both levels and on the slice's mutants, takes the slice through global
placement with checks for unconstrained endpoints, unmatched constraints,
illegal macros and unconnected supplies, runs `signoff --early` on both
levels, and holds the placed slice to its floorplan and scan targets with
`scripts/check_floorplan.tcl`, which is also shown to fail on the damaged
floorplan in `tests/cases/`.

| command | what it builds |
|---|---|
| `make ci` | the checks above and the four-state reset run (`scripts/fourstate.sh`, with its damaged case) |
| `make mutants` | the top's mutant run, left out of CI because Yosys's read of the flattened top once stopped and once stalled for over an hour (27 of 30 caught, 26 needed) |
| `make all` | both levels synthesized, floorplanned, with power grid, placed, with scan chains, the slice's clock tree, pictures and timing reports; the top is placed against the slice's hand-off views, so this first routes the slice |
| `make slice-route`, `make top-route` | one level through clock tree, global routing and detailed routing |
| `make slice-eco`, `make top-eco` | the ECO on the routed level: extraction in a session of its own (`flow/extract.tcl`), then, at the top, delay buffers that bring the slices' clock pins together on the extracted wires (`flow/block_clocks.tcl`), clock slew, slew, capacitance, setup and hold repair where they miss (`flow/eco.tcl`), and detailed routing of every signal net again on its guides, in a session of its own (`flow/eco_route.sh`, `flow/eco_route.tcl`); finish reads its database |
| `make slice-gds slice-views` | the slice filled, extracted and streamed, and its hand-off views in `build/bwe_slice/views/` (LEF, Liberty at SS, TT and FF, each written in its own session, netlist, SPEF, SDC) |
| `make signoff` | both levels rebuilt to GDS and views, the complete `signoff` run of the slice and then the top, and the own checks below; it takes hours |
| `make checks` | the own checks: `fourstate`, `scan-shift` (after `scan-chains`), `bist-netlist`, `level-checks`, `clock-levels`, `flat-timing`, each with a damaged case that must fail |
| `make synth LEVEL=bwe_slice` | one stage of one level |

The scan chain definition for hand-off is `build/<level>/<level>.scan_chains`,
written by `make scan-chains`.

Results go to `build/<level>/`, one database for each stage. A stage runs again
when the content of its inputs changes: its scripts, the level's settings,
the SDC files that the flow reads and the database before it. Link `build/` to a folder outside the
checkout if you want to keep results across checkouts.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `bwe_pkg.sv` holds TAIL_BANKS and the pipeline distances |
| `tb/`, `model/` | the self-checking bench, its drivers and the reference model; `tb/macros/` has the SRAM simulation models |
| `constraints/` | SDC by level and mode (func, capture, shift, bist), in ps and fF |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | the specification's limits, the sign-off configurations and `pending` |
| `doc/` | specification, interface and review table |
| `runs/` | the run table, run records and layout pictures |
| `scripts/`, `tests/cases/` | the project's own checks (floorplan, level, scan chains, shift and BIST netlist runs, four-state run, clock levels, flat timing) and their failing inputs |
