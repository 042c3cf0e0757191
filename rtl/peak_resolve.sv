// Peak conflict resolution

module peak_resolve
  import ecp_pkg::*;
(
  input  logic                                                      clk,
  input  logic                                                      rst_n,
  input  logic                                                      scan_en,
  input  logic [5*GROUPS+6:0]                                       position_advance,
  input  logic [5*GROUPS+6:0]                                       position_insert,
  input  logic [5*GROUPS+6:0]                                       chain_valid,
  input  logic [5*GROUPS+6:0]                                       chain_parity,
  input  logic [5*GROUPS+6:0]                                       chain_first,
  input  logic [5*GROUPS+6:0]                                       chain_last,
  input  logic [5*GROUPS+6:0][PIXELS_PER_CYCLE-1:0][PIXEL_BITS-1:0] chain_value,
  input  logic [(4*GROUPS+4)/GROUPS:0][2*PIXEL_BITS-1:0]            west_halo,
  input  logic [(4*GROUPS+4)/GROUPS:0][2*PIXEL_BITS-1:0]            east_halo,
  input  logic [5*GROUPS+6:3*GROUPS+4][PIXELS_PER_CYCLE-1:0]        candidate_chain,
  input  logic [1:0]                                                received_west_candidate,
  input  logic [1:0]                                                received_east_candidate,
  input  logic [1:0]                                                frame_table_en,
  input  logic [1:0]                                                frame_tag_high,
  output logic [CANDIDATE_SLOTS-1:0]                                cand_valid,
  output logic [CANDIDATE_SLOTS-1:0][COLUMN_BITS-1:0]               cand_column,
  output logic [CANDIDATE_SLOTS-1:0][8:0][PIXEL_BITS-1:0]           cand_window,
  output logic [ROW_BITS-1:0]                                       cand_row,
  output logic [TAG_BITS-1:0]                                       cand_tag,
  output logic                                                      cand_table_en,
  output logic                                                      row_done,
  output logic [ROW_BITS-1:0]                                       row_done_row,
  output logic [TAG_BITS-1:0]                                       row_done_tag
);

  localparam int P = PIXELS_PER_CYCLE;
  localparam int G = GROUPS;
  localparam int GROUP_BITS = $clog2(G);
  localparam int ABOVE_POSITION = DECISION_POSITION + G;
  localparam int EAST_CANDIDATE_POSITION = CANDIDATE_POSITION + 2;

  function automatic int halo_tap(input int position);
    return (position - (G + 1)) / G;
  endfunction

  logic [PIXEL_BITS-1:0]                 value [3][P+4];
  logic [P+3:0]                          above_candidate;
  logic [P+1:0]                          row_candidate;
  logic [P+1:0]                          above_link;
  logic [P+1:0]                          link;
  logic [PIXEL_BITS-1:0]                 centre [P];
  logic [P-1:0]                          touch;
  logic [P-1:0]                          bridge;
  logic [P-1:0]                          keep;
  logic [DECISION_POSITION+G+1:DECISION_POSITION+1][P-1:0] link_chain;
  logic                                  west_link;
  logic                                  east_link;
  logic [1:0][1:0]                       west_candidate;
  logic [2:0][1:0]                       east_candidate;
  logic                                  decision_valid;
  logic                                  decision_parity;
  logic                                  above_present;
  logic                                  below_present;
  logic                                  moving_in;
  logic                                  moving_out;
  logic [ROW_BITS-1:0]                   decision_row;
  logic [GROUP_BITS-1:0]                 decision_group;
  logic                                  row_parity;
  logic                                  window_clk;

  assign decision_valid = chain_valid[DECISION_POSITION];
  assign decision_parity = chain_parity[DECISION_POSITION];
  assign above_present = chain_valid[ABOVE_POSITION] & (chain_parity[ABOVE_POSITION] == decision_parity);
  assign below_present = chain_valid[DECISION_POSITION-G] & (chain_parity[DECISION_POSITION-G] == decision_parity);

  // Gather values around the decided row
  // Row 0 is the row above, row 1 the decided row and row 2 the row below. Column k holds local column
  // gP + k - 2.
  generate
    for (genvar row = 0; row < 3; row++) begin : g_value_row
      localparam int POSITION = DECISION_POSITION + G - row*G;
      localparam int TAP = halo_tap(POSITION);

      logic present;

      if (row == 0) begin : g_above
        assign present = above_present;
      end else if (row == 1) begin : g_centre
        assign present = decision_valid;
      end else begin : g_below
        assign present = below_present;
      end

      always_comb begin
        for (int k = 0; k < P + 4; k++) begin
          if (k < 2) begin
            value[row][k] = chain_first[DECISION_POSITION] ? west_halo[TAP][PIXEL_BITS*k +: PIXEL_BITS]
                                                          : chain_value[POSITION+1][P-2+k];
          end else if (k < P + 2) begin
            value[row][k] = chain_value[POSITION][k-2];
          end else begin
            value[row][k] = chain_last[DECISION_POSITION] ? east_halo[TAP][PIXEL_BITS*(k-P-2) +: PIXEL_BITS]
                                                         : chain_value[POSITION-1][k-P-2];
          end
          if (!present) begin
            value[row][k] = '0;
          end
        end
      end
    end
  endgenerate

  // Collect candidate flags of this row and the row above
  // Column k holds local column gP + k - 2, up to gP + P + 1 in the row above and up to gP + P - 1 in this row.
  always_comb begin
    for (int k = 0; k < P + 4; k++) begin
      if (k < 2) begin
        above_candidate[k] = chain_first[DECISION_POSITION] ? west_candidate[1][k]
                                                           : candidate_chain[ABOVE_POSITION+1][P-2+k];
      end else if (k < P + 2) begin
        above_candidate[k] = candidate_chain[ABOVE_POSITION][k-2];
      end else begin
        above_candidate[k] = chain_last[DECISION_POSITION] ? east_candidate[2][k-P-2]
                                                          : candidate_chain[ABOVE_POSITION-1][k-P-2];
      end
      above_candidate[k] = above_candidate[k] & above_present;
    end
    for (int k = 0; k < P + 2; k++) begin
      if (k < 2) begin
        row_candidate[k] = chain_first[DECISION_POSITION] ? west_candidate[0][k]
                                                         : candidate_chain[DECISION_POSITION+1][P-2+k];
      end else begin
        row_candidate[k] = candidate_chain[DECISION_POSITION][k-2];
      end
      row_candidate[k] = row_candidate[k] & decision_valid;
    end
  end

  // Collect the links of the row above
  // A link marks a pixel with a candidate of equal value in the row above it, which is the first half of a
  // tie bridge two rows long. Column k holds local column gP + k - 1.
  always_comb begin
    for (int k = 0; k < P + 2; k++) begin
      if (k == 0) begin
        above_link[k] = chain_first[DECISION_POSITION] ? west_link : link_chain[ABOVE_POSITION+1][P-1];
      end else if (k < P + 1) begin
        above_link[k] = link_chain[ABOVE_POSITION][k-1];
      end else begin
        above_link[k] = chain_last[DECISION_POSITION] ? east_link : link_chain[ABOVE_POSITION-1][0];
      end
      above_link[k] = above_link[k] & above_present;
    end
  end

  // Apply the drop rules
  always_comb begin
    for (int i = 0; i < P; i++) begin
      centre[i] = value[1][i+2];
      touch[i] = above_candidate[i+1] | above_candidate[i+2] | above_candidate[i+3] | row_candidate[i+1];

      // Bridge from two rows up through the row above
      bridge[i] = 1'b0;
      for (int offset = 0; offset < 3; offset++) begin
        if (above_link[i+offset] && value[0][i+1+offset] == centre[i]) begin
          bridge[i] = 1'b1;
        end
      end

      // Bridge from two columns left in the row above
      if (above_candidate[i] && value[0][i] == centre[i]
          && (value[0][i+1] == centre[i] || value[1][i+1] == centre[i])) begin
        bridge[i] = 1'b1;
      end

      // Bridge from two columns right in the row above
      if (above_candidate[i+4] && value[0][i+4] == centre[i]
          && (value[0][i+3] == centre[i] || value[1][i+3] == centre[i])) begin
        bridge[i] = 1'b1;
      end

      // Bridge from two columns left in this row
      if (row_candidate[i] && value[1][i] == centre[i]
          && (value[0][i+1] == centre[i] || value[1][i+1] == centre[i] || value[2][i+1] == centre[i])) begin
        bridge[i] = 1'b1;
      end

      keep[i] = row_candidate[i+2] & ~touch[i] & ~bridge[i];
    end
  end

  // Link this row for the row below
  always_comb begin
    for (int k = 0; k < P + 2; k++) begin
      link[k] = 1'b0;
      for (int offset = 0; offset < 3; offset++) begin
        if (above_candidate[k+offset] && value[0][k+offset] == value[1][k+1]) begin
          link[k] = 1'b1;
        end
      end
      link[k] = link[k] & decision_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (position_advance[DECISION_POSITION+1]) begin
      link_chain[DECISION_POSITION+1] <= link[P:1];
    end
    for (int position = DECISION_POSITION + 2; position <= ABOVE_POSITION + 1; position++) begin
      if (position_advance[position]) begin
        link_chain[position] <= link_chain[position-1];
      end
    end
  end

  // Carry the edge links to the next row
  assign moving_out = position_advance[DECISION_POSITION+1] & ~position_insert[DECISION_POSITION+1] & decision_valid;

  always_ff @(posedge clk) begin
    if (moving_out & chain_first[DECISION_POSITION]) begin
      west_link <= link[0];
    end
    if (moving_out & chain_last[DECISION_POSITION]) begin
      east_link <= link[P+1];
    end
  end

  // Take the neighbours' candidate flags
  // The west flags of a row arrive G + 1 positions after its own flags were made, which sets the decision
  // position. The east flags arrive early and are caught at position CANDIDATE_POSITION + 2 before the next
  // row's flags replace them.
  always_ff @(posedge clk) begin
    if (position_advance[DECISION_POSITION] & ~position_insert[DECISION_POSITION]
        & chain_valid[DECISION_POSITION-1] & chain_first[DECISION_POSITION-1]) begin
      west_candidate[0] <= received_west_candidate;
    end
    if (position_advance[ABOVE_POSITION] & ~position_insert[ABOVE_POSITION]
        & chain_valid[ABOVE_POSITION-1] & chain_first[ABOVE_POSITION-1]) begin
      west_candidate[1] <= west_candidate[0];
    end
    for (int tap = 0; tap < 3; tap++) begin
      if (position_advance[EAST_CANDIDATE_POSITION + tap*G] & ~position_insert[EAST_CANDIDATE_POSITION + tap*G]
          & chain_valid[EAST_CANDIDATE_POSITION + tap*G - 1] & chain_last[EAST_CANDIDATE_POSITION + tap*G - 1]) begin
        east_candidate[tap] <= (tap == 0) ? received_east_candidate : east_candidate[tap-1];
      end
    end
  end

  // Count rows and groups at the decision
  assign moving_in = position_advance[DECISION_POSITION] & ~position_insert[DECISION_POSITION]
                     & chain_valid[DECISION_POSITION-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_row <= '0;
      decision_group <= '0;
      row_parity <= 1'b1;
    end else if (moving_in) begin
      if (chain_first[DECISION_POSITION-1]) begin
        decision_group <= '0;
        row_parity <= chain_parity[DECISION_POSITION-1];
        if (chain_parity[DECISION_POSITION-1] != row_parity) begin
          decision_row <= '0;
        end else begin
          decision_row <= decision_row + 1'b1;
        end
      end else begin
        decision_group <= decision_group + 1'b1;
      end
    end
  end

  // Register the candidates
  // Two kept pixels are never neighbours in a row, so slot j takes the kept one of columns 2j and 2j + 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= '0;
      row_done <= 1'b0;
      cand_row <= '0;
      cand_tag <= '0;
      cand_table_en <= 1'b0;
    end else begin
      row_done <= moving_out & chain_last[DECISION_POSITION];
      for (int slot = 0; slot < CANDIDATE_SLOTS; slot++) begin
        cand_valid[slot] <= moving_out & (keep[2*slot] | keep[2*slot+1]);
      end
      if (moving_out) begin
        cand_row <= decision_row;
        cand_tag <= {frame_tag_high[decision_parity], decision_parity};
        cand_table_en <= frame_table_en[decision_parity];
      end
    end
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (moving_out & (|keep)),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  generate
    for (genvar slot = 0; slot < CANDIDATE_SLOTS; slot++) begin : g_slot
      always_ff @(posedge window_clk) begin
        cand_column[slot] <= COLUMN_BITS'(int'(decision_group) * P + 2*slot + int'(keep[2*slot+1]));
      end

      for (genvar dy = 0; dy < 3; dy++) begin : g_row
        for (genvar dx = 0; dx < 3; dx++) begin : g_column
          always_ff @(posedge window_clk) begin
            cand_window[slot][3*dy+dx] <= keep[2*slot+1] ? value[dy][2*slot+2+dx] : value[dy][2*slot+1+dx];
          end
        end
      end
    end
  endgenerate

  assign row_done_row = cand_row;
  assign row_done_tag = cand_tag;

endmodule
