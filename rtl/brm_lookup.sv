// Defect record lookup with a prefetch FIFO that runs ahead of the doses in beat order.
module brm_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         front_run,

  // RECORDS TO THE SOLVER
  output logic [255:0] rec_data,
  input  logic         rec_pop,

  // MAP ROW WRITES
  input  logic         map_valid,
  input  logic [9:0]   map_row,
  input  logic [127:0] map_data,
  output logic         map_ready,

  // INPUT HANDSHAKE
  output logic         lookup_fill,     // a record enters the FIFO at the next edge
  input  logic         lookup_restart   // flush and read again from beat 0 at the next edge
);

  localparam int DEPTH = 8;

  // READ PIPELINE
  logic [8:0]   next_beat;
  logic         read_issued;      // a read is in the port registers
  logic         read_pair;
  logic         macro_valid;      // the pair's outputs hold the record
  logic         macro_pair;
  logic         data_valid;
  logic [255:0] data;

  // FIFO
  logic [255:0] entry [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic [3:0]   reserved;
  logic         issue;
  logic         write;
  logic         pop;

  // Reads in flight hold their FIFO place, so a record always has room when it arrives.
  assign reserved = count + 4'(read_issued) + 4'(macro_valid) + 4'(data_valid);
  assign issue = !lookup_restart && !map_valid && reserved < 4'(DEPTH);
  assign write = data_valid && !lookup_restart;
  assign pop = rec_pop && front_run && count != 4'd0;

  // MACRO PORT REGISTERS
  // The map write takes the port, and the read waits for a later cycle.
  logic [3:0]   port_enable;
  logic         port_write;
  logic [7:0]   port_address;
  logic [127:0] port_data;

  assign map_ready = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= '0;
      port_write <= 1'b0;
      read_issued <= 1'b0;
    end else begin
      port_write <= map_valid;
      read_issued <= issue;
      if (map_valid) begin
        port_enable <= 4'b0001 << map_row[9:8];
      end else if (issue) begin
        port_enable <= next_beat[8] ? 4'b1100 : 4'b0011;
      end else begin
        port_enable <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (map_valid) begin
      port_address <= map_row[7:0];
      port_data <= map_data;
    end else if (issue) begin
      port_address <= next_beat[7:0];
    end
    if (issue) begin
      read_pair <= next_beat[8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || lookup_restart) begin
      next_beat <= '0;
    end else if (issue) begin
      next_beat <= next_beat + 9'd1;
    end
  end

  // MACROS
  // Macro 2p holds lanes 0 to 3 of the beats of pair p, macro 2p+1 lanes 4 to 7.
  logic [127:0] macro_data [4];

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    brm_lookup_ram u_ram (
      .clk   (clk),
      .ce    (port_enable[macro]),
      .we    (port_write),
      .addr  (port_address),
      .wdata (port_data),
      .rdata (macro_data[macro])
    );
  end

  // READ DATA REGISTER
  // The macro outputs arrive late in the cycle, so they go straight into a register beside the macros.
  always_ff @(posedge clk) begin
    if (!rst_n || lookup_restart) begin
      macro_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      macro_valid <= read_issued;
      data_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_pair <= read_pair;
    if (macro_valid) begin
      data <= macro_pair ? {macro_data[3], macro_data[2]} : {macro_data[1], macro_data[0]};
    end
  end

  assign lookup_fill = data_valid;

  // RECORD FIFO
  always_ff @(posedge clk) begin
    if (!rst_n || lookup_restart) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + 4'(write) - 4'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (write && write_pointer == 3'(slot)) begin
        entry[slot] <= data;
      end
    end
  end

  assign rec_data = entry[read_pointer];

endmodule
