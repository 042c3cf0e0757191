// Pixel control vote

module control_vote
  import ecp_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [PIXEL_BITS*PIXELS_PER_CYCLE-1:0] pix_data,
  input  logic                                   pix_valid,
  input  logic                                   pix_row_start,
  input  logic                                   pix_frame_start,
  input  logic                                   ctrl_correct_en,
  input  logic                                   ctrl_table_en,
  input  logic [PIXEL_BITS-1:0]                  threshold,
  input  logic                                   west_live,
  input  logic [2:0]                             west_control,
  input  logic [2:0]                             west_far_control,
  input  logic                                   east_live,
  input  logic [2:0]                             east_control,
  input  logic [2:0]                             east_far_control,
  output logic                                   pin_valid,
  output logic                                   pin_row_start,
  output logic                                   pin_frame_start,
  output logic [PIXEL_BITS*PIXELS_PER_CYCLE-1:0] vote_data,
  output logic                                   vote_valid,
  output logic                                   vote_row_start,
  output logic                                   vote_frame_start,
  output logic                                   vote_correct_en,
  output logic                                   vote_table_en,
  output logic [PIXEL_BITS-1:0]                  vote_threshold
);

  // The neighbours' controls arrive 2 edges after the stripe's own, and the far stripe's 4 edges after.
  localparam int OWN_DELAY = 4;
  localparam int NEAR_DELAY = 2;
  localparam int SETTING_BITS = PIXEL_BITS + 2;

  logic [PIXEL_BITS*PIXELS_PER_CYCLE-1:0]                pin_data;
  logic [OWN_DELAY-1:0][PIXEL_BITS*PIXELS_PER_CYCLE-1:0] data_delayed;
  logic [OWN_DELAY-1:0][2:0]                             own_delayed;
  logic [NEAR_DELAY-1:0][2:0]                            west_delayed;
  logic [NEAR_DELAY-1:0][2:0]                            east_delayed;
  logic [OWN_DELAY:0][SETTING_BITS-1:0]                  settings_delayed;
  logic [2:0]                                            own;
  logic [2:0]                                            west;
  logic [2:0]                                            east;
  logic [2:0]                                            vote;

  function automatic logic [2:0] majority(input logic [2:0] a, input logic [2:0] b, input logic [2:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Register the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_row_start <= 1'b0;
      pin_frame_start <= 1'b0;
    end else begin
      pin_valid <= pix_valid;
      pin_row_start <= pix_row_start;
      pin_frame_start <= pix_frame_start;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= pix_data;
  end

  // Delay the own beat to meet the far stripe's controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_delayed <= '0;
      west_delayed <= '0;
      east_delayed <= '0;
    end else begin
      own_delayed <= {own_delayed[OWN_DELAY-2:0], {pin_valid, pin_row_start, pin_frame_start}};
      west_delayed <= {west_delayed[NEAR_DELAY-2:0], west_control};
      east_delayed <= {east_delayed[NEAR_DELAY-2:0], east_control};
    end
  end

  always_ff @(posedge clk) begin
    data_delayed <= {data_delayed[OWN_DELAY-2:0], pin_data};
  end

  // Carry the settings with the beat
  // Delay the settings by the 5 edges that the vote adds, so that a frame takes the settings in force when its
  // start was sampled.
  always_ff @(posedge clk) begin
    settings_delayed <= {settings_delayed[OWN_DELAY-1:0], {ctrl_correct_en, ctrl_table_en, threshold}};
  end

  // Vote over three stripes
  // An outer stripe votes with its neighbour and the stripe beyond, so that every stripe follows any two that
  // agree and a fault in one stripe's controls is outvoted in all four. A stripe without neighbours, as in a
  // bench of its own, follows its own controls.
  assign own = own_delayed[OWN_DELAY-1];
  assign west = west_delayed[NEAR_DELAY-1];
  assign east = east_delayed[NEAR_DELAY-1];

  always_comb begin
    if (west_live && east_live)
      vote = majority(west, own, east);
    else if (east_live)
      vote = majority(own, east, east_far_control);
    else if (west_live)
      vote = majority(west_far_control, west, own);
    else
      vote = own;
  end

  assign {vote_valid, vote_row_start, vote_frame_start} = vote;
  assign vote_data = data_delayed[OWN_DELAY-1];
  assign {vote_correct_en, vote_table_en, vote_threshold} = settings_delayed[OWN_DELAY];

endmodule
