// Crossbar from the solver's repair requests to the write ports of the eight reorder banks.
module brm_xbar (
  input  logic         clk,
  input  logic         rst_n,

  // STAGE 5
  input  logic         s5_valid,
  input  logic [1:0]   s5_kind,
  input  logic [8:0]   s5_beat,
  input  logic         s5_parity,
  input  logic [7:0]   s5_tag,
  input  logic [7:0]   s5_fs,
  input  logic [5:0]   s5_flags,
  input  logic [63:0]  s5_direct,
  input  logic [7:0]   s5_good,
  input  logic [7:0]   s5_req_valid,
  input  logic [95:0]  s5_req_spare,
  input  logic [7:0]   s5_req_offset,
  input  logic [63:0]  s5_req_dose,
  output logic         front_run,

  // BANK WRITE PORTS
  output logic [7:0]   wr_en,
  output logic [55:0]  wr_row,
  output logic [63:0]  wr_mask,
  output logic [511:0] wr_data,

  // STAGE 7
  output logic         x7_valid,
  output logic [1:0]   x7_kind,
  output logic [8:0]   x7_beat,
  output logic         x7_parity,
  output logic [7:0]   x7_tag,
  output logic [7:0]   x7_fs,
  output logic [5:0]   x7_flags,
  output logic [63:0]  x7_direct,
  output logic [7:0]   x7_good
);

  typedef struct packed {
    logic [1:0]  kind;
    logic [8:0]  beat;
    logic        parity;
    logic [7:0]  tag;
    logic [7:0]  fs;
    logic [5:0]  flags;
    logic [63:0] direct;
    logic [7:0]  good;
  } slot_t;

  // Lane pairs (low, high) with low < high are numbered 0 to 27.
  function automatic int pair_index(int low, int high);
    return low * (15 - low) / 2 + high - low - 1;
  endfunction

  // SKID REGISTER
  logic        skid_valid;
  slot_t       skid_slot;
  logic [7:0]  skid_req_valid;
  logic [95:0] skid_req_spare;
  logic [7:0]  skid_req_offset;
  logic [63:0] skid_req_dose;

  // REQUEST REGISTERS
  logic        held_valid;
  slot_t       held_slot;
  logic [7:0]  pending [8];    // per bank, lanes not yet written
  logic [6:0]  lane_row [8];
  logic [2:0]  lane_byte [8];
  logic [7:0]  lane_dose [8];
  logic [7:0]  lane_active;    // any bank bit of the lane pending
  logic [7:0]  lane_shadowed;  // a lower lane writes the same byte
  logic [27:0] pair_match;     // same row
  logic [27:0] pair_clash;     // same bank, other row

  // ROUND-ROBIN POINTERS
  logic [7:0] pointer [8];     // lanes at or after the pointer

  // INCOMING SLOT
  logic        take;
  logic        in_valid;
  slot_t       s5_slot;
  slot_t       in_slot;
  logic [7:0]  in_req_valid;
  logic [95:0] in_req_spare;
  logic [7:0]  in_req_offset;
  logic [63:0] in_req_dose;

  assign take = front_run && s5_valid;
  assign in_valid = skid_valid || take;

  assign s5_slot = {s5_kind, s5_beat, s5_parity, s5_tag, s5_fs, s5_flags, s5_direct, s5_good};

  assign in_slot = skid_valid ? skid_slot : s5_slot;
  assign in_req_valid = skid_valid ? skid_req_valid : s5_req_valid;
  assign in_req_spare = skid_valid ? skid_req_spare : s5_req_spare;
  assign in_req_offset = skid_valid ? skid_req_offset : s5_req_offset;
  assign in_req_dose = skid_valid ? skid_req_dose : s5_req_dose;

  // LATE CHECK AND LANE FIELDS
  logic [11:0] in_spare [8];
  logic [7:0]  in_late;
  logic [7:0]  in_live;
  logic [6:0]  in_row [8];
  logic [7:0]  in_pending [8];
  slot_t       in_slot_flagged;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign in_spare[lane] = in_req_spare[12*lane +: 12];
    assign in_late[lane] = in_req_valid[lane] && !in_req_offset[lane] && in_spare[lane][11:3] <= in_slot.beat;
    assign in_live[lane] = in_valid && in_req_valid[lane] && !in_late[lane];
    assign in_row[lane] = {in_slot.parity ^ in_req_offset[lane], in_spare[lane][11:6]};
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      assign in_pending[bank][lane] = in_live[lane] && in_spare[lane][5:3] == 3'(bank);
    end
  end

  assign in_slot_flagged = {in_slot.kind, in_slot.beat, in_slot.parity, in_slot.tag, in_slot.fs, in_slot.flags[5:1],
                            in_slot.flags[0] || (|in_late), in_slot.direct, in_slot.good};

  // PAIRS OF LANES
  logic [27:0] in_match;
  logic [27:0] in_clash;
  logic [27:0] in_duplicate;
  logic [7:0]  in_shadowed;

  for (genvar low = 0; low < 7; low++) begin : g_low
    for (genvar high = low + 1; high < 8; high++) begin : g_high
      localparam int PAIR = pair_index(low, high);
      assign in_match[PAIR] = in_row[low] == in_row[high];
      assign in_clash[PAIR] = in_spare[low][5:3] == in_spare[high][5:3] && !in_match[PAIR];
      assign in_duplicate[PAIR] = in_live[low] && in_match[PAIR] && in_spare[low][5:0] == in_spare[high][5:0];
    end
  end

  always_comb begin
    logic [7:0] shadowed;
    shadowed = '0;
    for (int high = 1; high < 8; high++) begin
      for (int low = 0; low < 7; low++) begin
        if (low < high) begin
          shadowed[high] = shadowed[high] || in_duplicate[pair_index(low, high)];
        end
      end
    end
    in_shadowed = shadowed;
  end

  // CONFLICT DETECTION
  // A bank with two rows left in the request registers keeps the slot for another cycle. The test needs
  // only registered lane and pair bits and not the arbiters, so the load of the request registers stays
  // off the grant path.
  logic conflict;
  logic free;

  always_comb begin
    logic any;
    any = 1'b0;
    for (int high = 1; high < 8; high++) begin
      for (int low = 0; low < 7; low++) begin
        if (low < high) begin
          any = any || (lane_active[low] && lane_active[high] && pair_clash[pair_index(low, high)]);
        end
      end
    end
    conflict = any;
  end

  assign free = !conflict;

  // ROW MATCH MATRIX
  logic [7:0] same_row [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int other = 0; other < 8; other++) begin
        if (lane == other) begin
          same_row[lane][other] = 1'b1;
        end else if (lane < other) begin
          same_row[lane][other] = pair_match[pair_index(lane, other)];
        end else begin
          same_row[lane][other] = pair_match[pair_index(other, lane)];
        end
      end
    end
  end

  // PER-BANK ARBITERS
  logic [7:0]  granted [8];
  logic [7:0]  lane_granted;
  logic [7:0]  pointer_next [8];
  logic [6:0]  row_next [8];
  logic [7:0]  mask_next [8];
  logic [63:0] data_next [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [7:0] ahead;
    logic [7:0] first_ahead;
    logic [7:0] first_any;
    logic [7:0] winner;
    logic [7:0] writes_byte [8];

    assign ahead = pending[bank] & pointer[bank];

    always_comb begin
      logic seen_ahead;
      logic seen_any;
      seen_ahead = 1'b0;
      seen_any = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        first_ahead[lane] = ahead[lane] && !seen_ahead;
        first_any[lane] = pending[bank][lane] && !seen_any;
        seen_ahead = seen_ahead || ahead[lane];
        seen_any = seen_any || pending[bank][lane];
      end
    end

    assign winner = (|ahead) ? first_ahead : first_any;

    // Grant of the winner's row
    always_comb begin
      for (int lane = 0; lane < 8; lane++) begin
        granted[bank][lane] = pending[bank][lane] && (|(winner & same_row[lane]));
      end
    end

    always_comb begin
      logic passed;
      passed = 1'b0;
      for (int lane = 0; lane < 8; lane++) begin
        pointer_next[bank][lane] = passed;
        passed = passed || winner[lane];
      end
    end

    // Write register inputs
    always_comb begin
      logic [6:0] row;
      row = '0;
      for (int lane = 0; lane < 8; lane++) begin
        row = row | ({7{winner[lane]}} & lane_row[lane]);
      end
      row_next[bank] = row;
    end

    always_comb begin
      for (int column = 0; column < 8; column++) begin
        for (int lane = 0; lane < 8; lane++) begin
          writes_byte[column][lane] = granted[bank][lane] && lane_byte[lane] == 3'(column);
        end
      end
    end

    always_comb begin
      logic [7:0]  mask;
      logic [63:0] data;
      data = '0;
      for (int column = 0; column < 8; column++) begin
        mask[column] = |writes_byte[column];
        for (int lane = 0; lane < 8; lane++) begin
          data[8*column +: 8] = data[8*column +: 8] | ({8{writes_byte[column][lane] && !lane_shadowed[lane]}} & lane_dose[lane]);
        end
      end
      mask_next[bank] = mask;
      data_next[bank] = data;
    end
  end

  always_comb begin
    logic [7:0] any;
    any = '0;
    for (int bank = 0; bank < 8; bank++) begin
      any = any | granted[bank];
    end
    lane_granted = any;
  end

  // SKID AND FRONT CONTROL
  // The skid register follows the incoming slot, which is its own content while it is full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      front_run <= 1'b1;
    end else begin
      skid_valid <= in_valid && !free;
      front_run <= !in_valid || free;
    end
  end

  always_ff @(posedge clk) begin
    skid_slot <= in_slot;
    skid_req_valid <= in_req_valid;
    skid_req_spare <= in_req_spare;
    skid_req_offset <= in_req_offset;
    skid_req_dose <= in_req_dose;
  end

  // REQUEST REGISTER UPDATE
  // Losing lanes keep their pending bits. The slot is replaced only on an edge where no lane loses.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      lane_active <= '0;
      for (int bank = 0; bank < 8; bank++) begin
        pending[bank] <= '0;
      end
    end else begin
      if (free) begin
        held_valid <= in_valid;
      end
      lane_active <= (lane_active & ~lane_granted) | (in_live & {8{free}});
      for (int bank = 0; bank < 8; bank++) begin
        pending[bank] <= (pending[bank] & ~granted[bank]) | (in_pending[bank] & {8{free}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free) begin
      held_slot <= in_slot_flagged;
      pair_match <= in_match;
      pair_clash <= in_clash;
      lane_shadowed <= in_shadowed;
      for (int lane = 0; lane < 8; lane++) begin
        lane_row[lane] <= in_row[lane];
        lane_byte[lane] <= in_spare[lane][2:0];
        lane_dose[lane] <= in_req_dose[8*lane +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!rst_n) begin
        pointer[bank] <= '0;
      end else if (|pending[bank]) begin
        pointer[bank] <= pointer_next[bank];
      end
    end
  end

  // BANK WRITE REGISTERS
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!rst_n) begin
        wr_en[bank] <= 1'b0;
      end else begin
        wr_en[bank] <= |pending[bank];
      end
      wr_row[7*bank +: 7] <= row_next[bank];
      wr_mask[8*bank +: 8] <= mask_next[bank];
      wr_data[64*bank +: 64] <= data_next[bank];
    end
  end

  // STAGE-7 SLOT
  slot_t leaving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x7_valid <= 1'b0;
    end else begin
      x7_valid <= held_valid && free;
    end
  end

  always_ff @(posedge clk) begin
    leaving <= held_slot;
  end

  assign x7_kind = leaving.kind;
  assign x7_beat = leaving.beat;
  assign x7_parity = leaving.parity;
  assign x7_tag = leaving.tag;
  assign x7_fs = leaving.fs;
  assign x7_flags = leaving.flags;
  assign x7_direct = leaving.direct;
  assign x7_good = leaving.good;

endmodule
