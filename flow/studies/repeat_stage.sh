#!/usr/bin/env bash
# Repeat check of one flow stage: the stage runs twice, side by side, from a copy of the same
# input database, each in a study build folder of its own with the level's pinned thread
# count, and the two runs' databases (as DEF) and logs (paths and run times taken out) are
# compared line by line, with run times in seconds taken out. It prints REPEATS and exits 0 when both match to the digit, prints
# DIFFERS with the first differing lines and exits 1 when they do not, and exits 2 when a run
# cannot be made or compared. It is a study outside CI and the sign-off run.
#
#   flow/studies/repeat_stage.sh LEVEL STAGE STUDY_DIR
#
# LEVEL is crt_slice, crt_order or crt_top; STAGE is place, cts, grt, route or eco. The input
# is the stage before it in build/flow/LEVEL (3_2_scan_stitch.odb for place, 3_3_place.odb
# for cts, 4_cts.odb for grt, 5_1_grt.odb for route, 5_2_route.odb for eco). STUDY_DIR must
# not exist yet. The top's runs read the partitions' views in build/flow.
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 3 ]; then
  echo "usage: $0 LEVEL STAGE STUDY_DIR" >&2
  exit 2
fi
level=$1
stage=$2
study=$3
build=build/flow

case $stage in
  place) input=3_2_scan_stitch.odb; name=3_3_place ;;
  cts) input=3_3_place.odb; name=4_cts ;;
  grt) input=4_cts.odb; name=5_1_grt ;;
  route) input=5_1_grt.odb; name=5_2_route ;;
  eco) input=5_2_route.odb; name=5_3_eco ;;
  *) echo "repeat_stage: unknown stage '$stage'" >&2; exit 2 ;;
esac
case $level in
  crt_slice | crt_order | crt_top) ;;
  *) echo "repeat_stage: unknown level '$level'" >&2; exit 2 ;;
esac
if [ ! -f "$build/$level/$input" ]; then
  echo "repeat_stage: no input $build/$level/$input" >&2
  exit 2
fi
if [ -e "$study" ]; then
  echo "repeat_stage: $study exists" >&2
  exit 2
fi
study=$(mkdir -p "$study" && cd "$study" && pwd)

output=$name.odb

# One run: the stage's command as the flow's make target gives it for the study folder, in the
# level's environment, without the stage runner
run_stage() {
  local dir=$1 line
  line=$(make -n -f flow/flow.mk FLOW_BUILD="$dir" "flow-$level-$stage" | grep -F -- "--name $name ") ||
    { echo "repeat_stage: make gives no command for stage $name" >&2; return 1; }
  case $line in
    *" python3 flow/stage.py "*" -- "*) ;;
    *) echo "repeat_stage: cannot read the stage command: $line" >&2; return 1 ;;
  esac
  mkdir -p "$dir/$level"
  ln -s "$PWD/$build/lib" "$dir/lib"
  if [ "$level" = crt_top ]; then
    ln -s "$PWD/$build/crt_slice" "$dir/crt_slice"
    ln -s "$PWD/$build/crt_order" "$dir/crt_order"
  fi
  cp "$build/$level/$input" "$dir/$level/$input"
  echo "${line#* -- }" >"$dir/stage.sh"
  make -s -f flow/flow.mk FLOW_BUILD="$dir" "flow-$level-sh" FLOW_SHELL_SCRIPT="$dir/stage.sh" >"$dir/stage.log" 2>&1 ||
    { echo "repeat_stage: the stage failed in $dir (log $dir/stage.log)" >&2; return 1; }
  [ -f "$dir/$level/$output" ] || { echo "repeat_stage: $dir/$level/$output not written" >&2; return 1; }
  echo "read_db $dir/$level/$output" >"$dir/def.tcl"
  echo "write_def $dir/$output.def" >>"$dir/def.tcl"
  openroad -no_init -no_splash -exit -threads 1 "$dir/def.tcl" >"$dir/def.log" 2>&1 ||
    { echo "repeat_stage: DEF of $dir/$level/$output not written" >&2; return 1; }
}

run_stage "$study/a" &
pid_a=$!
run_stage "$study/b" &
pid_b=$!
status=0
wait $pid_a || status=2
wait $pid_b || status=2
if [ $status -ne 0 ]; then
  exit 2
fi

# The logs without the study folders' paths and the lines that tell run time or memory
normalize() {
  sed -e "s#$1#STUDY#g" -e '/[Ee]lapsed\|[Rr]untime\|[Mm]emory\|peak\|cpu time\|CPU time\| sec\b\|seconds/d' \
    -e 's/\b[0-9][0-9]* s\b/N s/g' "$2"
}
differs=0
for pair in "stage.log:log" "$output.def:database"; do
  file=${pair%%:*}
  what=${pair#*:}
  if ! diff <(normalize "$study/a" "$study/a/$file") <(normalize "$study/b" "$study/b/$file") >"$study/$file.diff"; then
    echo "repeat_stage: $level $stage: the two runs' $what differs ($(grep -c '^[<>]' "$study/$file.diff") lines, $study/$file.diff):"
    head -n 12 "$study/$file.diff"
    differs=1
  fi
done
if [ $differs -ne 0 ]; then
  echo "repeat_stage: $level $stage: DIFFERS"
  exit 1
fi
echo "repeat_stage: $level $stage: REPEATS ($(wc -l <"$study/a/$output.def") DEF lines, $(wc -l <"$study/a/stage.log") log lines)"
