#!/bin/bash
set -u
OUT=${OUT:-build/own_checks}
STA=${STA:-sta}
OPENROAD=${OPENROAD:-openroad}
PYTHON=${PYTHON:-python3}
mkdir -p $OUT
cases=${*:-vt_mix utilization unlinked parasitics}
missed=0

expect_fail() {
  local name=$1
  shift
  "$@" > $OUT/$name.log 2>&1
  local status=$?
  grep -E "^(FAIL|PEND)" $OUT/$name.log | head -5 | sed "s/^/  $name: /"
  if [ $status -ne 0 ] && grep -q "^FAIL" $OUT/$name.log; then
    echo "caught $name (exit $status)"
  else
    echo "MISSED $name (exit $status)"
    missed=$((missed + 1))
  fi
}

# the same check on the untouched input, where it must pass
expect_pass() {
  local name=$1
  shift
  "$@" > $OUT/$name.log 2>&1
  local status=$?
  grep -E "^(FAIL|PEND)" $OUT/$name.log | head -5 | sed "s/^/  $name: /"
  if [ $status -eq 0 ] && ! grep -q "^FAIL" $OUT/$name.log; then
    echo "passed $name"
  else
    echo "MISSED $name: failed on the untouched input (exit $status)"
    missed=$((missed + 1))
  fi
}

# a SPEF without the parasitics of its first net from a cell to cells
drop_loaded_net() {
  $PYTHON - "$1" "$2" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
for block in re.finditer(r"^\*D_NET .*?^\*END\n", text, re.M | re.S):
    pins = re.findall(r"^\*([IP]) \S+ ([IOB])", block.group(0), re.M)
    if ("I", "O") in pins and ("I", "I") in pins and all(kind == "I" for kind, _ in pins):
        print("dropped", block.group(0).split()[1], file=sys.stderr)
        text = text[:block.start()] + text[block.end():]
        break
open(sys.argv[2], "w").write(text)
PY
}

# every RVT cell of the tile swapped for its SLVT twin
slvt_tile() {
  sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $TILE_NETLIST > $OUT/tile_slvt.v
}

for case in $cases; do
  case $case in
    vt_mix)
      slvt_tile
      expect_fail vt_mix env TILE_NETLIST=$OUT/tile_slvt.v $PYTHON scripts/vt_mix.py
      ;;
    utilization)
      # the top tenth of the rows taken away, so the same cells sit on a smaller core
      $PYTHON - $TILE_DEF $OUT/tile_short.def <<'PY'
import sys
lines = open(sys.argv[1]).readlines()
rows = [float(line.split()[4]) for line in lines if line.startswith("ROW ")]
cut = min(rows) + 0.9 * (max(rows) - min(rows))
with open(sys.argv[2], "w") as out:
    out.writelines(line for line in lines if not (line.startswith("ROW ") and float(line.split()[4]) > cut))
PY
      expect_fail utilization env DEF=$OUT/tile_short.def $PYTHON scripts/utilization.py
      ;;
    unlinked)
      # the SLVT cells have no timing view in the session
      slvt_tile
      expect_fail unlinked env TILE_NETLIST=$OUT/tile_slvt.v CORNER=SS MODE=func CLOCKS=ideal \
        $STA -no_init -exit scripts/flat_timing.tcl
      ;;
    parasitics)
      # the tile's parasitics read as the top's
      expect_fail parasitics env TOP_SPEF=$TILE_SPEF CORNER=SS MODE=func CLOCKS=ideal \
        $STA -no_init -exit scripts/flat_timing.tcl
      ;;
    slack)
      # every capacitance of the tile tripled
      awk '/^\*CAP/ {cap = 1; print; next} /^\*(RES|END)/ {cap = 0}
           cap && NF >= 3 {$NF = $NF * 3} {print}' $TILE_SPEF > $OUT/tile_heavy.spef
      expect_fail slack env TILE_SPEF=$OUT/tile_heavy.spef CORNER=SS MODE=func CLOCKS=ideal \
        $STA -no_init -exit -threads 4 scripts/flat_timing.tcl
      ;;
    skew)
      # one tile register clocked through twelve more buffers, so that the spread across the hierarchy must fail
      $PYTHON - $TILE_NETLIST $OUT/tile_late_clock.v <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
