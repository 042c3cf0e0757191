// Peak detection

module peak_detect
  import ecp_pkg::*;
(
  input  logic                                                      clk,
  input  logic [5*GROUPS+6:0]                                       position_advance,
  input  logic [5*GROUPS+6:0]                                       position_insert,
  input  logic [5*GROUPS+6:0]                                       chain_valid,
  input  logic [5*GROUPS+6:0]                                       chain_parity,
  input  logic [5*GROUPS+6:0]                                       chain_first,
  input  logic [5*GROUPS+6:0]                                       chain_last,
  input  logic [5*GROUPS+6:0][PIXELS_PER_CYCLE-1:0][PIXEL_BITS-1:0] chain_value,
  input  logic [(4*GROUPS+4)/GROUPS:0][2*PIXEL_BITS-1:0]            west_halo,
  input  logic [(4*GROUPS+4)/GROUPS:0][2*PIXEL_BITS-1:0]            east_halo,
  input  logic [1:0][PIXEL_BITS-1:0]                                frame_threshold,
  output logic [5*GROUPS+6:3*GROUPS+4][PIXELS_PER_CYCLE-1:0]        candidate_chain,
  output logic [1:0]                                                send_west_candidate,
  output logic                                                      send_west_candidate_load,
  output logic [1:0]                                                send_east_candidate,
  output logic                                                      send_east_candidate_load
);

  localparam int P = PIXELS_PER_CYCLE;
  localparam int G = GROUPS;
  localparam int MAXIMUM_LAST = CANDIDATE_POSITION + G + 1;
  localparam int MAXIMUM_HALO_TAPS = 3;

  // Row taps for the halo columns
  function automatic int halo_tap(input int position);
    return (position - (G + 1)) / G;
  endfunction

  function automatic int maximum_tap(input int position);
    return (position - (MAXIMUM_POSITION + 1)) / G;
  endfunction

  logic [PIXEL_BITS-1:0]                window_value [3][P+4];
  logic [PIXEL_BITS-1:0]                window_threshold;
  logic [P+1:0]                         maximum;
  logic [MAXIMUM_LAST:MAXIMUM_POSITION+1][P-1:0] maximum_chain;
  logic [MAXIMUM_HALO_TAPS-1:0]         west_maximum;
  logic [MAXIMUM_HALO_TAPS-1:0]         east_maximum;
  logic [PIXEL_BITS-1:0]                candidate_value [3][P+2];
  logic [P+1:0]                         candidate_maximum [3];
  logic [P-1:0]                         shoulder;
  logic [P-1:0]                         candidate;

  // Gather the 3x3 neighbourhoods of the maximum row
  // Row 0 is the row above, row 1 the row being tested and row 2 the row below. Column k holds local column
  // gP + k - 2, and a row of another frame or an empty beat reads as zero.
  generate
    for (genvar row = 0; row < 3; row++) begin : g_window_row
      localparam int POSITION = MAXIMUM_POSITION + G - row*G;
      localparam int TAP = halo_tap(POSITION);

      logic present;

      assign present = chain_valid[POSITION] & (chain_parity[POSITION] == chain_parity[MAXIMUM_POSITION]);

      always_comb begin
        for (int k = 0; k < P + 4; k++) begin
          if (k < 2) begin
            window_value[row][k] = chain_first[MAXIMUM_POSITION] ? west_halo[TAP][PIXEL_BITS*k +: PIXEL_BITS]
                                                                : chain_value[POSITION+1][P-2+k];
          end else if (k < P + 2) begin
            window_value[row][k] = chain_value[POSITION][k-2];
          end else begin
            window_value[row][k] = chain_last[MAXIMUM_POSITION] ? east_halo[TAP][PIXEL_BITS*(k-P-2) +: PIXEL_BITS]
                                                               : chain_value[POSITION-1][k-P-2];
          end
          if (!present) begin
            window_value[row][k] = '0;
          end
        end
      end
    end
  endgenerate

  assign window_threshold = frame_threshold[chain_parity[MAXIMUM_POSITION]];

  // Test local maxima
  // Columns -1 and P are tested too, because the first and last beats of a row need the maxima of the
  // neighbour columns, which no stripe sends.
  always_comb begin
    for (int k = 1; k < P + 3; k++) begin
      maximum[k-1] = chain_valid[MAXIMUM_POSITION] & (window_value[1][k] > window_threshold);
      for (int row = 0; row < 3; row++) begin
        for (int offset = 0; offset < 3; offset++) begin
          if (window_value[1][k] < window_value[row][k-1+offset]) begin
            maximum[k-1] = 1'b0;
          end
        end
      end
    end
  end

  // Pass maxima down the chain
  always_ff @(posedge clk) begin
    if (position_advance[MAXIMUM_POSITION+1]) begin
      maximum_chain[MAXIMUM_POSITION+1] <= maximum[P:1];
    end
    for (int position = MAXIMUM_POSITION + 2; position <= MAXIMUM_LAST; position++) begin
      if (position_advance[position]) begin
        maximum_chain[position] <= maximum_chain[position-1];
      end
    end
  end

  // Carry the maxima of the neighbour columns with their rows
  generate
    for (genvar tap = 0; tap < MAXIMUM_HALO_TAPS; tap++) begin : g_maximum_tap
      localparam int POSITION = MAXIMUM_POSITION + 1 + tap*G;

      logic moving;

      assign moving = position_advance[POSITION] & ~position_insert[POSITION] & chain_valid[POSITION-1];

      always_ff @(posedge clk) begin
        if (moving & chain_first[POSITION-1]) begin
          west_maximum[tap] <= (tap == 0) ? maximum[0] : west_maximum[tap-1];
        end
        if (moving & chain_last[POSITION-1]) begin
          east_maximum[tap] <= (tap == 0) ? maximum[P+1] : east_maximum[tap-1];
        end
      end
    end
  endgenerate

  // Gather values and maxima around the candidate row
  // Column k holds local column gP + k - 1.
  generate
    for (genvar row = 0; row < 3; row++) begin : g_candidate_row
      localparam int POSITION = CANDIDATE_POSITION + G - row*G;
      localparam int TAP = halo_tap(POSITION);
      localparam int FLAG_TAP = maximum_tap(POSITION);

      logic present;

      assign present = chain_valid[POSITION] & (chain_parity[POSITION] == chain_parity[CANDIDATE_POSITION]);

      always_comb begin
        for (int k = 0; k < P + 2; k++) begin
          if (k == 0) begin
            candidate_value[row][k] = chain_first[CANDIDATE_POSITION] ? west_halo[TAP][PIXEL_BITS +: PIXEL_BITS]
                                                                     : chain_value[POSITION+1][P-1];
            candidate_maximum[row][k] = chain_first[CANDIDATE_POSITION] ? west_maximum[FLAG_TAP]
                                                                       : maximum_chain[POSITION+1][P-1];
          end else if (k < P + 1) begin
            candidate_value[row][k] = chain_value[POSITION][k-1];
            candidate_maximum[row][k] = maximum_chain[POSITION][k-1];
          end else begin
            candidate_value[row][k] = chain_last[CANDIDATE_POSITION] ? east_halo[TAP][0 +: PIXEL_BITS]
                                                                    : chain_value[POSITION-1][0];
            candidate_maximum[row][k] = chain_last[CANDIDATE_POSITION] ? east_maximum[FLAG_TAP]
                                                                      : maximum_chain[POSITION-1][0];
          end
          if (!present) begin
            candidate_value[row][k] = '0;
            candidate_maximum[row][k] = 1'b0;
          end
        end
      end
    end
  endgenerate

  // Drop shoulders
  always_comb begin
    for (int i = 0; i < P; i++) begin
      shoulder[i] = 1'b0;
      for (int row = 0; row < 3; row++) begin
        for (int offset = 0; offset < 3; offset++) begin
          if (!(row == 1 && offset == 1)
              && candidate_value[row][i+offset] == candidate_value[1][i+1]
              && !candidate_maximum[row][i+offset]) begin
            shoulder[i] = 1'b1;
          end
        end
      end
      candidate[i] = chain_valid[CANDIDATE_POSITION] & candidate_maximum[1][i+1] & ~shoulder[i];
    end
  end

  // Pass candidate flags down the chain
  always_ff @(posedge clk) begin
    if (position_advance[CANDIDATE_POSITION+1]) begin
      candidate_chain[CANDIDATE_POSITION+1] <= candidate;
    end
    for (int position = CANDIDATE_POSITION + 2; position < CHAIN_LENGTH; position++) begin
      if (position_advance[position]) begin
        candidate_chain[position] <= candidate_chain[position-1];
      end
    end
  end

  // Send the edge candidates to the neighbours
  assign send_west_candidate = candidate[1:0];
  assign send_east_candidate = candidate[P-1:P-2];
  assign send_west_candidate_load = position_advance[CANDIDATE_POSITION+1] & ~position_insert[CANDIDATE_POSITION+1]
                                    & chain_valid[CANDIDATE_POSITION] & chain_first[CANDIDATE_POSITION];
  assign send_east_candidate_load = position_advance[CANDIDATE_POSITION+1] & ~position_insert[CANDIDATE_POSITION+1]
                                    & chain_valid[CANDIDATE_POSITION] & chain_last[CANDIDATE_POSITION];

endmodule
