// Reset synchroniser

module reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // Pass the pin through two flops
  // The pin has no asynchronous path to the output. The reset net therefore asserts and releases on
  // a clock edge that STA times, and the pin must be held low for at least four clock cycles.
  always_ff @(posedge clk) begin
    first_stage  <= reset_pin_n;
    second_stage <= first_stage;
  end

  assign reset_n = second_stage;

endmodule
