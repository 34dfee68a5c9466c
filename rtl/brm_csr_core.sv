// Core end of the control crossings: configuration, map rows and trailer counters.
module brm_csr_core (
  input  logic         clk,
  input  logic         rst_n,

  // LINK SESSION
  input  logic         session_req,         // hclk
  output logic         session_ack,

  // CONFIGURATION
  input  logic         config_req,          // hclk
  output logic         config_ack,
  input  logic         transfer_enable,     // hclk, held
  input  logic [7:0]   transfer_fs,
  input  logic [31:0]  transfer_weight_primary,
  input  logic [31:0]  transfer_weight_redundant,
  output logic         cfg_enable,
  output logic [7:0]   cfg_fs,
  output logic [31:0]  cfg_weight_primary,
  output logic [31:0]  cfg_weight_redundant,

  // MAP ROWS
  output logic         fifo_clear,
  output logic         fifo_pop,
  input  logic         fifo_valid,
  input  logic [43:0]  fifo_data,
  output logic         map_valid,
  output logic [9:0]   map_row,
  output logic [127:0] map_data,
  input  logic         map_ready,

  // COUNTERS
  input  logic         trailer_valid,
  input  logic [5:0]   trailer_flags,
  output logic         snapshot_req,
  input  logic         snapshot_ack,        // hclk
  output logic [111:0] snapshot_counts,
  output logic [5:0]   snapshot_increase
);

  logic              session_req_sync;
  logic              session_armed;
  logic              session_opening;

  logic              config_req_sync;
  logic              config_capture;

  logic              entry_full;
  logic              entry_take;
  logic [43:0]       entry;
  logic [11:0]       entry_beam;
  logic [1:0]        entry_position;

  logic              trailer_seen;
  logic [5:0]        trailer_seen_flags;
  logic [6:0][15:0]  counts;

  logic              snapshot_ack_sync;
  logic              snapshot_pending;
  logic              snapshot_held;
  logic              snapshot_load;

  // LINK SESSION
  brm_sync u_session_req_sync (
    .clk (clk),
    .d   (session_req),
    .q   (session_req_sync)
  );

  assign session_opening = session_armed & session_req_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      session_ack <= 1'b0;
      session_armed <= 1'b0;
    end else if (session_ack) begin
      session_ack <= session_req_sync;
    end else if (!session_armed) begin
      session_armed <= ~session_req_sync;
    end else if (session_req_sync) begin
      session_ack <= 1'b1;
      session_armed <= 1'b0;
    end
  end

  // The read pointer is cleared only while the hclk side is seen closed, never by the core reset itself.
  assign fifo_clear = ~session_ack & ~session_req_sync;

  // CONFIGURATION
  brm_sync u_config_req_sync (
    .clk (clk),
    .d   (config_req),
    .q   (config_req_sync)
  );

  assign config_capture = config_req_sync & ~config_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_fs <= 8'd240;
      cfg_weight_primary <= 32'h2020_4040;
      cfg_weight_redundant <= 32'h1818_3030;
    end else begin
      config_ack <= config_req_sync;
      if (config_capture) begin
        cfg_enable <= transfer_enable;
        cfg_fs <= transfer_fs;
        cfg_weight_primary <= transfer_weight_primary;
        cfg_weight_redundant <= transfer_weight_redundant;
      end
    end
  end

  // MAP ROWS
  // The head of the FIFO is first taken into a register, which keeps the read pointer's mux out of the write
  // enables of the row. Records 0 to 2 of a row wait in map_data, and nothing is staged while a row waits for
  // map_ready, so the row stays whole until the lookup takes it.
  assign fifo_pop = session_ack & fifo_valid & (~entry_full | entry_take);
  assign entry_take = entry_full & ~map_valid;
  assign entry_beam = entry[43:32];
  assign entry_position = entry_beam[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full <= 1'b0;
    end else begin
      entry_full <= fifo_pop | (entry_full & ~entry_take);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      entry <= fifo_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
    end else if (entry_take && entry_position == 2'd3) begin
      map_valid <= 1'b1;
    end else if (map_ready) begin
      map_valid <= 1'b0;
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_word
    always_ff @(posedge clk) begin
      if (entry_take && entry_position == word) begin
        map_data[32*word +: 32] <= entry[31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_take && entry_position == 2'd3) begin
      map_row <= {entry_beam[11], entry_beam[2], entry_beam[10:3]};
    end
  end

  // TRAILER COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trailer_seen <= 1'b0;
    end else begin
      trailer_seen <= trailer_valid;
    end
  end

  always_ff @(posedge clk) begin
    trailer_seen_flags <= trailer_flags;
  end

  for (genvar flag = 0; flag < 6; flag++) begin : g_flag_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counts[flag] <= '0;
      end else if (trailer_seen && trailer_seen_flags[flag] && counts[flag] != 16'hFFFF) begin
        counts[flag] <= counts[flag] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counts[6] <= '0;
    end else if (trailer_seen) begin
      counts[6] <= counts[6] + 16'd1;
    end
  end

  // COUNTER SNAPSHOT
  // A snapshot is sent after every trailer and whenever a session opens. It starts only while the session is
  // open, so that a core reset cannot change the held snapshot under a request still in flight.
  brm_sync u_snapshot_ack_sync (
    .clk (clk),
    .d   (snapshot_ack),
    .q   (snapshot_ack_sync)
  );

  assign snapshot_load = session_ack & snapshot_pending & ~snapshot_req & ~snapshot_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_pending <= 1'b0;
      snapshot_req <= 1'b0;
      snapshot_held <= 1'b0;
    end else begin
      snapshot_pending <= trailer_seen | session_opening | (snapshot_pending & ~snapshot_load);
      snapshot_req <= snapshot_load | (snapshot_req & ~snapshot_ack_sync);
      snapshot_held <= snapshot_held | snapshot_load;
    end
  end

  // The held snapshot has no reset. After a core reset the first snapshot has nothing to compare with and sets
  // no increase bit.
  for (genvar count = 0; count < 7; count++) begin : g_snapshot
    always_ff @(posedge clk) begin
      if (snapshot_load) begin
        snapshot_counts[16*count +: 16] <= counts[count];
      end
    end
  end

  for (genvar flag = 0; flag < 6; flag++) begin : g_increase
    always_ff @(posedge clk) begin
      if (snapshot_load) begin
        snapshot_increase[flag] <= snapshot_held & (counts[flag] > snapshot_counts[16*flag +: 16]);
      end
    end
  end

endmodule
