// Fault-aware beam remapper slice with its source-synchronous blanker link.
module brm_slice #(
  parameter int NEIGHBOR_TAPS = 2
) (
  // CORE CLOCK AND RESET
  input  logic        core_clk,
  input  logic        core_rst_n,

  // RASTERIZER, WEST
  input  logic        rast_valid,
  output logic        rast_ready,
  input  logic [63:0] rast_dose,
  input  logic [7:0]  rast_tag,
  input  logic        rast_last,

  // BLANKER LINK, EAST
  output logic        blk_clk0,
  output logic        blk_clk1,
  output logic        blk_clk2,
  output logic        blk_clk3,
  output logic [7:0]  blk_d0,
  output logic [7:0]  blk_d1,
  output logic [7:0]  blk_d2,
  output logic [7:0]  blk_d3,

  // AHB-LITE, NORTH
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // TEST, SOUTH
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic hclk_rst_sync_n;
  logic rst_n;
  logic hrst_n;
  logic test_en;

  brm_sync u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_sync_n)
  );

  brm_sync u_hclk_rst_sync (
    .clk (hclk),
    .d   (hresetn),
    .q   (hclk_rst_sync_n)
  );

  // Scan takes the reset pins straight through; the synchronizers would hold reset for two shift cycles.
  assign rst_n = test_mode ? core_rst_n : core_rst_sync_n;
  assign hrst_n = test_mode ? hresetn : hclk_rst_sync_n;
  assign test_en = test_mode | scan_en;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // CONFIGURATION
  logic        cfg_enable;
  logic [7:0]  cfg_fs;
  logic [31:0] cfg_weight_primary;
  logic [31:0] cfg_weight_redundant;

  // MAP WRITES
  logic         map_valid;
  logic [9:0]   map_row;
  logic [127:0] map_data;
  logic         map_ready;

  // STAGE 1
  logic        front_run;
  logic        s1_valid;
  logic [1:0]  s1_kind;
  logic [8:0]  s1_beat;
  logic        s1_parity;
  logic [7:0]  s1_tag;
  logic [63:0] s1_dose;
  logic [5:0]  s1_flags;

  // RECORDS
  logic [255:0] rec_data;
  logic         rec_pop;

  // STAGE 5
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

  // BANK WRITES
  logic [7:0]   wr_en;
  logic [55:0]  wr_row;
  logic [63:0]  wr_mask;
  logic [511:0] wr_data;

  // STAGE 7
  logic        x7_valid;
  logic [1:0]  x7_kind;
  logic [8:0]  x7_beat;
  logic        x7_parity;
  logic [7:0]  x7_tag;
  logic [7:0]  x7_fs;
  logic [5:0]  x7_flags;
  logic [63:0] x7_direct;
  logic [7:0]  x7_good;

  // DRAIN
  logic [7:0]   rd_en;
  logic [6:0]   rd_row;
  logic         clear_all;
  logic [511:0] rd_data;
  logic [7:0]   rd_hit;

  // LINK WORDS
  logic        word_valid;
  logic [31:0] word;
  logic        trailer_valid;
  logic [5:0]  trailer_flags;
  logic [3:0]  blk_clk;
  logic [31:0] blk_data;

  // LOOKUP HANDSHAKE
  logic lookup_fill;
  logic lookup_restart;

  // INPUT
  brm_rast_if u_rast_if (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rast_valid (rast_valid),
    .rast_ready (rast_ready),
    .rast_dose  (rast_dose),
    .rast_tag   (rast_tag),
    .rast_last  (rast_last),
    .cfg_enable (cfg_enable),
    .front_run  (front_run),
    .s1_valid   (s1_valid),
    .s1_kind    (s1_kind),
    .s1_beat    (s1_beat),
    .s1_parity  (s1_parity),
    .s1_tag     (s1_tag),
    .s1_dose    (s1_dose),
    .s1_flags   (s1_flags),
    .lookup_fill    (lookup_fill),
    .lookup_restart (lookup_restart)
  );

  // DEFECT LOOKUP
  brm_lookup u_lookup (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .front_run (front_run),
    .rec_data  (rec_data),
    .rec_pop   (rec_pop),
    .map_valid (map_valid),
    .map_row   (map_row),
    .map_data  (map_data),
    .map_ready (map_ready),
    .lookup_fill    (lookup_fill),
    .lookup_restart (lookup_restart)
  );

  // SOLVER
  brm_solver #(
    .NEIGHBOR_TAPS (NEIGHBOR_TAPS)
  ) u_solver (
    .clk                  (core_clk),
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

  // CROSSBAR
  brm_xbar u_xbar (
    .clk           (core_clk),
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

  // REORDER BANKS
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    brm_bank u_bank (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .test_en   (test_en),
      .wr_en     (wr_en[bank]),
      .wr_row    (wr_row[7*bank +: 7]),
      .wr_mask   (wr_mask[8*bank +: 8]),
      .wr_data   (wr_data[64*bank +: 64]),
      .rd_en     (rd_en[bank]),
      .rd_row    (rd_row),
      .clear_all (clear_all),
      .rd_data   (rd_data[64*bank +: 64]),
      .rd_hit    (rd_hit[bank])
    );
  end

  // OUTPUT STAGE
  brm_out u_out (
    .clk           (core_clk),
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
    .rd_en         (rd_en),
    .rd_row        (rd_row),
    .clear_all     (clear_all),
    .rd_data       (rd_data),
    .rd_hit        (rd_hit),
    .word_valid    (word_valid),
    .word          (word),
    .trailer_valid (trailer_valid),
    .trailer_flags (trailer_flags)
  );

  // LINK
  brm_link u_link (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .word_valid (word_valid),
    .word       (word),
    .blk_clk    (blk_clk),
    .blk_data   (blk_data)
  );

  assign blk_clk0 = blk_clk[0];
  assign blk_clk1 = blk_clk[1];
  assign blk_clk2 = blk_clk[2];
  assign blk_clk3 = blk_clk[3];
  assign blk_d0 = blk_data[7:0];
  assign blk_d1 = blk_data[15:8];
  assign blk_d2 = blk_data[23:16];
  assign blk_d3 = blk_data[31:24];

  // CONTROL
  brm_csr u_csr (
    .hclk                 (hclk),
    .hrst_n               (hrst_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hburst           (ahb_hburst),
    .ahb_hprot            (ahb_hprot),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .ahb_irq              (ahb_irq),
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .cfg_enable           (cfg_enable),
    .cfg_fs               (cfg_fs),
    .cfg_weight_primary   (cfg_weight_primary),
    .cfg_weight_redundant (cfg_weight_redundant),
    .map_valid            (map_valid),
    .map_row              (map_row),
    .map_data             (map_data),
    .map_ready            (map_ready),
    .trailer_valid        (trailer_valid),
    .trailer_flags        (trailer_flags)
  );

endmodule
