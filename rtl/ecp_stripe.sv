// Detector stripe

module ecp_stripe
  import ecp_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [7:0]                             scan_in,
  output logic [7:0]                             scan_out,

  input  logic [PIXEL_BITS*PIXELS_PER_CYCLE-1:0] pix_data,
  input  logic                                   pix_valid,
  input  logic                                   pix_row_start,
  input  logic                                   pix_frame_start,

  input  logic [WEST_LANES-1:0]                  lane_w_valid,
  input  logic [WEST_LANES*EVENT_BITS-1:0]       lane_w_word,
  input  logic [WEST_LANES*TAG_BITS-1:0]         lane_w_frontier_tag,
  input  logic [WEST_LANES*ROW_BITS-1:0]         lane_w_frontier_row,
  output logic [EAST_LANES-1:0]                  lane_e_valid,
  output logic [EAST_LANES*EVENT_BITS-1:0]       lane_e_word,
  output logic [EAST_LANES*TAG_BITS-1:0]         lane_e_frontier_tag,
  output logic [EAST_LANES*ROW_BITS-1:0]         lane_e_frontier_row,

  input  logic                                   cfg_w_req_valid,
  input  logic                                   cfg_w_req_write,
  input  logic [HOP_BITS-1:0]                    cfg_w_req_hop,
  input  logic [CFG_ADDR_BITS-1:0]               cfg_w_req_addr,
  input  logic [31:0]                            cfg_w_req_wdata,
  input  logic [3:0]                             cfg_w_req_strb,
  output logic                                   cfg_e_req_valid,
  output logic                                   cfg_e_req_write,
  output logic [HOP_BITS-1:0]                    cfg_e_req_hop,
  output logic [CFG_ADDR_BITS-1:0]               cfg_e_req_addr,
  output logic [31:0]                            cfg_e_req_wdata,
  output logic [3:0]                             cfg_e_req_strb,
  input  logic                                   cfg_e_rsp_valid,
  input  logic                                   cfg_e_rsp_error,
  input  logic [31:0]                            cfg_e_rsp_rdata,
  output logic                                   cfg_w_rsp_valid,
  output logic                                   cfg_w_rsp_error,
  output logic [31:0]                            cfg_w_rsp_rdata,

  input  logic                                   halo_w_in_valid,
  input  logic                                   halo_w_in_row_start,
  input  logic                                   halo_w_in_frame_start,
  input  logic                                   halo_w_in_live,
  input  logic [2*PIXEL_BITS-1:0]                halo_w_in_value,
  input  logic [1:0]                             halo_w_in_candidate,
  output logic                                   halo_w_out_valid,
  output logic                                   halo_w_out_row_start,
  output logic                                   halo_w_out_frame_start,
  output logic                                   halo_w_out_live,
  output logic [2*PIXEL_BITS-1:0]                halo_w_out_value,
  output logic [1:0]                             halo_w_out_candidate,
  input  logic                                   halo_w_in_far_valid,
  input  logic                                   halo_w_in_far_row_start,
  input  logic                                   halo_w_in_far_frame_start,
  output logic                                   halo_w_out_far_valid,
  output logic                                   halo_w_out_far_row_start,
  output logic                                   halo_w_out_far_frame_start,
  input  logic                                   halo_e_in_valid,
  input  logic                                   halo_e_in_row_start,
  input  logic                                   halo_e_in_frame_start,
  input  logic                                   halo_e_in_live,
  input  logic [2*PIXEL_BITS-1:0]                halo_e_in_value,
  input  logic [1:0]                             halo_e_in_candidate,
  output logic                                   halo_e_out_valid,
  output logic                                   halo_e_out_row_start,
  output logic                                   halo_e_out_frame_start,
  output logic                                   halo_e_out_live,
  output logic [2*PIXEL_BITS-1:0]                halo_e_out_value,
  output logic [1:0]                             halo_e_out_candidate,
  input  logic                                   halo_e_in_far_valid,
  input  logic                                   halo_e_in_far_row_start,
  input  logic                                   halo_e_in_far_frame_start,
  output logic                                   halo_e_out_far_valid,
  output logic                                   halo_e_out_far_row_start,
  output logic                                   halo_e_out_far_frame_start
);

  localparam int P = PIXELS_PER_CYCLE;

  // Leave the chains to the scan flow
  assign scan_out = '0;

  // Release the stripe reset
  logic region_rst_n;

  reset_release u_reset_release (
    .clk          (clk),
    .scan_en      (scan_en),
    .core_rst_n   (rst_n),
    .region_rst_n (region_rst_n)
  );

  // Serve the configuration bus
  logic                                   ctrl_correct_en;
  logic                                   ctrl_table_en;
  logic [PIXEL_BITS-1:0]                  threshold;
  logic                                   misaligned_set;
  logic [$clog2(CANDIDATE_SLOTS+1)-1:0]   queue_drop_count;
  logic                                   map_req_valid;
  logic                                   map_req_write;
  logic                                   map_req_select;
  logic [8:0]                             map_req_addr;
  logic [63:0]                            map_req_wdata;
  logic [63:0]                            map_req_mask;
  logic                                   map_req_done;
  logic [63:0]                            map_rdata;
  logic                                   table_req_valid;
  logic                                   table_req_write;
  logic [7:0]                             table_req_addr;
  logic [63:0]                            table_req_wdata;
  logic [63:0]                            table_req_mask;
  logic                                   table_req_done;
  logic [63:0]                            table_rdata;

  cfg_station u_cfg_station (
    .clk              (clk),
    .rst_n            (region_rst_n),
    .cfg_w_req_valid  (cfg_w_req_valid),
    .cfg_w_req_write  (cfg_w_req_write),
    .cfg_w_req_hop    (cfg_w_req_hop),
    .cfg_w_req_addr   (cfg_w_req_addr),
    .cfg_w_req_wdata  (cfg_w_req_wdata),
    .cfg_w_req_strb   (cfg_w_req_strb),
    .cfg_e_req_valid  (cfg_e_req_valid),
    .cfg_e_req_write  (cfg_e_req_write),
    .cfg_e_req_hop    (cfg_e_req_hop),
    .cfg_e_req_addr   (cfg_e_req_addr),
    .cfg_e_req_wdata  (cfg_e_req_wdata),
    .cfg_e_req_strb   (cfg_e_req_strb),
    .cfg_e_rsp_valid  (cfg_e_rsp_valid),
    .cfg_e_rsp_error  (cfg_e_rsp_error),
    .cfg_e_rsp_rdata  (cfg_e_rsp_rdata),
    .cfg_w_rsp_valid  (cfg_w_rsp_valid),
    .cfg_w_rsp_error  (cfg_w_rsp_error),
    .cfg_w_rsp_rdata  (cfg_w_rsp_rdata),
    .ctrl_correct_en  (ctrl_correct_en),
    .ctrl_table_en    (ctrl_table_en),
    .threshold        (threshold),
    .misaligned_set   (misaligned_set),
    .queue_drop_count (queue_drop_count),
    .map_req_valid    (map_req_valid),
    .map_req_write    (map_req_write),
    .map_req_select   (map_req_select),
    .map_req_addr     (map_req_addr),
    .map_req_wdata    (map_req_wdata),
    .map_req_mask     (map_req_mask),
    .map_req_done     (map_req_done),
    .map_rdata        (map_rdata),
    .table_req_valid  (table_req_valid),
    .table_req_write  (table_req_write),
    .table_req_addr   (table_req_addr),
    .table_req_wdata  (table_req_wdata),
    .table_req_mask   (table_req_mask),
    .table_req_done   (table_req_done),
    .table_rdata      (table_rdata)
  );

  // Register the pixel pins and vote on the controls
  logic                                   pin_valid;
  logic                                   pin_row_start;
  logic                                   pin_frame_start;
  logic                                   west_live;
  logic [2:0]                             west_control;
  logic [2:0]                             west_far_control;
  logic                                   east_live;
  logic [2:0]                             east_control;
  logic [2:0]                             east_far_control;
  logic [PIXEL_BITS*P-1:0]                vote_data;
  logic                                   vote_valid;
  logic                                   vote_row_start;
  logic                                   vote_frame_start;
  logic                                   vote_correct_en;
  logic                                   vote_table_en;
  logic [PIXEL_BITS-1:0]                  vote_threshold;

  control_vote u_control_vote (
    .clk              (clk),
    .rst_n            (region_rst_n),
    .pix_data         (pix_data),
    .pix_valid        (pix_valid),
    .pix_row_start    (pix_row_start),
    .pix_frame_start  (pix_frame_start),
    .ctrl_correct_en  (ctrl_correct_en),
    .ctrl_table_en    (ctrl_table_en),
    .threshold        (threshold),
    .west_live        (west_live),
    .west_control     (west_control),
    .west_far_control (west_far_control),
    .east_live        (east_live),
    .east_control     (east_control),
    .east_far_control (east_far_control),
    .pin_valid        (pin_valid),
    .pin_row_start    (pin_row_start),
    .pin_frame_start  (pin_frame_start),
    .vote_data        (vote_data),
    .vote_valid       (vote_valid),
    .vote_row_start   (vote_row_start),
    .vote_frame_start (vote_frame_start),
    .vote_correct_en  (vote_correct_en),
    .vote_table_en    (vote_table_en),
    .vote_threshold   (vote_threshold)
  );

  // Track the row and frame
  logic                                   beat_valid;
  logic                                   beat_first;
  logic                                   beat_last;
  logic                                   beat_frame_end;
  logic                                   beat_parity;
  logic [ROW_BITS-1:0]                    beat_row;
  logic [$clog2(GROUPS)-1:0]              beat_group;
  logic                                   beat_correct_en;
  logic [P-1:0][PIXEL_BITS-1:0]           beat_data;
  logic [1:0][PIXEL_BITS-1:0]             frame_threshold;
  logic [1:0]                             frame_table_en;
  logic [1:0]                             frame_tag_high;

  stripe_input u_stripe_input (
    .clk             (clk),
    .rst_n           (region_rst_n),
    .pix_data        (vote_data),
    .pix_valid       (vote_valid),
    .pix_row_start   (vote_row_start),
    .pix_frame_start (vote_frame_start),
    .ctrl_correct_en (vote_correct_en),
    .ctrl_table_en   (vote_table_en),
    .threshold       (vote_threshold),
    .pin_valid       (),
    .pin_row_start   (),
    .pin_frame_start (),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_frame_end  (beat_frame_end),
    .beat_parity     (beat_parity),
    .beat_row        (beat_row),
    .beat_group      (beat_group),
    .beat_correct_en (beat_correct_en),
    .beat_data       (beat_data),
    .frame_threshold (frame_threshold),
    .frame_table_en  (frame_table_en),
    .frame_tag_high  (frame_tag_high)
  );

  // Correct the pixels
  logic                                   corrected_valid;
  logic                                   corrected_first;
  logic                                   corrected_last;
  logic                                   corrected_frame_end;
  logic                                   corrected_parity;
  logic [P-1:0][PIXEL_BITS-1:0]           corrected_data;

  pixel_correct u_pixel_correct (
    .clk                 (clk),
    .rst_n               (region_rst_n),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid),
    .beat_first          (beat_first),
    .beat_last           (beat_last),
    .beat_frame_end      (beat_frame_end),
    .beat_parity         (beat_parity),
    .beat_row            (beat_row),
    .beat_group          (beat_group),
    .beat_correct_en     (beat_correct_en),
    .beat_data           (beat_data),
    .map_req_valid       (map_req_valid),
    .map_req_write       (map_req_write),
    .map_req_select      (map_req_select),
    .map_req_addr        (map_req_addr),
    .map_req_wdata       (map_req_wdata),
    .map_req_mask        (map_req_mask),
    .map_req_done        (map_req_done),
    .map_rdata           (map_rdata),
    .corrected_valid     (corrected_valid),
    .corrected_first     (corrected_first),
    .corrected_last      (corrected_last),
    .corrected_frame_end (corrected_frame_end),
    .corrected_parity    (corrected_parity),
    .corrected_data      (corrected_data)
  );

  // Buffer the last rows
  logic [2*PIXEL_BITS-1:0]                received_west_value;
  logic [2*PIXEL_BITS-1:0]                received_east_value;
  logic [2*PIXEL_BITS-1:0]                send_west_value;
  logic                                   send_west_load;
  logic [2*PIXEL_BITS-1:0]                send_east_value;
  logic                                   send_east_load;
  logic [CHAIN_LENGTH-1:0]                position_advance;
  logic [CHAIN_LENGTH-1:0]                position_insert;
  logic [CHAIN_LENGTH-1:0]                chain_valid;
  logic [CHAIN_LENGTH-1:0]                chain_parity;
  logic [CHAIN_LENGTH-1:0]                chain_first;
  logic [CHAIN_LENGTH-1:0]                chain_last;
  logic [CHAIN_LENGTH-1:0][P-1:0][PIXEL_BITS-1:0] chain_value;
  logic [HALO_TAPS-1:0][2*PIXEL_BITS-1:0] west_halo;
  logic [HALO_TAPS-1:0][2*PIXEL_BITS-1:0] east_halo;

  line_buffer u_line_buffer (
    .clk                 (clk),
    .rst_n               (region_rst_n),
    .scan_en             (scan_en),
    .corrected_valid     (corrected_valid),
    .corrected_first     (corrected_first),
    .corrected_last      (corrected_last),
    .corrected_frame_end (corrected_frame_end),
    .corrected_parity    (corrected_parity),
    .corrected_data      (corrected_data),
    .received_west_value (received_west_value),
    .received_east_value (received_east_value),
    .send_west_value     (send_west_value),
    .send_west_load      (send_west_load),
    .send_east_value     (send_east_value),
    .send_east_load      (send_east_load),
    .position_advance    (position_advance),
    .position_insert     (position_insert),
    .chain_valid         (chain_valid),
    .chain_parity        (chain_parity),
    .chain_first         (chain_first),
    .chain_last          (chain_last),
    .chain_value         (chain_value),
    .west_halo           (west_halo),
    .east_halo           (east_halo)
  );

  // Exchange edge columns with the neighbours
  logic [1:0]                             send_west_candidate;
  logic                                   send_west_candidate_load;
  logic [1:0]                             send_east_candidate;
  logic                                   send_east_candidate_load;
  logic [1:0]                             received_west_candidate;
  logic [1:0]                             received_east_candidate;

  halo_link u_halo_link (
    .clk                        (clk),
    .rst_n                      (region_rst_n),
    .pin_valid                  (pin_valid),
    .pin_row_start              (pin_row_start),
    .pin_frame_start            (pin_frame_start),
    .send_west_value            (send_west_value),
    .send_west_load             (send_west_load),
    .send_east_value            (send_east_value),
    .send_east_load             (send_east_load),
    .send_west_candidate        (send_west_candidate),
    .send_west_candidate_load   (send_west_candidate_load),
    .send_east_candidate        (send_east_candidate),
    .send_east_candidate_load   (send_east_candidate_load),
    .received_west_value        (received_west_value),
    .received_east_value        (received_east_value),
    .received_west_candidate    (received_west_candidate),
    .received_east_candidate    (received_east_candidate),
    .misaligned_set             (misaligned_set),
    .west_live                  (west_live),
    .west_control               (west_control),
    .west_far_control           (west_far_control),
    .east_live                  (east_live),
    .east_control               (east_control),
    .east_far_control           (east_far_control),
    .halo_w_out_valid           (halo_w_out_valid),
    .halo_w_out_row_start       (halo_w_out_row_start),
    .halo_w_out_frame_start     (halo_w_out_frame_start),
    .halo_w_out_live            (halo_w_out_live),
    .halo_w_out_value           (halo_w_out_value),
    .halo_w_out_candidate       (halo_w_out_candidate),
    .halo_e_out_valid           (halo_e_out_valid),
    .halo_e_out_row_start       (halo_e_out_row_start),
    .halo_e_out_frame_start     (halo_e_out_frame_start),
    .halo_e_out_live            (halo_e_out_live),
    .halo_e_out_value           (halo_e_out_value),
    .halo_e_out_candidate       (halo_e_out_candidate),
    .halo_w_in_valid            (halo_w_in_valid),
    .halo_w_in_row_start        (halo_w_in_row_start),
    .halo_w_in_frame_start      (halo_w_in_frame_start),
    .halo_w_in_live             (halo_w_in_live),
    .halo_w_in_value            (halo_w_in_value),
    .halo_w_in_candidate        (halo_w_in_candidate),
    .halo_e_in_valid            (halo_e_in_valid),
    .halo_e_in_row_start        (halo_e_in_row_start),
    .halo_e_in_frame_start      (halo_e_in_frame_start),
    .halo_e_in_live             (halo_e_in_live),
    .halo_e_in_value            (halo_e_in_value),
    .halo_e_in_candidate        (halo_e_in_candidate),
    .halo_w_in_far_valid        (halo_w_in_far_valid),
    .halo_w_in_far_row_start    (halo_w_in_far_row_start),
    .halo_w_in_far_frame_start  (halo_w_in_far_frame_start),
    .halo_w_out_far_valid       (halo_w_out_far_valid),
    .halo_w_out_far_row_start   (halo_w_out_far_row_start),
    .halo_w_out_far_frame_start (halo_w_out_far_frame_start),
    .halo_e_in_far_valid        (halo_e_in_far_valid),
    .halo_e_in_far_row_start    (halo_e_in_far_row_start),
    .halo_e_in_far_frame_start  (halo_e_in_far_frame_start),
    .halo_e_out_far_valid       (halo_e_out_far_valid),
    .halo_e_out_far_row_start   (halo_e_out_far_row_start),
    .halo_e_out_far_frame_start (halo_e_out_far_frame_start)
  );

  // Find local maxima
  logic [CHAIN_LENGTH-1:CANDIDATE_POSITION+1][P-1:0] candidate_chain;

  peak_detect u_peak_detect (
    .clk                      (clk),
    .position_advance         (position_advance),
    .position_insert          (position_insert),
    .chain_valid              (chain_valid),
    .chain_parity             (chain_parity),
    .chain_first              (chain_first),
    .chain_last               (chain_last),
    .chain_value              (chain_value),
    .west_halo                (west_halo),
    .east_halo                (east_halo),
    .frame_threshold          (frame_threshold),
    .candidate_chain          (candidate_chain),
    .send_west_candidate      (send_west_candidate),
    .send_west_candidate_load (send_west_candidate_load),
    .send_east_candidate      (send_east_candidate),
    .send_east_candidate_load (send_east_candidate_load)
  );

  // Resolve touching and tied maxima
  logic [CANDIDATE_SLOTS-1:0]                          cand_valid;
  logic [CANDIDATE_SLOTS-1:0][COLUMN_BITS-1:0]         cand_column;
  logic [CANDIDATE_SLOTS-1:0][8:0][PIXEL_BITS-1:0]     cand_window;
  logic [ROW_BITS-1:0]                                 cand_row;
  logic [TAG_BITS-1:0]                                 cand_tag;
  logic                                                cand_table_en;
  logic                                                row_done;
  logic [ROW_BITS-1:0]                                 row_done_row;
  logic [TAG_BITS-1:0]                                 row_done_tag;

  peak_resolve u_peak_resolve (
    .clk                     (clk),
    .rst_n                   (region_rst_n),
    .scan_en                 (scan_en),
    .position_advance        (position_advance),
    .position_insert         (position_insert),
    .chain_valid             (chain_valid),
    .chain_parity            (chain_parity),
    .chain_first             (chain_first),
    .chain_last              (chain_last),
    .chain_value             (chain_value),
    .west_halo               (west_halo),
    .east_halo               (east_halo),
    .candidate_chain         (candidate_chain),
    .received_west_candidate (received_west_candidate),
    .received_east_candidate (received_east_candidate),
    .frame_table_en          (frame_table_en),
    .frame_tag_high          (frame_tag_high),
    .cand_valid              (cand_valid),
    .cand_column             (cand_column),
    .cand_window             (cand_window),
    .cand_row                (cand_row),
    .cand_tag                (cand_tag),
    .cand_table_en           (cand_table_en),
    .row_done                (row_done),
    .row_done_row            (row_done_row),
    .row_done_tag            (row_done_tag)
  );

  // Queue kept candidates
  logic                                   head_valid;
  logic                                   head_take;
  logic [TAG_BITS-1:0]                    head_tag;
  logic [ROW_BITS-1:0]                    head_row;
  logic [COLUMN_BITS-1:0]                 head_column;
  logic                                   head_table_en;
  logic [15:0]                            head_charge;
  logic [15:0]                            head_moment_x;
  logic [15:0]                            head_moment_y;
  logic                                   queue_oldest_valid;
  logic [TAG_BITS-1:0]                    queue_oldest_tag;
  logic [ROW_BITS-1:0]                    queue_oldest_row;
  logic [TAG_BITS-1:0]                    done_tag;
  logic [ROW_BITS-1:0]                    done_row;

  peak_queue u_peak_queue (
    .clk                (clk),
    .rst_n              (region_rst_n),
    .scan_en            (scan_en),
    .cand_valid         (cand_valid),
    .cand_column        (cand_column),
    .cand_window        (cand_window),
    .cand_row           (cand_row),
    .cand_tag           (cand_tag),
    .cand_table_en      (cand_table_en),
    .row_done           (row_done),
    .row_done_row       (row_done_row),
    .row_done_tag       (row_done_tag),
    .queue_drop_count   (queue_drop_count),
    .head_valid         (head_valid),
    .head_take          (head_take),
    .head_tag           (head_tag),
    .head_row           (head_row),
    .head_column        (head_column),
    .head_table_en      (head_table_en),
    .head_charge        (head_charge),
    .head_moment_x      (head_moment_x),
    .head_moment_y      (head_moment_y),
    .queue_oldest_valid (queue_oldest_valid),
    .queue_oldest_tag   (queue_oldest_tag),
    .queue_oldest_row   (queue_oldest_row),
    .done_tag           (done_tag),
    .done_row           (done_row)
  );

  // Compute centroids
  logic                                   event_valid;
  logic [TAG_BITS-1:0]                    event_tag;
  logic [ROW_BITS-1:0]                    event_row;
  logic [COLUMN_BITS-1:0]                 event_column;
  logic [4:0]                             event_x;
  logic [4:0]                             event_y;
  logic [7:0]                             event_charge;
  logic                                   pipe_oldest_valid;
  logic [TAG_BITS-1:0]                    pipe_oldest_tag;
  logic [ROW_BITS-1:0]                    pipe_oldest_row;

  centroid u_centroid (
    .clk               (clk),
    .rst_n             (region_rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_take         (head_take),
    .head_tag          (head_tag),
    .head_row          (head_row),
    .head_column       (head_column),
    .head_table_en     (head_table_en),
    .head_charge       (head_charge),
    .head_moment_x     (head_moment_x),
    .head_moment_y     (head_moment_y),
    .table_req_valid   (table_req_valid),
    .table_req_write   (table_req_write),
    .table_req_addr    (table_req_addr),
    .table_req_wdata   (table_req_wdata),
    .table_req_mask    (table_req_mask),
    .table_req_done    (table_req_done),
    .table_rdata       (table_rdata),
    .event_valid       (event_valid),
    .event_tag         (event_tag),
    .event_row         (event_row),
    .event_column      (event_column),
    .event_x           (event_x),
    .event_y           (event_y),
    .event_charge      (event_charge),
    .pipe_oldest_valid (pipe_oldest_valid),
    .pipe_oldest_tag   (pipe_oldest_tag),
    .pipe_oldest_row   (pipe_oldest_row)
  );

  // Drive own events on east lane 0
  event_out u_event_out (
    .clk                 (clk),
    .rst_n               (region_rst_n),
    .event_valid         (event_valid),
    .event_tag           (event_tag),
    .event_row           (event_row),
    .event_column        (event_column),
    .event_x             (event_x),
    .event_y             (event_y),
    .event_charge        (event_charge),
    .pipe_oldest_valid   (pipe_oldest_valid),
    .pipe_oldest_tag     (pipe_oldest_tag),
    .pipe_oldest_row     (pipe_oldest_row),
    .queue_oldest_valid  (queue_oldest_valid),
    .queue_oldest_tag    (queue_oldest_tag),
    .queue_oldest_row    (queue_oldest_row),
    .done_tag            (done_tag),
    .done_row            (done_row),
    .lane_e_valid        (lane_e_valid[0]),
    .lane_e_word         (lane_e_word[EVENT_BITS-1:0]),
    .lane_e_frontier_tag (lane_e_frontier_tag[TAG_BITS-1:0]),
    .lane_e_frontier_row (lane_e_frontier_row[ROW_BITS-1:0])
  );

  // Pass west lane i to east lane i+1
  for (genvar i = 0; i < WEST_LANES; i++) begin : g_lane
    lane_station u_lane_station (
      .clk              (clk),
      .rst_n            (region_rst_n),
      .in_valid         (lane_w_valid[i]),
      .in_word          (lane_w_word[EVENT_BITS*i +: EVENT_BITS]),
      .in_frontier_tag  (lane_w_frontier_tag[TAG_BITS*i +: TAG_BITS]),
      .in_frontier_row  (lane_w_frontier_row[ROW_BITS*i +: ROW_BITS]),
      .out_valid        (lane_e_valid[i+1]),
      .out_word         (lane_e_word[EVENT_BITS*(i+1) +: EVENT_BITS]),
      .out_frontier_tag (lane_e_frontier_tag[TAG_BITS*(i+1) +: TAG_BITS]),
      .out_frontier_row (lane_e_frontier_row[ROW_BITS*(i+1) +: ROW_BITS])
    );
  end

endmodule
