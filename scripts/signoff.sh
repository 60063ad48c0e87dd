#!/usr/bin/env bash
# Full build and sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff-runs
threads=${FLOW_THREADS:-8}
# Cores of each partition's sign-off run, which runs beside the top's flow
partition_cores=${SIGNOFF_PARTITION_CORES:-3}
mkdir -p "$out"
summary=$out/summary.txt
: >"$summary"
failed=0

record() {
  echo "$1" | tee -a "$summary"
}

run_step() {
  local name=$1
  shift
  echo "signoff.sh: $name"
  if "$@" >"$out/$name.log" 2>&1; then
    record "$name: pass ($(tail -n 1 "$out/$name.log"))"
  else
    record "$name: FAIL ($(tail -n 1 "$out/$name.log"))"
    failed=$((failed + 1))
  fi
}

# Build the partitions to GDS and their views
run_step flow-partitions make flow-crt_slice-abstract flow-crt_order-abstract FLOW_THREADS="$threads"

# Sign off the partitions whole while the top is built on their views. Each run writes its
# figures to runs/signoff.csv.
run_step signoff-crt_slice signoff run signoff/crt_slice.toml -j "$partition_cores" --record --out build/signoff/crt_slice &
run_step signoff-crt_order signoff run signoff/crt_order.toml -j "$partition_cores" --record --out build/signoff/crt_order &
run_step flow-top make flow-crt_top FLOW_THREADS="$threads"
wait

# Sign off the top, which reads the partitions' verdicts
run_step signoff-crt_top signoff run signoff/crt_top.toml -j "$threads" --record --out build/signoff/crt_top

# Targets that the sign-off command does not measure
for level in crt_slice crt_order crt_top; do
  odb=build/flow/$level/6_final.odb
  run_step "floorplan-$level" python3 scripts/check_floorplan.py "$level" --odb "$odb"
  run_step "slvt-$level" python3 scripts/slvt_share.py "$level" --odb "$odb"
  run_step "hold-buffers-$level" python3 scripts/hold_buffer_area.py "$level" --odb "$odb"
  run_step "scan-shift-$level" python3 scripts/scan_shift_sim.py "$level" --odb "$odb" --out "$out/scan-$level"
  run_step "fourstate-$level" python3 scripts/fourstate_sim.py "$level" --out "$out/fourstate-$level"
done
run_step flat-timing python3 scripts/flat_timing.py
run_step clock-report python3 scripts/clock_report.py
run_step power-ratio python3 scripts/power_ratio.py
# The top's static drop with each partition's power spread over its supply vias, on the power
# table of the top's sign-off run and the partitions' sign-off power
run_step ir-spread python3 scripts/ir_spread.py build/flow/crt_top/6_final.odb build/signoff/crt_top/power/instances.tsv \
  --partition-power crt_slice=build/signoff/crt_slice/report.json --partition-power crt_order=build/signoff/crt_order/report.json \
  --threads "$threads" --out "$out/ir-spread"

# Count the failures from the summary, since steps in the background count in subshells
failed=$(grep -c ': FAIL' "$summary")
echo "signoff.sh: $failed steps failed, summary in $summary"
test "$failed" -eq 0
