#!/usr/bin/env bash
# Mutants of a change of the register bank
#
# Usage: scripts/change_mutants.sh MUTANT_LIST
# Each mutant of MUTANT_LIST is applied to a copy of rtl/, built with the
# bench and run until one run fails. The runs named in FIRST_RUN go first,
# then the other runs of design.json, then those of EXTRA_RUNS, each given
# as NAME:PERIOD_NS with its own dp_clk period. VERILATE names the command
# that builds the bench.

set -euo pipefail

if [ $# -ne 1 ] || [ ! -f "$1" ]; then
  echo "usage: $0 MUTANT_LIST" >&2
  echo "MUTANTS FAIL (no mutant list ${1:-})"
  exit 2
fi
if [ -z "${VERILATE:-}" ]; then
  echo "MUTANTS FAIL (VERILATE names no bench build command)"
  exit 2
fi
if [ -z "${FIRST_RUN:-}" ]; then
  echo "MUTANTS FAIL (FIRST_RUN names no run)"
  exit 2
fi

list=$(realpath "$1")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source_dir=$root
rtl=$source_dir/rtl
bench=$source_dir/tb/dpd_actuator_tb.sv

# Keep to four build jobs, since the machine is shared
jobs=4
period_ns=0.8138
run_limit_s=300

work=$(mktemp -d "${TMPDIR:-/tmp}/change_mutants.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Take the runs from design.json, the change's own first
read -r -a first <<< "$FIRST_RUN"
mapfile -t runs < <(grep -o '+test=[a-z0-9_]*' "$source_dir/design.json" | sed 's/+test=//' |
  grep -v -x $(printf -- '-e %s ' "${first[@]}"))
runs=("${first[@]}" "${runs[@]}")

# Add the runs outside design.json, each at its own period
read -r -a extra <<< "${EXTRA_RUNS:-}"
for run in "${extra[@]}"; do
  if [[ ! "$run" =~ ^[a-z0-9_]+:[0-9]+(\.[0-9]+)?$ ]]; then
    echo "MUTANTS FAIL (EXTRA_RUNS entry '$run' is not NAME:PERIOD_NS)"
    exit 2
  fi
done
runs=("${runs[@]}" "${extra[@]}")

# Name a run in the progress lines
run_name() {
  local run=$1
  if [[ "$run" == *:* ]]; then
    echo "${run%%:*} at ${run#*:} ns"
  else
    echo "$run"
  fi
}

build() {
  local folder=$1
  $VERILATE --binary --timing --top-module dpd_actuator_tb -Wno-fatal --timescale 1ns/1ps \
    -j "$jobs" -Mdir "$folder/obj" "$folder"/rtl/*.sv "$folder"/rtl/macros/*.sv \
    "$bench" > "$folder/build.log" 2>&1
}

# Print pass, fail or hang for one run, which may carry its own period
bench_run() {
  local folder=$1
  local test=${2%%:*}
  local period=$period_ns
  if [[ "$2" == *:* ]]; then
    period=${2#*:}
  fi
  local log="$folder/$test.log"
  local code=0
  timeout "$run_limit_s" "$folder/obj/Vdpd_actuator_tb" "+test=$test" "+period_ns=$period" \
    > "$log" 2>&1 || code=$?
  if [ "$code" -eq 124 ]; then
    echo hang
  elif grep -q "Assertion failed" "$log"; then
    echo fail
  elif grep -q "BENCH FAIL" "$log"; then
    if grep -q "\[bench\] watchdog" "$log"; then
      echo hang
    else
      echo fail
    fi
  elif [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && [ "$code" -eq 0 ]; then
    echo pass
  else
    echo crash
  fi
}

# Check the unmutated RTL on every run
echo "mutants: building the unmutated RTL from $rtl"
mkdir -p "$work/base"
cp -r "$rtl" "$work/base/rtl"
if ! build "$work/base"; then
  tail -n 20 "$work/base/build.log"
  echo "MUTANTS FAIL (the unmutated RTL does not build)"
  exit 1
fi
for run in "${runs[@]}"; do
  result=$(bench_run "$work/base" "$run")
  echo "mutants: unmutated $(run_name "$run"): $result"
  if [ "$result" != pass ]; then
    tail -n 20 "$work/base/${run%%:*}.log"
    echo "MUTANTS FAIL (the unmutated RTL fails $(run_name "$run"))"
    exit 1
  fi
done

# Apply, build and run each mutant
mapfile -t lines < <(grep -v '^#' "$list" | grep -v '^[[:space:]]*$')
total=${#lines[@]}
caught=0
survivors=()
number=0
for line in "${lines[@]}"; do
  number=$((number + 1))
  IFS=$'\t' read -r file original replacement what <<< "$line"
  folder="$work/m$number"
  mkdir -p "$folder"
  cp -r "$rtl" "$folder/rtl"
  target="$folder/rtl/${file#rtl/}"

  # Replace the original text, which must occur exactly once
  if ! python3 - "$target" "$original" "$replacement" <<'EOF'
import sys
path, original, replacement = sys.argv[1:]
with open(path) as handle:
    text = handle.read()
count = text.count(original)
if count != 1:
    sys.exit(f"'{original}' occurs {count} times in {path}")
with open(path, "w") as handle:
    handle.write(text.replace(original, replacement))
EOF
  then
    echo "MUTANTS FAIL (mutant $number does not apply)"
    exit 1
  fi

  if ! build "$folder"; then
    tail -n 20 "$folder/build.log"
    echo "MUTANTS FAIL (mutant $number does not build)"
    exit 1
  fi

  verdict="survived"
  detail=""
  for run in "${runs[@]}"; do
    result=$(bench_run "$folder" "$run")
    if [ "$result" = fail ] || [ "$result" = hang ]; then
      verdict="caught by $(run_name "$run") ($result)"
      detail=$(grep -m 1 -E '\[bench\] (error|watchdog)' "$folder/${run%%:*}.log" || true)
      break
    fi
    if [ "$result" = crash ]; then
      tail -n 5 "$folder/${run%%:*}.log"
      echo "MUTANTS FAIL (mutant $number crashes $(run_name "$run") without BENCH FAIL)"
      exit 1
    fi
  done
  if [ "$verdict" = survived ]; then
    survivors+=("$number")
  else
    caught=$((caught + 1))
  fi
  echo "mutants: $number of $total, $file, $what: $verdict"
  if [ -n "$detail" ]; then
    echo "    first: ${detail#\[bench\] }"
  fi
  rm -rf "$folder"
done

echo "mutants: $caught of $total caught"
if [ "$caught" -eq "$total" ]; then
  echo "MUTANTS PASS"
else
  echo "mutants: survivors ${survivors[*]}"
  echo "MUTANTS FAIL"
  exit 1
fi
