// One solver lane, stages 2 to 5, with its column of the line buffer.
module brm_solver_lane #(
  parameter int NEIGHBOR_TAPS = 2,
  parameter bit FIRST_LANE = 1'b0,
  parameter bit LAST_LANE = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_en,
  input  logic                       stage_enable,
  input  logic                       shift_enable,

  input  logic                       beat_slot,
  input  logic                       shot_start,
  input  logic [7:0]                 dose,
  input  logic [31:0]                record,
  input  logic [7:0]                 cfg_fs,
  input  logic [7:0]                 shot_fs,
  output logic                       record_error,

  input  logic [8*NEIGHBOR_TAPS-1:0] weight_primary,
  input  logic [8*NEIGHBOR_TAPS-1:0] weight_redundant,

  input  logic [7:0]                 s3_fs,
  input  logic                       s3_first_row,
  input  logic                       s4_beat_waiting,  // the beat ahead has not yet shifted the buffer
  input  logic [7:0]                 s4_fs,
  input  logic [7:0]                 right_in,         // lane to the left, or lane 7
  /* verilator lint_off UNUSEDSIGNAL */
  // Some lanes and tap counts leave these unused.
  input  logic                       s3_first_column,
  input  logic                       s4_first_column,
  input  logic [7:0]                 lower_right_in,   // lane to the left, or lane 7
  input  logic [7:0]                 lower_left_in,    // lane to the right, or lane 0
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                 spread_right,
  output logic [7:0]                 spread_lower,
  output logic [7:0]                 spread_lower_right,
  output logic [7:0]                 spread_lower_left,
  output logic                       dead_dose,

  output logic [7:0]                 s5_direct,
  output logic                       s5_good,
  output logic                       s5_req_valid,
  output logic [11:0]                s5_req_spare,
  output logic                       s5_req_offset,
  output logic [7:0]                 s5_req_dose
);

  localparam logic [1:0] CLASS_GOOD = 2'd0;
  localparam logic [1:0] CLASS_REPAIRED = 2'd1;
  localparam logic [1:0] CLASS_DEAD = 2'd2;
  localparam logic [1:0] CLASS_BLANK = 2'd3;  // bad parity or not a beat

  // Widest line buffer entry: lower plus lower-right plus lower-left
  localparam int BUFFER_WIDTH = (NEIGHBOR_TAPS >= 4) ? 10 : (NEIGHBOR_TAPS == 3) ? 9 : 8;

  // CLOCK GATES
  logic stage_clk;
  logic buffer_clk;

  brm_clock_gate stage_gate (
    .clk     (clk),
    .enable  (stage_enable),
    .test_en (test_en),
    .gclk    (stage_clk)
  );

  brm_clock_gate buffer_gate (
    .clk     (clk),
    .enable  (shift_enable),
    .test_en (test_en),
    .gclk    (buffer_clk)
  );

  // STAGE 2: RECORD DECODE AND EXCESS
  logic       record_ok;
  logic [1:0] state;
  logic [1:0] class_in;
  logic [8:0] difference_config;
  logic [8:0] difference_shot;
  logic [8:0] difference;
  logic [7:0] full_scale;
  logic       below_full_scale;
  logic [7:0] excess_in;
  logic [7:0] base_in;

  assign record_ok = ~^record;
  assign record_error = beat_slot & ~record_ok;
  assign state = record[1:0];

  always_comb begin
    if (!beat_slot || !record_ok) begin
      class_in = CLASS_BLANK;
    end else if (state == 2'd0) begin
      class_in = CLASS_GOOD;
    end else if (state == 2'd1) begin
      class_in = CLASS_REPAIRED;
    end else begin
      class_in = CLASS_DEAD;
    end
  end

  // Both subtractions run ahead of the late shot_start select.
  assign difference_config = {1'b0, dose} - {1'b0, cfg_fs};
  assign difference_shot = {1'b0, dose} - {1'b0, shot_fs};
  assign difference = shot_start ? difference_config : difference_shot;
  assign full_scale = shot_start ? cfg_fs : shot_fs;
  assign below_full_scale = difference[8];
  assign excess_in = below_full_scale ? 8'd0 : difference[7:0];

  // A dead lane carries its raw dose as base, because only d + r(n) matters for it.
  assign base_in = (class_in == CLASS_DEAD || below_full_scale) ? dose : full_scale;

  logic [1:0]  s2_class;
  logic [7:0]  s2_excess_primary;
  logic [7:0]  s2_excess_redundant;
  logic [7:0]  s2_base;
  logic [11:0] s2_spare;
  logic        s2_offset;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      s2_class <= CLASS_BLANK;
    end else begin
      s2_class <= class_in;
    end
  end

  always_ff @(posedge stage_clk) begin
    s2_excess_primary <= (class_in == CLASS_GOOD) ? excess_in : 8'd0;
    s2_excess_redundant <= (class_in == CLASS_REPAIRED) ? excess_in : 8'd0;
    s2_base <= base_in;
    s2_spare <= record[13:2];
    s2_offset <= record[14];
  end

  // STAGES 3 AND 4: SPREADS
  logic [7:0] spread [4];

  for (genvar tap = 0; tap < 4; tap++) begin : taps
    if (tap < NEIGHBOR_TAPS) begin : built
      brm_solver_mult multiplier (
        .clk              (stage_clk),
        .excess_primary   (s2_excess_primary),
        .excess_redundant (s2_excess_redundant),
        .weight_primary   (weight_primary[8*tap +: 8]),
        .weight_redundant (weight_redundant[8*tap +: 8]),
        .spread           (spread[tap])
      );
    end else begin : absent
      assign spread[tap] = 8'd0;
    end
  end

  assign spread_right = spread[0];
  assign spread_lower = spread[1];
  assign spread_lower_right = spread[2];
  assign spread_lower_left = spread[3];

  logic [1:0]  s3_class;
  logic [7:0]  s3_base;
  logic [11:0] s3_spare;
  logic        s3_offset;
  logic [1:0]  s4_class;
  logic [11:0] s4_spare;
  logic        s4_offset;

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      s3_class <= CLASS_BLANK;
      s4_class <= CLASS_BLANK;
    end else begin
      s3_class <= s2_class;
      s4_class <= s3_class;
    end
  end

  always_ff @(posedge stage_clk) begin
    s3_base <= s2_base;
    s3_spare <= s2_spare;
    s3_offset <= s2_offset;
    s4_spare <= s3_spare;
    s4_offset <= s3_offset;
  end

  // LINE BUFFER
  // Entry k holds what this column of the next grid row receives from the beat k+1 beats back.
  logic [BUFFER_WIDTH-1:0] line_buffer [8];
  logic [BUFFER_WIDTH-1:0] entry;
  logic [BUFFER_WIDTH-1:0] entry_lower_left;
  logic [BUFFER_WIDTH-1:0] fold_lower_left;
  logic [7:0]              lower_right_received;
  logic [7:0]              carry_received;

  // Lane 0 takes the right and lower-right spreads of lane 7 from the beat before. While
  // that beat waits in stage 4 its right spread is taken straight from lane 7.
  if (FIRST_LANE) begin : carry
    logic [7:0] carry_right;

    always_ff @(posedge buffer_clk) begin
      carry_right <= right_in;
    end

    always_comb begin
      if (s3_first_column) begin
        carry_received = 8'd0;
      end else if (s4_beat_waiting) begin
        carry_received = right_in;
      end else begin
        carry_received = carry_right;
      end
    end

    if (NEIGHBOR_TAPS >= 3) begin : lower_right
      logic [7:0] carry_lower_right;

      always_ff @(posedge buffer_clk) begin
        carry_lower_right <= lower_right_in;
      end

      assign lower_right_received = s4_first_column ? 8'd0 : carry_lower_right;
    end else begin : no_lower_right
      assign lower_right_received = 8'd0;
    end
  end else begin : neighbour
    assign carry_received = 8'd0;
    assign lower_right_received = lower_right_in;
  end

  // Lane 0 of a beat reaches lane 7 of the entry made by the beat before, so its spread is
  // added on the way into the second position.
  if (NEIGHBOR_TAPS >= 4 && LAST_LANE) begin : fold
    assign entry_lower_left = '0;
    assign fold_lower_left = s4_first_column ? '0 : BUFFER_WIDTH'(lower_left_in);
  end else if (NEIGHBOR_TAPS >= 4) begin : inner
    assign entry_lower_left = BUFFER_WIDTH'(lower_left_in);
    assign fold_lower_left = '0;
  end else begin : no_lower_left
    assign entry_lower_left = '0;
    assign fold_lower_left = '0;
  end

  assign entry = BUFFER_WIDTH'(spread[1]) + BUFFER_WIDTH'(lower_right_received) + entry_lower_left;

  always_ff @(posedge buffer_clk) begin
    line_buffer[0] <= entry;
    line_buffer[1] <= line_buffer[0] + fold_lower_left;
    for (int k = 2; k < 8; k++) begin
      line_buffer[k] <= line_buffer[k-1];
    end
  end

  // STAGE 4: DOSE RECEIVED FROM EARLIER BEATS
  // The beat in stage 4 shifts the buffer on the same edge, so the entry eight beats back
  // is one place short of the end while it waits. The first grid row of a shot reads
  // nothing, which clears the buffer at beat 0.
  logic [BUFFER_WIDTH-1:0] buffer_received;
  logic [10:0]             partial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]             headroom;  // only the sign and the low byte are used
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    if (s3_first_row) begin
      buffer_received = '0;
    end else if (s4_beat_waiting) begin
      buffer_received = line_buffer[6];
    end else begin
      buffer_received = line_buffer[7];
    end
  end

  assign partial = 11'(s3_base) + 11'(buffer_received) + 11'(carry_received);
  assign headroom = 12'(s3_fs) - 12'(s3_base) - 12'(buffer_received) - 12'(carry_received);

  logic [7:0] s4_partial;
  logic       s4_partial_high;
  logic       s4_headroom_negative;

  always_ff @(posedge stage_clk) begin
    s4_partial <= partial[7:0];
    s4_partial_high <= |partial[10:8];
    s4_headroom_negative <= headroom[11];
  end

  // STAGE 5: SAME-BEAT NEIGHBOUR AND OUTPUTS
  // The sum is kept to one byte. Saturation and the full-scale clamp are decided from the
  // carry and from the headroom left in stage 4.
  logic [7:0] right_received;
  logic [8:0] total;
  logic       over_byte;
  logic       over_full_scale;

  if (FIRST_LANE) begin : right_in_partial
    assign right_received = 8'd0;
    assign over_full_scale = s4_headroom_negative;
  end else begin : right_from_lane
    logic [7:0] s4_headroom;

    always_ff @(posedge stage_clk) begin
      s4_headroom <= headroom[7:0];
    end

    assign right_received = right_in;
    assign over_full_scale = s4_headroom_negative || right_received > s4_headroom;
  end

  assign total = {1'b0, s4_partial} + {1'b0, right_received};
  assign over_byte = s4_partial_high || total[8];
  assign dead_dose = (s4_class == CLASS_DEAD) && (s4_partial_high || s4_partial != 8'd0 || right_received != 8'd0);

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      s5_good <= 1'b0;
      s5_req_valid <= 1'b0;
    end else begin
      s5_good <= s4_class == CLASS_GOOD;
      s5_req_valid <= s4_class == CLASS_REPAIRED;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (s4_class != CLASS_GOOD) begin
      s5_direct <= 8'd0;
    end else if (over_byte) begin
      s5_direct <= 8'hFF;
    end else begin
      s5_direct <= total[7:0];
    end
  end

  always_ff @(posedge stage_clk) begin
    s5_req_dose <= over_full_scale ? s4_fs : total[7:0];
    s5_req_spare <= s4_spare;
    s5_req_offset <= s4_offset;
  end

endmodule
