#!/bin/bash
set -uo pipefail
netlist=build/size/dbg_tile/units.v
units_log=build/size/dbg_tile/units.log
flat_log=build/dbg_tile/1_synth.log
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# $1: pass or fail, $2: case, $3: text the output must hold, $4: netlist, $5: flat log
status=0
expect() {
  local want=$1 name=$2 text=$3
  LEVEL=dbg_tile NETLIST=$4 UNITS_LOG=$units_log FLAT_LOG=$5 CELL_LIBS="$CELL_LIBS" OUT=$work/$name.txt \
    ${PYTHON:-python3} scripts/cell_account.py > "$work/$name.out" 2>&1
  local got=$?
  local line
  line=$(grep -m1 -F -- "$text" "$work/$name.out")
  if [ "$want" = pass ] && [ "$got" -eq 0 ] && [ -n "$line" ] && [ -s "$work/$name.txt" ]; then
    echo "ok   $name: $line"
  elif [ "$want" = fail ] && [ "$got" -ne 0 ] && [ -n "$line" ] && [ ! -e "$work/$name.txt" ]; then
    echo "ok   $name: refused, $line"
  else
    echo "FAIL $name: wanted $want, exit $got: $(tail -1 "$work/$name.out")"
    status=1
  fi
}

expect pass as_built "the flat synthesis" $netlist $flat_log

# a flat run a few cells off is within the tolerance, and the account stands with the difference printed
sed 's/^cells \([0-9]*\)$/echo "cells $((\1 - 3))"/e' $flat_log > "$work/flat_near.log"
expect pass flat_near "DIFFERENCE the grouped netlist differs" $netlist "$work/flat_near.log"

# netlist cut at a line inside a module, and in the middle of a line
head -n 200000 $netlist > "$work/cut.v"
expect fail cut_at_line "cut short" "$work/cut.v" $flat_log
head -c 3000000 $netlist > "$work/cut_mid.v"
expect fail cut_in_line "does not end with a full line" "$work/cut_mid.v" $flat_log

# a statement the writer never uses, and a cell of no library
sed '0,/^  wire _0001_;/s//  wire _0001_;\n  always @(posedge clk) _0001_ <= 1;/' $netlist > "$work/statement.v"
expect fail statement "line not understood" "$work/statement.v" $flat_log
sed '0,/^  NAND2x1_ASAP7_75t_R /s//  NAND2x9_ASAP7_75t_R /' $netlist > "$work/cell.v"
expect fail unknown_cell "no Liberty file holds" "$work/cell.v" $flat_log

# one whole instance taken out, and the top module left off
awk '!done && /^  NAND2x1_ASAP7_75t_R / {skip = 1} skip {if (/^  \);/) {skip = 0; done = 1}; next} {print}' $netlist > "$work/dropped.v"
expect fail dropped_instance "but its synthesis run reported" "$work/dropped.v" $flat_log
awk '/^module dbg_tile\(/ {exit} {print}' $netlist > "$work/no_top.v"
expect fail no_top "top module dbg_tile not in the netlist" "$work/no_top.v" $flat_log

# flat run with a hundredth more cells, and without its register count
sed 's/^cells \([0-9]*\)$/echo "cells $((\1 + \1 \/ 100))"/e' $flat_log > "$work/flat_more.log"
expect fail flat_differs "MISMATCH the grouped netlist differs" $netlist "$work/flat_more.log"
grep -v "^registers " $flat_log > "$work/flat_short.log"
expect fail flat_short "has no 'registers' line" $netlist "$work/flat_short.log"
expect fail flat_missing "not found" $netlist "$work/none.log"

exit $status
