#!/bin/sh
# Run one verifier and judge its log
set -u
expect=$1
verifier=$2
limit=$3
log=$4

echo "running $verifier (limit ${limit} s, expect $expect)"
start=$(date +%s)
timeout "$limit" "$verifier" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)

# Classify the run
if [ "$status" -eq 124 ]; then
  result=timeout
elif grep -q "No error found" "$log" && [ "$status" -eq 0 ]; then
  result=pass
elif grep -q "error(s) found" "$log" && [ "$status" -ne 0 ]; then
  result=error
else
  result=unparsed
fi

if [ "$result" = error ]; then
  grep -A 2 "error trace for" "$log" | tail -n 1 | sed 's/^[[:space:]]*/  counterexample: /'
fi
echo "  result $result, ${states:-no} states, ${seconds} s"

# Pass only on the expected outcome
if [ "$expect" = pass ] && [ "$result" = pass ]; then
  exit 0
fi
if [ "$expect" = fail ] && [ "$result" = error ]; then
  exit 0
fi
echo "FAIL: $verifier gave $result, expected $expect"
exit 1
