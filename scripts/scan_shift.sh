#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# ODB_FILE names the database, by default the flow's final one.
folder=${1:-build/scan_shift}
odb_file=${ODB_FILE:-build/flow/results/asap7/brm_slice/base/6_final.odb}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
rm -rf "$folder"
mkdir -p "$folder"

fail() {
  echo "scan_shift: FAIL ($1)"
  exit 1
}

for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -r "$odb_file" ] || fail "cannot read $odb_file"
[ -d "$cells" ] || fail "no cell models in $cells"

# NETLIST AND CHAINS
# Each chain is traced from scan_out back to scan_in. Every SDFH inverts, since it has only QN, and so does an
# inverter that repair may have put between two stages.
cat > "$folder/chains.tcl" <<'TRACE'
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FOLDER)/netlist.v

# A net that bears a port's name without being on that port becomes the port in the written netlist.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    set cells [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
    error "net [$net getName] is not on port [$bterm getName] but takes its name in the netlist (cells: $cells)"
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set out [open $::env(FOLDER)/chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "no port scan_out\[$chain\]"
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [lmap bterm [$net getBTerms] {$bterm getName}]
      if {"scan_in\[$chain\]" ni $ports} {
        error "chain $chain reaches net [$net getName] with no driver and not scan_in\[$chain\]"
      }
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      incr inversions
      set input SI
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set input A
    } elseif {[regexp {^INV} $master]} {
      incr inversions
      set input A
    } else {
      error "chain $chain passes through [$inst getName] ($master)"
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL" || $length > 100000} {
      error "chain $chain is open or loops at [$inst getName]"
    }
  }
  puts $out "$chain $length [expr {$inversions % 2}]"
}
close $out
TRACE

if ! ODB_FILE="$odb_file" FOLDER="$folder" openroad -no_init -no_splash -exit "$folder/chains.tcl" \
    > "$folder/chains.log" 2>&1; then
  tail -n 5 "$folder/chains.log"
  fail "netlist or chains cannot be read from $odb_file, see $folder/chains.log"
fi
[ "$(wc -l < "$folder/chains.txt")" -eq 16 ] || fail "16 chains expected in $folder/chains.txt"
while read -r chain length inverted; do
  [ "$length" -gt 0 ] || fail "chain $chain has no registers"
  printf '%08x\n' $(( (inverted << 31) | length ))
done < "$folder/chains.txt" > "$folder/chains.hex"

