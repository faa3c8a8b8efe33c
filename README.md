# Indigirka-BWE

Indigirka-BWE is the gradient scatter-accumulate engine of a GNN training
accelerator's backward pass. It takes edge gradients on two 160-bit AXI4-Stream
inputs, adds the eight BF16 lanes of every edge into FP32 vertex sums, keeps a
replica of every hub vertex in each of four slices, and at tile end merges the
replicas and drains every sum on one 256-bit AXI4-Stream output. It is built in
ASAP7 for 850 MHz as four copies of one hardened partition, `bwe_slice`, under
the top level `indigirka_bwe`, with 24 SRAM macros.

The design is **not signed off**. The slice, `bwe_slice`, is routed to GDS
with no detailed-routing violation. Its latest complete `signoff` run is
SIGNOFF OPEN on three checks (slack by 7.1 ps, port skew, port buffers),
each listed with its figure in `signoff/pending`, and its figures are in
`runs/signoff.csv`. The top level was rebuilt on a new power grid, with
bumps on the strap crossings, spaced V6 cuts, a notch within the channel
limit, a bounded scan crossing and a split TAP clock leaf. It is routed in
detail to 78 violations, all M3 against the supply via stacks. Its ECO
stage, which repairs slew and timing on the routed database, has not run
on this build, so `make` has not yet made its final database. A scratch
finish and GDS of its routed database read a static drop of 1.66% on VDD
and 1.33% on VSS against 1.8% in `signoff`, setup -32.1 ps on 8 scan
paths, hold -4.8 ps, 283 slew misses at SS and one TAP clock pin at
90.5 ps of slew at TT against 60 ps (`runs/route.rst`). The
top has no complete `signoff` run on this build. The RTL is not frozen
yet.

![Top level on the new grid, routed, without its ECO](runs/indigirka_bwe_final.png)

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.176 ns | slice routed WNS -7.1 ps (5 endpoints); rebuilt top routed without its ECO -32.1 ps on 8 scan paths into reg_clk SI pins, no other miss; flat -23.8 ps on the top before the rebuild | `signoff run` of the slice, partial `signoff run` of the rebuilt top, `scripts/flat_timing.tcl`, `runs/route.rst` |
| hold, FF 0.77 V 0 C | 0 ps | slice routed -0.4 ps (one endpoint); rebuilt top routed without its ECO -4.8 ps (2 endpoints); flat -0.4 ps at FF and -8.8 ps at SS on the top before the rebuild | `signoff run` of the slice, partial `signoff run` of the rebuilt top, `scripts/flat_timing.tcl`, `runs/route.rst` |
| edge throughput | at least 1.99 beats per cycle | 2.000 | bench `test=workload` |
| merge and drain per tile | at most 1,600 cycles | 1,265 | bench `test=tile` |
| BIST session | at most 50,000 cycles | 18,061 (RTL, and the placed netlists); the session also passes on the routed top's netlist before the rebuild | bench `test=bist`, `scripts/netlist_sim.py bist` |
| slice cells | about 27,000 planned, at most 81,000 synthesized | 54,279 synthesized, 65,892 routed | `runs/sizing.rst`, `runs/route.rst` |
| top own cells | about 16,000 planned, at most 48,000 synthesized | 39,384 synthesized, 56,638 routed on the rebuilt top (11,059 hold buffers after the clock tree) | `runs/sizing.rst`, `runs/route.rst` |
| slice starting utilisation | 53% | 52.97% at floorplan, 57.4% routed | `scripts/check_level.tcl` on the routed slice |
| SLVT share | at most 28% of cells | slice 4.1% routed, rebuilt top 3.16% routed | `scripts/check_level.tcl` |
| scan chains within 3% of the mean | 3% | slice 4 chains of 1,997 to 1,998 flops; top 16 chains of 2,587 to 2,589, every chain shifted through, on the routed top before the rebuild | `scripts/scan_chains.tcl`, `scripts/netlist_sim.py shift` |
| detailed-routing violations | 0 | slice 0; rebuilt top 78 after eight passes, all M3 against the supply via stacks | `runs/route.rst` |
| static IR drop | 1.8% top, 0.6% slice | slice within its limit (ir check passes, 30.5 mW); rebuilt top 1.66% on VDD and 1.33% on VSS (11.4% and 24.0% on the grid before) | `signoff run` of the slice, partial `signoff run` of the rebuilt top, `runs/grid.rst` |
| DRC, LVS, antennas | clean | slice: drc, lvs and antenna checks pass; rebuilt top: LVS finds the router's two M3 shorts, DRC finds no V6 spacing (77,623 before) and 21 V7 cuts outside M7 over a staging memory | `signoff run` of the slice, partial `signoff run` of the rebuilt top |

The bench figures come from `signoff run signoff/indigirka_bwe.toml --only
lock,design,bench` on the RTL (Verilator), where all ten runs pass.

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
| `make slice-eco`, `make top-eco` | the ECO on the routed level: extraction in a session of its own (`flow/extract.tcl`), then slew, capacitance, setup and hold repair where they miss, and detailed routing of what repair touched and what the route left (`flow/eco.tcl`); finish reads its database |
| `make slice-gds slice-views` | the slice filled, extracted and streamed, and its hand-off views in `build/bwe_slice/views/` (LEF, Liberty at SS, TT and FF, each written in its own session, netlist, SPEF, SDC) |
| `make signoff` | both levels rebuilt to GDS and views, the complete `signoff` run of the slice and then the top, and the own checks below; it takes hours |
| `make checks` | the own checks: `fourstate`, `scan-shift` (after `scan-chains`), `bist-netlist`, `level-checks`, `clock-levels`, `flat-timing`, each with a damaged case that must fail |
| `make synth LEVEL=bwe_slice` | one stage of one level |

The scan chain definition for hand-off is `build/<level>/<level>.scan_chains`,
written by `make scan-chains`.

Results go to `build/<level>/`, one database for each stage. A stage runs again
when the content of its inputs changes. Link `build/` to a folder outside the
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
