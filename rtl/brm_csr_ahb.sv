// AHB-Lite register slave on hclk, with the hclk ends of the crossings to the core.
module brm_csr_ahb (
  input  logic         hclk,
  input  logic         hrst_n,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [15:2]  ahb_haddr,
  input  logic         ahb_nonidle,         // htrans[1]
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // LINK SESSION
  output logic         session_req,
  input  logic         session_ack,         // core_clk

  // CONFIGURATION TRANSFER
  output logic         config_req,
  input  logic         config_ack,          // core_clk
  output logic         transfer_enable,
  output logic [7:0]   transfer_fs,
  output logic [31:0]  transfer_weight_primary,
  output logic [31:0]  transfer_weight_redundant,

  // COUNTER SNAPSHOT
  input  logic         snapshot_req,        // core_clk
  output logic         snapshot_ack,
  input  logic [111:0] snapshot_counts,     // core_clk, held
  input  logic [5:0]   snapshot_increase,   // core_clk, held

  // MAP FIFO
  output logic         fifo_clear,
  output logic         fifo_push,
  output logic [43:0]  fifo_data,
  input  logic         fifo_full,
  input  logic         fifo_not_empty
);

  localparam logic [3:0] INDEX_CTRL             = 4'd0;
  localparam logic [3:0] INDEX_FULL_SCALE       = 4'd1;
  localparam logic [3:0] INDEX_WEIGHT_PRIMARY   = 4'd2;
  localparam logic [3:0] INDEX_WEIGHT_REDUNDANT = 4'd3;
  localparam logic [3:0] INDEX_STATUS           = 4'd4;
  localparam logic [3:0] INDEX_IRQ_STATUS       = 4'd5;
  localparam logic [3:0] INDEX_IRQ_ENABLE       = 4'd6;
  localparam logic [3:0] INDEX_COUNT_FIRST      = 4'd8;
  localparam logic [3:0] INDEX_COUNT_LAST       = 4'd14;

  localparam logic [1:0] CLOSED_CYCLES   = 2'd2;
  localparam logic [3:0] REQUEST_TIMEOUT = 4'd15;

  logic         running;
  logic         reset_start;
  logic         address_hold;
  logic         data_valid;
  logic         data_write;
  logic         data_map;
  logic         data_register;
  logic [11:0]  data_index;

  logic         session_ack_sync;
  logic         session_open;
  logic         session_lost;
  logic [3:0]   session_count;

  logic         map_write;
  logic         map_refused;
  logic         map_wait;
  logic         error_first;
  logic         error_second;
  logic         data_done;
  logic         register_write;
  logic         config_written;

  logic         control_enable;
  logic [7:0]   full_scale;
  logic [31:0]  weight_primary;
  logic [31:0]  weight_redundant;
  logic [5:0]   irq_status;
  logic [5:0]   irq_enable;
  logic [5:0]   irq_clear;
  logic [5:0]   irq_set;
  logic [6:0][15:0] counts;
  logic [31:0]  read_value;

  logic         config_ack_sync;
  logic         config_dirty;
  logic         config_load;

  logic         snapshot_req_sync;
  logic         snapshot_capture;

  // ADDRESS PHASE
  // These flops have no reset, so that an address phase that arrives after hresetn has risen, while hrst_n is
  // still low, is kept and carried out when hrst_n rises. The first edge of a reset drops whatever they hold,
  // because the master was already in reset during that cycle.
  always_ff @(posedge hclk) begin
    running <= hrst_n;
  end

  assign reset_start = running & ~hrst_n;
  assign address_hold = ~ahb_hready;

  // Hold only on a low hready, so that the first edge after power-up loads the idle bus even while hready, which
  // follows hreadyout, is still unknown.
  always_ff @(posedge hclk) begin
    if (address_hold) begin
      data_valid <= data_valid & ~reset_start;
    end else begin
      data_valid <= ahb_hsel & ahb_nonidle & ~reset_start;
      data_write <= ahb_hwrite;
      data_map <= ahb_haddr[15:14] == 2'b01;
      data_register <= ahb_haddr[15:6] == 10'd0;
      data_index <= ahb_haddr[13:2];
    end
  end

  // DATA PHASE
  assign map_write = data_valid & data_write & data_map;
  assign map_refused = map_write & ~session_open;
  assign map_wait = map_write & session_open & fifo_full;
  assign error_first = hrst_n & map_refused & ~error_second;

  assign ahb_hreadyout = ~(data_valid & ~hrst_n) & ~error_first & ~(hrst_n & map_wait & ~error_second);
  assign ahb_hresp = error_first | (hrst_n & error_second);

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  assign data_done = data_valid & hrst_n & ahb_hready;
  assign register_write = data_done & data_write & data_register;
  assign config_written = register_write & (data_index[3:2] == 2'd0);

  // MAP WRITE
  assign fifo_push = data_done & map_write & session_open & ~fifo_full & ~error_second;
  assign fifo_data = {data_index, ahb_hwdata};

  // CONTROL REGISTERS
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      control_enable <= 1'b0;
      full_scale <= 8'd240;
      weight_primary <= 32'h2020_4040;
      weight_redundant <= 32'h1818_3030;
      irq_enable <= '0;
    end else if (register_write) begin
      case (data_index[3:0])
        INDEX_CTRL: control_enable <= ahb_hwdata[0];
        INDEX_FULL_SCALE: full_scale <= ahb_hwdata[7:0];
        INDEX_WEIGHT_PRIMARY: weight_primary <= ahb_hwdata;
        INDEX_WEIGHT_REDUNDANT: weight_redundant <= ahb_hwdata;
        INDEX_IRQ_ENABLE: irq_enable <= ahb_hwdata[5:0];
        default: ;
      endcase
    end
  end

  // INTERRUPT
  // A counter update and a write of one to the same bit meet at one edge: the update wins.
  assign irq_clear = (register_write && data_index[3:0] == INDEX_IRQ_STATUS) ? ahb_hwdata[5:0] : 6'd0;
  assign irq_set = {6{snapshot_capture}} & snapshot_increase;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  assign ahb_irq = |(irq_status & irq_enable);

  // READ DATA
  always_comb begin
    read_value = '0;
    case (data_index[3:0])
      INDEX_CTRL: read_value[0] = control_enable;
      INDEX_FULL_SCALE: read_value[7:0] = full_scale;
      INDEX_WEIGHT_PRIMARY: read_value = weight_primary;
      INDEX_WEIGHT_REDUNDANT: read_value = weight_redundant;
      INDEX_STATUS: read_value[2:0] = {session_open & fifo_not_empty, config_dirty | config_req, session_open};
      INDEX_IRQ_STATUS: read_value[5:0] = irq_status;
      INDEX_IRQ_ENABLE: read_value[5:0] = irq_enable;
      default: begin
        if (data_index[3:0] >= INDEX_COUNT_FIRST && data_index[3:0] <= INDEX_COUNT_LAST) begin
          read_value[15:0] = counts[data_index[2:0]];
        end
      end
    endcase
  end

  assign ahb_hrdata = (data_valid & ~data_write & data_register) ? read_value : 32'd0;

  // LINK SESSION
  // A request that gets no answer is withdrawn after REQUEST_TIMEOUT cycles and made again. A core reset while
  // the request is pending would otherwise leave the core waiting for session_req low and this side waiting for
  // session_ack high.
  brm_sync u_session_ack_sync (
    .clk (hclk),
    .d   (session_ack),
    .q   (session_ack_sync)
  );

  assign session_lost = session_open & ~session_ack_sync;
  assign fifo_clear = ~session_req & ~session_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      session_req <= 1'b0;
      session_open <= 1'b0;
      session_count <= '0;
    end else if (!session_req) begin
      if (session_ack_sync) begin
        session_count <= '0;
      end else if (session_count[1:0] == CLOSED_CYCLES) begin
        session_req <= 1'b1;
        session_count <= '0;
      end else begin
        session_count <= session_count + 4'd1;
      end
    end else if (!session_open) begin
      if (session_ack_sync) begin
        session_open <= 1'b1;
        session_count <= '0;
      end else if (session_count == REQUEST_TIMEOUT) begin
        session_req <= 1'b0;
        session_count <= '0;
      end else begin
        session_count <= session_count + 4'd1;
      end
    end else if (!session_ack_sync) begin
      session_req <= 1'b0;
      session_open <= 1'b0;
    end
  end

  // CONFIGURATION TRANSFER
  // The set is sent again after a session that the core ended, since only a core reset ends one from that side.
  brm_sync u_config_ack_sync (
    .clk (hclk),
    .d   (config_ack),
    .q   (config_ack_sync)
  );

  assign config_load = session_open & config_dirty & ~config_req & ~config_ack_sync;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      config_dirty <= 1'b0;
      config_req <= 1'b0;
    end else begin
      config_dirty <= config_written | session_lost | (config_dirty & ~config_load);
      config_req <= config_load | (config_req & ~config_ack_sync);
    end
  end

  // The transfer register has no reset and changes only while the handshake is idle, so a transfer cut by a reset
  // still delivers a whole set.
  always_ff @(posedge hclk) begin
    if (config_load) begin
      transfer_enable <= control_enable;
      transfer_fs <= full_scale;
      transfer_weight_primary <= weight_primary;
      transfer_weight_redundant <= weight_redundant;
    end
  end

  // COUNTER SNAPSHOT
  brm_sync u_snapshot_req_sync (
    .clk (hclk),
    .d   (snapshot_req),
    .q   (snapshot_req_sync)
  );

  assign snapshot_capture = snapshot_req_sync & ~snapshot_ack;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      snapshot_ack <= 1'b0;
      counts <= '0;
    end else begin
      snapshot_ack <= snapshot_req_sync;
      if (snapshot_capture) begin
        counts <= snapshot_counts;
      end
    end
  end

endmodule
