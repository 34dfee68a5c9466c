// Launch flops of the four blanker link lane groups, each with its forwarded clock divider.
module brm_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [31:0] word,
  output logic [3:0]  blk_clk,
  output logic [31:0] blk_data
);

  // LAUNCH CLUSTERS
  // The nine flops of a group drive their pins directly, so their outputs carry no logic.
  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [7:0] data_q;
    logic       divider_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_q <= '0;
        divider_q <= 1'b0;
      end else if (word_valid) begin
        data_q <= word[8*group +: 8];
        divider_q <= !divider_q;
      end
    end

    assign blk_data[8*group +: 8] = data_q;
    assign blk_clk[group] = divider_q;
  end

endmodule
