// Stripe pixel input

module stripe_input
  import ecp_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [PIXEL_BITS*PIXELS_PER_CYCLE-1:0]      pix_data,
  input  logic                                        pix_valid,
  input  logic                                        pix_row_start,
  input  logic                                        pix_frame_start,
  input  logic                                        ctrl_correct_en,
  input  logic                                        ctrl_table_en,
  input  logic [PIXEL_BITS-1:0]                       threshold,
  output logic                                        pin_valid,
  output logic                                        pin_row_start,
  output logic                                        pin_frame_start,
  output logic                                        beat_valid,
  output logic                                        beat_first,
  output logic                                        beat_last,
  output logic                                        beat_frame_end,
  output logic                                        beat_parity,
  output logic [ROW_BITS-1:0]                         beat_row,
  output logic [$clog2(GROUPS)-1:0]                   beat_group,
  output logic                                        beat_correct_en,
  output logic [PIXELS_PER_CYCLE-1:0][PIXEL_BITS-1:0] beat_data,
  output logic [1:0][PIXEL_BITS-1:0]                  frame_threshold,
  output logic [1:0]                                  frame_table_en,
  output logic [1:0]                                  frame_tag_high
);

  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam logic [GROUP_BITS-1:0] LAST_GROUP = GROUP_BITS'(GROUPS - 1);
  localparam logic [ROW_BITS-1:0] LAST_ROW = ROW_BITS'(FRAME_ROWS - 1);

  logic [PIXEL_BITS*PIXELS_PER_CYCLE-1:0] pin_data;
  logic                                   frame_open;
  logic                                   row_open;
  logic [TAG_BITS-1:0]                    frame_tag;
  logic                                   frame_correct_en;
  logic                                   start_frame;
  logic                                   start_row;
  logic                                   continue_row;
  logic                                   accept;
  logic [ROW_BITS-1:0]                    next_row;
  logic [GROUP_BITS-1:0]                  next_group;
  logic [TAG_BITS-1:0]                    next_tag;
  logic                                   next_last;

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_row_start <= 1'b0;
      pin_frame_start <= 1'b0;
    end else begin
      pin_valid <= pix_valid;
      pin_row_start <= pix_row_start;
      pin_frame_start <= pix_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= pix_data;
  end

  // Classify the registered beat
  // A frame start opens row 0 only outside a frame or inside its last row, and only with a row start or outside a
  // row. Elsewhere it is stray, the frame tag does not move, and the beat is classified by its row start. Up to
  // the frame's last row, a row start opens the next row even while the row is still open (a beat of it was lost),
  // and a beat outside a row opens the next row without one (its row start was lost), so that the row count
  // follows the stream again from the next row. A row start inside the last row continues it. Beats outside a
  // frame are dropped.
  assign start_frame = pin_valid & pin_frame_start & (pin_row_start | ~row_open)
                     & (~frame_open | (beat_row == LAST_ROW));
  assign start_row = pin_valid & ~start_frame & frame_open & (beat_row != LAST_ROW) & (pin_row_start | ~row_open);
  assign continue_row = pin_valid & ~start_frame & ~start_row & row_open;
  assign accept = start_frame | start_row | continue_row;

  // Work out the position of the beat
  assign next_tag = start_frame ? frame_tag + 1'b1 : frame_tag;
  assign next_row = start_frame ? '0 : (start_row ? beat_row + 1'b1 : beat_row);
  assign next_group = (start_frame | start_row) ? '0 : beat_group + 1'b1;
  assign next_last = next_group == LAST_GROUP;

  // Track frame and row state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      row_open <= 1'b0;
      frame_tag <= '1;
      frame_correct_en <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last <= 1'b0;
      beat_frame_end <= 1'b0;
      beat_parity <= 1'b1;
      beat_row <= LAST_ROW;
      beat_group <= LAST_GROUP;
      beat_correct_en <= 1'b0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        frame_tag <= next_tag;
        row_open <= ~next_last;
        frame_open <= start_frame | ~(next_last & (next_row == LAST_ROW));
        beat_first <= start_frame | start_row;
        beat_last <= next_last;
        beat_frame_end <= next_last & (next_row == LAST_ROW);
        beat_parity <= next_tag[0];
        beat_row <= next_row;
        beat_group <= next_group;
        beat_correct_en <= start_frame ? ctrl_correct_en : frame_correct_en;
      end
      if (start_frame) begin
        frame_correct_en <= ctrl_correct_en;
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= pin_data;
  end

  // Latch frame settings by parity
  // Two copies are kept because the last rows of one frame are still being decided while the next frame
  // streams in with its own settings.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_threshold <= {2{{PIXEL_BITS{1'b1}}}};
      frame_table_en <= '0;
      frame_tag_high <= '0;
    end else if (start_frame) begin
      frame_threshold[next_tag[0]] <= threshold;
      frame_table_en[next_tag[0]] <= ctrl_table_en;
      frame_tag_high[next_tag[0]] <= next_tag[1];
    end
  end

endmodule
