// Centroid pipeline

module centroid
  import ecp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   head_valid,
  output logic                   head_take,
  input  logic [TAG_BITS-1:0]    head_tag,
  input  logic [ROW_BITS-1:0]    head_row,
  input  logic [COLUMN_BITS-1:0] head_column,
  input  logic                   head_table_en,
  input  logic [15:0]            head_charge,
  input  logic [15:0]            head_moment_x,
  input  logic [15:0]            head_moment_y,

  input  logic                   table_req_valid,
  input  logic                   table_req_write,
  input  logic [7:0]             table_req_addr,
  input  logic [63:0]            table_req_wdata,
  input  logic [63:0]            table_req_mask,
  output logic                   table_req_done,
  output logic [63:0]            table_rdata,

  output logic                   event_valid,
  output logic [TAG_BITS-1:0]    event_tag,
  output logic [ROW_BITS-1:0]    event_row,
  output logic [COLUMN_BITS-1:0] event_column,
  output logic [4:0]             event_x,
  output logic [4:0]             event_y,
  output logic [7:0]             event_charge,

  output logic                   pipe_oldest_valid,
  output logic [TAG_BITS-1:0]    pipe_oldest_tag,
  output logic [ROW_BITS-1:0]    pipe_oldest_row
);

  localparam int WAIT_BITS = $clog2(TABLE_WAIT_CYCLES + 1);

  typedef struct packed {
    logic [TAG_BITS-1:0]    tag;
    logic [ROW_BITS-1:0]    row;
    logic [COLUMN_BITS-1:0] column;
    logic                   table_en;
  } key_t;

  // Take one radix-4 quotient digit
  // scaled is four times the last remainder (twice the numerator in the first stage) and lies below 4Q.
  function automatic logic [SUM_BITS+1:0] divide_step(
    input logic [SUM_BITS+1:0] scaled,
    input logic [SUM_BITS-1:0] divisor,
    input logic [SUM_BITS:0]   divisor_triple
  );
    logic [SUM_BITS+2:0] minus_one;
    logic [SUM_BITS+2:0] minus_two;
    logic [SUM_BITS+2:0] minus_three;
    minus_one   = {1'b0, scaled} - (SUM_BITS+3)'(divisor);
    minus_two   = {1'b0, scaled} - (SUM_BITS+3)'({divisor, 1'b0});
    minus_three = {1'b0, scaled} - (SUM_BITS+3)'(divisor_triple);
    if (!minus_three[SUM_BITS+2]) begin
      divide_step = {2'd3, minus_three[SUM_BITS-1:0]};
    end else if (!minus_two[SUM_BITS+2]) begin
      divide_step = {2'd2, minus_two[SUM_BITS-1:0]};
    end else if (!minus_one[SUM_BITS+2]) begin
      divide_step = {2'd1, minus_one[SUM_BITS-1:0]};
    end else begin
      divide_step = {2'd0, scaled[SUM_BITS-1:0]};
    end
  endfunction

  // Interpolate two corner values
  function automatic logic signed [11:0] blend_corners(
    input logic              enable,
    input logic [3:0]        fraction,
    input logic signed [7:0] near,
    input logic signed [7:0] far
  );
    logic signed [8:0]  gap;
    logic signed [11:0] base;
    gap  = enable ? far - near : 9'sd0;
    base = enable ? {near, 4'd0} : 12'sd0;
    blend_corners = base + $signed({1'b0, fraction}) * gap;
  endfunction

  // Finish one coordinate
  // The table correction and both roundings fold into one sum, floor((sum + 256*ux - 31616) / 2048), which equals
  // the two-step form because every step is a floor of an integer.
  function automatic logic [4:0] finish_offset(
    input logic [3:0]         fraction,
    input logic signed [11:0] near,
    input logic signed [12:0] gap,
    input logic [7:0]         coarse
  );
    logic signed [17:0] total;
    logic signed [6:0]  offset;
    total  = $signed({{2{near[11]}}, near, 4'd0}) + $signed({1'b0, fraction}) * gap
           + $signed({2'b00, coarse, 8'd0}) - 18'sd31616;
    offset = total[17:11];
    if (offset > 7'sd15) begin
      finish_offset = 5'b01111;
    end else if (offset < -7'sd16) begin
      finish_offset = 5'b10000;
    end else begin
      finish_offset = offset[4:0];
    end
  endfunction

  // Arbitrate the table port
  // A waiting configuration access takes the first cycle in which the table is not read. After TABLE_WAIT_CYCLES
  // it takes the next cycle anyway and the stages up to the address register stall for that cycle.
  logic                 stall;
  logic                 table_need;
  logic                 table_grant;
  logic                 table_forced;
  logic [WAIT_BITS-1:0] table_wait;
  logic                 address_valid;
  key_t                 address_key;

  assign table_need   = address_valid && address_key.table_en;
  assign table_forced = (table_wait == WAIT_BITS'(TABLE_WAIT_CYCLES));
  assign table_grant  = table_req_valid && !table_req_done && (!table_need || table_forced);
  assign stall        = table_grant && table_need;
  assign head_take    = head_valid && !stall;

  // Done trails the SRAM access by one cycle, so that the registered read word is on table_rdata in the cycle
  // after done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_wait     <= '0;
      table_req_done <= 1'b0;
    end else begin
      table_req_done <= table_grant;
      if (!table_req_valid || table_grant || table_req_done) begin
        table_wait <= '0;
      end else begin
        table_wait <= table_wait + 1'b1;
      end
    end
  end

  // Gate the stalling stages
  logic first_valid;
  logic second_valid;
  logic third_valid;
  logic first_clk;
  logic second_clk;
  logic third_clk;
  logic address_clk;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  clock_gate u_third_gate (
    .clk         (clk),
    .enable      (second_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (third_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid   <= 1'b0;
      second_valid  <= 1'b0;
      third_valid   <= 1'b0;
      address_valid <= 1'b0;
    end else if (!stall) begin
      first_valid   <= head_valid;
      second_valid  <= first_valid;
      third_valid   <= second_valid;
      address_valid <= third_valid;
    end
  end

  // Divide, quotient bits 7 and 6
  // 3Q is added up beside the first digit and registered, so the later stages compare against registered
  // multiples of Q.
  key_t                  first_key;
  logic [SUM_BITS-1:0]   first_charge;
  logic [SUM_BITS:0]     first_triple;
  logic [SUM_BITS-1:0]   first_rest_x;
  logic [SUM_BITS-1:0]   first_rest_y;
  logic [1:0]            first_ux;
  logic [1:0]            first_uy;
  logic [SUM_BITS:0]     head_triple;
  logic [SUM_BITS+1:0]   head_step_x;
  logic [SUM_BITS+1:0]   head_step_y;

  assign head_triple = (SUM_BITS+1)'(head_charge) + (SUM_BITS+1)'({head_charge, 1'b0});
  assign head_step_x = divide_step({1'b0, head_moment_x, 1'b0}, head_charge, head_triple);
  assign head_step_y = divide_step({1'b0, head_moment_y, 1'b0}, head_charge, head_triple);

  always_ff @(posedge first_clk) begin
    first_key    <= {head_tag, head_row, head_column, head_table_en};
    first_charge <= head_charge;
    first_triple <= head_triple;
    {first_ux, first_rest_x} <= head_step_x;
    {first_uy, first_rest_y} <= head_step_y;
  end

  // Divide, quotient bits 5 and 4
  key_t                  second_key;
  logic [SUM_BITS-1:0]   second_charge;
  logic [SUM_BITS:0]     second_triple;
  logic [SUM_BITS-1:0]   second_rest_x;
  logic [SUM_BITS-1:0]   second_rest_y;
  logic [3:0]            second_ux;
  logic [3:0]            second_uy;
  logic [SUM_BITS+1:0]   first_step_x;
  logic [SUM_BITS+1:0]   first_step_y;

  assign first_step_x = divide_step({first_rest_x, 2'b00}, first_charge, first_triple);
  assign first_step_y = divide_step({first_rest_y, 2'b00}, first_charge, first_triple);

  always_ff @(posedge second_clk) begin
    second_key    <= first_key;
    second_charge <= first_charge;
    second_triple <= first_triple;
    {second_ux[1:0], second_rest_x} <= first_step_x;
    {second_uy[1:0], second_rest_y} <= first_step_y;
    second_ux[3:2] <= first_ux;
    second_uy[3:2] <= first_uy;
  end

  // Divide, quotient bits 3 and 2
  key_t                  third_key;
  logic [SUM_BITS-1:0]   third_charge;
  logic [SUM_BITS:0]     third_triple;
  logic [SUM_BITS-1:0]   third_rest_x;
  logic [SUM_BITS-1:0]   third_rest_y;
  logic [5:0]            third_ux;
  logic [5:0]            third_uy;
  logic [SUM_BITS+1:0]   second_step_x;
  logic [SUM_BITS+1:0]   second_step_y;

  assign second_step_x = divide_step({second_rest_x, 2'b00}, second_charge, second_triple);
  assign second_step_y = divide_step({second_rest_y, 2'b00}, second_charge, second_triple);

  always_ff @(posedge third_clk) begin
    third_key    <= second_key;
    third_charge <= second_charge;
    third_triple <= second_triple;
    {third_ux[1:0], third_rest_x} <= second_step_x;
    {third_uy[1:0], third_rest_y} <= second_step_y;
    third_ux[5:2] <= second_ux;
    third_uy[5:2] <= second_uy;
  end

  // Divide, quotient bits 1 and 0, and round the charge
  logic [7:0]            address_ux;
  logic [7:0]            address_uy;
  logic [7:0]            address_charge;
  logic [SUM_BITS+1:0]   third_step_x;
  logic [SUM_BITS+1:0]   third_step_y;
  logic [SUM_BITS:0]     third_rounded;

  assign third_step_x  = divide_step({third_rest_x, 2'b00}, third_charge, third_triple);
  assign third_step_y  = divide_step({third_rest_y, 2'b00}, third_charge, third_triple);
  assign third_rounded = (SUM_BITS+1)'(third_charge) + (SUM_BITS+1)'(63);

  always_ff @(posedge address_clk) begin
    address_key    <= third_key;
    address_ux     <= {third_ux, third_step_x[SUM_BITS+1:SUM_BITS]};
    address_uy     <= {third_uy, third_step_y[SUM_BITS+1:SUM_BITS]};
    address_charge <= (third_rounded[SUM_BITS:14] != '0) ? 8'hFF : third_rounded[13:6];
  end

  // Drive the table SRAM
  // A configuration access takes the SRAM in its grant cycle. A stalled entry keeps its address and reads in the
  // next cycle.
  logic [63:0] table_dout;

  sram_256x64 u_table (
    .clk        (clk),
    .enable     (table_grant || table_need),
    .write      (table_grant && table_req_write),
    .address    (table_grant ? table_req_addr : {address_uy[7:4], address_ux[7:4]}),
    .write_data (table_req_wdata),
    .write_mask (table_req_mask),
    .read_data  (table_dout)
  );

  // Wait for the table read
  logic       read_valid;
  key_t       read_key;
  logic [7:0] read_ux;
  logic [7:0] read_uy;
  logic [7:0] read_charge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid && !stall;
    end
  end

  always_ff @(posedge clk) begin
    read_key    <= address_key;
    read_ux     <= address_ux;
    read_uy     <= address_uy;
    read_charge <= address_charge;
  end

  // Register the table word
  logic       word_valid;
  key_t       word_key;
  logic [7:0] word_ux;
  logic [7:0] word_uy;
  logic [7:0] word_charge;
  logic [63:0] table_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_key    <= read_key;
    word_ux     <= read_ux;
    word_uy     <= read_uy;
    word_charge <= read_charge;
    table_word  <= table_dout;
  end

  assign table_rdata = table_word;

  // Blend corners along x
  // With table_en = 0 the blend gives zero, which makes the correction zero.
  logic [3:0]         fraction_x;
  logic signed [11:0] corner_x_top;
  logic signed [11:0] corner_x_bottom;
  logic signed [11:0] corner_y_top;
  logic signed [11:0] corner_y_bottom;

  assign fraction_x      = word_key.table_en ? word_ux[3:0] : 4'd0;
  assign corner_x_top    = blend_corners(word_key.table_en, fraction_x, table_word[7:0], table_word[23:16]);
  assign corner_x_bottom = blend_corners(word_key.table_en, fraction_x, table_word[39:32], table_word[55:48]);
  assign corner_y_top    = blend_corners(word_key.table_en, fraction_x, table_word[15:8], table_word[31:24]);
  assign corner_y_bottom = blend_corners(word_key.table_en, fraction_x, table_word[47:40], table_word[63:56]);

  // Register the top row and the step to the bottom row, so the last stage has no subtraction in front of its
  // multiplier.
  logic               blend_valid;
  key_t               blend_key;
  logic [7:0]         blend_ux;
  logic [7:0]         blend_uy;
  logic [7:0]         blend_charge;
  logic signed [11:0] blend_x_top;
  logic signed [12:0] blend_x_step;
  logic signed [11:0] blend_y_top;
  logic signed [12:0] blend_y_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    blend_key    <= word_key;
    blend_ux     <= word_ux;
    blend_uy     <= word_uy;
    blend_charge <= word_charge;
    blend_x_top  <= corner_x_top;
    blend_x_step <= corner_x_bottom - corner_x_top;
    blend_y_top  <= corner_y_top;
    blend_y_step <= corner_y_bottom - corner_y_top;
  end

  // Blend along y, round and clamp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= blend_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_tag    <= blend_key.tag;
    event_row    <= blend_key.row;
    event_column <= blend_key.column;
    event_charge <= blend_charge;
    event_x      <= finish_offset(blend_uy[3:0], blend_x_top, blend_x_step, blend_ux);
    event_y      <= finish_offset(blend_uy[3:0], blend_y_top, blend_y_step, blend_uy);
  end

  // Report oldest key in flight
  // The output stage is left out because its event is on the lane in the next cycle.
  always_comb begin
    pipe_oldest_valid = 1'b1;
    if (blend_valid) begin
      {pipe_oldest_tag, pipe_oldest_row} = {blend_key.tag, blend_key.row};
    end else if (word_valid) begin
      {pipe_oldest_tag, pipe_oldest_row} = {word_key.tag, word_key.row};
    end else if (read_valid) begin
      {pipe_oldest_tag, pipe_oldest_row} = {read_key.tag, read_key.row};
    end else if (address_valid) begin
      {pipe_oldest_tag, pipe_oldest_row} = {address_key.tag, address_key.row};
    end else if (third_valid) begin
      {pipe_oldest_tag, pipe_oldest_row} = {third_key.tag, third_key.row};
    end else if (second_valid) begin
      {pipe_oldest_tag, pipe_oldest_row} = {second_key.tag, second_key.row};
    end else begin
      pipe_oldest_valid = first_valid;
      {pipe_oldest_tag, pipe_oldest_row} = {first_key.tag, first_key.row};
    end
  end

endmodule
