// Halo link

module halo_link
  import ecp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pin_valid,
  input  logic                    pin_row_start,
  input  logic                    pin_frame_start,
  input  logic [2*PIXEL_BITS-1:0] send_west_value,
  input  logic                    send_west_load,
  input  logic [2*PIXEL_BITS-1:0] send_east_value,
  input  logic                    send_east_load,
  input  logic [1:0]              send_west_candidate,
  input  logic                    send_west_candidate_load,
  input  logic [1:0]              send_east_candidate,
  input  logic                    send_east_candidate_load,
  output logic [2*PIXEL_BITS-1:0] received_west_value,
  output logic [2*PIXEL_BITS-1:0] received_east_value,
  output logic [1:0]              received_west_candidate,
  output logic [1:0]              received_east_candidate,
  output logic                    misaligned_set,
  output logic                    west_live,
  output logic [2:0]              west_control,
  output logic [2:0]              west_far_control,
  output logic                    east_live,
  output logic [2:0]              east_control,
  output logic [2:0]              east_far_control,
  output logic                    halo_w_out_valid,
  output logic                    halo_w_out_row_start,
  output logic                    halo_w_out_frame_start,
  output logic                    halo_w_out_live,
  output logic [2*PIXEL_BITS-1:0] halo_w_out_value,
  output logic [1:0]              halo_w_out_candidate,
  output logic                    halo_w_out_far_valid,
  output logic                    halo_w_out_far_row_start,
  output logic                    halo_w_out_far_frame_start,
  output logic                    halo_e_out_valid,
  output logic                    halo_e_out_row_start,
  output logic                    halo_e_out_frame_start,
  output logic                    halo_e_out_live,
  output logic [2*PIXEL_BITS-1:0] halo_e_out_value,
  output logic [1:0]              halo_e_out_candidate,
  output logic                    halo_e_out_far_valid,
  output logic                    halo_e_out_far_row_start,
  output logic                    halo_e_out_far_frame_start,
  input  logic                    halo_w_in_valid,
  input  logic                    halo_w_in_row_start,
  input  logic                    halo_w_in_frame_start,
  input  logic                    halo_w_in_live,
  input  logic [2*PIXEL_BITS-1:0] halo_w_in_value,
  input  logic [1:0]              halo_w_in_candidate,
  input  logic                    halo_w_in_far_valid,
  input  logic                    halo_w_in_far_row_start,
  input  logic                    halo_w_in_far_frame_start,
  input  logic                    halo_e_in_valid,
  input  logic                    halo_e_in_row_start,
  input  logic                    halo_e_in_frame_start,
  input  logic                    halo_e_in_live,
  input  logic [2*PIXEL_BITS-1:0] halo_e_in_value,
  input  logic [1:0]              halo_e_in_candidate,
  input  logic                    halo_e_in_far_valid,
  input  logic                    halo_e_in_far_row_start,
  input  logic                    halo_e_in_far_frame_start
);

  logic [1:0][2:0] own_control_delayed;
  logic [2:0]      own_control;

  // Drive the west edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halo_w_out_valid <= 1'b0;
      halo_w_out_row_start <= 1'b0;
      halo_w_out_frame_start <= 1'b0;
      halo_w_out_live <= 1'b0;
      halo_w_out_value <= '0;
      halo_w_out_candidate <= '0;
    end else begin
      halo_w_out_valid <= pin_valid;
      halo_w_out_row_start <= pin_row_start;
      halo_w_out_frame_start <= pin_frame_start;
      halo_w_out_live <= 1'b1;
      if (send_west_load) begin
        halo_w_out_value <= send_west_value;
      end
      if (send_west_candidate_load) begin
        halo_w_out_candidate <= send_west_candidate;
      end
    end
  end

  // Drive the east edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halo_e_out_valid <= 1'b0;
      halo_e_out_row_start <= 1'b0;
      halo_e_out_frame_start <= 1'b0;
      halo_e_out_live <= 1'b0;
      halo_e_out_value <= '0;
      halo_e_out_candidate <= '0;
    end else begin
      halo_e_out_valid <= pin_valid;
      halo_e_out_row_start <= pin_row_start;
      halo_e_out_frame_start <= pin_frame_start;
      halo_e_out_live <= 1'b1;
      if (send_east_load) begin
        halo_e_out_value <= send_east_value;
      end
      if (send_east_candidate_load) begin
        halo_e_out_candidate <= send_east_candidate;
      end
    end
  end

  // Receive both edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_west_value <= '0;
      received_west_candidate <= '0;
      received_east_value <= '0;
      received_east_candidate <= '0;
      west_live <= 1'b0;
      west_control <= '0;
      west_far_control <= '0;
      east_live <= 1'b0;
      east_control <= '0;
      east_far_control <= '0;
    end else begin
      received_west_value <= halo_w_in_value;
      received_west_candidate <= halo_w_in_candidate;
      received_east_value <= halo_e_in_value;
      received_east_candidate <= halo_e_in_candidate;
      west_live <= halo_w_in_live;
      west_control <= {halo_w_in_valid, halo_w_in_row_start, halo_w_in_frame_start};
      west_far_control <= {halo_w_in_far_valid, halo_w_in_far_row_start, halo_w_in_far_frame_start};
      east_live <= halo_e_in_live;
      east_control <= {halo_e_in_valid, halo_e_in_row_start, halo_e_in_frame_start};
      east_far_control <= {halo_e_in_far_valid, halo_e_in_far_row_start, halo_e_in_far_frame_start};
    end
  end

  // Pass each neighbour's controls on to the other
  // The outer stripes vote with the stripe beyond their neighbour, so the controls received from one side are
  // sent on to the other.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {halo_e_out_far_valid, halo_e_out_far_row_start, halo_e_out_far_frame_start} <= '0;
      {halo_w_out_far_valid, halo_w_out_far_row_start, halo_w_out_far_frame_start} <= '0;
    end else begin
      {halo_e_out_far_valid, halo_e_out_far_row_start, halo_e_out_far_frame_start} <= west_control;
      {halo_w_out_far_valid, halo_w_out_far_row_start, halo_w_out_far_frame_start} <= east_control;
    end
  end

  // Compare controls with both neighbours
  // The own controls are delayed by the two registers that the neighbour's controls pass through.
  assign own_control = {pin_valid, pin_row_start, pin_frame_start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_control_delayed <= '0;
      misaligned_set <= 1'b0;
    end else begin
      own_control_delayed <= {own_control_delayed[0], own_control};
      misaligned_set <= (west_live & (west_control != own_control_delayed[1]))
                      | (east_live & (east_control != own_control_delayed[1]));
    end
  end

endmodule
