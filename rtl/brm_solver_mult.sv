// Two-stage 8x8 multiplier that returns the high byte of the product.
module brm_solver_mult (
  input  logic       clk,
  input  logic [7:0] excess_primary,
  input  logic [7:0] excess_redundant,
  input  logic [7:0] weight_primary,
  input  logic [7:0] weight_redundant,
  output logic [7:0] spread
);

  // PARTIAL PRODUCTS
  // At most one of the two excess words is nonzero, so the pass select folds into each row.
  logic [7:0] partial [8];

  for (genvar k = 0; k < 8; k++) begin : rows
    assign partial[k] = (weight_primary & {8{excess_primary[k]}}) | (weight_redundant & {8{excess_redundant[k]}});
  end

  // STAGE 3: TWO HALF PRODUCTS
  logic [9:0]  pair_0;
  logic [9:0]  pair_2;
  logic [9:0]  pair_4;
  logic [9:0]  pair_6;
  logic [11:0] half_high;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] half_low;  // bits 3:0 never carry into the high byte
  /* verilator lint_on UNUSEDSIGNAL */

  assign pair_0 = {2'b00, partial[0]} + {1'b0, partial[1], 1'b0};
  assign pair_2 = {2'b00, partial[2]} + {1'b0, partial[3], 1'b0};
  assign pair_4 = {2'b00, partial[4]} + {1'b0, partial[5], 1'b0};
  assign pair_6 = {2'b00, partial[6]} + {1'b0, partial[7], 1'b0};
  assign half_low = {2'b00, pair_0} + {pair_2, 2'b00};
  assign half_high = {2'b00, pair_4} + {pair_6, 2'b00};

  logic [7:0]  s3_low;
  logic [11:0] s3_high;

  always_ff @(posedge clk) begin
    s3_low <= half_low[11:4];
    s3_high <= half_high;
  end

  // STAGE 4: FINAL SUM
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] total;  // only the high byte is kept
  /* verilator lint_on UNUSEDSIGNAL */

  assign total = {4'b0000, s3_low} + s3_high;

  always_ff @(posedge clk) begin
    spread <= total[11:4];
  end

endmodule