# CELL MODELS
# The platform's models are written for RVT, so each flavour in the netlist gets a renamed copy. Q and QN get
# 50 ps, or a register behind a deeper branch of the zero-delay clock tree would take its neighbour's new value.
flavors=$(grep -oE '_ASAP7_75t_(L|R|SL)\b' "$folder/netlist.v" | sort -u | sed 's/_ASAP7_75t_//')
[ -n "$flavors" ] || fail "no ASAP7 cells in the netlist"
for flavor in $flavors; do
  cat "$cells"/asap7sc7p5t_{SIMPLE,AO,OA,INVBUF}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
    | sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.05) (\2, \3);/' \
    | awk '/^module ICGx1_ASAP7_75t_L /{skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' \
    > "$folder/cells_$flavor.v"
done

# CLOCK GATE CELL
cat > "$folder/icg_model.v" <<'MODEL'
`timescale 1ns/10ps
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

# BENCH
# Each chain shifts a pattern of PATTERN bits, longer than the longest chain, and every bit of it must come out
# after exactly its chain's length, inverted where the chain inverts.
cat > "$folder/scan_shift_tb.sv" <<'BENCH'
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD  = 10.0;
  localparam int  CHAINS  = 16;
  localparam int  HISTORY = 8192;

  logic        core_clk = 1'b0;
  logic        hclk     = 1'b0;
  logic [15:0] scan_in  = '0;
  logic [15:0] scan_out;
  logic        rast_ready;
  logic        blk_clk0;
  logic        blk_clk1;
  logic        blk_clk2;
  logic        blk_clk3;
  logic [7:0]  blk_d0;
  logic [7:0]  blk_d1;
  logic [7:0]  blk_d2;
  logic [7:0]  blk_d3;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;

  brm_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .rast_valid    (1'b0),
    .rast_ready    (rast_ready),
    .rast_dose     (64'h0),
    .rast_tag      (8'h0),
    .rast_last     (1'b0),
    .blk_clk0      (blk_clk0),
    .blk_clk1      (blk_clk1),
    .blk_clk2      (blk_clk2),
    .blk_clk3      (blk_clk3),
    .blk_d0        (blk_d0),
    .blk_d1        (blk_d1),
    .blk_d2        (blk_d2),
    .blk_d3        (blk_d3),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Both clock pins run in phase at 100 MHz.
  always #(PERIOD / 2.0) core_clk = ~core_clk;
  always #(PERIOD / 2.0) hclk = ~hclk;

  logic [31:0]        chain_info [CHAINS];
  logic [HISTORY-1:0] sent [CHAINS];
  logic [31:0]        lfsr [CHAINS];
  int                 checked [CHAINS];
  int                 errors [CHAINS];

  int longest;
  int pattern;
  int total;
  int failures;

  function automatic int length_of(int chain);
    return int'(chain_info[chain][30:0]);
  endfunction

  initial begin
    $readmemh("chains.hex", chain_info);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length_of(chain) > longest) longest = length_of(chain);
      lfsr[chain]    = 32'hACE1_0000 + 32'(chain) * 32'h1357;
      checked[chain] = 0;
      errors[chain]  = 0;
    end
    pattern = longest + 64;
    total   = pattern + longest;
    if (total > HISTORY) begin
      $display("SCAN_SHIFT FAIL: chains of %0d registers exceed the bench", longest);
      $finish;
    end

    // Inputs change at falling edges, and scan_out is sampled there, half a period after the edge that shifted it.
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - length_of(chain);
        if (source >= 0 && source < pattern) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[chain][source] ^ chain_info[chain][31])) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("chain %0d: bit %0d came out %b, %b expected", chain, source, scan_out[chain],
                       sent[chain][source] ^ chain_info[chain][31]);
          end
        end
        // The pattern opens with 0011 so that both transitions pass every register, then runs on an LFSR.
        if (cycle < 4) begin
          scan_in[chain] = cycle >= 2;
        end else begin
          lfsr[chain]    = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
          scan_in[chain] = lfsr[chain][0];
        end
        sent[chain][cycle] = scan_in[chain];
      end
    end

    failures = 0;
    $display("chain  length  inverted  checked  errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %8d  %7d  %6d", chain, length_of(chain), chain_info[chain][31], checked[chain],
               errors[chain]);
      if (errors[chain] != 0 || checked[chain] != pattern) failures++;
    end
    if (failures == 0) $display("SCAN_SHIFT PASS");
    else $display("SCAN_SHIFT FAIL: %0d chains", failures);
    $finish;
  end

endmodule
BENCH

# COMPILE AND RUN
# Icarus leaves every register at X, so a chain that loses its pattern shows X or wrong bits at scan_out.
if ! iverilog -g2012 -o "$folder/scan_shift.vvp" -s scan_shift_tb "$folder"/cells_*.v "$folder/icg_model.v" \
    model/fakeram_256x128.sv model/fakeregfile_128x64.sv "$folder/netlist.v" "$folder/scan_shift_tb.sv" \
    > "$folder/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$folder/compile.log" | head -n 20
  fail "compile error, see $folder/compile.log"
fi

start=$(date +%s)
(cd "$folder" && vvp -n scan_shift.vvp > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
grep -v '^VCD\|\$finish called' "$folder/run.log" | tail -n 40

if [ "$status" -ne 0 ]; then
  fail "vvp exit status $status"
fi
if [ "$(grep -c '^SCAN_SHIFT PASS$' "$folder/run.log")" -ne 1 ]; then
  fail "a chain lost its pattern, see $folder/run.log"
fi
echo "scan_shift: PASS on $odb_file in ${seconds} s"
