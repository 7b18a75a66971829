#!/usr/bin/env bash
# Scan shift simulation of the placed levels

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=${CHECKS_BUILD:-build/checks}/scan_shift
results=${SCAN_RESULTS:-build}
threads=${SCAN_THREADS:-4}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

usage() {
  echo "usage: $0 [LEVEL...] | --bad tests/cases/scan_shift_bad_LEVEL.tcl"
  exit 2
}

fail() {
  echo "scan-shift: $*"
  echo "SCAN-SHIFT FAIL"
  exit 1
}

# read the arguments
bad_case=""
levels=()
while [ $# -gt 0 ]; do
  case $1 in
    --bad)
      [ $# -ge 2 ] || usage
      bad_case=$2
      shift 2
      ;;
    xbar_quadrant | xbar_arbiter | xbar_slice)
      levels+=("$1")
      shift
      ;;
    *)
      usage
      ;;
  esac
done
if [ -n "$bad_case" ]; then
  [ ${#levels[@]} -eq 0 ] || usage
  [ -f "$bad_case" ] || fail "missing $bad_case"
  expect=${bad_case%.tcl}.expect
  [ -f "$expect" ] || fail "missing $expect"
  level=$(basename "$bad_case" .tcl)
  levels=("${level#scan_shift_bad_}")
  bad_case=$(realpath "$bad_case")
  work=$work/bad
fi
[ ${#levels[@]} -gt 0 ] || levels=(xbar_quadrant xbar_arbiter xbar_slice)

# find the tools
for tool in openroad yosys verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in tests/scan_shift.tcl tests/scan_shift_tb.sv models/ICGx1_ASAP7_75t_L.v models/fakeregfile_64x64.v; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"
work=$(realpath "$work")

# Build cell models from the kit's Liberty files. The clock gate has a state
# table, which read_liberty skips, so its own model comes from models/.
echo "scan-shift: cell models from the Liberty files in $kit"
mkdir -p "$work/cells"
rm -f "$work/cells/"*.lib "$work/cells/cells.v"
for vt in LVT RVT SLVT; do
  for family in AO OA SIMPLE INVBUF SEQ; do
    file=$(ls "$kit"/asap7sc7p5t_"${family}_${vt}"_TT_nldm_2*.lib* 2> /dev/null | sort | tail -n 1)
    [ -n "$file" ] || fail "no TT Liberty file for $family $vt in $kit"
    case $file in
      *.gz) gzip -dc "$file" > "$work/cells/$(basename "$file" .gz)" ;;
      *) cp "$file" "$work/cells/" ;;
    esac
  done
done
reads=""
for file in "$work"/cells/*.lib; do
  reads+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$work/cells/yosys.log" -p "$reads write_verilog -noattr $work/cells/cells.v" > /dev/null \
  || fail "yosys could not read the Liberty files"
echo "scan-shift: $(grep -c '^module' "$work/cells/cells.v") cell models"

failed_levels=()
for level in "${levels[@]}"; do
  start=$(date +%s)
  level_work=$work/$level
  echo "scan-shift: == $level"

  # Copy the placed database first, so that a flow running on beside this check
  # cannot change it halfway.
  database=$results/$level/results/3_place.odb
  chain_list=$results/$level/results/scan_chains.tsv
  [ -f "$database" ] || fail "missing $database"
  [ -f "$chain_list" ] || fail "missing $chain_list"
  rm -rf "$level_work"
  mkdir -p "$level_work"
  cp "$database" "$chain_list" "$level_work/"
  echo "scan-shift: $database of $(date -u -r "$database" '+%Y-%m-%d %H:%M UTC')"

  # trace the chains and write the netlist
  export SCAN_LEVEL=$level SCAN_WORK=$level_work SCAN_DB=$level_work/3_place.odb
  export SCAN_CHAINS=$level_work/scan_chains.tsv SCAN_EDIT=$bad_case
  timeout 600 openroad -no_init -no_splash -threads "$threads" -exit tests/scan_shift.tcl \
    > "$level_work/trace.log" 2>&1 || { tail -n 20 "$level_work/trace.log"; fail "openroad failed on $level"; }
  grep '^scan-shift:' "$level_work/trace.log" | grep -v ' chain .* inversions$' || true
  structure=$(grep -E '^scan-shift: STRUCTURE (PASS|FAIL)$' "$level_work/trace.log" || true)
  [ -n "$structure" ] || fail "the chain trace of $level ended without a verdict"
  [ -s "$level_work/netlist.v" ] || fail "no netlist written for $level"

  # every master needs a model
  models=("$work/cells/cells.v" models/ICGx1_ASAP7_75t_L.v models/fakeregfile_64x64.v "$level_work/partitions.v")
  while read -r master; do
    grep -q "^module $master *(" "${models[@]}" || fail "no model for $master in $level"
  done < "$level_work/masters.txt"

  # build the bench around the netlist
  ports=$(grep -cE '^[0-9]+ ' "$level_work/chains.txt")
  [ "$ports" -gt 0 ] || fail "no chains traced for $level"
  echo "scan-shift: building the $level netlist with Verilator ($ports scan ports)"
  timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -j "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -DSCAN_LEVEL="$level" -DSCAN_PORTS="$ports" --top-module scan_shift_tb --Mdir "$level_work/obj" -o shift \
    "$level_work/netlist.v" "${models[@]}" tests/scan_shift_tb.sv > "$level_work/build.log" 2>&1 || {
    grep -m 5 '%Error' "$level_work/build.log" || tail -n 20 "$level_work/build.log"
    fail "Verilator could not build the $level netlist"
  }

  # shift every chain
  echo "scan-shift: shifting the chains of $level"
  status=0
  timeout 600 "$level_work/obj/shift" +chains="$level_work/chains.txt" > "$level_work/shift.log" 2>&1 || status=$?
  grep '^scan-shift:' "$level_work/shift.log" || true
  [ "$status" -eq 0 ] || fail "the $level simulation ended with status $status"
  verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$level_work/shift.log" || true)
  [ -n "$verdict" ] || fail "the $level simulation printed no verdict"

  echo "scan-shift: $level ${structure#scan-shift: }, ${verdict}, $(( $(date +%s) - start )) s"
  if [ "$structure" != "scan-shift: STRUCTURE PASS" ] || [ "$verdict" != "SCAN PASS" ]; then
    failed_levels+=("$level")
  fi
done

if [ -z "$bad_case" ]; then
  if [ ${#failed_levels[@]} -gt 0 ]; then
    echo "scan-shift: failed at ${failed_levels[*]}"
    echo "SCAN-SHIFT FAIL"
    exit 1
  fi
  echo "SCAN-SHIFT PASS"
  exit 0
fi

# The faulty netlist must fail in both the trace and the simulation, on each chain listed beside it.
level_work=$work/${levels[0]}
[ ${#failed_levels[@]} -gt 0 ] || { echo "scan-shift: the check passed on $bad_case, which must fail"; exit 1; }
while read -r chain; do
  [ -n "$chain" ] || continue
  number=${chain#chain }
  grep -qE "^scan-shift: ERROR chain $number[ :]" "$level_work/trace.log" \
    || { echo "scan-shift: the trace did not name $chain"; exit 1; }
  grep -qE "^scan-shift: chain +$number .*FAIL$" "$level_work/shift.log" \
    || { echo "scan-shift: the simulation did not fail $chain"; exit 1; }
  echo "scan-shift: $chain failed in the trace and the simulation, as expected"
done < "$expect"
echo "scan-shift: the check failed on $bad_case, as it must"
