#!/bin/bash
# SIMULATE is a command taking a bench's top, a file list and plusargs, as tools/ defines it
set -u
OUT=${OUT:-build/latency}
PYTHON=${PYTHON:-python3}
mkdir -p "$OUT"

if [ -z "${SIMULATE:-}" ] || [ -z "${PLATFORM_DIR:-}" ]; then
  echo "latency: FAIL, SIMULATE and PLATFORM_DIR must be set"
  exit 1
fi

# the design's own sources, then the memory and clock gate models and the kit's logic cells
design_files() {
  $PYTHON -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

{
  design_files designs/dbg_tile.json
  echo macros/ICGx1_ASAP7_75t_R.sv
  echo model/dbg_model_pkg.sv
  echo tb/dbg_tb_pkg.sv
  echo tests/latency/tile_latency_tb.sv
} > "$OUT/tile.f"

{
  design_files designs/dbg_top.json
  echo macros/ICGx1_ASAP7_75t_R.sv
  echo macros/fakeram_256x64.sv
  echo macros/fakeram7_64x256.sv
  echo "$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  echo model/dbg_model_pkg.sv
  echo model/dbg_top_model_pkg.sv
  echo tb/dbg_tb_pkg.sv
  echo tests/latency/top_latency_tb.sv
} > "$OUT/top.f"

failed=0

# a run passes only when it finishes with BENCH PASS and prints every figure named
run_bench() {
  local top=$1
  local list=$2
  shift 2
  local log=$OUT/$top.log
  $SIMULATE "$top" "$list" > "$log" 2>&1
  local status=$?
  grep -E "^(BENCH ERROR|FIGURE)" "$log" | sed "s/^/  $top: /"
  if [ $status -ne 0 ] || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ]; then
    echo "latency: FAIL $top (exit $status), log $log"
    failed=1
    return
  fi
  for figure in "$@"; do
    if ! grep -q "^FIGURE $figure " "$log"; then
      echo "latency: FAIL $top printed no figure $figure"
      failed=1
    fi
  done
}

run_bench tile_latency_tb "$OUT/tile.f" tile_full_cycles tile_partial_cycles
run_bench top_latency_tb "$OUT/top.f" coverage_to_tile_cycles tile_full_cycles tile_partial_cycles \
  result_to_write_cycles write_to_depth_cycles coverage_to_depth_cycles result_to_write_four_banks_cycles \
  result_to_write_eight_banks_cycles

if [ $failed -ne 0 ]; then
  echo "latency: FAIL"
  exit 1
fi
echo "latency: PASS"
