// Event FIFO

module event_fifo
  import ecp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  lane_valid,
  input  logic [EVENT_BITS-1:0] lane_word,
  input  logic [TAG_BITS-1:0]   lane_frontier_tag,
  input  logic [ROW_BITS-1:0]   lane_frontier_row,

  input  logic                  frame_advance,
  input  logic                  pop,

  output logic                  head_valid,
  output logic [EVENT_BITS-1:0] head_word,
  output logic                  empty,
  output logic [ROW_BITS-1:0]   frontier_row,
  output logic [1:0]            frontier_lead,

  output logic                  full_drop,
  output logic                  ahead_drop
);

  localparam int SRAM_DEPTH = 256;
  localparam int SRAM_ADDR_BITS = 8;
  localparam int HEAD_DEPTH = 4;
  localparam int LEAD_BITS = 32;

  logic                      input_valid;
  logic [EVENT_BITS-1:0]     input_word;
  logic [TAG_BITS-1:0]       input_tag;
  logic [ROW_BITS-1:0]       input_row;
  logic [LEAD_BITS-1:0]      lead_count;

  logic [TAG_BITS-1:0]       tag_step;
  logic [LEAD_BITS-1:0]      lead_plus;
  logic [LEAD_BITS-1:0]      lead_next;
  logic [3:0]                lead_equals;
  logic                      lead_zero;
  logic                      lead_one;
  logic                      lead_two;

  logic [TAG_BITS-1:0]       word_step;
  logic                      in_window;
  logic                      accept;
  logic                      path_clear;
  logic                      bypass;
  logic                      to_sram;
  logic                      sram_full;
  logic                      write_accept;

  logic                      write_valid;
  logic [EVENT_BITS-1:0]     write_word;
  logic [SRAM_ADDR_BITS-1:0] write_pointer;
  logic [SRAM_ADDR_BITS:0]   sram_count;
  logic                      sram_empty_next;
  logic                      sram_empty;

  logic                      read_issue;
  logic                      read_issue_next;
  logic [SRAM_ADDR_BITS-1:0] read_pointer;
  logic                      read_done;
  logic [EVENT_BITS-1:0]     read_data;
  logic [EVENT_BITS-1:0]     read_word;
  logic                      read_word_valid;

  logic [HEAD_DEPTH-1:0]     queue_valid;
  logic [EVENT_BITS-1:0]     queue_word [HEAD_DEPTH];
  logic [HEAD_DEPTH-1:0]     above_valid;
  logic [HEAD_DEPTH-1:0]     below_valid;
  logic [EVENT_BITS-1:0]     above_word [HEAD_DEPTH];
  logic [2:0]                claimed;
  logic                      unread;
  logic                      incoming_valid;
  logic [EVENT_BITS-1:0]     incoming_word;

  // Register the lane

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_tag <= '0;
      input_row <= '0;
    end else begin
      input_valid <= lane_valid;
      input_tag <= lane_frontier_tag;
      input_row <= lane_frontier_row;
    end
  end

  always_ff @(posedge clk) begin
    input_word <= lane_word;
  end

  // Count frontier frames ahead of output

  // Subtract frame_advance a cycle late, because the merger registers it. The lead is therefore
  // lead_count - frame_advance, and the flags below are read with that offset.
  assign tag_step = lane_frontier_tag - input_tag;
  assign lead_plus = lead_count + LEAD_BITS'(tag_step);
  assign lead_next = lead_plus - LEAD_BITS'(frame_advance);

  // Store the lead and its small values

  // The merger gets the stored lead saturated at 3 and applies frame_advance itself, so that this
  // port comes straight from a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_count <= '0;
      lead_equals <= 4'b0001;
      frontier_lead <= 2'd0;
    end else begin
      lead_count <= lead_next;
      for (int v = 0; v < 4; v++) begin
        lead_equals[v] <= lead_next == LEAD_BITS'(v);
      end
      if (lead_next == LEAD_BITS'(0)) begin
        frontier_lead <= 2'd0;
      end else if (lead_next == LEAD_BITS'(1)) begin
        frontier_lead <= 2'd1;
      end else if (lead_next == LEAD_BITS'(2)) begin
        frontier_lead <= 2'd2;
      end else begin
        frontier_lead <= 2'd3;
      end
    end
  end

  assign lead_zero = frame_advance ? lead_equals[1] : lead_equals[0];
  assign lead_one = frame_advance ? lead_equals[2] : lead_equals[1];
  assign lead_two = frame_advance ? lead_equals[3] : lead_equals[2];

  assign frontier_row = input_row;

  // Check the frame window

  // Read a tag step of 3 as one frame behind the frontier, never three ahead, because a stripe may
  // send the last word of a frame on the beat that moves its frontier to the next frame.
  assign word_step = input_word[EVENT_BITS-1 -: TAG_BITS] - input_tag;

  always_comb begin
    case (word_step)
      2'd0:    in_window = lead_zero || lead_one;
      2'd1:    in_window = lead_zero;
      2'd3:    in_window = lead_one || lead_two;
      default: in_window = 1'b0;
    endcase
  end

  assign accept = input_valid && in_window;
  assign ahead_drop = input_valid && !in_window;

  // Route the word

  assign path_clear = sram_empty && !read_issue && !read_done && !read_word_valid;
  assign bypass = accept && path_clear && !queue_valid[HEAD_DEPTH-1];
  assign to_sram = accept && !bypass;
  assign sram_full = sram_count == (SRAM_ADDR_BITS+1)'(SRAM_DEPTH);
  assign write_accept = to_sram && !sram_full;
  assign full_drop = to_sram && sram_full;

  // Stage the SRAM write

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_pointer <= '0;
    end else begin
      write_valid <= write_accept;
      write_pointer <= write_pointer + SRAM_ADDR_BITS'(write_valid);
    end
  end

  always_ff @(posedge clk) begin
    write_word <= input_word;
  end

  // Count words held for the SRAM

  // Keep the empty flag in a flop, because it gates the merger's frontier check.
  assign sram_empty_next = !write_accept
                         && ((sram_count == '0) || ((sram_count == (SRAM_ADDR_BITS+1)'(1)) && read_issue));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_count <= '0;
      sram_empty <= 1'b1;
    end else begin
      sram_count <= sram_count + (SRAM_ADDR_BITS+1)'(write_accept) - (SRAM_ADDR_BITS+1)'(read_issue);
      sram_empty <= sram_empty_next;
    end
  end

  // Issue reads

  // Issue a read only while the head queue has room for every word on its way, counting this
  // cycle's pop. Four slots then cover the three-cycle read path at one word per cycle.
  always_comb begin
    claimed = 3'(read_issue) + 3'(read_done) + 3'(read_word_valid);
    for (int i = 0; i < HEAD_DEPTH; i++) begin
      claimed = claimed + 3'(queue_valid[i]);
    end
  end

  assign unread = (sram_count > (SRAM_ADDR_BITS+1)'(read_issue));
  assign read_issue_next = unread && ((claimed < 3'(HEAD_DEPTH)) || pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issue <= 1'b0;
      read_pointer <= '0;
      read_done <= 1'b0;
      read_word_valid <= 1'b0;
    end else begin
      read_issue <= read_issue_next;
      read_pointer <= read_pointer + SRAM_ADDR_BITS'(read_issue);
      read_done <= read_issue;
      read_word_valid <= read_done;
    end
  end

  // Store events

  sram_2p_256x32 u_sram (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_pointer),
    .write_data    (write_word),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

  // Register read data at the macro

  always_ff @(posedge clk) begin
    read_word <= read_data;
  end

  // Fill the head queue

  assign incoming_valid = read_word_valid || bypass;
  assign incoming_word = read_word_valid ? read_word : input_word;

  assign above_valid = {1'b0, queue_valid[HEAD_DEPTH-1:1]};
  assign below_valid = {queue_valid[HEAD_DEPTH-2:0], 1'b1};

  for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_above
    if (i == HEAD_DEPTH - 1) begin : g_top
      assign above_word[i] = incoming_word;
    end else begin : g_inner
      assign above_word[i] = queue_word[i+1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else if (pop) begin
      queue_valid <= above_valid | (queue_valid & {HEAD_DEPTH{incoming_valid}});
    end else begin
      queue_valid <= queue_valid | (below_valid & {HEAD_DEPTH{incoming_valid}});
    end
  end

  // Shift on pop and append at the tail

  always_ff @(posedge clk) begin
    for (int i = 0; i < HEAD_DEPTH; i++) begin
      if (pop) begin
        if (above_valid[i]) begin
          queue_word[i] <= above_word[i];
        end else if (queue_valid[i] && incoming_valid) begin
          queue_word[i] <= incoming_word;
        end
      end else if (!queue_valid[i] && below_valid[i] && incoming_valid) begin
        queue_word[i] <= incoming_word;
      end
    end
  end

  assign head_valid = queue_valid[0];
  assign head_word = queue_word[0];

  // Report an empty stripe

  assign empty = !input_valid && path_clear && !queue_valid[0];

endmodule
