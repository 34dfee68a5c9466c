// Map write FIFO from hclk to core_clk, eight entries with Gray-coded pointers.
module brm_csr_fifo (
  // HCLK WRITE SIDE
  input  logic        hclk,
  input  logic        write_clear,
  input  logic        write_push,
  input  logic [43:0] write_data,
  output logic        write_full,
  output logic        write_not_empty,

  // CORE READ SIDE
  input  logic        clk,
  input  logic        read_clear,
  input  logic        read_pop,
  output logic        read_valid,
  output logic [43:0] read_data
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][43:0] storage;
  logic [3:0]             write_pointer;
  logic [3:0]             write_next;
  logic [3:0]             write_gray;
  logic [3:0]             write_gray_sync;
  logic [3:0]             read_pointer;
  logic [3:0]             read_next;
  logic [3:0]             read_gray;
  logic [3:0]             read_gray_sync;

  // The pointers have no reset. Each end clears its own pointer only while the other end is known to be closed,
  // so that a synchronizer never sees a multi-bit jump that the other end still uses.

  // WRITE POINTER
  assign write_next = write_pointer + 4'd1;

  always_ff @(posedge hclk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // STORAGE
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    always_ff @(posedge hclk) begin
      if (write_push && write_pointer[2:0] == entry) begin
        storage[entry] <= write_data;
      end
    end
  end

  // WRITE SIDE STATUS
  brm_sync #(
    .WIDTH (4)
  ) u_read_gray_sync (
    .clk (hclk),
    .d   (read_gray),
    .q   (read_gray_sync)
  );

  assign write_full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_not_empty = write_gray != read_gray_sync;

  // READ POINTER
  assign read_next = read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // READ SIDE STATUS
  brm_sync #(
    .WIDTH (4)
  ) u_write_gray_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign read_valid = read_gray != write_gray_sync;
  assign read_data = storage[read_pointer[2:0]];

endmodule
