// Event lane alignment

module lane_align
  import ecp_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [EAST_LANES-1:0]              lane_valid,
  input  logic [EAST_LANES*EVENT_BITS-1:0]   lane_word,
  input  logic [EAST_LANES*TAG_BITS-1:0]     lane_frontier_tag,
  input  logic [EAST_LANES*ROW_BITS-1:0]     lane_frontier_row,

  output logic [STRIPE_COUNT-1:0]            stripe_valid,
  output logic [STRIPE_COUNT*EVENT_BITS-1:0] stripe_word,
  output logic [STRIPE_COUNT*TAG_BITS-1:0]   stripe_frontier_tag,
  output logic [STRIPE_COUNT*ROW_BITS-1:0]   stripe_frontier_row
);

  // Delay stripe s by s registers, because its lane has already passed 3-s stations. Every stripe
  // then reaches its FIFO input register 4 cycles after its own event output register.
  for (genvar s = 0; s < STRIPE_COUNT; s++) begin : g_stripe
    localparam int LANE = EAST_LANES - 1 - s;

    if (s == 0) begin : g_direct
      assign stripe_valid[s] = lane_valid[LANE];
      assign stripe_word[EVENT_BITS*s +: EVENT_BITS] = lane_word[EVENT_BITS*LANE +: EVENT_BITS];
      assign stripe_frontier_tag[TAG_BITS*s +: TAG_BITS] = lane_frontier_tag[TAG_BITS*LANE +: TAG_BITS];
      assign stripe_frontier_row[ROW_BITS*s +: ROW_BITS] = lane_frontier_row[ROW_BITS*LANE +: ROW_BITS];
    end else begin : g_delay
      logic [s-1:0]          valid_stage;
      logic [EVENT_BITS-1:0] word_stage [s];
      logic [TAG_BITS-1:0]   tag_stage [s];
      logic [ROW_BITS-1:0]   row_stage [s];

      // Pad the lane

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_stage <= '0;
          for (int k = 0; k < s; k++) begin
            tag_stage[k] <= '0;
            row_stage[k] <= '0;
          end
        end else begin
          valid_stage[0] <= lane_valid[LANE];
          tag_stage[0] <= lane_frontier_tag[TAG_BITS*LANE +: TAG_BITS];
          row_stage[0] <= lane_frontier_row[ROW_BITS*LANE +: ROW_BITS];
          for (int k = 1; k < s; k++) begin
            valid_stage[k] <= valid_stage[k-1];
            tag_stage[k] <= tag_stage[k-1];
            row_stage[k] <= row_stage[k-1];
          end
        end
      end

      always_ff @(posedge clk) begin
        word_stage[0] <= lane_word[EVENT_BITS*LANE +: EVENT_BITS];
        for (int k = 1; k < s; k++) begin
          word_stage[k] <= word_stage[k-1];
        end
      end

      assign stripe_valid[s] = valid_stage[s-1];
      assign stripe_word[EVENT_BITS*s +: EVENT_BITS] = word_stage[s-1];
      assign stripe_frontier_tag[TAG_BITS*s +: TAG_BITS] = tag_stage[s-1];
      assign stripe_frontier_row[ROW_BITS*s +: ROW_BITS] = row_stage[s-1];
    end
  end

endmodule
