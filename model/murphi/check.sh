#!/bin/sh
# Model-checks the credit protocol: each model must pass, and each deliberate fault must be found.
set -eu
here=$(cd "$(dirname "$0")" && pwd)
work=${MODEL_BUILD:-$(pwd)/build/model}
mkdir -p "$work"

check() {
  model=$1
  fault=$2
  expect=$3
  name=$(basename "$model" .m)${fault:+_$fault}
  if [ -n "$fault" ]; then
    sed "s/^  $fault: false;/  $fault: true;/" "$here/$model" > "$work/$name.m"
    grep -q "^  $fault: true;" "$work/$name.m"
  else
    cp "$here/$model" "$work/$name.m"
  fi
  rumur --threads 4 "$work/$name.m" --output "$work/$name.c" > "$work/$name.rumur.log" 2>&1
  gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread
  status=0
  timeout 300 "$work/$name" > "$work/$name.log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: over five minutes"
    return 1
  fi
  if [ "$expect" = pass ] && grep -q "No error found" "$work/$name.log" && [ "$status" -eq 0 ]; then
    echo "PASS $name: $(grep -E 'states, .* rules fired' "$work/$name.log" | tr -s ' \t' ' ')"
  elif [ "$expect" = fail ] && grep -q "error trace" "$work/$name.log"; then
    echo "PASS $name: fault found: $(grep -m1 -E 'Assertion failed|Invariant' "$work/$name.log" | sed 's/.*: //')"
  else
    echo "FAIL $name: expected $expect, see $work/$name.log"
    return 1
  fi
}

check credit_messages.m "" pass
check credit_messages.m FORGET_HELD fail
check credit_pipeline.m "" pass
check credit_pipeline.m STALE_COUNT fail
check credit_pipeline.m FCTBS_AT_HANDOVER fail
