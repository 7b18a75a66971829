#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${CHECKS_BUILD:-build/checks}/four_state
bad_case=""
if [ $# -gt 0 ]; then
  if [ "$1" != "--bad" ] || [ $# -ne 2 ]; then
    echo "usage: $0 [--bad tests/cases/CASE.patch]"
    exit 2
  fi
  bad_case=$2
fi

fail() {
  echo "four-state: $*"
  echo "FOUR-STATE FAIL"
  exit 1
}

# find Icarus 13
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
version=$(iverilog -V 2>&1 | sed -n 1p)
echo "four-state: $version"
[[ $version =~ "Icarus Verilog version 13." ]] || fail "Icarus Verilog 13 is required"

# collect the sources
rtl=(rtl/xbar_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/xbar_pkg.sv ] || rtl+=("$file")
done
sources=("${rtl[@]}" models/fakeregfile_64x64.v models/ICGx1_ASAP7_75t_L.v tests/four_state_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
[ ${#rtl[@]} -gt 10 ] || fail "only ${#rtl[@]} RTL files found"

# Apply a bad case to a copy of the RTL, never to rtl/ itself.
run=good
if [ -n "$bad_case" ]; then
  [ -f "$bad_case" ] || fail "missing $bad_case"
  expect=${bad_case%.patch}.expect
  [ -f "$expect" ] || fail "missing $expect"
  run=bad
  rm -rf "$build/bad"
  mkdir -p "$build/bad"
  cp -r rtl "$build/bad/rtl"
  patch -s -p1 -d "$build/bad" < "$bad_case" || fail "$bad_case does not apply to the RTL"
  echo "four-state: applied $bad_case to a copy of the RTL"
  sources=("${sources[@]/#rtl\//$build/bad/rtl/}")
fi

# compile
mkdir -p "$build"
rm -f "$build/$run.vvp" "$build/$run.log"
echo "four-state: compiling ${#rtl[@]} RTL files with iverilog -g2012"
start=$(date +%s)
if ! iverilog -g2012 -o "$build/$run.vvp" -s four_state_tb "${sources[@]}" > "$build/$run.compile.log" 2>&1; then
  head -n 20 "$build/$run.compile.log"
  fail "iverilog could not compile the slice"
fi

# simulate
echo "four-state: simulating, log in $build/$run.log"
status=0
timeout 600 vvp -n "$build/$run.vvp" 2>&1 | tee "$build/$run.log" || status=$?
echo "four-state: compile and simulation took $(( $(date +%s) - start )) s"
[ "$status" -eq 0 ] || fail "vvp ended with status $status"
verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)$' "$build/$run.log" | tail -n 1 || true)
[ -n "$verdict" ] || fail "the simulation printed no verdict"

if [ -z "$bad_case" ]; then
  [ "$verdict" = "FOUR-STATE PASS" ] || exit 1
  exit 0
fi

# The bad case passes only when the bench fails and names every expected output.
if [ "$verdict" != "FOUR-STATE FAIL" ]; then
  echo "four-state: the bench passed on $bad_case, which must fail"
  exit 1
fi
while read -r name; do
  [ -n "$name" ] || continue
  grep -q "^four-state: $name *UNKNOWN" "$build/$run.log" || { echo "four-state: missed unknown $name"; exit 1; }
  echo "four-state: found unknown $name, as expected"
done < "$expect"
echo "four-state: the bench failed on $bad_case, as it must"
