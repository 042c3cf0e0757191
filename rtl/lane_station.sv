// Event lane station

module lane_station
  import ecp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic [EVENT_BITS-1:0] in_word,
  input  logic [TAG_BITS-1:0]   in_frontier_tag,
  input  logic [ROW_BITS-1:0]   in_frontier_row,

  output logic                  out_valid,
  output logic [EVENT_BITS-1:0] out_word,
  output logic [TAG_BITS-1:0]   out_frontier_tag,
  output logic [ROW_BITS-1:0]   out_frontier_row
);

  // Register valid and frontier
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid        <= 1'b0;
      out_frontier_tag <= '0;
      out_frontier_row <= '0;
    end else begin
      out_valid        <= in_valid;
      out_frontier_tag <= in_frontier_tag;
      out_frontier_row <= in_frontier_row;
    end
  end

  // Register event word
  always_ff @(posedge clk) begin
    out_word <= in_word;
  end

endmodule
