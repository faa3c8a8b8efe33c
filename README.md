# Indigirka-BWE

Indigirka-BWE is the gradient scatter-accumulate engine of a GNN training
accelerator's backward pass. It takes edge gradients on two 160-bit AXI4-Stream
inputs, adds the eight BF16 lanes of every edge into FP32 vertex sums, keeps a
replica of every hub vertex in each of four slices, and at tile end merges the
replicas and drains every sum on one 256-bit AXI4-Stream output. It is built in
ASAP7 for 850 MHz as four copies of one hardened partition, `bwe_slice`, under
the top level `indigirka_bwe`, with 24 SRAM macros.

The slice, `bwe_slice`, was rebuilt by `make` from its synthesis on the
current flow (detailed routing on 14 threads, the ECO, the swap stage), to
GDS and views; its complete `signoff` run on that build is **SIGNOFF PASS**
(27 checks; setup slack +11.8 ps at SS, hold +4.7 ps at FF, 31.6 mW;
figures in `runs/signoff.csv`) (`runs/route.rst`, "The slice rebuilt from
synthesis on 14 routing threads" and "Why the first sign-off run of this
build failed").

The top level, `indigirka_bwe`, was built by `make` from synthesis on these
slice views, to GDS and views. Its RTL has the output stage's mark for a
beat held through a BIST session (commits 9481a08 and e24c1da, under RTL
freeze); its supply bumps stand on one 50 um array over the L, with VDD and
VSS sites in a checkerboard, on an M9 mesh of 1.5 um straps at 5 um for
each rail. Its ECO builds the fanout of the two forms of the output
stage's load enable behind `m_axis_tready` as trees of their own, and its
swap stage repairs setup to 25 ps and gives the driver of a pin over its
slew limit the fastest flavour of its cell (`runs/route.rst`, "The top's
second tree behind `m_axis_tready` and a 25 ps swap margin"). Its complete
`signoff` run is **SIGNOFF PASS** (setup +23.1 ps at SS, hold +4.0 ps at
FF, 193.45 mW, static drop 1.69% on VDD and 1.61% on VSS). Flat timing of
the top with the slices' netlists, the project's own check, passes in every
mode (setup +4.7 ps at SS, hold +0.5 ps at FF).

![Top level after its ECO and swap stage](runs/indigirka_bwe_final.png)

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.176 ns | slice WNS +11.8 ps; top +23.1 ps (func, capture and bist); flat +4.7 ps on m_axis_tready, whose budget flat timing counts from a mean clock arrival 16.4 ps later | `signoff run` of each level, `scripts/flat_timing.tcl`, `runs/route.rst` |
| hold, FF 0.77 V 0 C | 0 ps | slice +4.7 ps; top +4.0 ps in every mode; flat +0.5 ps at FF, +13.5 ps at SS, met in every mode | `signoff run` of each level, `scripts/flat_timing.tcl`, `runs/route.rst` |
| edge throughput | at least 1.99 beats per cycle | 2.000 | bench `test=workload` |
| merge and drain per tile | at most 1,600 cycles | 1,265 | bench `test=tile` |
| BIST session | at most 50,000 cycles | 18,061 (RTL, and the final netlist of the top with its slices) | bench `test=bist`, `scripts/netlist_sim.py bist` |
| slice cells | about 27,000 planned, at most 81,000 synthesized | 54,275 synthesized, 67,262 routed | `runs/sizing.rst`, `runs/route.rst` |
| top own cells | about 16,000 planned, at most 48,000 synthesized | 39,678 synthesized, 56,833 routed | `runs/sizing.rst`, `runs/route.rst` |
| slice starting utilisation | 53% | 52.97% at floorplan (build before), 58.1% routed | `scripts/check_level.tcl` on the routed slice |
| SLVT share | at most 28% of cells | slice 4.1% routed, top 3.5% routed | `scripts/check_level.tcl` |
| scan chains within 3% of the mean | 3% | slice 4 chains of 1,997 to 1,998 flops; top 16 chains of 2,587 to 2,589, every chain shifted through on the final netlist | `scripts/scan_chains.tcl`, `scripts/netlist_sim.py shift` |
| detailed-routing violations | 0 | slice 0; top 0 (`signoff` routing check and the ECO router's own report) | `signoff run` of each level, `runs/route.rst` |
| static IR drop | 1.8% top, 0.6% slice | slice 0.31% on VDD and 0.30% on VSS (31.6 mW, build before; the current build's ir check passes); top 1.69% on VDD and 1.61% on VSS at 193.45 mW, each slice counted with its own run's 31.6 mW | complete `signoff run` of each level, `runs/grid.rst` |
| DRC, LVS, antennas | clean | slice and top: drc and lvs pass (the top's deck ran on 427 of its 2,135 windows of 10 um, as `signoff` draws them, and every marker lies in a rule that the kit's stock blocks break too); OpenROAD's antenna check after the ECO route finds none (`signoff` has no ASAP7 antenna rules) | complete `signoff run` of each level |

The bench figures come from `signoff run signoff/indigirka_bwe.toml --only
lock,design,bench` on the RTL (Verilator), where all eleven runs pass.

The top's complete `signoff` run used the bench as it was before commit
c8d7c5a, which adds to `test=transfer_resets` a core reset in each cycle of a
map write refused for a duplicate hub index. On the current bench, `signoff
run signoff/indigirka_bwe.toml --only lock,design,bench,coverage,mutants -j 8`
passes, with 99.8% of lines and 98.5% of branches covered, 29 of 30 mutants
and 18 of 20 control mutants caught, and the same three survivors. The
gatesim check, which needs the final netlist, has not been run on the current
bench.

## RTL freeze

The RTL in `rtl/` was frozen at commit f032879, which loads the output
register by enable (its reason is in `runs/route.rst`). A later change to
`rtl/` needs a reason from a report, a review or a failing test, and is
listed in this section with its commit. Both levels' complete `signoff`
runs are on the RTL as it stands after the changes below.

| commit | change | reason |
|---|---|---|
| 9481a08, e24c1da | `bwe_output_stage`: a beat that a flush finds presented is marked until its transfer, which then ends no tile | bench `test=held_last`: the abandoned tile's `tlast` beat, taken in the next tile's drain, ended and counted that tile after 15 of its 768 beats |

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
| `make mutants` | the top's mutant run, left out of CI because Yosys's read of the flattened top once stopped and once stalled for over an hour, and stopped again within a complete run that shared the machine with three others (29 of 30 caught, 26 needed, in the complete run of the top) |
| `make all` | both levels synthesized, floorplanned, with power grid, placed, with scan chains, the slice's clock tree, pictures and timing reports; the top is placed against the slice's hand-off views, so this first routes the slice |
| `make slice-route`, `make top-route` | one level through clock tree, global routing and detailed routing |
| `make slice-eco`, `make top-eco` | the ECO on the routed level: extraction in a session of its own (`flow/extract.tcl`), then, at the top, delay buffers that bring the slices' clock pins together, and the top's register tree to the slices' registers, on the extracted wires (`flow/block_clocks.tcl`, which only the top's ECO reads), trees of their own for the two forms of the output stage's load enable behind `m_axis_tready`, in place of the buffers that placement and the repairs had put below them (`flow/port_trees.tcl`, with the settings in `flow/config/indigirka_bwe_eco.tcl`, both read only by the top), clock slew, slew, capacitance, setup and hold repair where they miss (`flow/eco.tcl`), and detailed routing of every signal net again on its guides, in a session of its own (`flow/eco_route.sh`, `flow/eco_route.tcl`) |
| `make slice-swap`, `make top-swap` | the ECO's route extracted again, and setup repaired to a 10 ps margin (25 ps at the top, `flow/config/indigirka_bwe_eco.tcl`) by threshold-voltage swaps alone, which keep each cell's footprint, pins and wires, and the driver of each pin over its slew or capacitance limit given the fastest flavour of its cell (`flow/swap.tcl`); finish reads its database |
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

Stages run on 4 threads (`THREADS`) and detailed routing on 14
(`ROUTE_THREADS`). The router's result depends on its thread count, so keep
14 to reproduce the layouts on record; at 14 threads the slice's router
peaked at 26 GB of memory and the top's at about 27 GB, so a build wants a
machine of at least 32 GB, with no second router beside it.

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
