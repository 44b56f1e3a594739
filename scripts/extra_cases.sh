#!/usr/bin/env bash
# Bench runs outside the design files

set -uo pipefail

fail() {
  echo "extra_cases: $1"
  echo "EXTRA CASES FAIL"
  exit 1
}

if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD_DIR [CASE...]" >&2
  fail "no build folder given"
fi
if [ -z "${VERILATE:-}" ]; then
  fail "VERILATE names no bench build command"
fi

build=$(realpath -m "$1")
shift
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || fail "no project root at $root"
run_limit_s=300

# Find the case folders that no design file runs, one design file for each speed grade
# and one for the four-kernel derivative, whose cases need its own top
designs=(design.json design_1474.json design_k4.json)
listed=()
for design in "${designs[@]}"; do
  if [ ! -f "$design" ]; then
    fail "no design file $design"
  fi
  mapfile -t runs < <(grep -o '+test=[a-z0-9_]*' "$design" | sed 's/+test=//')
  if [ ${#runs[@]} -eq 0 ]; then
    fail "$design lists no bench runs"
  fi
  echo "extra_cases: $design runs ${#runs[@]} cases"
  listed+=("${runs[@]}")
done
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
  for folder in tests/cases/*/; do
    name=$(basename "$folder")
    if ! printf '%s\n' "${listed[@]}" | grep -qx "$name"; then
      cases+=("$name")
    fi
  done
fi
if [ ${#cases[@]} -eq 0 ]; then
  fail "no case folder outside ${designs[*]}"
fi
echo "extra_cases: ${#cases[@]} cases: ${cases[*]}"

# Read each case's dp_clk period, the fifteenth word of its run.hex, in fs
declare -A periods
for name in "${cases[@]}"; do
  run_file=tests/cases/$name/run.hex
  if [ ! -f "$run_file" ]; then
    fail "$name has no $run_file"
  fi
  mapfile -t words < <(grep -v '^//' "$run_file" | grep -v '^[[:space:]]*$')
  if [ ${#words[@]} -ne 16 ]; then
    fail "$run_file holds ${#words[@]} words, not 16"
  fi
  for word in "${words[@]}"; do
    if [[ ! "$word" =~ ^[0-9a-fA-F]{8}$ ]]; then
      fail "$run_file holds '$word', which is not an 8-digit hex word"
    fi
  done
  femtoseconds=$((16#${words[14]}))
  if [ "$femtoseconds" -le 0 ]; then
    fail "$run_file gives no dp_clk period"
  fi
  periods[$name]=$(awk -v fs="$femtoseconds" 'BEGIN { printf "%.6f", fs / 1e6 }')
done

# Build the bench with the file list of design.json
mkdir -p "$build"
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))') || fail "cannot read the file list of design.json"
echo "extra_cases: building the bench in $build"
if ! $VERILATE --binary --timing --top-module dpd_actuator_tb -Wno-fatal --timescale 1ns/1ps -j 4 \
    -Mdir "$build/obj" "${sources[@]}" rtl/macros/*.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  fail "the bench does not build (log $build/build.log)"
fi
if [ ! -x "$build/obj/Vdpd_actuator_tb" ]; then
  fail "the build left no bench program in $build/obj"
fi

# Run each case at its own period
failed=0
for name in "${cases[@]}"; do
  log=$build/$name.log
  period=${periods[$name]}
  code=0
  timeout "$run_limit_s" "$build/obj/Vdpd_actuator_tb" "+test=$name" "+period_ns=$period" > "$log" 2>&1 ||
    code=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$code" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "Assertion failed" "$log"; then
    echo "extra_cases: $name at $period ns: pass"
  else
    failed=$((failed + 1))
    echo "extra_cases: $name at $period ns: FAIL, exit code $code (log $log)"
    grep -m 5 -E '\[bench\] (error|watchdog)|Assertion failed' "$log" | sed 's/^/    /'
  fi
done

if [ "$failed" -ne 0 ]; then
  fail "$failed of ${#cases[@]} cases failed"
fi
echo "EXTRA CASES PASS"
