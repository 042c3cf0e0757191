// Configuration bus master

module cfg_master
  import ecp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     request_valid,
  input  logic                     request_write,
  input  logic [14:0]              request_address,
  input  logic [31:0]              request_wdata,
  input  logic [3:0]               request_strb,
  output logic                     master_idle,
  output logic                     response_valid,
  output logic                     response_error,
  output logic [31:0]              response_rdata,

  output logic                     cfg_req_valid,
  output logic                     cfg_req_write,
  output logic [HOP_BITS-1:0]      cfg_req_hop,
  output logic [CFG_ADDR_BITS-1:0] cfg_req_addr,
  output logic [31:0]              cfg_req_wdata,
  output logic [3:0]               cfg_req_strb,
  input  logic                     cfg_rsp_valid,
  input  logic                     cfg_rsp_error,
  input  logic [31:0]              cfg_rsp_rdata
);

  localparam logic [HOP_BITS-1:0] LAST_HOP = HOP_BITS'(STRIPE_COUNT);

  logic [HOP_BITS-1:0] window;
  logic                start;
  logic                unmapped;
  logic                waiting;

  // Decode the window
  assign window   = request_address[14:12];
  assign start    = master_idle & request_valid;
  assign unmapped = window > LAST_HOP;

  // Sequence one access
  // The response stays up until the slave drops its request, because axi_clk samples it only
  // every second cycle. A request that an AXI reset withdrew ends the same way, which drops its
  // response.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      master_idle    <= 1'b1;
      waiting        <= 1'b0;
      response_valid <= 1'b0;
      response_error <= 1'b0;
      cfg_req_valid  <= 1'b0;
    end else begin
      cfg_req_valid <= start & ~unmapped;

      if (start) begin
        master_idle <= 1'b0;
        waiting     <= ~unmapped;
      end

      if (start & unmapped) begin
        response_valid <= 1'b1;
        response_error <= 1'b1;
      end

      if (waiting & cfg_rsp_valid) begin
        waiting        <= 1'b0;
        response_valid <= 1'b1;
        response_error <= cfg_rsp_error;
      end

      if (response_valid & ~request_valid) begin
        response_valid <= 1'b0;
        master_idle    <= 1'b1;
      end
    end
  end

  // Load the bus request
  always_ff @(posedge clk) begin
    if (start) begin
      cfg_req_write <= request_write;
      cfg_req_hop   <= window;
      cfg_req_addr  <= request_address[11:0];
      cfg_req_wdata <= request_wdata;
      cfg_req_strb  <= request_strb;
    end
  end

  // Hold the read data
  always_ff @(posedge clk) begin
    if (start & unmapped) begin
      response_rdata <= 32'd0;
    end else if (waiting & cfg_rsp_valid) begin
      response_rdata <= cfg_rsp_rdata;
    end
  end

endmodule
