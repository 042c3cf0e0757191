// Region reset release

module reset_release (
  input  logic clk,
  input  logic scan_en,
  input  logic core_rst_n,
  output logic region_rst_n
);

  logic release_first;
  logic release_second;

  // Delay the timed core reset by two flops
  // These flops have no reset of their own and must stay out of the scan chains, because a zero
  // shifted through them would clear the region in the middle of a pattern.
  always_ff @(posedge clk) begin
    release_first  <= core_rst_n;
    release_second <= release_first;
  end

  // Hold the region out of reset while shifting
  assign region_rst_n = release_second | scan_en;

endmodule
