#!/usr/bin/env bash
# Landing checks
set -euo pipefail
cd "$(dirname "$0")/.."

# Check the tools
for tool in signoff yosys openroad verilator python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "ci: $tool not found"
    exit 1
  fi
done

# Start from an empty build folder
mkdir -p build
out=build/ci
rm -rf "$out"
mkdir -p "$out"
failed=0
passed=0

run_step() {
  local name=$1
  shift
  echo "ci: $name"
  if "$@" >"$out/$name.log" 2>&1; then
    tail -n 3 "$out/$name.log"
    echo "ci: $name passed"
    passed=$((passed + 1))
  else
    tail -n 40 "$out/$name.log"
    echo "ci: $name FAILED"
    failed=$((failed + 1))
  fi
}

# Benches, design rules, mutants and coverage at every level
for level in crt_slice crt_order crt_top; do
  run_step "function-$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage --out "$out/signoff-$level"
done

# Slice flow through global placement, then legal placement for the floorplan check
run_step flow-slice make flow-ci
run_step place-slice make flow-crt_slice-place flow-early-inputs

# Constraints and taps before routing, on each level's most advanced database
for level in crt_slice crt_order crt_top; do
  run_step "early-$level" signoff run "signoff/$level.toml" --early "$(cat "build/flow/$level/early_input")" --out "$out/early-$level"
done

# Floorplan and scan targets
run_step floorplan-slice python3 scripts/check_floorplan.py crt_slice

echo "$passed passed, $failed failed"
test "$failed" -eq 0
