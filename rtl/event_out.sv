// Stripe event output

module event_out
  import ecp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   event_valid,
  input  logic [TAG_BITS-1:0]    event_tag,
  input  logic [ROW_BITS-1:0]    event_row,
  input  logic [COLUMN_BITS-1:0] event_column,
  input  logic [4:0]             event_x,
  input  logic [4:0]             event_y,
  input  logic [7:0]             event_charge,

  input  logic                   pipe_oldest_valid,
  input  logic [TAG_BITS-1:0]    pipe_oldest_tag,
  input  logic [ROW_BITS-1:0]    pipe_oldest_row,
  input  logic                   queue_oldest_valid,
  input  logic [TAG_BITS-1:0]    queue_oldest_tag,
  input  logic [ROW_BITS-1:0]    queue_oldest_row,
  input  logic [TAG_BITS-1:0]    done_tag,
  input  logic [ROW_BITS-1:0]    done_row,

  output logic                   lane_e_valid,
  output logic [EVENT_BITS-1:0]  lane_e_word,
  output logic [TAG_BITS-1:0]    lane_e_frontier_tag,
  output logic [ROW_BITS-1:0]    lane_e_frontier_row
);

  localparam int KEY_BITS = TAG_BITS + ROW_BITS;

  // Pick the oldest key in flight
  logic                oldest_valid;
  logic [KEY_BITS-1:0] oldest_key;
  logic [KEY_BITS-1:0] done_key;
  logic [KEY_BITS-1:0] key_gap;
  logic [KEY_BITS-1:0] frontier;

  assign oldest_valid = pipe_oldest_valid || queue_oldest_valid;
  assign oldest_key   = pipe_oldest_valid ? {pipe_oldest_tag, pipe_oldest_row} : {queue_oldest_tag, queue_oldest_row};
  assign done_key     = {done_tag, done_row};

  // Limit the frontier
  // Keys wrap with the 2-bit tag, so they are compared by their difference, which stays within half the key space.
  assign key_gap  = done_key - oldest_key;
  assign frontier = (oldest_valid && !key_gap[KEY_BITS-1]) ? oldest_key : done_key;

  // Register lane 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_e_valid                               <= 1'b0;
      {lane_e_frontier_tag, lane_e_frontier_row} <= '0;
    end else begin
      lane_e_valid                               <= event_valid;
      {lane_e_frontier_tag, lane_e_frontier_row} <= frontier;
    end
  end

  always_ff @(posedge clk) begin
    lane_e_word <= {event_tag, event_row, event_column, event_x, event_y, event_charge};
  end

endmodule
