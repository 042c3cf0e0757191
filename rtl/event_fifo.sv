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
  logic                      write_on_pop;
  logic                      write_on_hold;
  logic [SRAM_ADDR_BITS:0]   count_on_write;
  logic [SRAM_ADDR_BITS:0]   count_on_hold;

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
  logic [HEAD_DEPTH-1:0]     kept_valid;
  logic [EVENT_BITS-1:0]     kept_word [HEAD_DEPTH];
  logic [HEAD_DEPTH-1:0]     read_slot_hold;
  logic [HEAD_DEPTH-1:0]     read_slot_pop;
  logic [HEAD_DEPTH-1:0]     shifted_valid;
  logic [HEAD_DEPTH-1:0]     read_slot;
  logic [HEAD_DEPTH-1:0]     bypass_slot;
  logic [7:0]                claimed_at_least;
  logic [HEAD_DEPTH:0]       claimed_equals;
  logic [2:0]                claimed;
  logic                      unread;
  logic                      waiting;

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

  // Let a word pass the SRAM whenever no stored word waits for its read and the head queue has a slot for it
  // above the words being read, counting this cycle's pop. Those words fill the slots below it as they arrive.
  assign path_clear = sram_empty && !read_issue && !read_done && !read_word_valid;
  assign waiting = sram_count != (SRAM_ADDR_BITS+1)'(read_issue);
  assign bypass = accept && !waiting && (!claimed_at_least[HEAD_DEPTH] || pop);
  assign to_sram = accept && !bypass;
  assign sram_full = sram_count == (SRAM_ADDR_BITS+1)'(SRAM_DEPTH);
  // The merger's pop comes late in the cycle, so the SRAM write is found for either value of it and pop selects last
  assign write_on_pop = accept && waiting && !sram_full;
  assign write_on_hold = accept && (waiting || claimed_at_least[HEAD_DEPTH]) && !sram_full;
  assign write_accept = pop ? write_on_pop : write_on_hold;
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

  // Both counts are ready before the late write decision, which selects between them
  assign count_on_write = sram_count + (SRAM_ADDR_BITS+1)'(1) - (SRAM_ADDR_BITS+1)'(read_issue);
  assign count_on_hold = sram_count - (SRAM_ADDR_BITS+1)'(read_issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_count <= '0;
      sram_empty <= 1'b1;
    end else begin
      sram_count <= write_accept ? count_on_write : count_on_hold;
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

  // Shift the head queue on pop

  for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_kept
    if (i == HEAD_DEPTH - 1) begin : g_top
      assign kept_valid[i] = queue_valid[i] && !pop;
      assign kept_word[i] = queue_word[i];
    end else begin : g_inner
      assign kept_valid[i] = pop ? queue_valid[i+1] : queue_valid[i];
      assign kept_word[i] = pop ? queue_word[i+1] : queue_word[i];
    end
  end

  // Count the claimed slots as a thermometer code for the bypass slot

  // Bit k of a code is set when at least k of its inputs are. Merging pairs of codes keeps the count of the seven
  // claims (four queue slots, three reads in flight) to a few gate levels, where an adder chain took most of the
  // cycle. claimed_at_least equals (claimed >= k) bit by bit.
  function automatic logic [7:0] merge_counts(input logic [7:0] a, input logic [7:0] b);
    merge_counts = '0;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i <= k; i++) begin
        merge_counts[k] = merge_counts[k] | (a[i] & b[k-i]);
      end
    end
  endfunction

  function automatic logic [7:0] one_count(input logic bit_value);
    one_count = {6'b0, bit_value, 1'b1};
  endfunction

  assign claimed_at_least = merge_counts(
    merge_counts(merge_counts(one_count(queue_valid[0]), one_count(queue_valid[1])),
                 merge_counts(one_count(queue_valid[2]), one_count(queue_valid[3]))),
    merge_counts(merge_counts(one_count(read_issue), one_count(read_done)), one_count(read_word_valid)));

  for (genvar k = 0; k <= HEAD_DEPTH; k++) begin : g_equals
    assign claimed_equals[k] = claimed_at_least[k] && !claimed_at_least[k+1];
  end

  // Place the read word and the bypass word

  // A read word takes the lowest free slot, which is the one kept for it. A bypass word takes the slot above
  // every kept word and every read in flight, which is slot claimed - pop. Both are found for either value of pop,
  // which selects between them last.
  assign shifted_valid = {1'b0, queue_valid[HEAD_DEPTH-1:1]};

  always_comb begin
    read_slot_hold = '0;
    read_slot_pop = '0;
    for (int i = HEAD_DEPTH - 1; i >= 0; i--) begin
      if (!queue_valid[i]) begin
        read_slot_hold = HEAD_DEPTH'(1) << i;
      end
      if (!shifted_valid[i]) begin
        read_slot_pop = HEAD_DEPTH'(1) << i;
      end
    end
    read_slot = (pop ? read_slot_pop : read_slot_hold) & {HEAD_DEPTH{read_word_valid}};
    for (int i = 0; i < HEAD_DEPTH; i++) begin
      bypass_slot[i] = bypass && (pop ? claimed_equals[i+1] : claimed_equals[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= kept_valid | read_slot | bypass_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HEAD_DEPTH; i++) begin
      if (bypass_slot[i]) begin
        queue_word[i] <= input_word;
      end else if (read_slot[i]) begin
        queue_word[i] <= read_word;
      end else begin
        queue_word[i] <= kept_word[i];
      end
    end
  end

  assign head_valid = queue_valid[0];
  assign head_word = queue_word[0];

  // Report an empty stripe

  assign empty = !input_valid && path_clear && !queue_valid[0];

endmodule
