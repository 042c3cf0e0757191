// AXI clock divider

module clock_divider (
  input  logic clk,
  input  logic core_reset_n,
  input  logic axi_reset_n,
  input  logic scan_en,
  output logic axi_clk,
  output logic axi_phase
);

  logic either_released;
  logic divider_reset_n;
  logic gate_enable;

  // Clear only while both resets are asserted
  // The OR is registered because one reset can assert at the same edge as the other releases, and
  // the unregistered OR of the two could then glitch low and shift the phase of axi_clk.
  always_ff @(posedge clk) begin
    either_released <= core_reset_n | axi_reset_n;
  end

  // Hold the divider out of reset while shifting
  assign divider_reset_n = either_released | scan_en;

  // Open the gate every second cycle
  always_ff @(posedge clk or negedge divider_reset_n) begin
    if (!divider_reset_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= ~gate_enable;
    end
  end

  // Mark the cycle that ends with an axi_clk edge
  // This toggle duplicates gate_enable on purpose, so that the pin register can sit at the left
  // edge while the enable register stays beside the clock gate.
  always_ff @(posedge clk or negedge divider_reset_n) begin
    if (!divider_reset_n) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= ~axi_phase;
    end
  end

  // Gate the core clock
  // The enable register changes only while clk is high and the gate's latch is closed, which keeps
  // runt pulses off axi_clk.
  // Run axi_clk at the core rate while the divider is cleared, so that the AXI slave's flops see a
  // clock edge during the reset window and not only the falling edge of their reset.
  clock_gate u_axi_clock_gate (
    .clk         (clk),
    .enable      (gate_enable | ~divider_reset_n),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule
