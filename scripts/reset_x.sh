#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# RTL_DIR may name a modified copy of rtl/, to see the check fail. CORE_PERIOD_NS gives another grade's core_clk
# period.
folder=${1:-build/reset_x}
rtl_dir=${RTL_DIR:-rtl}
core_period=${CORE_PERIOD_NS:-0.892857}
rm -rf "$folder"
mkdir -p "$folder"

fail() {
  echo "reset_x: FAIL ($1)"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"

# Icarus keeps the bench's period when -P gets a value that is not a number, and only warns.
[[ $core_period =~ ^[0-9]*\.?[0-9]+$ ]] || fail "CORE_PERIOD_NS '$core_period' is not a period in ns"

# CLOCK GATE CELL
# Latch open while CLK is low, so an unknown enable reaches GCLK as it would in the cell.
cat > "$folder/icg_model.sv" <<'MODEL'
module ICGx1_ASAP7_75t_L (input logic ENA, input logic SE, input logic CLK, output logic GCLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL

# BENCH
cat > "$folder/reset_x_tb.sv" <<'BENCH'
`timescale 1ns/1ps

module reset_x_tb;

  parameter  real CORE_PERIOD = 0.892857;
  localparam real HCLK_PERIOD = 4.0;
  localparam int  RESET_HCLK  = 8;
  localparam int  WATCH_CORE  = 1600;

  // POWER-UP STATE
  // With +power_up the slice is the only slave from power-up on, so hready follows hreadyout through the reset,
  // and the AHB side starts with a write to CTRL in its data phase, the reset synchronizer low and no reset seen.
  // The resets last 20 hclk cycles, and hreadyout must be high from the fourth edge on.
  localparam int  POWER_UP_RESET_HCLK = 20;
  localparam int  POWER_UP_READY_EDGE = 4;
  bit power_up = 1'b0;

  // PORTS
  logic        core_clk      = 1'b0;
  logic        hclk          = 1'b0;
  logic        core_rst_n    = 1'b0;
  logic        hresetn       = 1'b0;
  logic        rast_valid    = 1'b0;
  logic        rast_ready;
  logic [63:0] rast_dose     = '0;
  logic [7:0]  rast_tag      = '0;
  logic        rast_last     = 1'b0;
  logic        blk_clk0;
  logic        blk_clk1;
  logic        blk_clk2;
  logic        blk_clk3;
  logic [7:0]  blk_d0;
  logic [7:0]  blk_d1;
  logic [7:0]  blk_d2;
  logic [7:0]  blk_d3;
  logic        ahb_hsel      = 1'b0;
  logic [15:0] ahb_haddr     = '0;
  logic [1:0]  ahb_htrans    = 2'b00;
  logic        ahb_hwrite    = 1'b0;
  logic [31:0] ahb_hwdata    = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [15:0] scan_out;

  // A single slave closes its own transfers; hready is held high until the resets end.
  logic bus_running = 1'b0;

  initial begin
    if ($test$plusargs("power_up")) begin
      power_up = 1'b1;
      bus_running = 1'b1;
      ahb_hwdata = 32'h0000_0001;
      dut.u_hclk_rst_sync.meta = 1'b0;
      dut.u_hclk_rst_sync.q = 1'b0;
      dut.u_csr.u_ahb.running = 1'b0;
      dut.u_csr.u_ahb.data_valid = 1'b1;
      dut.u_csr.u_ahb.data_write = 1'b1;
      dut.u_csr.u_ahb.data_map = 1'b0;
      dut.u_csr.u_ahb.data_register = 1'b1;
      dut.u_csr.u_ahb.data_index = 12'd0;
    end
  end
  assign ahb_hready = bus_running ? ahb_hreadyout : 1'b1;

  brm_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rast_valid    (rast_valid),
    .rast_ready    (rast_ready),
    .rast_dose     (rast_dose),
    .rast_tag      (rast_tag),
    .rast_last     (rast_last),
    .blk_clk0      (blk_clk0),
    .blk_clk1      (blk_clk1),
    .blk_clk2      (blk_clk2),
    .blk_clk3      (blk_clk3),
    .blk_d0        (blk_d0),
    .blk_d1        (blk_d1),
    .blk_d2        (blk_d2),
    .blk_d3        (blk_d3),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

  // UNKNOWN OUTPUTS
  int errors      = 0;
  bit watching    = 1'b0;
  bit read_done   = 1'b0;
  int words       = 0;

  task automatic judge(string edge_name);
    if (!watching) return;
    if ((^{rast_ready, blk_clk0, blk_clk1, blk_clk2, blk_clk3, blk_d0, blk_d1, blk_d2, blk_d3}) === 1'bx) begin
      errors++;
      if (errors <= 20)
        $display("X at %0.3f ns (%s): rast_ready %b, blk_clk %b%b%b%b, blk_d %h %h %h %h", $realtime, edge_name,
                 rast_ready, blk_clk3, blk_clk2, blk_clk1, blk_clk0, blk_d3, blk_d2, blk_d1, blk_d0);
    end
    if ((^{ahb_hreadyout, ahb_hresp, ahb_irq}) === 1'bx || (read_done && (^ahb_hrdata) === 1'bx)) begin
      errors++;
      if (errors <= 20)
        $display("X at %0.3f ns (%s): hreadyout %b, hresp %b, irq %b, hrdata %h", $realtime, edge_name,
                 ahb_hreadyout, ahb_hresp, ahb_irq, ahb_hrdata);
    end
  endtask

  always @(posedge core_clk) judge("core_clk rising");
  always @(negedge core_clk) judge("core_clk falling");
  always @(posedge hclk) judge("hclk rising");
  always @(negedge hclk) judge("hclk falling");
  always @(blk_clk0) if (watching) words++;

  // AHB MASTER
  // One transfer at a time, driven and sampled at falling edges. Nothing is outstanding when the address
  // phase starts, so it ends at the next rising edge.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic response);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    while (ahb_hreadyout !== 1'b1) @(negedge hclk);
    rdata    = ahb_hrdata;
    response = ahb_hresp;
    if (!write) read_done = 1'b1;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        response;
    ahb_transfer(1'b1, address, wdata, rdata, response);
    if (response !== 1'b0) begin
      errors++;
      $display("write of %08h to %04h answered %b", wdata, address, response);
    end
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] rdata);
    logic response;
    ahb_transfer(1'b0, address, 32'h0, rdata, response);
  endtask

  // Whole map back to back: each rising edge with hready high takes the next address and the data of the one
  // before. Beam 1 is repaired to spare 100, and every other beam is good.
  task automatic load_map();
    int n;
    n = 0;
    @(negedge hclk);
    while (n <= 4096) begin
      if (n < 4096) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = 16'h4000 + 16'(4 * n);
        ahb_hwrite = 1'b1;
      end else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp !== 1'b0) begin
          errors++;
          $display("map write %0d answered ERROR", n - 1);
        end
        n++;
      end
      @(negedge hclk);
      if (n <= 4096) ahb_hwdata = (n == 2) ? 32'h0000_0191 : 32'h0;
    end
  endtask

  // RASTERIZER
  // Called at a falling edge; rast_ready seen there holds through the next rising edge, which takes the beat.
  task automatic send_beat(input logic [63:0] dose, input logic [7:0] tag, input logic last);
    rast_valid = 1'b1;
    rast_dose  = dose;
    rast_tag   = tag;
    rast_last  = last;
    while (rast_ready !== 1'b1) @(negedge core_clk);
    @(negedge core_clk);
    rast_valid = 1'b0;
  endtask

  // A data phase that nobody started is held or carried out
  task automatic power_up_sequence();
    logic [31:0] data;
    for (int edge_number = 1; edge_number <= POWER_UP_RESET_HCLK; edge_number++) begin
      @(negedge hclk);
      if (edge_number >= POWER_UP_READY_EDGE && ahb_hreadyout !== 1'b1) begin
        errors++;
        if (errors <= 20)
          $display("hreadyout %b after hclk edge %0d of the reset", ahb_hreadyout, edge_number);
      end
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge hclk);
    hresetn    = 1'b1;
    watching   = 1'b1;
    repeat (8) @(negedge hclk);
    ahb_read(16'h0000, data);
    if (data !== 32'h0) begin
      errors++;
      $display("CTRL reads %h after the resets, expected 0", data);
    end
    if (errors == 0) $display("RESET_X PASS");
    else $display("RESET_X FAIL: %0d errors", errors);
    $finish;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    int          tries;

    #0;
    if (power_up) power_up_sequence();

    // both resets with the clocks running
    repeat (RESET_HCLK) @(negedge hclk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge hclk);
    hresetn     = 1'b1;
    bus_running = 1'b1;
    watching    = 1'b1;

    // link session, then one map row and the enable
    tries = 0;
    do begin
      ahb_read(16'h0010, data);
      tries++;
    end while (data[0] !== 1'b1 && tries < 100);
    if (data[0] !== 1'b1) begin
      errors++;
      $display("the link session did not open");
    end
    load_map();
    tries = 0;
    do begin
      ahb_read(16'h0010, data);
      tries++;
    end while (data[2] !== 1'b0 && tries < 100);
    ahb_write(16'h0000, 32'h0000_0001);

    // one dropped beat, then one whole shot
    @(negedge core_clk);
    send_beat(64'h0, 8'hEE, 1'b1);
    for (int beat = 0; beat < 512; beat++)
      send_beat({8{8'(beat + 16)}}, 8'h5A, beat == 511);

    // the shot drains, and the counters reach the registers
    repeat (WATCH_CORE) @(negedge core_clk);
    ahb_read(16'h0038, data);
    if (words != 514 || data[15:0] !== 16'd1) begin
      errors++;
      $display("%0d words sent and COUNT_SHOTS %h, expected 514 words and one shot", words, data[15:0]);
    end
    if (errors == 0) $display("RESET_X PASS");
    else $display("RESET_X FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000.0;
    $display("RESET_X FAIL: watchdog");
    $finish;
  end

endmodule
BENCH

# COMPILE AND RUN
# Every register, memory and latch starts at X, as Icarus leaves them.
if ! iverilog -g2012 -o "$folder/reset_x.vvp" -s reset_x_tb -P reset_x_tb.CORE_PERIOD="$core_period" \
    "$rtl_dir"/*.sv model/fakeram_256x128.sv model/fakeregfile_128x64.sv \
    "$folder/icg_model.sv" "$folder/reset_x_tb.sv" > "$folder/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$folder/compile.log"
  fail "compile error, see $folder/compile.log"
fi

# Every start at X, then the power-up state.
start=$(date +%s)
for run in unknown power_up; do
  vvp -n "$folder/reset_x.vvp" "+$run" > "$folder/$run.log" 2>&1
  status=$?
  echo "--- $run"
  tail -n 25 "$folder/$run.log"
  if [ "$status" -ne 0 ]; then
    fail "vvp exit status $status in the $run run"
  fi
  if [ "$(grep -c '^RESET_X PASS$' "$folder/$run.log")" -ne 1 ] || grep -q 'RESET_X FAIL' "$folder/$run.log"; then
    fail "unknown outputs or a failed check in the $run run, see $folder/$run.log"
  fi
done
seconds=$(( $(date +%s) - start ))
echo "reset_x: PASS in ${seconds} s"
