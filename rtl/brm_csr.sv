// Control registers, map load and counters of the slice, between hclk and core_clk.
module brm_csr (
  // AHB-LITE
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  ahb_haddr,           // every access is taken as a word
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // CORE
  input  logic         clk,
  input  logic         rst_n,
  output logic         cfg_enable,
  output logic [7:0]   cfg_fs,
  output logic [31:0]  cfg_weight_primary,
  output logic [31:0]  cfg_weight_redundant,
  output logic         map_valid,
  output logic [9:0]   map_row,
  output logic [127:0] map_data,
  input  logic         map_ready,
  input  logic         trailer_valid,
  input  logic [5:0]   trailer_flags
);

  logic         session_req;
  logic         session_ack;
  logic         config_req;
  logic         config_ack;
  logic         transfer_enable;
  logic [7:0]   transfer_fs;
  logic [31:0]  transfer_weight_primary;
  logic [31:0]  transfer_weight_redundant;
  logic         snapshot_req;
  logic         snapshot_ack;
  logic [111:0] snapshot_counts;
  logic [5:0]   snapshot_increase;
  logic         write_clear;
  logic         write_push;
  logic [43:0]  write_data;
  logic         write_full;
  logic         write_not_empty;
  logic         read_clear;
  logic         read_pop;
  logic         read_valid;
  logic [43:0]  read_data;

  // HCLK SIDE
  brm_csr_ahb u_ahb (
    .hclk                      (hclk),
    .hrst_n                    (hrst_n),
    .ahb_hsel                  (ahb_hsel),
    .ahb_haddr                 (ahb_haddr[15:2]),
    .ahb_nonidle               (ahb_htrans[1]),
    .ahb_hwrite                (ahb_hwrite),
    .ahb_hwdata                (ahb_hwdata),
    .ahb_hready                (ahb_hready),
    .ahb_hreadyout             (ahb_hreadyout),
    .ahb_hrdata                (ahb_hrdata),
    .ahb_hresp                 (ahb_hresp),
    .ahb_irq                   (ahb_irq),
    .session_req               (session_req),
    .session_ack               (session_ack),
    .config_req                (config_req),
    .config_ack                (config_ack),
    .transfer_enable           (transfer_enable),
    .transfer_fs               (transfer_fs),
    .transfer_weight_primary   (transfer_weight_primary),
    .transfer_weight_redundant (transfer_weight_redundant),
    .snapshot_req              (snapshot_req),
    .snapshot_ack              (snapshot_ack),
    .snapshot_counts           (snapshot_counts),
    .snapshot_increase         (snapshot_increase),
    .fifo_clear                (write_clear),
    .fifo_push                 (write_push),
    .fifo_data                 (write_data),
    .fifo_full                 (write_full),
    .fifo_not_empty            (write_not_empty)
  );

  // MAP FIFO
  brm_csr_fifo u_fifo (
    .hclk            (hclk),
    .write_clear     (write_clear),
    .write_push      (write_push),
    .write_data      (write_data),
    .write_full      (write_full),
    .write_not_empty (write_not_empty),
    .clk             (clk),
    .read_clear      (read_clear),
    .read_pop        (read_pop),
    .read_valid      (read_valid),
    .read_data       (read_data)
  );

  // CORE SIDE
  brm_csr_core u_core (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .session_req               (session_req),
    .session_ack               (session_ack),
    .config_req                (config_req),
    .config_ack                (config_ack),
    .transfer_enable           (transfer_enable),
    .transfer_fs               (transfer_fs),
    .transfer_weight_primary   (transfer_weight_primary),
    .transfer_weight_redundant (transfer_weight_redundant),
    .cfg_enable                (cfg_enable),
    .cfg_fs                    (cfg_fs),
    .cfg_weight_primary        (cfg_weight_primary),
    .cfg_weight_redundant      (cfg_weight_redundant),
    .fifo_clear                (read_clear),
    .fifo_pop                  (read_pop),
    .fifo_valid                (read_valid),
    .fifo_data                 (read_data),
    .map_valid                 (map_valid),
    .map_row                   (map_row),
    .map_data                  (map_data),
    .map_ready                 (map_ready),
    .trailer_valid             (trailer_valid),
    .trailer_flags             (trailer_flags),
    .snapshot_req              (snapshot_req),
    .snapshot_ack              (snapshot_ack),
    .snapshot_counts           (snapshot_counts),
    .snapshot_increase         (snapshot_increase)
  );

endmodule