match = re.search(r"\n\s*(SDFH|DFFH)\w+\s+\S+\s*\(\.CLK\(([^)]*)\)", text)
clock = match.group(2).strip()
at = match.start(2)
text = text[:at] + "clk_late_12" + text[match.end(2):]
chain = "".join(f" wire clk_late_{i};\n BUFx2_ASAP7_75t_R clk_late_buffer_{i} (.A(clk_late_{i - 1}), .Y(clk_late_{i}));\n"
                for i in range(1, 13)).replace("(clk_late_0)", f"({clock})")
last = text.rindex("endmodule")
open(sys.argv[2], "w").write(text[:last] + chain + text[last:])
PY
      : > $OUT/skew_pending
      expect_fail skew env TILE_NETLIST=$OUT/tile_late_clock.v TILE_SPEF= PENDING=$OUT/skew_pending CORNER=SS MODE=func \
        CLOCKS=propagated $STA -no_init -exit -threads 4 scripts/clock_skew.tcl
      ;;
    bank_loop)
      # a bank pattern that matches no instance
      expect_fail bank_loop env VIEW=top BANKS='u_banks*' SPEF_OUT=$OUT/bank_loop.spef TOP_DEF=$TOP_DEF TILE_LEF=$TILE_LEF TILE_LIB=$TILE_LIB \
        $OPENROAD -no_init -exit -threads 4 scripts/bank_loop.tcl
      ;;
    unannotated)
      # the parasitics of one loaded net left out of the tile's SPEF, so every copy has a loaded driver without them
      drop_loaded_net $TILE_SPEF $OUT/tile_missing_net.spef
      expect_fail unannotated env TILE_SPEF=$OUT/tile_missing_net.spef CORNER=SS MODE=func CLOCKS=ideal \
        $STA -no_init -exit -threads 4 scripts/flat_timing.tcl
      ;;
    bank_loop_parasitics)
      # the top's DEF with the wires of one loaded net taken out, so that extraction leaves it bare
      $PYTHON - $TOP_DEF $OUT/top_unrouted_net.def <<'PY'
import sys
text = open(sys.argv[1]).read()
start = text.index("\n    - ", text.index("\nNETS ")) + 1
end = text.index(";\n", start) + 2
net = text[start:end]
print("unrouted", net.split()[1], file=sys.stderr)
open(sys.argv[2], "w").write(text[:start] + net[:net.index("\n      + ROUTED")] + " ;\n" + text[end:])
PY
      expect_fail bank_loop_parasitics env VIEW=top SPEF_OUT=$OUT/bank_loop_parasitics.spef TOP_DEF=$OUT/top_unrouted_net.def TILE_LEF=$TILE_LEF TILE_LIB=$TILE_LIB \
        $OPENROAD -no_init -exit -threads 4 scripts/bank_loop.tcl
      ;;
    bank_loop_floor)
      # the untouched layout held to a floor above its loop's slack
      expect_fail bank_loop_floor env VIEW=top LOOP_FLOOR_PS=40 SPEF_OUT=$OUT/bank_loop_floor.spef TOP_DEF=$TOP_DEF TILE_LEF=$TILE_LEF TILE_LIB=$TILE_LIB \
        $OPENROAD -no_init -exit -threads 4 scripts/bank_loop.tcl
      ;;
    skew_limit)
      # the untouched layout held to half the specification's limit
      : > $OUT/skew_pending
      expect_fail skew_limit env SKEW_LIMIT=60 PENDING=$OUT/skew_pending CORNER=SS MODE=func \
        CLOCKS=propagated $STA -no_init -exit -threads 4 scripts/clock_skew.tcl
      ;;
    skew_reference)
      : > $OUT/skew_pending
      expect_pass skew_reference env PENDING=$OUT/skew_pending CORNER=SS MODE=func \
        CLOCKS=propagated $STA -no_init -exit -threads 4 scripts/clock_skew.tcl
      ;;
    *)
      echo "unknown case $case"
      missed=$((missed + 1))
      ;;
  esac
done

if [ $missed -ne 0 ]; then
  echo "own checks: $missed case(s) not as expected"
  exit 1
fi
echo "own checks: every case as expected"
