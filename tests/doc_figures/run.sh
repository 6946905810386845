#!/bin/bash
# SIMULATE is a command taking a bench's top, a file list and plusargs, as tools/ defines it
set -u
OUT=${1:-build/doc_figures}
PYTHON=${PYTHON:-python3}
JOBS=${JOBS:-1}
SEEDS=${SEEDS:-"1 2 3"}
HERE=tests/doc_figures
mkdir -p "$OUT"

if [ -z "${SIMULATE:-}" ] || [ -z "${PLATFORM_DIR:-}" ]; then
  echo "doc_figures: FAIL, SIMULATE and PLATFORM_DIR must be set"
  exit 1
fi

# bench copies

if [ "$(grep -c '^endmodule' tb/dbg_top_tb.sv)" != 1 ]; then
  echo "doc_figures: FAIL, tb/dbg_top_tb.sv has no single endmodule for the monitors"
  exit 1
fi
awk -v monitor="$HERE/doc_monitor.svh" '
  /^endmodule/ { while ((getline line < monitor) > 0) print line; print "" }
  { print }
' tb/dbg_top_tb.sv > "$OUT/dbg_top_probe_tb.sv"

if ! patch --batch --fuzz=0 -s -o "$OUT/top_rate_tb.sv" tests/rate/top_rate_tb.sv "$HERE/singles.patch"; then
  echo "doc_figures: FAIL, $HERE/singles.patch does not apply to tests/rate/top_rate_tb.sv"
  exit 1
fi

# file lists

design_files() {
  $PYTHON -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/dbg_top.json
  echo macros/ICGx1_ASAP7_75t_R.sv
  echo macros/fakeram_256x64.sv
  echo macros/fakeram7_64x256.sv
  echo "$PLATFORM_DIR/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  echo model/dbg_model_pkg.sv
  echo model/dbg_top_model_pkg.sv
  echo tb/dbg_tb_pkg.sv
}

{
  design_files
  echo "$OUT/dbg_top_probe_tb.sv"
} > "$OUT/probe.f"

{
  design_files
  echo "$HERE/doc_probe_tb.sv"
} > "$OUT/doc_probe.f"

