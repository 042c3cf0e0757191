// Line buffer

module line_buffer
  import ecp_pkg::*;
(
  input  logic                                                             clk,
  input  logic                                                             rst_n,
  input  logic                                                             scan_en,
  input  logic                                                             corrected_valid,
  input  logic                                                             corrected_first,
  input  logic                                                             corrected_last,
  input  logic                                                             corrected_frame_end,
  input  logic                                                             corrected_parity,
  input  logic [PIXELS_PER_CYCLE-1:0][PIXEL_BITS-1:0]                      corrected_data,
  input  logic [2*PIXEL_BITS-1:0]                                          received_west_value,
  input  logic [2*PIXEL_BITS-1:0]                                          received_east_value,
  output logic [2*PIXEL_BITS-1:0]                                          send_west_value,
  output logic                                                             send_west_load,
  output logic [2*PIXEL_BITS-1:0]                                          send_east_value,
  output logic                                                             send_east_load,
  output logic [5*GROUPS+6:0]                                              position_advance,
  output logic [5*GROUPS+6:0]                                              position_insert,
  output logic [5*GROUPS+6:0]                                              chain_valid,
  output logic [5*GROUPS+6:0]                                              chain_parity,
  output logic [5*GROUPS+6:0]                                              chain_first,
  output logic [5*GROUPS+6:0]                                              chain_last,
  output logic [5*GROUPS+6:0][PIXELS_PER_CYCLE-1:0][PIXEL_BITS-1:0]        chain_value,
  output logic [(4*GROUPS+4)/GROUPS:0][2*PIXEL_BITS-1:0]                   west_halo,
  output logic [(4*GROUPS+4)/GROUPS:0][2*PIXEL_BITS-1:0]                   east_halo
);

  localparam int P = PIXELS_PER_CYCLE;
  localparam int G = GROUPS;
  localparam int FLUSH_CYCLES = DECISION_POSITION + 1;
  localparam int FLUSH_BITS = $clog2(FLUSH_CYCLES + 1);
  localparam int HALO_FIRST_POSITION = G + 1;
  localparam int EAST_ENTRY_POSITION = 2;

  logic [FLUSH_BITS-1:0]         flush_count;
  logic                          flush_parity;
  logic                          partial;
  logic [CHAIN_LENGTH-1:0]       frozen;
  logic [CHAIN_LENGTH-1:0]       position_clk;
  logic [2*PIXEL_BITS-1:0]       east_entry;

  // Send the edge columns to the neighbours
  assign send_west_value = {corrected_data[1], corrected_data[0]};
  assign send_west_load = corrected_valid & corrected_first;
  assign send_east_value = {corrected_data[P-1], corrected_data[P-2]};
  assign send_east_load = corrected_valid & corrected_last;

  // Time the flush of the last rows
  // After the last beat of row 127 the chain keeps moving every cycle for a fixed time, whether or not the
  // next frame has started, so the frame's last decisions never wait for more pixels.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
      flush_parity <= 1'b0;
    end else if (corrected_valid & corrected_frame_end) begin
      flush_count <= FLUSH_BITS'(FLUSH_CYCLES);
      flush_parity <= corrected_parity;
    end else if (flush_count != '0) begin
      flush_count <= flush_count - 1'b1;
    end
  end

  assign partial = (flush_count != '0) & ~corrected_valid;

  // Decide which positions move
  // In a flush cycle without a pixel the beats of the next frame stay put and only the older part of the
  // chain moves on, with an empty beat inserted where the two parts meet. Rows of the new frame therefore
  // keep their spacing of exactly G positions.
  always_comb begin
    for (int position = 0; position < CHAIN_LENGTH; position++) begin
      frozen[position] = chain_valid[position] & (chain_parity[position] != flush_parity);
      position_advance[position] = corrected_valid | (partial & ~frozen[position]);
      if (position == 0) begin
        position_insert[position] = partial & ~frozen[position];
      end else begin
        position_insert[position] = partial & ~frozen[position] & frozen[position-1];
      end
    end
  end

  // Shift beats along the chain
  generate
    for (genvar position = 0; position < CHAIN_LENGTH; position++) begin : g_position
      logic                               valid_q;
      logic                               parity_q;
      logic                               first_q;
      logic                               last_q;
      logic [P-1:0][PIXEL_BITS-1:0]       value_q;
      logic                               source_valid;
      logic                               source_parity;
      logic                               source_first;
      logic                               source_last;
      logic [P-1:0][PIXEL_BITS-1:0]       source_value;

      if (position == 0) begin : g_entry
        assign source_valid = corrected_valid;
        assign source_parity = corrected_parity;
        assign source_first = corrected_first;
        assign source_last = corrected_last;
        assign source_value = corrected_data;
      end else begin : g_shift
        assign source_valid = chain_valid[position-1];
        assign source_parity = chain_parity[position-1];
        assign source_first = chain_first[position-1];
        assign source_last = chain_last[position-1];
        assign source_value = chain_value[position-1];
      end

      // Open the gate while rst_n is low so that the control flops see their clear on a clock
      // edge too. A two-state simulator misses a clear that arrives with no falling edge.
      clock_gate u_gate (
        .clk         (clk),
        .enable      (position_advance[position] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (position_clk[position])
      );

      always_ff @(posedge position_clk[position] or negedge rst_n) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
          parity_q <= 1'b0;
          first_q <= 1'b0;
          last_q <= 1'b0;
        end else if (position_insert[position]) begin
          valid_q <= 1'b0;
          first_q <= 1'b0;
          last_q <= 1'b0;
        end else begin
          valid_q <= source_valid;
          parity_q <= source_parity;
          first_q <= source_first;
          last_q <= source_last;
        end
      end

      always_ff @(posedge position_clk[position]) begin
        value_q <= source_value;
      end

      assign chain_valid[position] = valid_q;
      assign chain_parity[position] = parity_q;
      assign chain_first[position] = first_q;
      assign chain_last[position] = last_q;
      assign chain_value[position] = value_q;
    end
  endgenerate

  // Take the east columns early
  // The east neighbour sends columns 32 and 33 when a row starts and replaces them G beats later, so they
  // are caught as the row's last beat reaches position 2, before the next row's values arrive.
  logic east_entry_clk;

  clock_gate u_east_entry_gate (
    .clk         (clk),
    .enable      (position_advance[EAST_ENTRY_POSITION] & ~position_insert[EAST_ENTRY_POSITION]
                  & chain_valid[EAST_ENTRY_POSITION-1] & chain_last[EAST_ENTRY_POSITION-1]),
    .test_enable (scan_en),
    .gated_clk   (east_entry_clk)
  );

  always_ff @(posedge east_entry_clk) begin
    east_entry <= received_east_value;
  end

  // Carry neighbour columns with their rows
  // Tap j sits at position G + 1 + jG and holds the neighbour columns of the row whose first (west) or last
  // (east) beat passed it most recently. The west columns of a row arrive two cycles after its last beat
  // left the correction, so the first tap is G + 1 positions deep.
  generate
    for (genvar tap = 0; tap < HALO_TAPS; tap++) begin : g_halo_tap
      localparam int POSITION = HALO_FIRST_POSITION + tap*G;

      logic                    west_clk;
      logic                    east_clk;
      logic [2*PIXEL_BITS-1:0] west_q;
      logic [2*PIXEL_BITS-1:0] east_q;
      logic [2*PIXEL_BITS-1:0] west_source;
      logic [2*PIXEL_BITS-1:0] east_source;

      if (tap == 0) begin : g_first
        assign west_source = received_west_value;
        assign east_source = east_entry;
      end else begin : g_next
        assign west_source = west_halo[tap-1];
        assign east_source = east_halo[tap-1];
      end

      clock_gate u_west_gate (
        .clk         (clk),
        .enable      (position_advance[POSITION] & ~position_insert[POSITION]
                      & chain_valid[POSITION-1] & chain_first[POSITION-1]),
        .test_enable (scan_en),
        .gated_clk   (west_clk)
      );

      clock_gate u_east_gate (
        .clk         (clk),
        .enable      (position_advance[POSITION] & ~position_insert[POSITION]
                      & chain_valid[POSITION-1] & chain_last[POSITION-1]),
        .test_enable (scan_en),
        .gated_clk   (east_clk)
      );

      always_ff @(posedge west_clk) begin
        west_q <= west_source;
      end

      always_ff @(posedge east_clk) begin
        east_q <= east_source;
      end

      assign west_halo[tap] = west_q;
      assign east_halo[tap] = east_q;
    end
  endgenerate

endmodule
