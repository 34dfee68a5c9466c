#!/bin/bash
# Model check of the reorder bank protocol. Needs rumur and a C compiler.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/model
mkdir -p "$out"
status=0

for name in brm_bank_msg brm_bank_pipe; do
  log=$out/$name.log
  if ! rumur --threads 4 --output "$out/$name.c" "$root/model/$name.m" > "$log" 2>&1; then
    echo "$name: FAIL (rumur)"
    status=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$log" 2>&1; then
    echo "$name: FAIL (cc)"
    status=1
    continue
  fi

  # The verifier prints its summary only when it has seen every state.
  timeout 300 "$out/$name" >> "$log" 2>&1
  result=$?
  summary=$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" "$log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ $result -eq 0 ] && grep -q "No error found" "$log" && [ -n "$summary" ]; then
    echo "$name: PASS, $summary"
  elif [ $result -eq 124 ]; then
    echo "$name: FAIL, not complete after 300 s"
    status=1
  else
    echo "$name: FAIL, see $log"
    grep -E "error|failed|not hit" "$log" | grep -v "^[[:space:]]*thread" | head -5
    status=1
  fi
done

exit $status
