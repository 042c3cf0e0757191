// Pixel correction

module pixel_correct
  import ecp_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        scan_en,
  input  logic                                        beat_valid,
  input  logic                                        beat_first,
  input  logic                                        beat_last,
  input  logic                                        beat_frame_end,
  input  logic                                        beat_parity,
  input  logic [ROW_BITS-1:0]                         beat_row,
  input  logic [$clog2(GROUPS)-1:0]                   beat_group,
  input  logic                                        beat_correct_en,
  input  logic [PIXELS_PER_CYCLE-1:0][PIXEL_BITS-1:0] beat_data,
  input  logic                                        map_req_valid,
  input  logic                                        map_req_write,
  input  logic                                        map_req_select,
  input  logic [8:0]                                  map_req_addr,
  input  logic [63:0]                                 map_req_wdata,
  input  logic [63:0]                                 map_req_mask,
  output logic                                        map_req_done,
  output logic [63:0]                                 map_rdata,
  output logic                                        corrected_valid,
  output logic                                        corrected_first,
  output logic                                        corrected_last,
  output logic                                        corrected_frame_end,
  output logic                                        corrected_parity,
  output logic [PIXELS_PER_CYCLE-1:0][PIXEL_BITS-1:0] corrected_data
);

  localparam int P = PIXELS_PER_CYCLE;
  localparam int WORD_BEATS = 8 / P;
  localparam int SLICE_BITS = 8 * P;
  localparam int HOLD_BITS = 64 - SLICE_BITS;
  localparam int GAIN_ONE = 128;

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic frame_end;
    logic parity;
    logic correct_en;
    logic word_start;
  } beat_control_t;

  beat_control_t                      request_control;
  beat_control_t                      access_control;
  beat_control_t                      word_control;
  logic                               difference_valid;
  logic                               difference_first;
  logic                               difference_last;
  logic                               difference_frame_end;
  logic                               difference_parity;
  logic [P-1:0][PIXEL_BITS-1:0]       request_data;
  logic [P-1:0][PIXEL_BITS-1:0]       access_data;
  logic [P-1:0][PIXEL_BITS-1:0]       word_data;
  logic [P-1:0][PIXEL_BITS-1:0]       difference;
  logic [P-1:0][7:0]                  difference_gain;
  logic [P-1:0][19:0]                 scaled;
  logic                               pixel_read;
  logic                               map_grant;
  logic                               map_access;
  logic                               map_read_done;
  logic                               map_select;
  logic                               rdata_select;
  logic                               offset_enable;
  logic                               gain_enable;
  logic                               sram_write;
  logic [8:0]                         sram_address;
  logic                               offset_pin_enable;
  logic                               gain_pin_enable;
  logic                               offset_read;
  logic                               gain_read;
  logic [63:0]                        offset_dout;
  logic [63:0]                        gain_dout;
  logic [63:0]                        offset_word;
  logic [63:0]                        gain_word;
  logic                               offset_word_clk;
  logic                               gain_word_clk;
  logic [SLICE_BITS-1:0]              offset_slice;
  logic [SLICE_BITS-1:0]              gain_slice;
  logic [1:0]                         word_in_row;
  logic                               word_start;

  // Locate the beat in its map word
  assign word_in_row = 2'(int'(beat_group) / WORD_BEATS);
  assign word_start = (int'(beat_group) % WORD_BEATS) == 0;

  // Claim the maps for pixels or the port
  // A map access is granted only where no pixel read is set up, and never twice for one request: the port
  // holds valid until done, and a read's done comes a cycle after its access.
  assign pixel_read = beat_valid & beat_correct_en & word_start;
  assign map_grant = map_req_valid & ~pixel_read & ~map_access & ~map_read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_enable <= 1'b0;
      gain_enable <= 1'b0;
      sram_write <= 1'b0;
      map_access <= 1'b0;
      map_select <= 1'b0;
      map_read_done <= 1'b0;
      rdata_select <= 1'b0;
      offset_read <= 1'b0;
      gain_read <= 1'b0;
    end else begin
      offset_enable <= pixel_read | (map_grant & ~map_req_select);
      gain_enable <= pixel_read | (map_grant & map_req_select);
      sram_write <= map_grant & map_req_write;
      map_access <= map_grant;
      map_read_done <= map_access & map_req_valid & ~sram_write;
      offset_read <= offset_pin_enable & ~sram_write;
      gain_read <= gain_pin_enable & ~sram_write;
      if (map_grant) begin
        map_select <= map_req_select;
      end
      if (map_access & ~sram_write) begin
        rdata_select <= map_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_read) begin
      sram_address <= {beat_row, word_in_row};
    end else if (map_grant) begin
      sram_address <= map_req_addr;
    end
  end

  // Drop a port access withdrawn by the time-out
  // This single gate in front of the enable pins keeps a write from landing after the station has given up.
  assign offset_pin_enable = offset_enable & (~map_access | map_req_valid);
  assign gain_pin_enable = gain_enable & (~map_access | map_req_valid);

  assign map_req_done = map_req_valid & ((map_access & sram_write) | map_read_done);

  // Offset and gain maps
  sram_512x64 u_offset_map (
    .clk        (clk),
    .enable     (offset_pin_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (map_req_wdata),
    .write_mask (map_req_mask),
    .read_data  (offset_dout)
  );

  sram_512x64 u_gain_map (
    .clk        (clk),
    .enable     (gain_pin_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (map_req_wdata),
    .write_mask (map_req_mask),
    .read_data  (gain_dout)
  );

  // Capture the read words
  clock_gate u_offset_word_gate (
    .clk         (clk),
    .enable      (offset_read),
    .test_enable (scan_en),
    .gated_clk   (offset_word_clk)
  );

  clock_gate u_gain_word_gate (
    .clk         (clk),
    .enable      (gain_read),
    .test_enable (scan_en),
    .gated_clk   (gain_word_clk)
  );

  always_ff @(posedge offset_word_clk) begin
    offset_word <= offset_dout;
  end

  always_ff @(posedge gain_word_clk) begin
    gain_word <= gain_dout;
  end

  assign map_rdata = rdata_select ? gain_word : offset_word;

  // Carry the beat alongside the map read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_control <= '0;
      access_control <= '0;
      word_control <= '0;
    end else begin
      request_control <= '{beat_valid, beat_first, beat_last, beat_frame_end, beat_parity, beat_correct_en, word_start};
      access_control <= request_control;
      word_control <= access_control;
    end
  end

  always_ff @(posedge clk) begin
    request_data <= beat_data;
    access_data <= request_data;
    word_data <= access_data;
  end

  // Pick the map entries of the beat
  generate
    if (HOLD_BITS == 0) begin : g_whole_word
      assign offset_slice = offset_word;
      assign gain_slice = gain_word;
    end else begin : g_shared_word
      logic [HOLD_BITS-1:0] offset_hold;
      logic [HOLD_BITS-1:0] gain_hold;
      logic                 hold_clk;

      clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (word_control.valid),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
      );

      // Keep the rest of the word for the next beats
      // The word register may take a port read in the free cycle, so the later beats of a word read this copy.
      always_ff @(posedge hold_clk) begin
        if (word_control.word_start) begin
          offset_hold <= offset_word[63:SLICE_BITS];
          gain_hold <= gain_word[63:SLICE_BITS];
        end else begin
          offset_hold <= HOLD_BITS'(offset_hold >> SLICE_BITS);
          gain_hold <= HOLD_BITS'(gain_hold >> SLICE_BITS);
        end
      end

      assign offset_slice = word_control.word_start ? offset_word[SLICE_BITS-1:0] : offset_hold[SLICE_BITS-1:0];
      assign gain_slice = word_control.word_start ? gain_word[SLICE_BITS-1:0] : gain_hold[SLICE_BITS-1:0];
    end
  endgenerate

  // Subtract the offset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      difference_first <= 1'b0;
      difference_last <= 1'b0;
      difference_frame_end <= 1'b0;
      difference_parity <= 1'b0;
    end else begin
      difference_valid <= word_control.valid;
      difference_first <= word_control.first;
      difference_last <= word_control.last;
      difference_frame_end <= word_control.frame_end;
      difference_parity <= word_control.parity;
    end
  end

  generate
    for (genvar i = 0; i < P; i++) begin : g_offset
      always_ff @(posedge clk) begin
        if (!word_control.correct_en) begin
          difference[i] <= word_data[i];
          difference_gain[i] <= 8'(GAIN_ONE);
        end else if (word_data[i] < {4'd0, offset_slice[8*i +: 8]}) begin
          difference[i] <= '0;
          difference_gain[i] <= gain_slice[8*i +: 8];
        end else begin
          difference[i] <= word_data[i] - {4'd0, offset_slice[8*i +: 8]};
          difference_gain[i] <= gain_slice[8*i +: 8];
        end
      end
    end
  endgenerate

  // Apply the gain with rounding and clamp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_valid <= 1'b0;
      corrected_first <= 1'b0;
      corrected_last <= 1'b0;
      corrected_frame_end <= 1'b0;
      corrected_parity <= 1'b0;
    end else begin
      corrected_valid <= difference_valid;
      corrected_first <= difference_first;
      corrected_last <= difference_last;
      corrected_frame_end <= difference_frame_end;
      corrected_parity <= difference_parity;
    end
  end

  generate
    for (genvar i = 0; i < P; i++) begin : g_gain
      assign scaled[i] = {8'd0, difference[i]} * {12'd0, difference_gain[i]} + 20'd64;

      always_ff @(posedge clk) begin
        corrected_data[i] <= scaled[i][19] ? {PIXEL_BITS{1'b1}} : scaled[i][18:7];
      end
    end
  endgenerate

endmodule
