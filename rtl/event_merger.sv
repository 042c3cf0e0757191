// Event merger

module event_merger
  import ecp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [STRIPE_COUNT-1:0]              head_valid,
  input  logic [STRIPE_COUNT*EVENT_BITS-1:0]   head_word,
  input  logic [STRIPE_COUNT-1:0]              empty,
  input  logic [STRIPE_COUNT*ROW_BITS-1:0]     frontier_row,
  input  logic [STRIPE_COUNT*2-1:0]            frontier_lead,

  output logic [STRIPE_COUNT-1:0]              pop,
  output logic                                 frame_advance,

  input  logic                                 beat_ready,
  output logic                                 beat_valid,
  output logic [EVENT_BITS-1:0]                beat_data,
  output logic                                 beat_last,

  output logic [31:0]                          frame_count
);

  localparam int KEY_BITS = 1 + ROW_BITS;
  localparam int STRIPE_BITS = $clog2(STRIPE_COUNT);

  logic [31:0]                  frame_out;
  logic                         hold_valid;
  logic [EVENT_BITS-1:0]        hold_data;
  logic                         send_room;
  logic                         release_valid;

  logic [STRIPE_COUNT-1:0]      head_next_frame;
  logic [KEY_BITS-1:0]          head_key [STRIPE_COUNT];
  logic [1:0]                   lead [STRIPE_COUNT];
  logic [KEY_BITS:0]            frontier_key [STRIPE_COUNT];
  logic [STRIPE_COUNT-1:0]      winner;
  logic [STRIPE_COUNT-1:0]      eligible;
  logic [STRIPE_COUNT-1:0]      done;
  logic                         room;
  logic                         complete;
  logic                         advance;
  logic                         take;
  logic [EVENT_BITS-1:0]        select_word;
  logic [STRIPE_BITS-1:0]       select_stripe;
  logic [EVENT_BITS-1:0]        output_word;

  // Form head and frontier keys

  // Compare only the tag with frame_out, because a stored head always belongs to the output frame
  // or the next one.
  for (genvar s = 0; s < STRIPE_COUNT; s++) begin : g_key
    logic [TAG_BITS-1:0] tag;
    logic [ROW_BITS-1:0] row;
    logic [1:0]          stored_lead;

    assign tag = head_word[s*EVENT_BITS+EVENT_BITS-1 -: TAG_BITS];
    assign row = head_word[s*EVENT_BITS+EVENT_BITS-TAG_BITS-1 -: ROW_BITS];
    assign head_next_frame[s] = tag != frame_out[TAG_BITS-1:0];
    assign head_key[s] = {head_next_frame[s], row};

    // Take one frame off the FIFO's lead in the cycle after an advance, which the FIFO has not
    // counted yet. The stored lead is at least 1 then, and 3 means three or more.
    assign stored_lead = frontier_lead[2*s +: 2];
    assign lead[s] = frame_advance ? stored_lead - 2'd1 : (stored_lead == 2'd3) ? 2'd2 : stored_lead;
    assign frontier_key[s] = {lead[s], frontier_row[ROW_BITS*s +: ROW_BITS]};
  end

  // Pick the least head and check frontiers

  // Stop every pick while a stripe holds words but shows no head, because its next word may still
  // be in the SRAM path with a smaller key.
  always_comb begin
    for (int w = 0; w < STRIPE_COUNT; w++) begin
      winner[w] = head_valid[w];
      eligible[w] = head_valid[w];
      for (int e = 0; e < STRIPE_COUNT; e++) begin
        if (e < w) begin
          winner[w] = winner[w] && (!head_valid[e] || head_key[w] < head_key[e]);
          eligible[w] = eligible[w]
                      && (head_valid[e] || (empty[e] && frontier_key[e] > {1'b0, head_key[w]}));
        end else if (e > w) begin
          winner[w] = winner[w] && (!head_valid[e] || head_key[w] <= head_key[e]);
          eligible[w] = eligible[w]
                      && (head_valid[e] || (empty[e] && frontier_key[e] >= {1'b0, head_key[w]}));
        end
      end
      eligible[w] = eligible[w] && winner[w];
    end
  end

  // Detect a complete output frame

  for (genvar s = 0; s < STRIPE_COUNT; s++) begin : g_done
    assign done[s] = (lead[s] != 2'd0) && (empty[s] || (head_valid[s] && head_next_frame[s]));
  end

  assign complete = &done;

  // Decide this cycle's moves

  // Take a head of the next frame only in the cycle that closes the output frame. The held event
  // then always belongs to frame_out.
  assign send_room = !beat_valid || beat_ready;
  assign advance = complete && send_room;
  assign room = !hold_valid || send_room;

  for (genvar s = 0; s < STRIPE_COUNT; s++) begin : g_pop
    assign pop[s] = eligible[s] && (head_next_frame[s] ? advance : room);
  end

  assign take = |pop;

  // Release the held event or a marker

  // Register the released beat, so that the pick loop ends at this stage and not in the output
  // registers. send_room keeps one beat per cycle while beat_ready stays high.
  assign release_valid = advance || (take && hold_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else if (send_room) begin
      beat_valid <= release_valid;
      beat_last <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (send_room) begin
      beat_data <= hold_valid ? hold_data : {frame_out[23:0], 8'h00};
    end
  end

  // Rewrite the stripe word to the output word

  always_comb begin
    select_word = '0;
    select_stripe = '0;
    for (int s = 0; s < STRIPE_COUNT; s++) begin
      select_word = select_word | (head_word[s*EVENT_BITS +: EVENT_BITS] & {EVENT_BITS{eligible[s]}});
      select_stripe = select_stripe | (STRIPE_BITS'(s) & {STRIPE_BITS{eligible[s]}});
    end
  end

  assign output_word = {select_word[29:23], select_stripe, select_word[22:0]};

  // Hold the last taken event

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (take) begin
      hold_valid <= 1'b1;
    end else if (advance) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      hold_data <= output_word;
    end
  end

  // Count output frames

  // Send frame_advance to the FIFOs a cycle late to keep the advance decision off their paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_out <= '0;
      frame_advance <= 1'b0;
    end else begin
      if (advance) begin
        frame_out <= frame_out + 32'd1;
      end
      frame_advance <= advance;
    end
  end

  assign frame_count = frame_out;

endmodule
