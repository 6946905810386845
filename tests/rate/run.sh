#!/bin/bash
# SIMULATE is a command taking a bench's top, a file list and plusargs, as tools/ defines it
set -u
OUT=${OUT:-build/rate}
PYTHON=${PYTHON:-python3}
mkdir -p "$OUT"

if [ -z "${SIMULATE:-}" ] || [ -z "${PLATFORM_DIR:-}" ]; then
  echo "rate: FAIL, SIMULATE and PLATFORM_DIR must be set"
  exit 1
fi

{
  $PYTHON -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/dbg_top.json
  echo macros/ICGx1_ASAP7_75t_R.sv
  echo macros/fakeram_256x64.sv
  echo macros/fakeram7_64x256.sv
  echo "$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  echo model/dbg_model_pkg.sv
  echo model/dbg_top_model_pkg.sv
  echo tb/dbg_tb_pkg.sv
  echo tests/rate/top_rate_tb.sv
} > "$OUT/top.f"

failed=0

# No rate is judged here. A run fails on a wrong result, a hang, or a figure it did not print.
for traffic in corners edges; do
  log=$OUT/$traffic.log
  $SIMULATE top_rate_tb "$OUT/top.f" +traffic=$traffic > "$log" 2>&1
  status=$?
  grep -E "^(BENCH ERROR|FIGURE)" "$log" | sed "s/^/  $traffic: /"
  if [ $status -ne 0 ] || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ]; then
    echo "rate: FAIL $traffic (exit $status), log $log"
    failed=1
    continue
  fi
  for figure in partial_pixels_per_kcycle records_per_kcycle; do
    if ! grep -qE "^FIGURE ${traffic}_$figure [0-9]+$" "$log"; then
      echo "rate: FAIL $traffic printed no figure ${traffic}_$figure"
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "rate: FAIL"
  exit 1
fi
echo "rate: PASS"
