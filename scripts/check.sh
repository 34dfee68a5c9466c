#!/usr/bin/env bash
# Every check that CI runs, with one closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/check
rm -rf "$logs"
mkdir -p "$logs"
begin=$SECONDS

# Runs one step with its output in its own log, and leaves its verdict and time beside it.
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  echo "$*" >"$logs/$name.cmd"
  if "$@" >"$logs/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" >"$logs/$name.result"
    echo "=== $name: passed in $((SECONDS - start)) s"
    return 0
  fi
  echo "FAILED $((SECONDS - start))" >"$logs/$name.result"
  echo "=== $name: FAILED in $((SECONDS - start)) s"
  return 1
}

not_run() {
  echo "not run: $2" >"$logs/$1.log"
  echo "FAILED 0" >"$logs/$1.result"
  echo "=== $1: FAILED, not run: $2"
}

# SRAM VIEWS AND PATCHED COPY
# Built once ahead of the parallel steps, which all read them.
step views make --no-print-directory macro-views eco-src grade-design csr-src

# FLOW
# Global placement only. Both layout checks read the legalized copy of that
# database (flow/flow.mk), so -o keeps make from running detailed placement.
flow() {
  if ! step place-gp make --no-print-directory place-gp NUM_CORES=8; then
    not_run legalize "global placement failed"
    not_run early "global placement failed"
    not_run floorplan "global placement failed"
    return
  fi
  if ! step legalize make --no-print-directory place-gp-legal; then
    not_run early "no legalized database"
    not_run floorplan "no legalized database"
    return
  fi
  step early make --no-print-directory -o place early 'PLACED_ODB=$(GP_LEGAL_ODB)' &
  step floorplan make --no-print-directory -o place check-floorplan 'PLACED_ODB=$(GP_LEGAL_ODB)' &
  wait
}

# SPEED GRADE 1232
# The grade's flow to global placement, with the same layout checks, beside release 1.0's. Global placement keeps
# about two threads busy, so the two flows share 12 cores with the function checks.
grade_flow() {
  if ! step grade-place-gp make --no-print-directory grade-place-gp GRADE_CORES=4; then
    not_run grade-legalize "global placement failed"
    not_run grade-early "global placement failed"
    not_run grade-floorplan "global placement failed"
    return
  fi
  if ! step grade-legalize make --no-print-directory grade-place-gp-legal; then
    not_run grade-early "no legalized database"
    not_run grade-floorplan "no legalized database"
    return
  fi
  step grade-early make --no-print-directory grade-early 'GRADE_PLACED_ODB=$(GRADE_GP_LEGAL_ODB)' &
  step grade-floorplan make --no-print-directory grade-check-floorplan 'GRADE_PLACED_ODB=$(GRADE_GP_LEGAL_ODB)' &
  wait
}

# FUNCTION
# The flow takes 8 cores, mutants 4 and coverage 3, so that the three fill
# the 15-core runner without more threads than cores. They judge release
# 1.3's copy of the RTL, model and testbench.
config=signoff/brm_slice_csr.toml

step grade-sdc make --no-print-directory grade-sdc-check
flow &
grade_flow &
step function signoff run $config --only lock,design,bench,mutants --out build/signoff/mutants -j 4 &
step coverage signoff run $config --only coverage --out build/signoff/coverage -j 3 &
wait

# RELEASE 1.4
# The grade's configuration judges the same copy at its period. The interrupt test after the flag counters saturate
# runs apart, and the reset simulation adds its power-up run.
step grade-csr-bench make --no-print-directory grade-csr-bench &
step csr-saturation make --no-print-directory csr-saturation &
step csr-reset-x make --no-print-directory reset-x RTL_DIR=build/csr/src/rtl RESET_X_DIR=build/reset_x_csr &
wait

# LOGS AND COUNT
steps=(views function coverage place-gp legalize early floorplan grade-sdc grade-place-gp grade-legalize grade-early
  grade-floorplan grade-csr-bench csr-saturation csr-reset-x)
passed=0
failed=0
names=()
for name in "${steps[@]}"; do
  echo
  echo "=== $name: log"
  cat "$logs/$name.cmd" 2>/dev/null
  cat "$logs/$name.log" 2>/dev/null
done

echo
printf '%-16s %-7s %s\n' step result seconds
for name in "${steps[@]}"; do
  if [ -f "$logs/$name.result" ]; then
    read -r verdict seconds <"$logs/$name.result"
  else
    verdict=FAILED
    seconds=-
  fi
  printf '%-16s %-7s %s\n' "$name" "$verdict" "$seconds"
  if [ "$verdict" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    names+=("$name")
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${names[*]}"
fi
echo "check: $passed passed, $failed failed in $((SECONDS - begin)) s; logs in $logs"
[ "$failed" -eq 0 ]
