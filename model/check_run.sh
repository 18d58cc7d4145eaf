#!/bin/sh
# usage: check_run.sh VERIFIER SECONDS EXPECT
# EXPECT is "pass", or the text of the property or assertion that must fail
verifier=$1
limit=$2
expect=$3
log=$verifier.log

start=$(date +%s)
timeout "$limit" "$verifier" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^\t\([0-9]*\) states, .*/\1/p' "$log")
name=$(basename "$verifier")

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, still running after $limit s"
  exit 1
fi
if [ -z "$states" ]; then
  echo "$name: FAIL, no state count in $log"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    echo "$name: pass, $states states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, $(grep -m1 -E 'failed|violated|Assertion|error:|deadlock' "$log" | tr -d '\t')"
  exit 1
fi

# the fault must show as the expected property, with a trace
grep -E '^(Startstate|Rule) ' "$log" > "$verifier.trace"
if [ "$status" -ne 0 ] && grep -q "error(s) found" "$log" && grep -qF -- "$expect" "$log"; then
  echo "$name: fails as expected ($expect), $(wc -l < "$verifier.trace") steps, $states states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected \"$expect\", got: $(grep -m1 -E 'failed|violated|Assertion|No error found' "$log" | tr -d '\t')"
exit 1
