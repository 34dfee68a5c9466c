// Output stage adding pending dose, rounding to 4 bits and building the link words of each shot.
module brm_out (
  input  logic         clk,
  input  logic         rst_n,

  // STAGE 7
  input  logic         x7_valid,
  input  logic [1:0]   x7_kind,
  input  logic [8:0]   x7_beat,
  input  logic         x7_parity,
  input  logic [7:0]   x7_tag,
  input  logic [7:0]   x7_fs,
  input  logic [5:0]   x7_flags,
  input  logic [63:0]  x7_direct,
  input  logic [7:0]   x7_good,

  // DRAIN
  output logic [7:0]   rd_en,
  output logic [6:0]   rd_row,
  output logic         clear_all,
  input  logic [511:0] rd_data,
  input  logic [7:0]   rd_hit,

  // LINK WORDS
  output logic         word_valid,
  output logic [31:0]  word,

  // TRAILER REPORT
  output logic         trailer_valid,
  output logic [5:0]   trailer_flags
);

  localparam logic [1:0] KIND_BEAT = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_TRAILER = 2'd3;
  localparam logic [23:0] SYNC = 24'hA5C35A;
  localparam logic [4:0] TRAILER_MARK = 5'b10110;
  localparam int NOT_GOOD = 1;
  localparam int FRAMING = 4;

  logic x7_is_beat;

  assign x7_is_beat = x7_valid && x7_kind == KIND_BEAT;

  // DRAIN READ
  assign rd_en = x7_is_beat ? 8'b0000_0001 << x7_beat[2:0] : 8'b0000_0000;
  assign rd_row = {x7_parity, x7_beat[8:3]};

  // The trailer of a cut shot follows its last drain, and every write made for the shot has landed by then.
  assign clear_all = x7_valid && x7_kind == KIND_TRAILER && x7_flags[FRAMING];

  // STAGE-8 SLOT
  // Rounding commutes with the clamp, so the clamp becomes a minimum of two rounded values. The offset of 8
  // and the rounded full scale are prepared here to shorten the stage-9 sum.
  logic       slot_valid;
  logic [1:0] slot_kind;
  logic [7:0] slot_select;       // bank read for a beat slot
  logic [7:0] slot_tag;
  logic [5:0] slot_flags;
  logic [8:0] slot_direct [8];   // direct dose plus 8
  logic [7:0] slot_good;
  logic [3:0] slot_fs_level;     // full scale rounded to 4 bits
  logic [4:0] fs_rounded;

  assign fs_rounded = 5'((9'(x7_fs) + 9'd8) >> 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_select <= '0;
    end else begin
      slot_valid <= x7_valid;
      slot_select <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (x7_valid) begin
      slot_kind <= x7_kind;
      slot_tag <= x7_tag;
      slot_flags <= x7_flags;
      slot_good <= x7_good;
      slot_fs_level <= fs_rounded[4] ? 4'd15 : fs_rounded[3:0];
      for (int lane = 0; lane < 8; lane++) begin
        slot_direct[lane] <= 9'(x7_direct[8*lane +: 8]) + 9'd8;
      end
    end
  end

  // PENDING DOSE
  // The bank outputs arrive late in stage 8, so only the bank select is done before a register. The masks, the
  // sum and the rounding follow in stage 9, in front of the link word register.
  logic [63:0] pending;
  logic        hit;

  always_comb begin
    pending = '0;
    for (int bank = 0; bank < 8; bank++) begin
      pending = pending | (rd_data[64*bank +: 64] & {64{slot_select[bank]}});
    end
  end

  assign hit = |(rd_hit & slot_select);

  // STAGE-9 SLOT
  logic        sum_valid;
  logic [1:0]  sum_kind;
  logic [7:0]  sum_tag;
  logic [5:0]  sum_flags;
  logic [8:0]  sum_direct [8];
  logic [7:0]  sum_good;
  logic [3:0]  sum_fs_level;
  logic [63:0] sum_pending;
  logic        sum_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      sum_kind <= slot_kind;
      sum_tag <= slot_tag;
      sum_flags <= slot_flags;
      sum_good <= slot_good;
      sum_fs_level <= slot_fs_level;
      sum_pending <= pending;
      sum_hit <= hit;
      for (int lane = 0; lane < 8; lane++) begin
        sum_direct[lane] <= slot_direct[lane];
      end
    end
  end

  // DOSE LEVELS
  logic [31:0] levels;
  logic        stray;          // pending dose on a beam that is not good

  always_comb begin
    stray = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0] dose;
      logic [5:0] sixteenths;
      logic [3:0] level;
      dose = sum_hit ? sum_pending[8*lane +: 8] : 8'd0;
      stray = stray || (!sum_good[lane] && dose != 8'd0);
      sixteenths = 6'((10'(sum_direct[lane]) + 10'(dose)) >> 4);
      level = (sixteenths[5:4] != 2'b00) ? 4'd15 : sixteenths[3:0];
      if (level > sum_fs_level) begin
        level = sum_fs_level;
      end
      levels[4*lane +: 4] = sum_good[lane] ? level : 4'd0;
    end
  end

  // SHOT ACCOUNTING
  logic [5:0] shot_flags;
  logic [9:0] beat_words;
  logic [5:0] flags_total;

  assign flags_total = shot_flags | sum_flags | (6'(stray) << NOT_GOOD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shot_flags <= '0;
      beat_words <= '0;
    end else if (sum_valid) begin
      if (sum_kind == KIND_TRAILER) begin
        shot_flags <= '0;
        beat_words <= '0;
      end else begin
        shot_flags <= flags_total;
        beat_words <= beat_words + 10'(sum_kind == KIND_BEAT);
      end
    end
  end

  // LINK WORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      trailer_valid <= 1'b0;
    end else begin
      word_valid <= sum_valid;
      trailer_valid <= sum_valid && sum_kind == KIND_TRAILER;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_kind == KIND_TRAILER) begin
      trailer_flags <= flags_total;
    end
    if (sum_valid) begin
      case (sum_kind)
        KIND_BEAT: word <= levels;
        KIND_HEADER: word <= {SYNC, sum_tag};
        KIND_TRAILER: word <= {TRAILER_MARK, flags_total, sum_tag, beat_words, 3'b000};
        default: word <= '0;
      endcase
    end
  end

endmodule
