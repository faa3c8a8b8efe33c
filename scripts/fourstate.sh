#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail

cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/fourstate.sh [--case tests/cases/fourstate_NAME.sv]" >&2
  exit 2
}

# options
case_file=""
while [ $# -gt 0 ]; do
  case "$1" in
    --case)
      [ $# -ge 2 ] || usage
      case_file="$2"
      shift 2
      ;;
    *)
      usage
      ;;
  esac
done

start=$(date +%s)

# Take the RTL list from the design description
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# Swap in a damaged module, replacing the RTL file that defines the same module
build=build/fourstate/rtl
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || { echo "FAIL fourstate: no case $case_file"; exit 1; }
  module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$case_file" | head -n 1)
  replaced=""
  for i in "${!rtl_files[@]}"; do
    if grep -q "^module ${module}\b" "${rtl_files[$i]}"; then
      replaced="${rtl_files[$i]}"
      rtl_files[$i]="$case_file"
    fi
  done
  [ -n "$replaced" ] || { echo "FAIL fourstate: no RTL file defines module $module of $case_file"; exit 1; }
  echo "Substituting $case_file for $replaced"
  build=build/fourstate/$(basename "$case_file" .sv)
fi
mkdir -p "$build"

# The clock gate wrapper instantiates the kit's ICG cell, so read the kit's sequential cell models as a library
cells="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Compile
echo "Compiling ${#rtl_files[@]} RTL files with Icarus Verilog"
status=0
iverilog -g2012 -o "$build/fourstate.vvp" -s bwe_fourstate_tb \
  tb/fourstate/bwe_fault_pkg.sv \
  "${rtl_files[@]}" \
  tb/macros/*.sv \
  tb/fourstate/bwe_fourstate_tb.sv \
  -l "$cells" > "$build/compile.log" 2>&1 || status=$?

# Icarus reports every constant bit select in an always_comb as a sorry, which only widens the sensitivity
sensitivity=$(grep -c "constant selects in always_\* processes are not fully supported" "$build/compile.log" || true)
echo "  $sensitivity notes on whole-vector sensitivity in always_comb, see $build/compile.log"
grep -v "constant selects in always_\* processes are not fully supported" "$build/compile.log" | sed 's/^/  /' || true
if [ "$status" -ne 0 ]; then
  echo "FAIL fourstate: iverilog exited with $status"
  exit 1
fi

# Simulate
echo "Simulating"
status=0
vvp -n "$build/fourstate.vvp" 2>&1 | tee "$build/simulate.log" || status=$?
elapsed=$(( $(date +%s) - start ))
echo "Finished in $elapsed s"

# Require both a clean exit and the bench's own PASS line
if [ "$status" -ne 0 ] || ! grep -q "^PASS fourstate" "$build/simulate.log"; then
  if ! grep -q "^FAIL fourstate" "$build/simulate.log"; then
    echo "FAIL fourstate: the simulation ended without a verdict, exit status $status"
  fi
  exit 1
fi
