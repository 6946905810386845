#!/bin/bash
# Proves a tile whose RTL was changed by hand (a mutant) equal at the ports to the tile of this clone,
# both started from a reset of three cycles and compared in every cycle after it.
# usage: tools/mutant_equiv.sh WORK MUTATED_RTL_DIR [WRAPPER.sv]
# WORK must not lie below a link. WRAPPER, if given, is the compared top and instantiates dbg_tile.
set -euo pipefail

work=$(realpath -m "$1")
mutated=$(realpath "$2")
wrapper=${3:+$(realpath "$3")}
root=$(pwd)
rm -rf "$work"
mkdir -p "$work/in" "$work/syn"

top=dbg_tile
if [ -n "$wrapper" ]; then
  top=$(sed -n 's/^module \([a-z_]*\).*/\1/p' "$wrapper" | head -1)
fi
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/dbg_tile.json'))['files']))")
golden_files=$(for file in $files; do printf "%s " "$root/$file"; done)
mutant_files=$(for file in $files; do printf "%s " "$mutated/${file#rtl/}"; done)
libs=""
for lib in $CELL_LIBS; do
  libs="$libs --lib $lib"
done

# golden reference from the RTL of the clone
$SYNTHESIS_TOOL ref --top "$top" $libs --names slang --threads 1 -o "$work/in/golden.v" \
  --findings "$work/golden.findings" $golden_files $wrapper > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# the mutant through the flow's own synthesis
DESIGN=$top OUT_DIR="$work/syn" THREADS=1 LIB_FILES="$CELL_LIBS" MACRO_LIB_FILES="" \
  RTL_FILES="$mutant_files $wrapper" SDC_FILE=constraints/dbg_tile.func.sdc BLACKBOXES="" \
  $SYNTHESIS_TOOL tools/synth.tcl > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }
cp "$work/syn/1_synth.v" "$work/in/mutant.v"
cp -r "$work/syn/stages" "$work/in/st"

lib_list=$(for lib in $CELL_LIBS; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/mutant.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: reset
reset: {core_rst: 1}
reset_cycles: 3
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
threads: ${THREADS:-2}
budget_wall_s: ${BUDGET:-900}
report_json: report.json
log_file: eqcheck.log
hints: ['in/st']
JOB
(cd "$work" && $EQUIVALENCE_TOOL --config job.yaml) > "$work/run.log" 2>&1 && status=0 || status=$?
grep "Verdict" "$work/run.log" || tail -5 "$work/run.log"
if [ "$status" -ne 0 ]; then
  echo "mutant of $top: exit $status, not proved"
  exit 1
fi
echo "mutant of $top: proved equal"
