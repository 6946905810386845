#!/bin/bash
# Proves two small modules of one name equal for all inputs, register by register: the reference is written
# from GOLDEN and the candidate is MUTANT synthesized.
# usage: tools/reader_equiv.sh WORK TOP GOLDEN.sv MUTANT.sv
set -euo pipefail

work=$(realpath -m "$1")
top=$2
golden=$(realpath "$3")
mutant=$(realpath "$4")
rm -rf "$work"
mkdir -p "$work/in"
libs=""
for lib in $CELL_LIBS; do
  libs="$libs --lib $lib"
done

$SYNTHESIS_TOOL ref --top "$top" $libs --names slang --threads 1 -o "$work/in/golden.v" \
  --findings "$work/golden.findings" "$golden" > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
$SYNTHESIS_TOOL --top "$top" $libs --threads 1 --same-polarity -o "$work/in/mutant.v" "$mutant" \
  > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }

lib_list=$(for lib in $CELL_LIBS; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/mutant.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
golden_x: free
coarse_cells: true
threads: 1
budget_wall_s: 300
report_json: report.json
log_file: eqcheck.log
JOB
(cd "$work" && $EQUIVALENCE_TOOL --config job.yaml) > "$work/run.log" 2>&1 && status=0 || status=$?
grep "Verdict" "$work/run.log" || tail -5 "$work/run.log"
if [ "$status" -ne 0 ]; then
  echo "$top: exit $status, not proved"
  exit 1
fi
echo "$top: proved equal"
