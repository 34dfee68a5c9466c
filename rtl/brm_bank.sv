// Reorder bank holding the pending dose of eight grid columns for two shots.
module brm_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // CROSSBAR WRITE
  input  logic        wr_en,
  input  logic [6:0]  wr_row,
  input  logic [7:0]  wr_mask,
  input  logic [63:0] wr_data,

  // DRAIN READ
  input  logic        rd_en,
  input  logic [6:0]  rd_row,
  input  logic        clear_all,
  output logic [63:0] rd_data,
  output logic        rd_hit
);

  // OCCUPANCY
  logic [127:0] occupied;
  logic         occupancy_enable;
  logic         occupancy_clock;

  assign occupancy_enable = wr_en || rd_en || clear_all || !rst_n;

  brm_clock_gate u_occupancy_gate (
    .clk     (clk),
    .enable  (occupancy_enable),
    .test_en (test_en),
    .gclk    (occupancy_clock)
  );

  // A write at the edge of the drain of its own row lands after the read, so the row counts as set.
  always_ff @(posedge occupancy_clock) begin
    for (int row = 0; row < 128; row++) begin
      if (!rst_n || clear_all) begin
        occupied[row] <= 1'b0;
      end else if (wr_en && wr_row == 7'(row)) begin
        occupied[row] <= 1'b1;
      end else if (rd_en && rd_row == 7'(row)) begin
        occupied[row] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_hit <= 1'b0;
    end else begin
      rd_hit <= rd_en && occupied[rd_row];
    end
  end

  // WRITE MASK
  // A row drained at the same edge is empty for the write, because the macro reads before it writes.
  logic [63:0] byte_bits;
  logic        row_empty;
  logic [63:0] write_bitmask;
  logic [63:0] write_data;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      byte_bits[8*column +: 8] = {8{wr_mask[column]}};
    end
  end

  assign row_empty = !occupied[wr_row] || (rd_en && rd_row == wr_row);
  assign write_bitmask = row_empty ? '1 : byte_bits;
  assign write_data = wr_data & byte_bits;

  // MACRO
  brm_bank_ram u_ram (
    .clk        (clk),
    .wr_en      (wr_en),
    .wr_addr    (wr_row),
    .wr_bitmask (write_bitmask),
    .wr_data    (write_data),
    .rd_en      (rd_en),
    .rd_addr    (rd_row),
    .rd_data    (rd_data)
  );

endmodule
