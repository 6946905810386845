#!/bin/bash
# four-state simulation of a placed netlist from an unknown start
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: netlist_sim.sh scan|xcheck dbg_tile|dbg_top" >&2
  exit 2
fi
check=$1
level=$2
simulator=${SIMULATOR:-poppy}
work=${WORK_DIR:-build/$level/$check}
rm -rf "$work"
mkdir -p "$work/models"

# kit cell models, with LVT twins renamed from the RVT ones
cells=$PLATFORM_DIR/verilog/stdcell
for file in "$cells"/asap7sc7p5t_*_RVT_*.v; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" > "$work/models/$(basename "${file/_RVT_/_LVT_}")"
done
models=("$cells"/asap7sc7p5t_*_RVT_*.v "$cells/empty.v" "$work"/models/*.v)

# a scratch copy of either netlist, or another build of the top, can stand in for the placed one
# (TOP_DIR and WORK_DIR then name its folders)
# The kit's 64x256 model is an empty box, so that memory reads as unknown, as after power-up.
tile_netlist=${TILE_NETLIST:-build/dbg_tile/3_place.v}
top_netlist=${TOP_NETLIST:-build/dbg_top/3_place.v}
netlists=("$tile_netlist")
if [ "$level" = dbg_top ]; then
  netlists=("$top_netlist" "$tile_netlist"
    "$PLATFORM_DIR/verilog/fakeram_256x64.v" "$PLATFORM_DIR/verilog/fakeram7_64x256.sv")
fi
bench=tests/$check/${level#dbg_}_${check}_tb.sv

sources=("$bench")
options=()
if [ "$check" = scan ]; then
  python3 tests/scan/chain_table.py "$work/chains.txt" build/dbg_tile $([ "$level" = dbg_top ] && echo "${TOP_DIR:-build/dbg_top}")
  sources+=(tests/scan/scan_shift.sv)
  options+=("+chains=$work/chains.txt")
fi

start=$SECONDS
status=0
$simulator sim -nospecify --threads "${THREADS:-4}" --top "${level#dbg_}_${check}_tb" \
  "${sources[@]}" "${netlists[@]}" "${models[@]}" "${options[@]}" > "$work/sim.log" 2>&1 || status=$?
grep -v "^warning: ce_in" "$work/sim.log" | grep -E "^$check:|ERROR|error" | grep -v "flops, parity" || true
echo "$check $level: exit $status after $((SECONDS - start)) s, log $work/sim.log"

# only a finished run that says PASS passes
if [ "$status" -ne 0 ] || ! grep -q "^$check: PASS" "$work/sim.log"; then
  echo "$check $level: FAIL"
  exit 1
fi
