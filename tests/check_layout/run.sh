#!/bin/bash
set -u
OPENROAD=${OPENROAD:-openroad}
work=build/check_layout_tests
rm -rf $work
mkdir -p $work
missed=0

run_case() {
  local name=$1 pattern=$2
  mkdir -p $work/$name/reports
  cp build/dbg_tile/reports/6_final.timing.rpt $work/$name/reports/
  [ -e $work/$name/reports/5_eco.drc.rpt ] || cp build/dbg_tile/reports/5_eco.drc.rpt $work/$name/reports/
  LEVEL=dbg_tile STAGE=6_final DRC_STAGE=5_eco DEF=$work/$name/6_final.def \
    $OPENROAD -exit -no_init scripts/check_layout.tcl > $work/$name.log 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL .*$pattern" $work/$name.log; then
    echo "caught $name: $(grep -m1 "^FAIL .*$pattern" $work/$name.log)"
  else
    echo "MISSED $name (exit $status)"
    missed=$((missed + 1))
  fi
}

# one net's wires removed
mkdir -p $work/unrouted
python3 - build/dbg_tile/6_final.def $work/unrouted/6_final.def <<'EDIT'
import sys
lines = open(sys.argv[1]).read().split("\n")
out, in_nets, dropping, done = [], False, False, False
for line in lines:
    if line.startswith("NETS "):
        in_nets = True
    if in_nets and not done and line.strip().startswith("+ ROUTED"):
        dropping = True
    if dropping:
        if line.rstrip().endswith(";"):
            out.append("      ;")
            dropping, done = False, True
        continue
    out.append(line)
open(sys.argv[2], "w").write("\n".join(out))
EDIT
run_case unrouted "nets are not routed"

# every cell's VDD pin left unjoined
mkdir -p $work/supply
sed 's/( PIN VDD ) ( \* VDD )/( PIN VDD )/' build/dbg_tile/6_final.def > $work/supply/6_final.def
run_case supply "supply pins are not joined"

# a router report with one violation
mkdir -p $work/drc/reports
cp build/dbg_tile/6_final.def $work/drc/6_final.def
printf 'violation type: Short\n\tsrcs: net1 net2\n\tbbox = ( 1, 1 ) - ( 2, 2 ) on Layer M2\n' > $work/drc/reports/5_eco.drc.rpt
run_case drc "router violations"

# one signal wire moved onto M6, and one signal via raised to reach M6
for kind in wire via; do
  mkdir -p $work/raised_$kind
  net=$(python3 tests/check_layout/raise_route.py build/dbg_tile/6_final.def $work/raised_$kind/6_final.def $kind 5)
  run_case raised_$kind "net $net is routed on M6 above M5"
done

exit $missed
