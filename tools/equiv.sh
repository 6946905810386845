#!/bin/bash
# Proves the last netlist of one level (NETLIST, by default the placed one) equal to its RTL.
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build folder
# with its inputs one folder below.
set -euo pipefail

work=$(realpath "$BUILD_DIR")/equiv
rm -rf "$work"
mkdir -p "$work/in"

# reference from the RTL, with the scan outputs removed
remove="--remove-port scan_out"
boxes=""
for module in $BLACKBOXES; do
  boxes="$boxes --blackbox $module"
done
libs=""
for lib in $LIB_FILES; do
  libs="$libs --lib $(realpath "$lib")"
done
rtl=$(for file in $RTL_FILES; do realpath "$file"; done)
(cd "$work" && $SYNTHESIS_TOOL ref --top "$DESIGN" $libs $boxes --names slang --threads "$THREADS" \
  -o in/ref.v --findings in/findings.txt $remove $rtl) > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# the placed netlist, with scan_out made an inner wire
python3 - "${NETLIST:-$BUILD_DIR/3_place.v}" "$work/in/net.v" <<'EDIT'
import re
import sys

text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
name, ports = head.split("(", 1)
ports = [port.strip() for port in ports.split(",") if port.strip() != "scan_out"]
body = re.sub(r"\boutput (\[\d+:0\] )?scan_out;", r"wire \1scan_out;", body, count=1)
open(sys.argv[2], "w").write(name + "(" + ",\n    ".join(ports) + ");" + body)
EDIT

# The top's layout splits large clock gates into copies; each copy's clock, enable and test enable
# are checked to be its original's functions, and the copy is folded into its original.
python3 scripts/fold_gate_copies.py "$work/in/net.v" "$work/in/net.v" $LIB_FILES

# the reference names its black boxes in a file of its own
if [ -e "$work/in/ref.v.boxes" ]; then
  paths=$(printf "  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']")
else
  paths=$(printf "  - 'in/ref.v'\n  - 'in/net.v'")
fi

# an x in the reference may take any value where the findings name one
golden_x=free
if grep -qE "^(x|undriven|full_case|parallel_case) " "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# the synthesis stages guide the search through logic that layout repair rebuilt
hints=""
if [ -d "$BUILD_DIR/stages" ]; then
  cp -r "$BUILD_DIR/stages" "$work/in/st"
  hints="hints: ['in/st']"
fi

lib_list=$(for lib in $LIB_FILES; do printf "'%s', " "$(realpath "$lib")"; done)
clocks="'clk'"
constants="{scan_en: 0, test_mode: 0}"
extra=""
if [ "$DESIGN" = dbg_top ]; then
  clocks="'clk', 'clk_reg'"
  extra="control_rule: off"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
$paths
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
constants: $constants
threads: $THREADS
budget_wall_s: 3000
report_json: report.json
log_file: eqcheck.log
$hints
$extra
JOB
if [ -s "$work/in/findings.txt" ]; then
  echo "reference findings:"
  cat "$work/in/findings.txt"
fi
(cd "$work" && $EQUIVALENCE_TOOL --config job.yaml) > "$work/run.log" 2>&1 && status=0 || status=$?
tail -5 "$work/run.log"
if [ "$status" -ne 0 ]; then
  echo "equivalence of $DESIGN: exit $status, not proved"
  exit 1
fi
echo "equivalence of $DESIGN: proved"
