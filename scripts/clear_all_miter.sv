// Original and mutated output stage side by side on the stage-7 slot of the original front end.
module brm_clear_all_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // RASTERIZER
  input  logic         rast_valid,
  input  logic [63:0]  rast_dose,
  input  logic [7:0]   rast_tag,
  input  logic         rast_last,

  // CONFIGURATION AND LOOKUP
  input  logic         cfg_enable,
  input  logic [7:0]   cfg_fs,
  input  logic [31:0]  cfg_weight_primary,
  input  logic [31:0]  cfg_weight_redundant,
  input  logic [255:0] rec_data,
  input  logic         lookup_fill,

  // BANK READS
  input  logic [511:0] rd_data,
  input  logic [7:0]   rd_hit
);

  // The first edge resets the front end from whatever state it starts in.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // FRONT END
  logic        rast_ready;
  logic        lookup_restart;
  logic        rec_pop;
  logic        front_run;
  logic        s1_valid;
  logic [1:0]  s1_kind;
  logic [8:0]  s1_beat;
  logic        s1_parity;
  logic [7:0]  s1_tag;
  logic [63:0] s1_dose;
  logic [5:0]  s1_flags;
  logic        s5_valid;
  logic [1:0]  s5_kind;
  logic [8:0]  s5_beat;
  logic        s5_parity;
  logic [7:0]  s5_tag;
  logic [7:0]  s5_fs;
  logic [5:0]  s5_flags;
  logic [63:0] s5_direct;
  logic [7:0]  s5_good;
  logic [7:0]  s5_req_valid;
  logic [95:0] s5_req_spare;
  logic [7:0]  s5_req_offset;
  logic [63:0] s5_req_dose;
  logic [7:0]  wr_en;
  logic [55:0] wr_row;
  logic [63:0] wr_mask;
  logic [511:0] wr_data;
  logic        x7_valid;
  logic [1:0]  x7_kind;
  logic [8:0]  x7_beat;
  logic        x7_parity;
  logic [7:0]  x7_tag;
  logic [7:0]  x7_fs;
  logic [5:0]  x7_flags;
  logic [63:0] x7_direct;
  logic [7:0]  x7_good;

  brm_rast_if u_rast_if (
    .clk            (clk),
    .rst_n          (rst_n),
    .rast_valid     (rast_valid),
    .rast_ready     (rast_ready),
    .rast_dose      (rast_dose),
    .rast_tag       (rast_tag),
    .rast_last      (rast_last),
    .cfg_enable     (cfg_enable),
    .front_run      (front_run),
    .s1_valid       (s1_valid),
    .s1_kind        (s1_kind),
    .s1_beat        (s1_beat),
    .s1_parity      (s1_parity),
    .s1_tag         (s1_tag),
    .s1_dose        (s1_dose),
    .s1_flags       (s1_flags),
    .lookup_fill    (lookup_fill),
    .lookup_restart (lookup_restart)
  );

  brm_solver #(
    .NEIGHBOR_TAPS (2)
  ) u_solver (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_en              (test_en),
    .front_run            (front_run),
    .s1_valid             (s1_valid),
    .s1_kind              (s1_kind),
    .s1_beat              (s1_beat),
    .s1_parity            (s1_parity),
    .s1_tag               (s1_tag),
    .s1_dose              (s1_dose),
    .s1_flags             (s1_flags),
    .rec_data             (rec_data),
    .rec_pop              (rec_pop),
    .cfg_fs               (cfg_fs),
    .cfg_weight_primary   (cfg_weight_primary),
    .cfg_weight_redundant (cfg_weight_redundant),
    .s5_valid             (s5_valid),
    .s5_kind              (s5_kind),
    .s5_beat              (s5_beat),
    .s5_parity            (s5_parity),
    .s5_tag               (s5_tag),
    .s5_fs                (s5_fs),
    .s5_flags             (s5_flags),
    .s5_direct            (s5_direct),
    .s5_good              (s5_good),
    .s5_req_valid         (s5_req_valid),
    .s5_req_spare         (s5_req_spare),
    .s5_req_offset        (s5_req_offset),
    .s5_req_dose          (s5_req_dose)
  );

  brm_xbar u_xbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .s5_valid      (s5_valid),
    .s5_kind       (s5_kind),
    .s5_beat       (s5_beat),
    .s5_parity     (s5_parity),
    .s5_tag        (s5_tag),
    .s5_fs         (s5_fs),
    .s5_flags      (s5_flags),
    .s5_direct     (s5_direct),
    .s5_good       (s5_good),
    .s5_req_valid  (s5_req_valid),
    .s5_req_spare  (s5_req_spare),
    .s5_req_offset (s5_req_offset),
    .s5_req_dose   (s5_req_dose),
    .front_run     (front_run),
    .wr_en         (wr_en),
    .wr_row        (wr_row),
    .wr_mask       (wr_mask),
    .wr_data       (wr_data),
    .x7_valid      (x7_valid),
    .x7_kind       (x7_kind),
    .x7_beat       (x7_beat),
    .x7_parity     (x7_parity),
    .x7_tag        (x7_tag),
    .x7_fs         (x7_fs),
    .x7_flags      (x7_flags),
    .x7_direct     (x7_direct),
    .x7_good       (x7_good)
  );

  // OUTPUT STAGES
  logic [7:0]  original_rd_en;
  logic [6:0]  original_rd_row;
  logic        original_clear_all;
  logic        original_word_valid;
  logic [31:0] original_word;
  logic        original_trailer_valid;
  logic [5:0]  original_trailer_flags;
  logic [7:0]  mutant_rd_en;
  logic [6:0]  mutant_rd_row;
  logic        mutant_clear_all;
  logic        mutant_word_valid;
  logic [31:0] mutant_word;
  logic        mutant_trailer_valid;
  logic [5:0]  mutant_trailer_flags;

  brm_out u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .x7_valid      (x7_valid),
    .x7_kind       (x7_kind),
    .x7_beat       (x7_beat),
    .x7_parity     (x7_parity),
    .x7_tag        (x7_tag),
    .x7_fs         (x7_fs),
    .x7_flags      (x7_flags),
    .x7_direct     (x7_direct),
    .x7_good       (x7_good),
    .rd_en         (original_rd_en),
    .rd_row        (original_rd_row),
    .clear_all     (original_clear_all),
    .rd_data       (rd_data),
    .rd_hit        (rd_hit),
    .word_valid    (original_word_valid),
    .word          (original_word),
    .trailer_valid (original_trailer_valid),
    .trailer_flags (original_trailer_flags)
  );

  brm_out_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .x7_valid      (x7_valid),
    .x7_kind       (x7_kind),
    .x7_beat       (x7_beat),
    .x7_parity     (x7_parity),
    .x7_tag        (x7_tag),
    .x7_fs         (x7_fs),
    .x7_flags      (x7_flags),
    .x7_direct     (x7_direct),
    .x7_good       (x7_good),
    .rd_en         (mutant_rd_en),
    .rd_row        (mutant_rd_row),
    .clear_all     (mutant_clear_all),
    .rd_data       (rd_data),
    .rd_hit        (rd_hit),
    .word_valid    (mutant_word_valid),
    .word          (mutant_word),
    .trailer_valid (mutant_trailer_valid),
    .trailer_flags (mutant_trailer_flags)
  );

  // EQUAL OUTPUTS
  always_comb begin
    if (started) begin
      assert (mutant_clear_all == original_clear_all);
      assert (mutant_rd_en == original_rd_en);
      assert (mutant_rd_row == original_rd_row);
      assert (mutant_word_valid == original_word_valid);
      assert (mutant_word == original_word);
      assert (mutant_trailer_valid == original_trailer_valid);
      assert (mutant_trailer_flags == original_trailer_flags);
    end
  end

endmodule
