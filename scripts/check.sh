#!/usr/bin/env bash
# Every check that CI runs, in order, with one closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

step function make --no-print-directory mutants
step coverage make --no-print-directory coverage
step place make --no-print-directory place
step early make --no-print-directory early
step floorplan make --no-print-directory check-floorplan

if [ "$failed" -gt 0 ]; then
  echo "failed: ${names[*]}"
fi
echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
