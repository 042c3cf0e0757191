// gundi-ecp top level

module gundi_ecp
  import ecp_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   axi_rst_n,
  input  logic                                   scan_en,
  input  logic [7:0]                             scan_in,
  output logic [7:0]                             scan_out,
  output logic                                   axi_phase,

  input  logic [PIXEL_BITS*PIXELS_PER_CYCLE-1:0] pix0_data,
  input  logic                                   pix0_valid,
  input  logic                                   pix0_row_start,
  input  logic                                   pix0_frame_start,

  input  logic [PIXEL_BITS*PIXELS_PER_CYCLE-1:0] pix1_data,
  input  logic                                   pix1_valid,
  input  logic                                   pix1_row_start,
  input  logic                                   pix1_frame_start,

  input  logic [PIXEL_BITS*PIXELS_PER_CYCLE-1:0] pix2_data,
  input  logic                                   pix2_valid,
  input  logic                                   pix2_row_start,
  input  logic                                   pix2_frame_start,

  input  logic [PIXEL_BITS*PIXELS_PER_CYCLE-1:0] pix3_data,
  input  logic                                   pix3_valid,
  input  logic                                   pix3_row_start,
  input  logic                                   pix3_frame_start,

  output logic [EVENT_BITS-1:0]                  evt_data,
  output logic                                   evt_valid,
  output logic                                   evt_last,
  input  logic                                   evt_ready,

  input  logic [16:0]                            s_axi_awaddr,
  input  logic                                   s_axi_awvalid,
  output logic                                   s_axi_awready,
  input  logic [31:0]                            s_axi_wdata,
  input  logic [3:0]                             s_axi_wstrb,
  input  logic                                   s_axi_wvalid,
  output logic                                   s_axi_wready,
  output logic [1:0]                             s_axi_bresp,
  output logic                                   s_axi_bvalid,
  input  logic                                   s_axi_bready,
  input  logic [16:0]                            s_axi_araddr,
  input  logic                                   s_axi_arvalid,
  output logic                                   s_axi_arready,
  output logic [31:0]                            s_axi_rdata,
  output logic [1:0]                             s_axi_rresp,
  output logic                                   s_axi_rvalid,
  input  logic                                   s_axi_rready
);

  localparam int HALO_VALUE_BITS = 2 * PIXEL_BITS;

  // Synchronise resets and make axi_clk
  logic core_reset_n;
  logic axi_reset_n;
  logic west_reset_n;
  logic east_reset_n;
  logic axi_clk;

  reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_pin_n (rst_n),
    .reset_n     (core_reset_n)
  );

  reset_sync u_axi_reset_sync (
    .clk         (clk),
    .reset_pin_n (axi_rst_n),
    .reset_n     (axi_reset_n)
  );

  reset_release u_west_reset_release (
    .clk          (clk),
    .scan_en      (scan_en),
    .core_rst_n   (core_reset_n),
    .region_rst_n (west_reset_n)
  );

  reset_release u_east_reset_release (
    .clk          (clk),
    .scan_en      (scan_en),
    .core_rst_n   (core_reset_n),
    .region_rst_n (east_reset_n)
  );

  // Hold the AXI slave out of reset while shifting
  logic axi_slave_reset_n;

  assign axi_slave_reset_n = axi_reset_n | scan_en;

  clock_divider u_clock_divider (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .axi_reset_n  (axi_reset_n),
    .scan_en      (scan_en),
    .axi_clk      (axi_clk),
    .axi_phase    (axi_phase)
  );

  // Bridge AXI to the configuration bus
  logic        request_valid;
  logic        request_write;
  logic [14:0] request_address;
  logic [31:0] request_wdata;
  logic [3:0]  request_strb;
  logic        master_idle;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_rdata;

  axi_slave u_axi_slave (
    .axi_clk           (axi_clk),
    .axi_reset_n       (axi_slave_reset_n),
    .core_sync_reset_n (core_reset_n),
    .core_reset_n      (west_reset_n),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .request_strb      (request_strb),
    .master_idle       (master_idle),
    .response_valid    (response_valid),
    .response_error    (response_error),
    .response_rdata    (response_rdata)
  );

  // Chain the configuration bus
  // Index b is the bus at the west edge of stripe b, and the last index feeds the status block.
  logic                     cfg_req_valid [STRIPE_COUNT+1];
  logic                     cfg_req_write [STRIPE_COUNT+1];
  logic [HOP_BITS-1:0]      cfg_req_hop   [STRIPE_COUNT+1];
  logic [CFG_ADDR_BITS-1:0] cfg_req_addr  [STRIPE_COUNT+1];
  logic [31:0]              cfg_req_wdata [STRIPE_COUNT+1];
  logic [3:0]               cfg_req_strb  [STRIPE_COUNT+1];
  logic                     cfg_rsp_valid [STRIPE_COUNT+1];
  logic                     cfg_rsp_error [STRIPE_COUNT+1];
  logic [31:0]              cfg_rsp_rdata [STRIPE_COUNT+1];

  cfg_master u_cfg_master (
    .clk             (clk),
    .rst_n           (west_reset_n),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_strb    (request_strb),
    .master_idle     (master_idle),
    .response_valid  (response_valid),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .cfg_req_valid   (cfg_req_valid[0]),
    .cfg_req_write   (cfg_req_write[0]),
    .cfg_req_hop     (cfg_req_hop[0]),
    .cfg_req_addr    (cfg_req_addr[0]),
    .cfg_req_wdata   (cfg_req_wdata[0]),
    .cfg_req_strb    (cfg_req_strb[0]),
    .cfg_rsp_valid   (cfg_rsp_valid[0]),
    .cfg_rsp_error   (cfg_rsp_error[0]),
    .cfg_rsp_rdata   (cfg_rsp_rdata[0])
  );

  // Chain the event lanes
  logic [EAST_LANES-1:0]            lane_valid          [STRIPE_COUNT];
  logic [EAST_LANES*EVENT_BITS-1:0] lane_word           [STRIPE_COUNT];
  logic [EAST_LANES*TAG_BITS-1:0]   lane_frontier_tag   [STRIPE_COUNT];
  logic [EAST_LANES*ROW_BITS-1:0]   lane_frontier_row   [STRIPE_COUNT];

  // Link neighbouring halos
  // Index b is the edge between stripe b-1 and stripe b, and halo_east nets carry data eastward.
  logic                       halo_east_valid       [1:STRIPE_COUNT-1];
  logic                       halo_east_row_start   [1:STRIPE_COUNT-1];
  logic                       halo_east_frame_start [1:STRIPE_COUNT-1];
  logic                       halo_east_live        [1:STRIPE_COUNT-1];
  logic [HALO_VALUE_BITS-1:0] halo_east_value       [1:STRIPE_COUNT-1];
  logic [1:0]                 halo_east_candidate   [1:STRIPE_COUNT-1];
  logic                       halo_west_valid       [1:STRIPE_COUNT-1];
  logic                       halo_west_row_start   [1:STRIPE_COUNT-1];
  logic                       halo_west_frame_start [1:STRIPE_COUNT-1];
  logic                       halo_west_live        [1:STRIPE_COUNT-1];
  logic [HALO_VALUE_BITS-1:0] halo_west_value       [1:STRIPE_COUNT-1];
  logic [1:0]                 halo_west_candidate   [1:STRIPE_COUNT-1];
  logic                       halo_east_far_valid       [1:STRIPE_COUNT-1];
  logic                       halo_east_far_row_start   [1:STRIPE_COUNT-1];
  logic                       halo_east_far_frame_start [1:STRIPE_COUNT-1];
  logic                       halo_west_far_valid       [1:STRIPE_COUNT-1];
  logic                       halo_west_far_row_start   [1:STRIPE_COUNT-1];
  logic                       halo_west_far_frame_start [1:STRIPE_COUNT-1];

  // Chain the scan ports
  logic [7:0] scan_chain [1:STRIPE_COUNT-1];

  // Connect the stripes
  ecp_stripe u_stripe0 (
    .clk                        (clk),
    .rst_n                      (core_reset_n),
    .scan_en                    (scan_en),
    .scan_in                    (scan_in),
    .scan_out                   (scan_chain[1]),
    .pix_data                   (pix0_data),
    .pix_valid                  (pix0_valid),
    .pix_row_start              (pix0_row_start),
    .pix_frame_start            (pix0_frame_start),
    .lane_w_valid               ('0),
    .lane_w_word                ('0),
    .lane_w_frontier_tag        ('0),
    .lane_w_frontier_row        ('0),
    .lane_e_valid               (lane_valid[0]),
    .lane_e_word                (lane_word[0]),
    .lane_e_frontier_tag        (lane_frontier_tag[0]),
    .lane_e_frontier_row        (lane_frontier_row[0]),
    .cfg_w_req_valid            (cfg_req_valid[0]),
    .cfg_w_req_write            (cfg_req_write[0]),
    .cfg_w_req_hop              (cfg_req_hop[0]),
    .cfg_w_req_addr             (cfg_req_addr[0]),
    .cfg_w_req_wdata            (cfg_req_wdata[0]),
    .cfg_w_req_strb             (cfg_req_strb[0]),
    .cfg_e_req_valid            (cfg_req_valid[1]),
    .cfg_e_req_write            (cfg_req_write[1]),
    .cfg_e_req_hop              (cfg_req_hop[1]),
    .cfg_e_req_addr             (cfg_req_addr[1]),
    .cfg_e_req_wdata            (cfg_req_wdata[1]),
    .cfg_e_req_strb             (cfg_req_strb[1]),
    .cfg_e_rsp_valid            (cfg_rsp_valid[1]),
    .cfg_e_rsp_error            (cfg_rsp_error[1]),
    .cfg_e_rsp_rdata            (cfg_rsp_rdata[1]),
    .cfg_w_rsp_valid            (cfg_rsp_valid[0]),
    .cfg_w_rsp_error            (cfg_rsp_error[0]),
    .cfg_w_rsp_rdata            (cfg_rsp_rdata[0]),
    .halo_w_in_valid            ('0),
    .halo_w_in_row_start        ('0),
    .halo_w_in_frame_start      ('0),
    .halo_w_in_live             ('0),
    .halo_w_in_value            ('0),
    .halo_w_in_candidate        ('0),
    .halo_w_out_valid           (),
    .halo_w_out_row_start       (),
    .halo_w_out_frame_start     (),
    .halo_w_out_live            (),
    .halo_w_out_value           (),
    .halo_w_out_candidate       (),
    .halo_e_in_valid            (halo_west_valid[1]),
    .halo_e_in_row_start        (halo_west_row_start[1]),
    .halo_e_in_frame_start      (halo_west_frame_start[1]),
    .halo_e_in_live             (halo_west_live[1]),
    .halo_e_in_value            (halo_west_value[1]),
    .halo_e_in_candidate        (halo_west_candidate[1]),
    .halo_e_out_valid           (halo_east_valid[1]),
    .halo_e_out_row_start       (halo_east_row_start[1]),
    .halo_e_out_frame_start     (halo_east_frame_start[1]),
    .halo_e_out_live            (halo_east_live[1]),
    .halo_e_out_value           (halo_east_value[1]),
    .halo_e_out_candidate       (halo_east_candidate[1]),
    .halo_w_in_far_valid        ('0),
    .halo_w_in_far_row_start    ('0),
    .halo_w_in_far_frame_start  ('0),
    .halo_w_out_far_valid       (),
    .halo_w_out_far_row_start   (),
    .halo_w_out_far_frame_start (),
    .halo_e_in_far_valid        (halo_west_far_valid[1]),
    .halo_e_in_far_row_start    (halo_west_far_row_start[1]),
    .halo_e_in_far_frame_start  (halo_west_far_frame_start[1]),
    .halo_e_out_far_valid       (halo_east_far_valid[1]),
    .halo_e_out_far_row_start   (halo_east_far_row_start[1]),
    .halo_e_out_far_frame_start (halo_east_far_frame_start[1])
  );

  ecp_stripe u_stripe1 (
    .clk                        (clk),
    .rst_n                      (core_reset_n),
    .scan_en                    (scan_en),
    .scan_in                    (scan_chain[1]),
    .scan_out                   (scan_chain[2]),
    .pix_data                   (pix1_data),
    .pix_valid                  (pix1_valid),
    .pix_row_start              (pix1_row_start),
    .pix_frame_start            (pix1_frame_start),
    .lane_w_valid               (lane_valid[0][WEST_LANES-1:0]),
    .lane_w_word                (lane_word[0][WEST_LANES*EVENT_BITS-1:0]),
    .lane_w_frontier_tag        (lane_frontier_tag[0][WEST_LANES*TAG_BITS-1:0]),
    .lane_w_frontier_row        (lane_frontier_row[0][WEST_LANES*ROW_BITS-1:0]),
    .lane_e_valid               (lane_valid[1]),
    .lane_e_word                (lane_word[1]),
    .lane_e_frontier_tag        (lane_frontier_tag[1]),
    .lane_e_frontier_row        (lane_frontier_row[1]),
    .cfg_w_req_valid            (cfg_req_valid[1]),
    .cfg_w_req_write            (cfg_req_write[1]),
    .cfg_w_req_hop              (cfg_req_hop[1]),
    .cfg_w_req_addr             (cfg_req_addr[1]),
    .cfg_w_req_wdata            (cfg_req_wdata[1]),
    .cfg_w_req_strb             (cfg_req_strb[1]),
    .cfg_e_req_valid            (cfg_req_valid[2]),
    .cfg_e_req_write            (cfg_req_write[2]),
    .cfg_e_req_hop              (cfg_req_hop[2]),
    .cfg_e_req_addr             (cfg_req_addr[2]),
    .cfg_e_req_wdata            (cfg_req_wdata[2]),
    .cfg_e_req_strb             (cfg_req_strb[2]),
    .cfg_e_rsp_valid            (cfg_rsp_valid[2]),
    .cfg_e_rsp_error            (cfg_rsp_error[2]),
    .cfg_e_rsp_rdata            (cfg_rsp_rdata[2]),
    .cfg_w_rsp_valid            (cfg_rsp_valid[1]),
    .cfg_w_rsp_error            (cfg_rsp_error[1]),
    .cfg_w_rsp_rdata            (cfg_rsp_rdata[1]),
    .halo_w_in_valid            (halo_east_valid[1]),
    .halo_w_in_row_start        (halo_east_row_start[1]),
    .halo_w_in_frame_start      (halo_east_frame_start[1]),
    .halo_w_in_live             (halo_east_live[1]),
    .halo_w_in_value            (halo_east_value[1]),
    .halo_w_in_candidate        (halo_east_candidate[1]),
    .halo_w_out_valid           (halo_west_valid[1]),
    .halo_w_out_row_start       (halo_west_row_start[1]),
    .halo_w_out_frame_start     (halo_west_frame_start[1]),
    .halo_w_out_live            (halo_west_live[1]),
    .halo_w_out_value           (halo_west_value[1]),
    .halo_w_out_candidate       (halo_west_candidate[1]),
    .halo_e_in_valid            (halo_west_valid[2]),
    .halo_e_in_row_start        (halo_west_row_start[2]),
    .halo_e_in_frame_start      (halo_west_frame_start[2]),
    .halo_e_in_live             (halo_west_live[2]),
    .halo_e_in_value            (halo_west_value[2]),
    .halo_e_in_candidate        (halo_west_candidate[2]),
    .halo_e_out_valid           (halo_east_valid[2]),
    .halo_e_out_row_start       (halo_east_row_start[2]),
    .halo_e_out_frame_start     (halo_east_frame_start[2]),
    .halo_e_out_live            (halo_east_live[2]),
    .halo_e_out_value           (halo_east_value[2]),
    .halo_e_out_candidate       (halo_east_candidate[2]),
    .halo_w_in_far_valid        (halo_east_far_valid[1]),
    .halo_w_in_far_row_start    (halo_east_far_row_start[1]),
    .halo_w_in_far_frame_start  (halo_east_far_frame_start[1]),
    .halo_w_out_far_valid       (halo_west_far_valid[1]),
    .halo_w_out_far_row_start   (halo_west_far_row_start[1]),
    .halo_w_out_far_frame_start (halo_west_far_frame_start[1]),
    .halo_e_in_far_valid        (halo_west_far_valid[2]),
    .halo_e_in_far_row_start    (halo_west_far_row_start[2]),
    .halo_e_in_far_frame_start  (halo_west_far_frame_start[2]),
    .halo_e_out_far_valid       (halo_east_far_valid[2]),
    .halo_e_out_far_row_start   (halo_east_far_row_start[2]),
    .halo_e_out_far_frame_start (halo_east_far_frame_start[2])
  );

  ecp_stripe u_stripe2 (
    .clk                        (clk),
    .rst_n                      (core_reset_n),
    .scan_en                    (scan_en),
    .scan_in                    (scan_chain[2]),
    .scan_out                   (scan_chain[3]),
    .pix_data                   (pix2_data),
    .pix_valid                  (pix2_valid),
    .pix_row_start              (pix2_row_start),
    .pix_frame_start            (pix2_frame_start),
    .lane_w_valid               (lane_valid[1][WEST_LANES-1:0]),
    .lane_w_word                (lane_word[1][WEST_LANES*EVENT_BITS-1:0]),
    .lane_w_frontier_tag        (lane_frontier_tag[1][WEST_LANES*TAG_BITS-1:0]),
    .lane_w_frontier_row        (lane_frontier_row[1][WEST_LANES*ROW_BITS-1:0]),
    .lane_e_valid               (lane_valid[2]),
    .lane_e_word                (lane_word[2]),
    .lane_e_frontier_tag        (lane_frontier_tag[2]),
    .lane_e_frontier_row        (lane_frontier_row[2]),
    .cfg_w_req_valid            (cfg_req_valid[2]),
    .cfg_w_req_write            (cfg_req_write[2]),
    .cfg_w_req_hop              (cfg_req_hop[2]),
    .cfg_w_req_addr             (cfg_req_addr[2]),
    .cfg_w_req_wdata            (cfg_req_wdata[2]),
    .cfg_w_req_strb             (cfg_req_strb[2]),
    .cfg_e_req_valid            (cfg_req_valid[3]),
    .cfg_e_req_write            (cfg_req_write[3]),
    .cfg_e_req_hop              (cfg_req_hop[3]),
    .cfg_e_req_addr             (cfg_req_addr[3]),
    .cfg_e_req_wdata            (cfg_req_wdata[3]),
    .cfg_e_req_strb             (cfg_req_strb[3]),
    .cfg_e_rsp_valid            (cfg_rsp_valid[3]),
    .cfg_e_rsp_error            (cfg_rsp_error[3]),
    .cfg_e_rsp_rdata            (cfg_rsp_rdata[3]),
    .cfg_w_rsp_valid            (cfg_rsp_valid[2]),
    .cfg_w_rsp_error            (cfg_rsp_error[2]),
    .cfg_w_rsp_rdata            (cfg_rsp_rdata[2]),
    .halo_w_in_valid            (halo_east_valid[2]),
    .halo_w_in_row_start        (halo_east_row_start[2]),
    .halo_w_in_frame_start      (halo_east_frame_start[2]),
    .halo_w_in_live             (halo_east_live[2]),
    .halo_w_in_value            (halo_east_value[2]),
    .halo_w_in_candidate        (halo_east_candidate[2]),
    .halo_w_out_valid           (halo_west_valid[2]),
    .halo_w_out_row_start       (halo_west_row_start[2]),
    .halo_w_out_frame_start     (halo_west_frame_start[2]),
    .halo_w_out_live            (halo_west_live[2]),
    .halo_w_out_value           (halo_west_value[2]),
    .halo_w_out_candidate       (halo_west_candidate[2]),
    .halo_e_in_valid            (halo_west_valid[3]),
    .halo_e_in_row_start        (halo_west_row_start[3]),
    .halo_e_in_frame_start      (halo_west_frame_start[3]),
    .halo_e_in_live             (halo_west_live[3]),
    .halo_e_in_value            (halo_west_value[3]),
    .halo_e_in_candidate        (halo_west_candidate[3]),
    .halo_e_out_valid           (halo_east_valid[3]),
    .halo_e_out_row_start       (halo_east_row_start[3]),
    .halo_e_out_frame_start     (halo_east_frame_start[3]),
    .halo_e_out_live            (halo_east_live[3]),
    .halo_e_out_value           (halo_east_value[3]),
    .halo_e_out_candidate       (halo_east_candidate[3]),
    .halo_w_in_far_valid        (halo_east_far_valid[2]),
    .halo_w_in_far_row_start    (halo_east_far_row_start[2]),
    .halo_w_in_far_frame_start  (halo_east_far_frame_start[2]),
    .halo_w_out_far_valid       (halo_west_far_valid[2]),
    .halo_w_out_far_row_start   (halo_west_far_row_start[2]),
    .halo_w_out_far_frame_start (halo_west_far_frame_start[2]),
    .halo_e_in_far_valid        (halo_west_far_valid[3]),
    .halo_e_in_far_row_start    (halo_west_far_row_start[3]),
    .halo_e_in_far_frame_start  (halo_west_far_frame_start[3]),
    .halo_e_out_far_valid       (halo_east_far_valid[3]),
    .halo_e_out_far_row_start   (halo_east_far_row_start[3]),
    .halo_e_out_far_frame_start (halo_east_far_frame_start[3])
  );

  ecp_stripe u_stripe3 (
    .clk                        (clk),
    .rst_n                      (core_reset_n),
    .scan_en                    (scan_en),
    .scan_in                    (scan_chain[3]),
    .scan_out                   (scan_out),
    .pix_data                   (pix3_data),
    .pix_valid                  (pix3_valid),
    .pix_row_start              (pix3_row_start),
    .pix_frame_start            (pix3_frame_start),
    .lane_w_valid               (lane_valid[2][WEST_LANES-1:0]),
    .lane_w_word                (lane_word[2][WEST_LANES*EVENT_BITS-1:0]),
    .lane_w_frontier_tag        (lane_frontier_tag[2][WEST_LANES*TAG_BITS-1:0]),
    .lane_w_frontier_row        (lane_frontier_row[2][WEST_LANES*ROW_BITS-1:0]),
    .lane_e_valid               (lane_valid[3]),
    .lane_e_word                (lane_word[3]),
    .lane_e_frontier_tag        (lane_frontier_tag[3]),
    .lane_e_frontier_row        (lane_frontier_row[3]),
    .cfg_w_req_valid            (cfg_req_valid[3]),
    .cfg_w_req_write            (cfg_req_write[3]),
    .cfg_w_req_hop              (cfg_req_hop[3]),
    .cfg_w_req_addr             (cfg_req_addr[3]),
    .cfg_w_req_wdata            (cfg_req_wdata[3]),
    .cfg_w_req_strb             (cfg_req_strb[3]),
    .cfg_e_req_valid            (cfg_req_valid[4]),
    .cfg_e_req_write            (cfg_req_write[4]),
    .cfg_e_req_hop              (cfg_req_hop[4]),
    .cfg_e_req_addr             (cfg_req_addr[4]),
    .cfg_e_req_wdata            (cfg_req_wdata[4]),
    .cfg_e_req_strb             (cfg_req_strb[4]),
    .cfg_e_rsp_valid            (cfg_rsp_valid[4]),
    .cfg_e_rsp_error            (cfg_rsp_error[4]),
    .cfg_e_rsp_rdata            (cfg_rsp_rdata[4]),
    .cfg_w_rsp_valid            (cfg_rsp_valid[3]),
    .cfg_w_rsp_error            (cfg_rsp_error[3]),
    .cfg_w_rsp_rdata            (cfg_rsp_rdata[3]),
    .halo_w_in_valid            (halo_east_valid[3]),
    .halo_w_in_row_start        (halo_east_row_start[3]),
    .halo_w_in_frame_start      (halo_east_frame_start[3]),
    .halo_w_in_live             (halo_east_live[3]),
    .halo_w_in_value            (halo_east_value[3]),
    .halo_w_in_candidate        (halo_east_candidate[3]),
    .halo_w_out_valid           (halo_west_valid[3]),
    .halo_w_out_row_start       (halo_west_row_start[3]),
    .halo_w_out_frame_start     (halo_west_frame_start[3]),
    .halo_w_out_live            (halo_west_live[3]),
    .halo_w_out_value           (halo_west_value[3]),
    .halo_w_out_candidate       (halo_west_candidate[3]),
    .halo_e_in_valid            ('0),
    .halo_e_in_row_start        ('0),
    .halo_e_in_frame_start      ('0),
    .halo_e_in_live             ('0),
    .halo_e_in_value            ('0),
    .halo_e_in_candidate        ('0),
    .halo_e_out_valid           (),
    .halo_e_out_row_start       (),
    .halo_e_out_frame_start     (),
    .halo_e_out_live            (),
    .halo_e_out_value           (),
    .halo_e_out_candidate       (),
    .halo_w_in_far_valid        (halo_east_far_valid[3]),
    .halo_w_in_far_row_start    (halo_east_far_row_start[3]),
    .halo_w_in_far_frame_start  (halo_east_far_frame_start[3]),
    .halo_w_out_far_valid       (halo_west_far_valid[3]),
    .halo_w_out_far_row_start   (halo_west_far_row_start[3]),
    .halo_w_out_far_frame_start (halo_west_far_frame_start[3]),
    .halo_e_in_far_valid        ('0),
    .halo_e_in_far_row_start    ('0),
    .halo_e_in_far_frame_start  ('0),
    .halo_e_out_far_valid       (),
    .halo_e_out_far_row_start   (),
    .halo_e_out_far_frame_start ()
  );

  // Merge events in the east region
  logic [STRIPE_COUNT-1:0]            stripe_valid;
  logic [STRIPE_COUNT*EVENT_BITS-1:0] stripe_word;
  logic [STRIPE_COUNT*TAG_BITS-1:0]   stripe_frontier_tag;
  logic [STRIPE_COUNT*ROW_BITS-1:0]   stripe_frontier_row;
  logic [STRIPE_COUNT-1:0]            head_valid;
  logic [STRIPE_COUNT*EVENT_BITS-1:0] head_word;
  logic [STRIPE_COUNT-1:0]            empty;
  logic [STRIPE_COUNT*ROW_BITS-1:0]   frontier_row;
  logic [STRIPE_COUNT*2-1:0]          frontier_lead;
  logic [STRIPE_COUNT-1:0]            pop;
  logic [STRIPE_COUNT-1:0]            full_drop;
  logic [STRIPE_COUNT-1:0]            ahead_drop;
  logic                               frame_advance;
  logic [31:0]                        frame_count;
  logic                               beat_ready;
  logic                               beat_valid;
  logic [EVENT_BITS-1:0]              beat_data;
  logic                               beat_last;

  lane_align u_lane_align (
    .clk                 (clk),
    .rst_n               (east_reset_n),
    .lane_valid          (lane_valid[STRIPE_COUNT-1]),
    .lane_word           (lane_word[STRIPE_COUNT-1]),
    .lane_frontier_tag   (lane_frontier_tag[STRIPE_COUNT-1]),
    .lane_frontier_row   (lane_frontier_row[STRIPE_COUNT-1]),
    .stripe_valid        (stripe_valid),
    .stripe_word         (stripe_word),
    .stripe_frontier_tag (stripe_frontier_tag),
    .stripe_frontier_row (stripe_frontier_row)
  );

  event_fifo u_fifo0 (
    .clk               (clk),
    .rst_n             (east_reset_n),
    .lane_valid        (stripe_valid[0]),
    .lane_word         (stripe_word[0*EVENT_BITS +: EVENT_BITS]),
    .lane_frontier_tag (stripe_frontier_tag[0*TAG_BITS +: TAG_BITS]),
    .lane_frontier_row (stripe_frontier_row[0*ROW_BITS +: ROW_BITS]),
    .frame_advance     (frame_advance),
    .pop               (pop[0]),
    .head_valid        (head_valid[0]),
    .head_word         (head_word[0*EVENT_BITS +: EVENT_BITS]),
    .empty             (empty[0]),
    .frontier_row      (frontier_row[0*ROW_BITS +: ROW_BITS]),
    .frontier_lead     (frontier_lead[0*2 +: 2]),
    .full_drop         (full_drop[0]),
    .ahead_drop        (ahead_drop[0])
  );

  event_fifo u_fifo1 (
    .clk               (clk),
    .rst_n             (east_reset_n),
    .lane_valid        (stripe_valid[1]),
    .lane_word         (stripe_word[1*EVENT_BITS +: EVENT_BITS]),
    .lane_frontier_tag (stripe_frontier_tag[1*TAG_BITS +: TAG_BITS]),
    .lane_frontier_row (stripe_frontier_row[1*ROW_BITS +: ROW_BITS]),
    .frame_advance     (frame_advance),
    .pop               (pop[1]),
    .head_valid        (head_valid[1]),
    .head_word         (head_word[1*EVENT_BITS +: EVENT_BITS]),
    .empty             (empty[1]),
    .frontier_row      (frontier_row[1*ROW_BITS +: ROW_BITS]),
    .frontier_lead     (frontier_lead[1*2 +: 2]),
    .full_drop         (full_drop[1]),
    .ahead_drop        (ahead_drop[1])
  );

  event_fifo u_fifo2 (
    .clk               (clk),
    .rst_n             (east_reset_n),
    .lane_valid        (stripe_valid[2]),
    .lane_word         (stripe_word[2*EVENT_BITS +: EVENT_BITS]),
    .lane_frontier_tag (stripe_frontier_tag[2*TAG_BITS +: TAG_BITS]),
    .lane_frontier_row (stripe_frontier_row[2*ROW_BITS +: ROW_BITS]),
    .frame_advance     (frame_advance),
    .pop               (pop[2]),
    .head_valid        (head_valid[2]),
    .head_word         (head_word[2*EVENT_BITS +: EVENT_BITS]),
    .empty             (empty[2]),
    .frontier_row      (frontier_row[2*ROW_BITS +: ROW_BITS]),
    .frontier_lead     (frontier_lead[2*2 +: 2]),
    .full_drop         (full_drop[2]),
    .ahead_drop        (ahead_drop[2])
  );

  event_fifo u_fifo3 (
    .clk               (clk),
    .rst_n             (east_reset_n),
    .lane_valid        (stripe_valid[3]),
    .lane_word         (stripe_word[3*EVENT_BITS +: EVENT_BITS]),
    .lane_frontier_tag (stripe_frontier_tag[3*TAG_BITS +: TAG_BITS]),
    .lane_frontier_row (stripe_frontier_row[3*ROW_BITS +: ROW_BITS]),
    .frame_advance     (frame_advance),
    .pop               (pop[3]),
    .head_valid        (head_valid[3]),
    .head_word         (head_word[3*EVENT_BITS +: EVENT_BITS]),
    .empty             (empty[3]),
    .frontier_row      (frontier_row[3*ROW_BITS +: ROW_BITS]),
    .frontier_lead     (frontier_lead[3*2 +: 2]),
    .full_drop         (full_drop[3]),
    .ahead_drop        (ahead_drop[3])
  );

  event_merger u_event_merger (
    .clk           (clk),
    .rst_n         (east_reset_n),
    .head_valid    (head_valid),
    .head_word     (head_word),
    .empty         (empty),
    .frontier_row  (frontier_row),
    .frontier_lead (frontier_lead),
    .pop           (pop),
    .frame_advance (frame_advance),
    .beat_ready    (beat_ready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .frame_count   (frame_count)
  );

  event_output u_event_output (
    .clk        (clk),
    .rst_n      (east_reset_n),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .beat_ready (beat_ready),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .evt_last   (evt_last),
    .evt_ready  (evt_ready)
  );

  status_block u_status_block (
    .clk           (clk),
    .rst_n         (east_reset_n),
    .cfg_req_valid (cfg_req_valid[STRIPE_COUNT]),
    .cfg_req_write (cfg_req_write[STRIPE_COUNT]),
    .cfg_req_hop   (cfg_req_hop[STRIPE_COUNT]),
    .cfg_req_addr  (cfg_req_addr[STRIPE_COUNT]),
    .cfg_req_wdata (cfg_req_wdata[STRIPE_COUNT]),
    .cfg_req_strb  (cfg_req_strb[STRIPE_COUNT]),
    .cfg_rsp_valid (cfg_rsp_valid[STRIPE_COUNT]),
    .cfg_rsp_error (cfg_rsp_error[STRIPE_COUNT]),
    .cfg_rsp_rdata (cfg_rsp_rdata[STRIPE_COUNT]),
    .frame_count   (frame_count),
    .full_drop     (full_drop),
    .ahead_drop    (ahead_drop)
  );

endmodule
