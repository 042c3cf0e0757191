// Event output stage

module event_output
  import ecp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  beat_valid,
  input  logic [EVENT_BITS-1:0] beat_data,
  input  logic                  beat_last,
  output logic                  beat_ready,

  output logic                  evt_valid,
  output logic [EVENT_BITS-1:0] evt_data,
  output logic                  evt_last,
  input  logic                  evt_ready
);

  logic                  spare_valid;
  logic [EVENT_BITS-1:0] spare_data;
  logic                  spare_last;
  logic                  output_free;

  // Take a beat only while the spare register is free, to keep evt_ready out of the merger.
  assign beat_ready = !spare_valid;
  assign output_free = !evt_valid || evt_ready;

  // Drive the output register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_data <= '0;
      evt_last <= 1'b0;
    end else if (output_free) begin
      if (spare_valid) begin
        evt_valid <= 1'b1;
        evt_data <= spare_data;
        evt_last <= spare_last;
      end else begin
        evt_valid <= beat_valid;
        evt_last <= beat_valid && beat_last;
        if (beat_valid) begin
          evt_data <= beat_data;
        end
      end
    end
  end

  // Catch a beat during a stall

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (output_free) begin
      spare_valid <= 1'b0;
    end else if (beat_valid) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free && !spare_valid && beat_valid) begin
      spare_data <= beat_data;
      spare_last <= beat_last;
    end
  end

endmodule
