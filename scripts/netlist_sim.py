#!/usr/bin/env python3
# Gate-level scan shift and BIST runs

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIBERTY_DIR = Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/lib/NLDM"
THRESHOLDS = ("L", "R", "SL")
LIBERTY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
MACRO_MODELS = ("tb/bwe_fault_pkg.sv", "tb/macros/fakeram7_64x256.sv", "tb/macros/fakeram7_256x32.sv",
                "tb/macros/fakeregfile_128x64.sv")


def say(text):
    print(text, flush=True)


# Name the typical Liberty files of every threshold flavour
def liberty_files():
    files = []
    for vt in THRESHOLDS:
        for group, date in LIBERTY_GROUPS.items():
            suffix = ".lib" if group == "SEQ" else ".lib.gz"
            files.append(LIBERTY_DIR / f"asap7sc7p5t_{group}_{vt}VT_TT_nldm_{date}{suffix}")
    return files


# Collect the masters that a netlist instantiates, and those left without pins
def netlist_masters(path):
    masters = set()
    pinless = set()
    pattern = re.compile(r"^ (\w+) (\\\S+ |\w+) *\((\)?)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("wire", "input", "output", "inout", "assign"):
                masters.add(match.group(1))
                if match.group(3):
                    pinless.add(match.group(1))
    return masters, pinless


# Write a clock gate model for a latch_posedge_precontrol cell
def clock_gate_model(name):
    return "\n".join([
        f"module {name} (GCLK, ENA, SE, CLK);",
        "  output GCLK;",
        "  input ENA;",
        "  input SE;",
        "  input CLK;",
        "  reg enable;",
        "  always_latch begin",
        "    if (!CLK) begin",
        "      enable = ENA | SE;",
        "    end",
        "  end",
        "  assign GCLK = CLK & enable;",
        "endmodule",
        ""])


# Build cell models from the kit's Liberty for every master the netlists use
def build_cell_models(netlists, folder):
    folder.mkdir(parents=True, exist_ok=True)
    used = set()
    pinless = set()
    for netlist in netlists:
        masters, empty = netlist_masters(netlist)
        used |= masters
        pinless |= empty
    used -= {"bwe_slice", "fakeram7_64x256", "fakeram7_256x32", "fakeregfile_128x64"}

    # Translate the Liberty functions with Yosys
    liberty_models = folder / "liberty_cells.v"
    if not liberty_models.exists():
        say(f"netsim: building cell models from {len(liberty_files())} Liberty files")
        commands = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}; " for path in liberty_files())
        subprocess.run(["yosys", "-q", "-p", commands + f"write_verilog -noattr {liberty_models}.tmp"],
                       check=True, cwd=ROOT)
        os.replace(f"{liberty_models}.tmp", liberty_models)
    text = liberty_models.read_text()
    modelled = set(re.findall(r"^module (\w+)\(", text, re.M))
    gate_cells = set()
    for path in liberty_files():
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell \((\w+)\)", line)
                if found:
                    cell = found.group(1)
                elif "latch_posedge_precontrol" in line:
                    gate_cells.add(cell)

    # Add clock gates from their template, and pinless physical cells as empty modules
    extra = []
    missing = []
    for master in sorted(used - modelled):
        if master in gate_cells:
            extra.append(clock_gate_model(master))
        elif master in pinless:
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        raise SystemExit(f"netsim: no model for {', '.join(missing)}")
    # Keep the file's date when nothing changed, so that a built binary stays current
    models = folder / "extra_cells.v"
    if not models.exists() or models.read_text() != "\n".join(extra):
        models.write_text("\n".join(extra))
    say(f"netsim: {len(used)} cell masters, {len(extra)} from templates")
    return [liberty_models, models]


# Build a Verilator binary and return its path, with the time taken
def verilate(top, files, folder, jobs):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", top,
               "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-COMBDLY", "-Wno-LATCH", "-Wno-TIMESCALEMOD",
               "--output-groups", "0", "-MAKEFLAGS", "OPT_FAST=-O1",
               "-Mdir", str(folder / "obj"), "-o", top] + [str(path) for path in files]
    binary = folder / "obj" / top

    # Reuse a binary built by the same command after every source changed
    record = folder / "build.cmd"
    text = " ".join(command) + "\n"
    if (binary.exists() and record.exists() and record.read_text() == text
            and all(Path(path).stat().st_mtime < binary.stat().st_mtime for path in files)):
        say(f"netsim: {binary} is up to date")
        return binary, 0.0
    record.write_text(text)
    say(f"netsim: verilating {top} from {len(files)} files into {folder}")
    start = time.time()
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60.0
    if result.returncode != 0:
        say(f"netsim: the build failed after {minutes:.1f} min, see {folder / 'build.log'}")
        return None, minutes
    say(f"netsim: built in {minutes:.1f} min")
    return binary, minutes


