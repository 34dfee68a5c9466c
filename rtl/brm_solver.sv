// Eight-lane shifted-grid solver, pipeline stages 2 to 5.
module brm_solver #(
  parameter int NEIGHBOR_TAPS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         front_run,

  input  logic         s1_valid,
  input  logic [1:0]   s1_kind,
  input  logic [8:0]   s1_beat,
  input  logic         s1_parity,
  input  logic [7:0]   s1_tag,
  input  logic [63:0]  s1_dose,
  input  logic [5:0]   s1_flags,

  input  logic [255:0] rec_data,
  output logic         rec_pop,

  input  logic [7:0]   cfg_fs,
  /* verilator lint_off UNUSEDSIGNAL */
  // Weight bytes of taps that are not built are ignored.
  input  logic [31:0]  cfg_weight_primary,
  input  logic [31:0]  cfg_weight_redundant,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         s5_valid,
  output logic [1:0]   s5_kind,
  output logic [8:0]   s5_beat,
  output logic         s5_parity,
  output logic [7:0]   s5_tag,
  output logic [7:0]   s5_fs,
  output logic [5:0]   s5_flags,
  output logic [63:0]  s5_direct,
  output logic [7:0]   s5_good,
  output logic [7:0]   s5_req_valid,
  output logic [95:0]  s5_req_spare,
  output logic [7:0]   s5_req_offset,
  output logic [63:0]  s5_req_dose
);

  localparam int WEIGHT_BITS = 8 * NEIGHBOR_TAPS;
  localparam logic [1:0] KIND_BEAT = 2'd0;
  localparam logic [7:0] FS_RESET = 8'd240;

  // ENABLES
  // The reset term lets the synchronous reset reach the gated flops while front_run is low.
  logic beat_slot;
  logic shot_start;
  logic stage_enable;
  logic config_enable;
  logic shift_enable;

  assign beat_slot = s1_valid && s1_kind == KIND_BEAT;
  assign shot_start = beat_slot && s1_beat == 9'd0;
  assign rec_pop = front_run && beat_slot;
  assign stage_enable = front_run || !rst_n;
  assign config_enable = (front_run && shot_start) || !rst_n;

  // SHOT CONFIGURATION
  logic                   config_clk;
  logic [7:0]             shot_fs;
  logic [WEIGHT_BITS-1:0] shot_weight_primary;
  logic [WEIGHT_BITS-1:0] shot_weight_redundant;
  logic [7:0]             stage_fs;

  brm_clock_gate config_gate (
    .clk     (clk),
    .enable  (config_enable),
    .test_en (test_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      shot_fs <= FS_RESET;
    end else begin
      shot_fs <= cfg_fs;
    end
  end

  always_ff @(posedge config_clk) begin
    shot_weight_primary <= cfg_weight_primary[WEIGHT_BITS-1:0];
    shot_weight_redundant <= cfg_weight_redundant[WEIGHT_BITS-1:0];
  end

  // Beat 0 is computed with the set that it loads on the same edge.
  assign stage_fs = shot_start ? cfg_fs : shot_fs;

  // SLOT PIPELINE
  logic       control_clk;
  logic [7:0] record_error;
  logic       s2_valid;
  logic [1:0] s2_kind;
  logic [8:0] s2_beat;
  logic       s2_parity;
  logic [7:0] s2_tag;
  logic [7:0] s2_fs;
  logic [5:0] s2_flags;
  logic       s3_valid;
  logic [1:0] s3_kind;
  logic [8:0] s3_beat;
  logic       s3_parity;
  logic [7:0] s3_tag;
  logic [7:0] s3_fs;
  logic [5:0] s3_flags;
  logic       s4_valid;
  logic [1:0] s4_kind;
  logic [8:0] s4_beat;
  logic       s4_parity;
  logic [7:0] s4_tag;
  logic [7:0] s4_fs;
  logic [5:0] s4_flags;
  logic       s3_first_column;
  logic       s3_first_row;
  logic       s4_first_column;
  logic       s4_beat_waiting;
  logic [5:0] stage_flags;
  logic [5:0] found_flags;

  // Flag bits from 5 down: parity, framing, edge, dead, not good, late
  assign stage_flags = s1_flags | {|record_error, 5'b00000};

  brm_clock_gate control_gate (
    .clk     (clk),
    .enable  (stage_enable),
    .test_en (test_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s4_beat_waiting <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s4_beat_waiting <= s3_valid && s3_kind == KIND_BEAT;
    end
  end

  always_ff @(posedge control_clk) begin
    s2_kind <= s1_kind;
    s2_beat <= s1_beat;
    s2_parity <= s1_parity;
    s2_tag <= s1_tag;
    s2_fs <= stage_fs;
    s2_flags <= stage_flags;
    s3_kind <= s2_kind;
    s3_beat <= s2_beat;
    s3_parity <= s2_parity;
    s3_tag <= s2_tag;
    s3_fs <= s2_fs;
    s3_flags <= s2_flags;
    s3_first_column <= s2_beat[2:0] == 3'd0;
    s3_first_row <= s2_beat[8:3] == 6'd0;
    s4_kind <= s3_kind;
    s4_beat <= s3_beat;
    s4_parity <= s3_parity;
    s4_tag <= s3_tag;
    s4_fs <= s3_fs;
    s4_flags <= s3_flags;
    s4_first_column <= s3_first_column;
    s5_kind <= s4_kind;
    s5_beat <= s4_beat;
    s5_parity <= s4_parity;
    s5_tag <= s4_tag;
    s5_fs <= s4_fs;
    s5_flags <= s4_flags | found_flags;
  end

  // The line buffer moves only with beats, so bubbles and framing slots leave it alone.
  assign shift_enable = front_run && s4_beat_waiting;

  // LANES
  logic [7:0] spread_right [8];
  logic [7:0] spread_lower [8];
  logic [7:0] spread_lower_right [8];
  logic [7:0] spread_lower_left [8];
  logic [7:0] dead_dose;

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    brm_solver_lane #(
      .NEIGHBOR_TAPS (NEIGHBOR_TAPS),
      .FIRST_LANE    (lane == 0),
      .LAST_LANE     (lane == 7)
    ) lane_unit (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_en            (test_en),
      .stage_enable       (stage_enable),
      .shift_enable       (shift_enable),
      .beat_slot          (beat_slot),
      .shot_start         (shot_start),
      .dose               (s1_dose[8*lane +: 8]),
      .record             (rec_data[32*lane +: 32]),
      .cfg_fs             (cfg_fs),
      .shot_fs            (shot_fs),
      .record_error       (record_error[lane]),
      .weight_primary     (shot_weight_primary),
      .weight_redundant   (shot_weight_redundant),
      .s3_fs              (s3_fs),
      .s3_first_row       (s3_first_row),
      .s4_beat_waiting    (s4_beat_waiting),
      .s4_fs              (s4_fs),
      .s3_first_column    (s3_first_column),
      .s4_first_column    (s4_first_column),
      .right_in           (spread_right[(lane + 7) % 8]),
      .lower_right_in     (spread_lower_right[(lane + 7) % 8]),
      .lower_left_in      (spread_lower_left[(lane + 1) % 8]),
      .spread_right       (spread_right[lane]),
      .spread_lower       (spread_lower[lane]),
      .spread_lower_right (spread_lower_right[lane]),
      .spread_lower_left  (spread_lower_left[lane]),
      .dead_dose          (dead_dose[lane]),
      .s5_direct          (s5_direct[8*lane +: 8]),
      .s5_good            (s5_good[lane]),
      .s5_req_valid       (s5_req_valid[lane]),
      .s5_req_spare       (s5_req_spare[12*lane +: 12]),
      .s5_req_offset      (s5_req_offset[lane]),
      .s5_req_dose        (s5_req_dose[8*lane +: 8])
    );
  end

  // EDGE DROPS
  logic       last_column;
  logic       last_row;
  logic [7:0] lower_nonzero;
  logic       edge_drop;

  assign last_column = s4_beat[2:0] == 3'd7;
  assign last_row = s4_beat[8:3] == 6'd63;

  for (genvar lane = 0; lane < 8; lane++) begin : lower_taps
    assign lower_nonzero[lane] = |{spread_lower[lane], spread_lower_right[lane], spread_lower_left[lane]};
  end

  assign edge_drop = (last_column && |{spread_right[7], spread_lower_right[7]})
                     || (s4_first_column && |spread_lower_left[0])
                     || (last_row && |lower_nonzero);

  assign found_flags = {2'b00, edge_drop, |dead_dose, 2'b00};

endmodule
