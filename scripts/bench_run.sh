#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# One run of the testbench on the RTL of a copy (its design.json), built by Verilator as sign-off builds the bench.
# Usage: bench_run.sh SOURCE_DIR OUT_DIR PLUSARGS...
[ $# -ge 3 ] || { echo "usage: bench_run.sh SOURCE_DIR OUT_DIR PLUSARGS..."; exit 2; }
source_dir=$1
folder=$2
shift 2

fail() {
  echo "bench_run: FAIL ($1)"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
[ -r "$source_dir/design.json" ] || fail "no design.json in $source_dir"
rm -rf "$folder"
mkdir -p "$folder"

# SOURCES
# design.json names its files from the project's root. The clock gate cell gets the model of the reset simulation.
mapfile -t files < <(python3 - "$source_dir/design.json" "$source_dir" <<'FILES'
import json, os, sys
design = json.load(open(sys.argv[1]))
root = sys.argv[2]
for name in design["files"] + design["bench"]["files"]:
    print(os.path.join(root, name))
FILES
)
[ ${#files[@]} -gt 2 ] || fail "no files read from $source_dir/design.json"
for file in "${files[@]}"; do
  [ -r "$file" ] || fail "cannot read $file"
done

cat > "$folder/icg_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L (input logic ENA, input logic SE, input logic CLK, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

# BUILD AND RUN
if ! verilator --binary --build-jobs 4 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module brm_slice_tb \
    --Mdir "$folder/obj" -o bench -I"$source_dir/model" -I"$source_dir/tb" -I"$source_dir/rtl" \
    model/fakeram_256x128.sv model/fakeregfile_128x64.sv "$folder/icg_model.sv" "${files[@]}" \
    > "$folder/build.log" 2>&1; then
  tail -n 20 "$folder/build.log"
  fail "build error, see $folder/build.log"
fi

start=$(date +%s)
"$folder/obj/bench" +verilator+seed+1 "$@" +period_ns=0.892857 > "$folder/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
tail -n 15 "$folder/run.log"

[ "$status" -eq 0 ] || fail "exit status $status, see $folder/run.log"
# Verilator's closing report follows the bench's last line.
last=$(grep -v '^- ' "$folder/run.log" | tail -n 1)
if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$folder/run.log"; then
  fail "the run did not pass, see $folder/run.log"
fi
echo "bench_run: PASS ($*) in ${seconds} s"
