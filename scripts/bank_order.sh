#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# The sign-off bench with its bank write order check, on the RTL.
# RTL_DIR may name a modified copy of rtl/, to see the check fail. SRC_DIR names the folder that holds model/ and tb/,
# and DESIGN_JSON the design file, so that the check can run on the ECO's patched copy. CORE_PERIOD_NS gives another
# grade's core_clk period.
folder=${1:-build/bank_order}
rtl_dir=${RTL_DIR:-rtl}
src_dir=${SRC_DIR:-.}
design_json=${DESIGN_JSON:-design.json}
[ -f "$design_json" ] || { echo "bank_order: FAIL ($design_json not found)"; exit 1; }
rm -rf "$folder"
mkdir -p "$folder"

fail() {
  echo "bank_order: FAIL ($1)"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
mapfile -t runs < <(python3 -c 'import json; print(*json.load(open("'"$design_json"'"))["bench"]["plusargs"], sep="\n")')
[ ${#runs[@]} -gt 0 ] || fail "no runs found in $design_json"
mapfile -t rtl_files < <(python3 -c 'import json; print(*json.load(open("'"$design_json"'"))["files"], sep="\n")' \
  | sed "s|^rtl/|$rtl_dir/|")
period_ns=${CORE_PERIOD_NS:-0.892857}

# Behavioural clock gate for the kit cell, as the sign-off simulation builds from Liberty.
cat > "$folder/icg_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L (input logic ENA, input logic SE, input logic CLK, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

# BRM_TB_BANK_ORDER binds the bank probes, which the sign-off bench never does.
verilator --binary --timing --timescale 1ns/1ps -j 4 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
  -DBRM_TB_BANK_ORDER --top-module brm_slice_tb --Mdir "$folder/obj" -o bench \
  "${rtl_files[@]}" "$folder/icg_model.sv" "$src_dir/model/fakeram_256x128.sv" "$src_dir/model/fakeregfile_128x64.sv" \
  "$src_dir/model/brm_ref_pkg.sv" "$src_dir/tb/brm_slice_tb.sv" > "$folder/build.log" 2>&1 \
  || fail "build failed, see $folder/build.log"

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log=$folder/$name.log
  # shellcheck disable=SC2086
  timeout 300 "$folder/obj/bench" $run +period_ns=$period_ns > "$log" 2>&1
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^$' "$log" | tail -n 1)
  order=$(grep '^bank write order:' "$log")
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && [ -n "$order" ]; then
    echo "bank_order $run: pass, ${order#bank write order: }"
  else
    echo "bank_order $run: FAIL (${last:-no verdict}), see $log"
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ] || fail "$failed of ${#runs[@]} runs failed"
echo "bank_order: every run passed with the bank write order check"