# Run a binary, echoing its lines, and return them
def run_binary(binary, arguments, log_path):
    start = time.time()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen([str(binary)] + arguments, cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            say(lines[-1])
        process.wait()
    return lines, process.returncode, (time.time() - start) / 60.0


# Read a chain file into per-input figures
def read_chains(path):
    chains = {}
    pattern = re.compile(r"^chain scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) inversions (\d+)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                index, output, length, inversions = (int(value) for value in match.groups())
                chains[index] = (output, length, inversions)
    return chains


def shift(arguments):
    folder = Path(arguments.build) / ("shift_case" if arguments.case else "shift")
    folder.mkdir(parents=True, exist_ok=True)
    top = Path(arguments.top)

    # Damage a copy of the top netlist for a failure case
    if arguments.case:
        damaged = folder / "indigirka_bwe.v"
        say(f"netsim: applying {arguments.case} to a copy of {top}")
        subprocess.run([sys.executable, arguments.case, str(top), arguments.chains, str(damaged)],
                       check=True, cwd=ROOT)
        top = damaged

    # Read the chains
    chains = read_chains(arguments.chains)
    if len(chains) != 16:
        say(f"netsim: {arguments.chains} defines {len(chains)} chains, not 16")
        say("SCAN SHIFT FAIL")
        return 1
    plusargs = [f"+seed={arguments.seed}"]
    for index, (output, length, inversions) in sorted(chains.items()):
        plusargs += [f"+length{index}={length}", f"+inversions{index}={inversions}", f"+out{index}={output}"]
    say(f"netsim: chains from {arguments.chains}, {min(c[1] for c in chains.values())} to "
        f"{max(c[1] for c in chains.values())} flops")

    # Build and shift
    cells = build_cell_models([top, arguments.slice], Path(arguments.build) / "cells")
    files = cells + [ROOT / path for path in MACRO_MODELS] + [Path(arguments.slice), top,
                                                              ROOT / "tb/netlist/scan_shift_tb.sv"]
    binary, build_minutes = verilate("scan_shift_tb", files, folder, arguments.jobs)
    if binary is None:
        say("SCAN SHIFT FAIL")
        return 1
    plusargs += [f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2"]
    lines, code, run_minutes = run_binary(binary, plusargs, folder / "shift.log")
    passed = code == 0 and "SCAN SHIFT PASS" in lines and "SCAN SHIFT FAIL" not in lines
    say(f"netsim: build {build_minutes:.1f} min, shift {run_minutes:.1f} min, log {folder / 'shift.log'}")
    say(f"SCAN SHIFT {'PASS' if passed else 'FAIL'}: {top}")
    return 0 if passed else 1


def bist(arguments):
    folder = Path(arguments.build) / "bist"
    design = json.loads((ROOT / "design.json").read_text())
    bench = design["bench"]

    # Build the bench around the netlists, with the RTL package that the bench imports
    cells = build_cell_models([arguments.top, arguments.slice], Path(arguments.build) / "cells")
    packages = [ROOT / path for path in design["files"] if path.endswith("_pkg.sv")]
    files = (cells + packages + [ROOT / path for path in MACRO_MODELS]
             + [Path(arguments.slice), Path(arguments.top)]
             + [ROOT / path for path in bench["files"] if path != "tb/bwe_fault_pkg.sv"])
    binary, build_minutes = verilate(bench["top"], files, folder, arguments.jobs)
    if binary is None:
        say("BIST NETLIST FAIL")
        return 1

    # Run the bench's BIST test at the core period
    period = design["clocks"][0]["period_ns"]
    plusargs = ["+test=bist", f"+verilator+seed+{arguments.seed}", "+verilator+rand+reset+2",
                f"+period_ns={period}"]
    lines, code, run_minutes = run_binary(binary, plusargs, folder / "bist.log")
    say(f"netsim: build {build_minutes:.1f} min, run {run_minutes:.1f} min, log {folder / 'bist.log'}")
    for line in lines:
        if line.startswith(("FIGURE", "BENCH", "ERROR")):
            say(f"netsim: bench reported {line}")

    # Judge the bench's own last line, which the simulator's closing report follows
    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    passed = code == 0 and bench_lines and bench_lines[-1] == "BENCH PASS" and "BENCH FAIL" not in lines
    say(f"BIST NETLIST {'PASS' if passed else 'FAIL'}: {arguments.top}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Gate-level scan shift and BIST runs on the top netlist")
    parser.add_argument("run", choices=["shift", "bist"])
    parser.add_argument("--top", default=os.environ.get("TOP_NETLIST", "build/indigirka_bwe/final.v"))
    parser.add_argument("--slice", default=os.environ.get("SLICE_NETLIST", "build/bwe_slice/final.v"))
    parser.add_argument("--chains", default=os.environ.get("SCAN_CHAINS",
                                                           "build/indigirka_bwe/indigirka_bwe.scan_chains"))
    parser.add_argument("--build", default=os.environ.get("NETSIM_DIR", "build/netsim"))
    parser.add_argument("--case", help="a script that damages a copy of the top netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    os.chdir(ROOT)

    # Stop at once on a missing input
    inputs = [arguments.top, arguments.slice] + ([arguments.chains] if arguments.run == "shift" else [])
    for path in inputs:
        if not Path(path).exists():
            say(f"netsim: {path} is missing")
            say(f"{'SCAN SHIFT' if arguments.run == 'shift' else 'BIST NETLIST'} FAIL")
            return 1
    return shift(arguments) if arguments.run == "shift" else bist(arguments)


if __name__ == "__main__":
    sys.exit(main())
