#!/usr/bin/env bash
# Slice testbench runs under Verilator

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: $0 [RUN ...] | --bad tests/cases/CASE.patch"
  echo "  a RUN is a test name with optional plusargs, for example 'misroute +seed=3'"
  exit 2
}

build=${BENCH_BUILD:-build/tb}
rtl_dir=${BENCH_RTL:-rtl}
revision=${BENCH_REVISION:-a0}
jobs=${BENCH_JOBS:-4}
period_ns=${PERIOD_NS:-1.0}
extra=(${BENCH_ARGS:-})
bad_case=""
runs=()
if [ $# -gt 0 ] && [ "$1" = --bad ]; then
  [ $# -eq 2 ] || usage
  bad_case=$2
elif [ $# -gt 0 ]; then
  case "$1" in -*) usage ;; esac
  runs=("$@")
fi

# The misroute part runs over several seeds, because the seed picks the quadrants of the two
# faulted lanes and the traffic around them. The seeds are fixed here so that runs repeat.
common_runs=(workload latency contention random single_cell late_cell overflow idle_busy core_reset ring_reset ring_map offset
             "misroute +seed=2" "misroute +seed=3" "misroute +seed=4" "misroute +seed=5" starvation)
a0_runs=("${common_runs[@]}")
b0_runs=("${common_runs[@]}" late_flag late_flag_resets)

# A bad case names its revision, its run and the lines that its failure must print.
expect_lines=()
if [ -n "$bad_case" ]; then
  [ -f "$bad_case" ] || { echo "missing $bad_case"; exit 1; }
  expect=${bad_case%.patch}.expect
  [ -f "$expect" ] || { echo "missing $expect"; exit 1; }
  while IFS= read -r line; do
    case "$line" in
      "revision "*) revision=${line#revision } ;;
      "run "*) runs=("${line#run }") ;;
      "expect "*) expect_lines+=("${line#expect }") ;;
      "" | "#"*) ;;
      *) echo "$expect: cannot read '$line'"; exit 1 ;;
    esac
  done < "$expect"
  [ ${#runs[@]} -eq 1 ] || { echo "$expect names no run"; exit 1; }
  [ ${#expect_lines[@]} -gt 0 ] || { echo "$expect names no expected failure"; exit 1; }
fi

# pick the revision and its runs
case "$revision" in
  a0) revision_args=() ; [ ${#runs[@]} -gt 0 ] || runs=("${a0_runs[@]}") ;;
  b0) revision_args=(+revision_b0) ; [ ${#runs[@]} -gt 0 ] || runs=("${b0_runs[@]}") ;;
  *) echo "BENCH_REVISION must be a0 or b0, not $revision"; exit 2 ;;
esac
for arg in "${extra[@]}"; do
  if [ "$arg" = +revision_b0 ]; then
    echo "set BENCH_REVISION=b0 instead of passing +revision_b0"
    exit 2
  fi
done

# collect the sources, from a patched copy for a bad case
tb_dir=tb
if [ -n "$bad_case" ]; then
  build="$build/bad"
  if [ "${BENCH_REUSE:-0}" != 1 ] || [ ! -x "$build/obj/bench" ]; then
    rm -rf "$build"
    mkdir -p "$build"
    cp -r "$rtl_dir" "$build/rtl"
    cp -r tb "$build/tb"
    patch -s -p1 -d "$build" < "$bad_case" || { echo "$bad_case does not apply to $rtl_dir and tb"; exit 1; }
    echo "applied $bad_case to a copy of $rtl_dir and tb"
  fi
  rtl_dir="$build/rtl"
  tb_dir="$build/tb"
fi
[ -f "$rtl_dir/xbar_pkg.sv" ] || { echo "no RTL in $rtl_dir"; exit 1; }
rtl=("$rtl_dir/xbar_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/xbar_pkg.sv" ] || rtl+=("$file")
done
models=(models/*.v)
bench=()
for name in xbar_bench_pkg xbar_model xbar_line_cards xbar_ring_driver xbar_scoreboard xbar_tb; do
  bench+=("$tb_dir/$name.sv")
done

# build the bench around the RTL, unless asked to reuse the last build
mkdir -p "$build"
if [ "${BENCH_REUSE:-0}" = 1 ] && [ -x "$build/obj/bench" ]; then
  echo "reusing the bench in $build"
else
  echo "building the bench in $build from $rtl_dir (revision ${revision^^})"

  # Verilator inlines every test task into one coroutine of over half a million lines, which
  # takes the C++ compiler eight minutes at -O1 and about two at -O0, with a peak of about
  # 3.2 GB. The runs are a few times slower at -O0 but still take seconds.
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -j "$jobs" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 -j $jobs" \
    --top-module xbar_tb --Mdir "$build/obj" -o bench \
    "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || {
    grep -m 5 '%Error' "$build/build.log" || tail -n 20 "$build/build.log"
    echo "bench build failed"
    exit 1
  }
fi

# run each test from the project root, with any extra plusargs (+model_only)
[ ${#extra[@]} -gt 0 ] && echo "extra plusargs: ${extra[*]}"
passed=0
failed=0
start=$(date +%s.%N)
for entry in "${runs[@]}"; do
  read -r -a words <<< "$entry"
  test_name=${words[0]}
  run_args=("${words[@]:1}")
  label=$(echo "$entry" | tr -d '+' | tr ' ' ',')
  log="$build/run.$label.log"
  run_start=$(date +%s.%N)
  if timeout 120 "$build/obj/bench" +verilator+seed+1 "+test=$test_name" "${run_args[@]}" "${revision_args[@]}" "${extra[@]}" \
       "+period_ns=$period_ns" > "$log" 2>&1 \
     && [ "$(grep -v -E '^(- |FIGURE )' "$log" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ]; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  printf '%-20s %s %6.2f s  %s\n' "$label" "$verdict" "$seconds" "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  if [ "$verdict" = FAIL ]; then
    grep -m 5 -E 'MISMATCH|ERROR|BENCH FAIL|%Error' "$log" | sed 's/^/    /' || true
  fi
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf 'total run time %.2f s\n' "$total"
echo "$passed passed, $failed failed"

if [ -z "$bad_case" ]; then
  [ "$failed" -eq 0 ]
  exit
fi

# A bad case passes only when its run fails with every expected line.
if [ "$failed" -eq 0 ]; then
  echo "the bench passed on $bad_case, which must fail"
  exit 1
fi
for line in "${expect_lines[@]}"; do
  if ! grep -q -F -- "$line" "$log"; then
    echo "the failure on $bad_case does not print: $line"
    exit 1
  fi
  echo "found, as expected: $line"
done
echo "the bench failed on $bad_case, as it must"
