#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The runs of the sign-off bench, as design.json lists them, at CORE_PERIOD_NS if given
mapfile -t runs < <(python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")')
if [ ${#runs[@]} -eq 0 ]; then
  echo "bench_taps: no runs found in design.json"
  exit 1
fi
period_ns=${CORE_PERIOD_NS:-0.892857}
failed=0

# Behavioural clock gate for the kit cell, as the sign-off simulation builds from Liberty.
mkdir -p build/taps
cat > build/taps/icg_model.sv <<'MODEL'
module ICGx1_ASAP7_75t_L (input logic ENA, input logic SE, input logic CLK, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

# The planned value is 2 (doc/plan.rst); the bench runs it, and this script the other two.
for taps in 3 4; do
  folder=build/taps/taps$taps
  rm -rf "$folder"
  mkdir -p "$folder"

  # BRM_TB_TAPS hands the bench's NEIGHBOR_TAPS to the design, which the sign-off bench never does.
  if ! verilator --binary --timing --timescale 1ns/1ps -j 4 \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
      -DBRM_TB_TAPS -GNEIGHBOR_TAPS=$taps \
      --top-module brm_slice_tb --Mdir "$folder/obj" -o bench -Irtl \
      rtl/*.sv build/taps/icg_model.sv model/fakeram_256x128.sv model/fakeregfile_128x64.sv model/brm_ref_pkg.sv tb/*.sv \
      > "$folder/build.log" 2>&1; then
    echo "taps $taps: build failed, see $folder/build.log"
    failed=$((failed + 1))
    continue
  fi

  for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    log=$folder/$name.log
    # shellcheck disable=SC2086
    timeout 300 "$folder/obj/bench" $run +period_ns=$period_ns > "$log" 2>&1
    last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^$' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "taps $taps $run: pass"
    else
      echo "taps $taps $run: FAIL ($last), see $log"
      failed=$((failed + 1))
    fi
  done
done

if [ "$failed" -ne 0 ]; then
  echo "bench_taps: $failed failures"
  exit 1
fi
echo "bench_taps: every run passed at NEIGHBOR_TAPS 3 and 4"
