# Indigirka-BWE

Indigirka-BWE is the gradient scatter-accumulate engine of a GNN training
accelerator's backward pass. It takes edge gradients on two 160-bit AXI4-Stream
inputs, adds the eight BF16 lanes of every edge into FP32 vertex sums, keeps a
replica of every hub vertex in each of four slices, and at tile end merges the
replicas and drains every sum on one 256-bit AXI4-Stream output. It is built in
ASAP7 for 850 MHz as four copies of one hardened partition, `bwe_slice`, under
the top level `indigirka_bwe`, with 24 SRAM macros.

![Top level after placement](runs/indigirka_bwe_place.png)

The design is **not signed off**. Both levels are synthesized and placed at
850 MHz. A trial of the clock tree and global routing on the slice closed to
-15.3 ps with no overflow (`runs/route_trial.rst`), but detailed routing, GDS
and the complete `signoff` run are open, and every open item stands in
`signoff/pending`. The RTL is not frozen yet.

## Targets and results

| target | specification | result | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.176 ns | slice placed WNS -13.5 ps, top placed WNS 0.0 ps (func, SS, before the clock tree) | `runs/place.rst` |
| edge throughput | at least 1.99 beats per cycle | 2.000 | bench `test=workload` |
| merge and drain per tile | at most 1,600 cycles | 1,265 | bench `test=tile` |
| BIST session | at most 50,000 cycles | 18,061 | bench `test=bist` |
| slice cells | about 27,000 planned, at most 81,000 synthesized | 54,279 | `runs/sizing.rst` |
| top own cells | about 16,000 planned, at most 48,000 synthesized | 39,384 | `runs/sizing.rst` |
| slice starting utilisation | 53% | 53% at floorplan, 54.3% placed | `runs/place.rst` |
| SLVT share | at most 28% of cells | slice 4.2%, top 4.4% placed | `runs/place.rst` |
| scan chains within 3% of the mean | 3% | 16 chains, within 0.05% | `runs/place.rst` |
| hold, FF 0.77 V 0 C | 0 ps | not measured on a built clock tree | open |
| static IR drop | 1.8% top, 0.6% slice | not measured | open |
| DRC, LVS, antennas | clean | not run | open |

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
| `make ci` | the checks above |
| `make mutants` | the top's mutant run, left out of CI because Yosys's read of the flattened top once stopped and once stalled for over an hour (25 of 30 caught, 26 needed) |
| `make all` | both levels synthesized, floorplanned, with power grid, placed, with scan chains, pictures and timing reports |
| `make slice-place`, `make top-place` | one level up to placement |
| `make synth LEVEL=bwe_slice` | one stage of one level |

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
| `scripts/`, `tests/cases/` | the floorplan and scan check and its failing input |