# CROSS_EVALUATORS and PACKET_ENTRIES of each rate run, as N_E
CONFIGS="2_4 3_4 4_4 5_4 6_4 2_8 4_8 5_8 6_8"
for config in $CONFIGS; do
  evaluators=${config%_*}
  entries=${config#*_}
  mkdir -p "$OUT/$config"
  sed -e "s/CROSS_EVALUATORS = [0-9]*;/CROSS_EVALUATORS = $evaluators;/" \
      -e "s/PACKET_ENTRIES = [0-9]*;/PACKET_ENTRIES = $entries;/" rtl/dbg_pkg.sv > "$OUT/$config/dbg_pkg.sv"
  if ! grep -q "CROSS_EVALUATORS = $evaluators;" "$OUT/$config/dbg_pkg.sv" ||
     ! grep -q "PACKET_ENTRIES = $entries;" "$OUT/$config/dbg_pkg.sv"; then
    echo "doc_figures: FAIL, the package copy for $config has not taken both values"
    exit 1
  fi
  {
    design_files | sed "s#^rtl/dbg_pkg.sv\$#$OUT/$config/dbg_pkg.sv#"
    echo "$OUT/top_rate_tb.sv"
  } > "$OUT/$config/top.f"
  if ! grep -qx "$OUT/$config/dbg_pkg.sv" "$OUT/$config/top.f" || grep -qx rtl/dbg_pkg.sv "$OUT/$config/top.f"; then
    echo "doc_figures: FAIL, the file list for $config does not use its package copy"
    exit 1
  fi
done

TESTS=$($PYTHON -c 'import json, sys; print(" ".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"] if a.startswith("+test=")))' designs/dbg_top.json)
if [ -z "$TESTS" ]; then
  echo "doc_figures: FAIL, designs/dbg_top.json lists no test of the top bench"
  exit 1
fi

# runs, at most JOBS at once

mkdir -p "$OUT/logs"
rm -f "$OUT"/logs/*.log "$OUT"/logs/*.status

simulate() {
  local name=$1
  shift
  $SIMULATE "$@" > "$OUT/logs/$name.log" 2>&1
  echo $? > "$OUT/logs/$name.status"
}

start() {
  while [ "$(jobs -pr | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  simulate "$@" &
}

for config in $CONFIGS; do
  start "singles_$config" top_rate_tb "$OUT/$config/top.f" +traffic=singles
done
for traffic in corners edges; do
  start "running_$traffic" top_rate_tb "$OUT/2_4/top.f" +traffic=$traffic
done
for traffic in corners edges singles; do
  start "stopped_$traffic" top_rate_tb "$OUT/2_4/top.f" +traffic=$traffic +stop_register_clock
done
for test in $TESTS; do
  for seed in $SEEDS; do
    start "probe_${test}_$seed" dbg_top_tb "$OUT/probe.f" +test=$test +seed=$seed
  done
done
start directed doc_probe_tb "$OUT/doc_probe.f"
wait

# results

failed=0

# a run passes when it exits 0, ends with BENCH PASS and prints each pattern given
check() {
  local name=$1
  shift
  local log=$OUT/logs/$name.log
  local status
  status=$(cat "$OUT/logs/$name.status" 2>/dev/null || echo none)
  grep -E "^BENCH ERROR" "$log" 2>/dev/null | sed "s/^/  $name: /"
  if [ "$status" != 0 ] || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ]; then
    echo "doc_figures: FAIL $name (exit $status), log $log"
    failed=1
    return 1
  fi
  for pattern in "$@"; do
    if ! grep -qE "$pattern" "$log"; then
      echo "doc_figures: FAIL $name printed no line matching '$pattern'"
      failed=1
      return 1
    fi
  done
}

# partial pixels, window and checked evictions of a rate run, as one line
rate_line() {
  local log=$OUT/logs/$1.log
  local figure window evictions
  figure=$(sed -n 's/^FIGURE [a-z]*_partial_pixels_per_kcycle \([0-9]*\)$/\1/p' "$log")
  window=$(sed -n 's/.*; window cycles \([0-9]*\) to \([0-9]*\), \([0-9]*\) records, \([0-9]*\) partial pixels$/\1 \2 \4/p' "$log")
  evictions=$(sed -n 's/^[a-z]*: \([0-9]*\) evictions checked against the model$/\1/p' "$log")
  echo "$figure $window $evictions" | awk '{ printf "%d partial pixels per 1,000 cycles, %d in %d cycles, %d evictions checked", $1, $4, $3 - $2, $5 }'
}

RATE_PATTERNS=("^FIGURE [a-z]+_partial_pixels_per_kcycle [0-9]+$" "; window cycles [0-9]+ to [0-9]+, [0-9]+ records, [0-9]+ partial pixels$"
  "^[a-z]+: [0-9]+ evictions checked against the model$")

echo "singles traffic, by CROSS_EVALUATORS and PACKET_ENTRIES (N_E):"
for config in $CONFIGS; do
  check "singles_$config" "${RATE_PATTERNS[@]}" && echo "  $config: $(rate_line singles_$config)"
done

echo "rate traffic at 2_4, clk_reg running and stopped:"
for traffic in corners edges singles; do
  running=running_$traffic
  [ "$traffic" = singles ] && running=singles_2_4
  check "stopped_$traffic" "${RATE_PATTERNS[@]}" "^clk_reg stopped at cycle [0-9]+$" || continue
  check "$running" "${RATE_PATTERNS[@]}" || continue
  stopped_line=$(rate_line stopped_$traffic)
  running_line=$(rate_line $running)
  echo "  $traffic running: $running_line"
  echo "  $traffic stopped: $stopped_line, $(grep '^clk_reg stopped' $OUT/logs/stopped_$traffic.log)"
  [ "$stopped_line" = "$running_line" ] && echo "  $traffic: the same with clk_reg stopped" || echo "  $traffic: differs with clk_reg stopped"
done

# every PROBE line of the monitored bench has one of these forms
PROBE_FORMS="^PROBE (reset: test [a-z_]+, rast_setup_ready loaded with 1 by edge [0-9]+ after rst_n rose, rast_cov_ready by edge [0-9]+, rst_reg_n [01], test_mode [01] at the rise\
|register: test [a-z_]+, [0-9]+ accesses without a reset, [0-9]+ of them with the word taken after the first edge that sampled reg_req\
|register: .* in [0-9]+ accesses\
|enable-off: test [a-z_]+, [0-9]+ writes of enable = 0 while enable was 1\
|enable-off: cycle .* in [0-9]+\
|depth: test [a-z_]+, [0-9]+ evictions; most pops of other banks while a head waited [0-9]+, most transfers of other banks before its own [0-9]+\
|depth: [0-9]+ (pops|transfers) of other banks ahead in [0-9]+ evictions)$"

probe_logs=()
for test in $TESTS; do
  for seed in $SEEDS; do
    name=probe_${test}_$seed
    check "$name" "^PROBE reset: test " "^PROBE register: test " "^PROBE enable-off: test " "^PROBE depth: test " || continue
    unparsed=$(grep "^PROBE " "$OUT/logs/$name.log" | grep -cvE "$PROBE_FORMS")
    if [ "$unparsed" != 0 ]; then
      echo "doc_figures: FAIL $name, $unparsed PROBE line(s) of no known form"
      failed=1
      continue
    fi
    probe_logs+=("$OUT/logs/$name.log")
  done
done
echo "monitored top bench, ${#probe_logs[@]} runs (tests $TESTS; seeds $SEEDS):"
if [ ${#probe_logs[@]} -gt 0 ]; then
  grep -h "^PROBE reset: " "${probe_logs[@]}" | sed 's/^PROBE reset: test [a-z_]*, //' | sort | uniq -c |
    sed 's/^ *\([0-9]*\) /  reset: \1 resets, /'

  grep -h "^PROBE register: test " "${probe_logs[@]}" |
    awk '{ accesses += $5; late += $10 } END { printf "  register: %d accesses without a reset, %d with the word taken after the first edge that sampled reg_req\n", accesses, late }'
  grep -h "^PROBE register: " "${probe_logs[@]}" | grep -v "^PROBE register: test " |
    sed 's/^PROBE register: \(.*\) in \([0-9]*\) accesses$/\2 \1/' |
    awk '{ count = $1; $1 = ""; total[$0] += count } END { for (key in total) printf "  register:%s in %d accesses\n", key, total[key] }' | sort

  grep -h "^PROBE enable-off: test " "${probe_logs[@]}" |
    awk '{ writes += $5 } END { printf "  enable-off: %d writes of enable = 0 while enable was 1\n", writes }'
  grep -h "^PROBE enable-off: cycle " "${probe_logs[@]}" |
    sed 's/^PROBE enable-off: \(.*\) in \([0-9]*\)$/\2 \1/' |
    awk '{ count = $1; $1 = ""; total[$0] += count } END { for (key in total) printf "  enable-off:%s in %d\n", key, total[key] }' | sort

  # evictions, and the most pops and transfers of other banks ahead of one with the runs that reached them
  for test in $TESTS; do
    for seed in $SEEDS; do
      log=$OUT/logs/probe_${test}_$seed.log
      [ -f "$log" ] && sed -n "s/^PROBE depth: test [a-z_]*, \([0-9]*\) evictions;.* waited \([0-9]*\), .* own \([0-9]*\)$/$test\/$seed \1 \2 \3/p" "$log"
    done
  done |
    awk '{ evictions += $2 }
         $3 > pops { pops = $3; pops_runs = "" }
         $3 == pops { pops_runs = pops_runs " " $1 }
         $4 > transfers { transfers = $4; transfers_runs = "" }
         $4 == transfers { transfers_runs = transfers_runs " " $1 }
         END { printf "  depth: %d evictions\n  depth: at most %d pops of other banks while a head waited, in%s\n  depth: at most %d transfers of other banks before its own, in%s\n",
                      evictions, pops, pops_runs, transfers, transfers_runs }'
fi

echo "directed bench:"
if check directed "^PROBE idle: " "^PROBE enable-off: [0-9]+ trials with [0-9]+ setup" "^PROBE enable-off: [0-9]+ trials with [0-9]+ coverage" \
   "^PROBE invalidate: delay " "^PROBE disabled invalidate: 4,000 cycles" "^PROBE disabled invalidate: enable set at edge [0-9]+, walk end at edge [0-9]+$"; then
  log=$OUT/logs/directed.log
  grep -E "^PROBE (idle|enable-off: [0-9]+ trials|disabled invalidate: 4,000)" "$log" | sed 's/^PROBE /  /'

  # C2 - D of each trial, with the STATUS read on C2 and the number of walks
  offsets=$(sed -n 's/^PROBE invalidate: delay [0-9]*, first write at edge [0-9]*, second at \([0-9]*\) (a STATUS read there gives invalidate_busy \([01]\)), first walk ends (busy falls) at \([0-9]*\), .*, busy rose \([0-9]*\) time(s), .*$/\1 \3 \2 \4/p' "$log")
  trials=$(grep -c "^PROBE invalidate: delay " "$log")
  if [ "$trials" != "$(echo "$offsets" | grep -c .)" ]; then
    echo "doc_figures: FAIL directed, not every one of its $trials invalidate lines parsed"
    failed=1
  fi
  echo "$offsets" | awk '{ print $1 - $2, $3, $4 }' | sort -n |
    awk 'function flush() { if (count) printf "  invalidate: C2 - D from %d to %d (%d trials), read invalidate_busy %d, %d walk(s)\n", first, last, count, read, walks }
         NR == 1 || $2 != read || $3 != walks { flush(); first = $1; count = 0 }
         { last = $1; read = $2; walks = $3; count++ }
         END { flush() }'
  sed -n 's/^PROBE disabled invalidate: enable set at edge \([0-9]*\), walk end at edge \([0-9]*\)$/\1 \2/p' "$log" |
    awk '{ printf "  disabled invalidate: the walk ended %d cycles after the write of enable = 1\n", $2 - $1 }'
fi

if [ $failed -ne 0 ]; then
  echo "doc_figures: FAIL"
  exit 1
fi
echo "doc_figures: PASS"
