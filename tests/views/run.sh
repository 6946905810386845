#!/bin/bash
set -u
VIEWS=${VIEWS:-build/views}
OPENROAD=${OPENROAD:-openroad}
PYTHON=${PYTHON:-python3}
work=$VIEWS/work/tests
rm -rf $work
mkdir -p $work
cases=${*:-untouched lef_pin lef_size liberty_pin netlist_cell netlist_view spef_net sdc_port}
missed=0

# a copy of the views by link, in which the caller then replaces one file
copy_views() {
  local name=$1
  for level in dbg_tile dbg_top; do
    mkdir -p $work/$name/$level
    for file in $VIEWS/$level/*; do
      ln -s $(realpath $file) $work/$name/$level/$(basename $file)
    done
  done
}

broken() {
  local name=$1 level=$2 file=$3
  rm $work/$name/$level/$file
  echo $work/$name/$level/$file
}

run_check() {
  local name=$1 level=$2 checks=$3
  VIEWS=$work/$name LEVEL=$level CHECKS="$checks" DEF=build/$level/6_final.def \
    $OPENROAD -exit -no_init -threads 4 scripts/check_views.tcl > $work/$name.log 2>&1
}

expect_fail() {
  local name=$1 level=$2 checks=$3 pattern=$4
  run_check $name $level "$checks"
  local status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL $level $pattern" $work/$name.log; then
    echo "caught $name: $(grep -m1 "^FAIL $level $pattern" $work/$name.log | cut -c1-200)"
  else
    echo "MISSED $name (exit $status)"
    grep -E "^(ok|FAIL)" $work/$name.log | sed "s/^/  /"
    missed=$((missed + 1))
  fi
}

for case in $cases; do
  case $case in
    untouched)
      # the same checks on the views as built, where they must pass
      copy_views untouched
      run_check untouched dbg_tile "lef liberty netlist spef sdc"
      status=$?
      if [ $status -eq 0 ] && ! grep -q "^FAIL" $work/untouched.log; then
        echo "passed untouched"
      else
        echo "MISSED untouched: failed on the views as built (exit $status)"
        grep -E "^FAIL" $work/untouched.log | sed "s/^/  /"
        missed=$((missed + 1))
      fi
      ;;
    lef_pin)
      # reg_ack's pin taken out of the top's abstract
      copy_views lef_pin
      out=$(broken lef_pin dbg_top dbg_top.lef)
      awk '/^  PIN reg_ack$/ {skip = 1} !skip {print} skip && /^  END reg_ack$/ {skip = 0}' \
        $VIEWS/dbg_top/dbg_top.lef > $out
      expect_fail lef_pin dbg_top lef "lef: abstract pins"
      ;;
    lef_size)
      # the top's abstract one row taller than its outline
      copy_views lef_size
      out=$(broken lef_size dbg_top dbg_top.lef)
      awk '/^  SIZE / && !done {$4 = $4 + 0.27; print "  " $0; done = 1; next} {print}' \
        $VIEWS/dbg_top/dbg_top.lef > $out
      expect_fail lef_size dbg_top lef "lef: abstract"
      ;;
    liberty_pin)
      # credit's pin group taken out of the tile's fast view
      copy_views liberty_pin
      out=$(broken liberty_pin dbg_tile dbg_tile_FF.lib)
      $PYTHON - $VIEWS/dbg_tile/dbg_tile_FF.lib $out <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
start = re.search(r"\n\s*pin\s*\(\s*\"?credit\"?\s*\)\s*\{", text).start()
depth = 0
for end in range(text.index("{", start), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
open(sys.argv[2], "w").write(text[:start] + text[end + 1:])
PY
      expect_fail liberty_pin dbg_tile liberty "liberty_FF: Liberty pins"
      ;;
    netlist_cell)
      # one buffer of the tile made a cell that no library holds
      copy_views netlist_cell
      out=$(broken netlist_cell dbg_tile dbg_tile.v)
      awk '!done && /^ *BUFx2_ASAP7_75t_R / {sub(/BUFx2_ASAP7_75t_R/, "BUFx2_ASAP7_75t_Q"); done = 1} {print}' \
        $VIEWS/dbg_tile/dbg_tile.v > $out
      expect_fail netlist_cell dbg_tile netlist "netlist"
      ;;
    netlist_view)
      # the tile's slow view naming another cell, so the top's tiles link to an abstract with no timing
      copy_views netlist_view
      out=$(broken netlist_view dbg_tile dbg_tile_SS.lib)
      sed 's/^  cell ("dbg_tile") {/  cell ("dbg_tile_copy") {/' $VIEWS/dbg_tile/dbg_tile_SS.lib > $out
      expect_fail netlist_view dbg_top netlist "netlist: instances without a timing view"
      ;;
    spef_net)
      # the first net's parasitics taken out of the tile's SPEF
      copy_views spef_net
      out=$(broken spef_net dbg_tile dbg_tile.spef)
      awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
        $VIEWS/dbg_tile/dbg_tile.spef > $out
      expect_fail spef_net dbg_tile spef "spef"
      ;;
    sdc_port)
      # the tile's functional constraints naming a port that it does not have
      copy_views sdc_port
      out=$(broken sdc_port dbg_tile dbg_tile.func.sdc)
      sed 's/\[get_ports {pix_valid}\]/[get_ports {pix_ready}]/' $VIEWS/dbg_tile/dbg_tile.func.sdc > $out
      if cmp -s $out $VIEWS/dbg_tile/dbg_tile.func.sdc; then
        echo "MISSED sdc_port: no pix_valid constraint to rename"
        missed=$((missed + 1))
      else
        expect_fail sdc_port dbg_tile sdc "sdc_func"
      fi
      ;;
    *)
      echo "unknown case $case"
      missed=$((missed + 1))
      ;;
  esac
done

if [ $missed -ne 0 ]; then
  echo "views test: $missed case(s) not as expected"
  exit 1
fi
echo "views test: every case as expected"
