// Top status registers

module status_block
  import ecp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     cfg_req_valid,
  input  logic                     cfg_req_write,
  input  logic [HOP_BITS-1:0]      cfg_req_hop,
  input  logic [CFG_ADDR_BITS-1:0] cfg_req_addr,
  input  logic [31:0]              cfg_req_wdata,
  input  logic [3:0]               cfg_req_strb,

  output logic                     cfg_rsp_valid,
  output logic                     cfg_rsp_error,
  output logic [31:0]              cfg_rsp_rdata,

  input  logic [31:0]              frame_count,
  input  logic [STRIPE_COUNT-1:0]  full_drop,
  input  logic [STRIPE_COUNT-1:0]  ahead_drop
);

  localparam logic [31:0] CHIP_ID = 32'h4543_0001;
  localparam int DROP_BITS = 16;

  // Map word offsets
  localparam logic [CFG_ADDR_BITS-1:0] ID_WORD = 'd0;
  localparam logic [CFG_ADDR_BITS-1:0] FRAME_COUNT_WORD = 'd1;
  localparam logic [CFG_ADDR_BITS-1:0] FULL_DROP_WORD = 'd2;
  localparam logic [CFG_ADDR_BITS-1:0] AHEAD_DROP_WORD = 'd6;
  localparam logic [CFG_ADDR_BITS-1:0] SCRATCH_WORD = 'd10;

  logic                     request_valid;
  logic                     request_write;
  logic [HOP_BITS-1:0]      request_hop;
  logic [CFG_ADDR_BITS-1:0] request_addr;
  logic [31:0]              request_wdata;
  logic [3:0]               request_strb;

  // Register the request at the end of the bus
  // The request crosses the channel and the east region from stripe 3's station, so it is taken into flops
  // here before it is decoded. This adds one cycle to accesses of the top window only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_req_write;
    request_hop   <= cfg_req_hop;
    request_addr  <= cfg_req_addr;
    request_wdata <= cfg_req_wdata;
    request_strb  <= cfg_req_strb;
  end

  logic                    serve;
  logic                    hit_id;
  logic                    hit_frame_count;
  logic [STRIPE_COUNT-1:0] hit_full_drop;
  logic [STRIPE_COUNT-1:0] hit_ahead_drop;
  logic                    hit_scratch;
  logic                    mapped;
  logic                    write_strobe;
  logic [31:0]             read_value;

  logic [DROP_BITS-1:0]    full_drop_count [STRIPE_COUNT];
  logic [DROP_BITS-1:0]    ahead_drop_count [STRIPE_COUNT];
  logic [31:0]             scratch;

  // Decode the request

  // Refuse a request that still carries hops, because no station lies beyond this one.
  assign serve = request_valid && (request_hop == '0);

  assign hit_id = request_addr == ID_WORD;
  assign hit_frame_count = request_addr == FRAME_COUNT_WORD;
  assign hit_scratch = request_addr == SCRATCH_WORD;

  for (genvar s = 0; s < STRIPE_COUNT; s++) begin : g_hit
    assign hit_full_drop[s] = request_addr == FULL_DROP_WORD + CFG_ADDR_BITS'(s);
    assign hit_ahead_drop[s] = request_addr == AHEAD_DROP_WORD + CFG_ADDR_BITS'(s);
  end

  assign mapped = hit_id || hit_frame_count || hit_scratch || (|hit_full_drop) || (|hit_ahead_drop);
  assign write_strobe = serve && mapped && request_write;

  // Count drops, letting a clearing write win

  for (genvar s = 0; s < STRIPE_COUNT; s++) begin : g_count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        full_drop_count[s] <= '0;
      end else if (write_strobe && hit_full_drop[s]) begin
        full_drop_count[s] <= '0;
      end else if (full_drop[s] && !(&full_drop_count[s])) begin
        full_drop_count[s] <= full_drop_count[s] + 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ahead_drop_count[s] <= '0;
      end else if (write_strobe && hit_ahead_drop[s]) begin
        ahead_drop_count[s] <= '0;
      end else if (ahead_drop[s] && !(&ahead_drop_count[s])) begin
        ahead_drop_count[s] <= ahead_drop_count[s] + 1'b1;
      end
    end
  end

  // Write the scratch register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (write_strobe && hit_scratch) begin
      for (int b = 0; b < 4; b++) begin
        if (request_strb[b]) begin
          scratch[8*b +: 8] <= request_wdata[8*b +: 8];
        end
      end
    end
  end

  // Select read data

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = CHIP_ID;
    end
    if (hit_frame_count) begin
      read_value = frame_count;
    end
    if (hit_scratch) begin
      read_value = scratch;
    end
    for (int s = 0; s < STRIPE_COUNT; s++) begin
      if (hit_full_drop[s]) begin
        read_value = 32'(full_drop_count[s]);
      end
      if (hit_ahead_drop[s]) begin
        read_value = 32'(ahead_drop_count[s]);
      end
    end
  end

  // Register the response

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_error <= 1'b0;
      cfg_rsp_rdata <= '0;
    end else begin
      cfg_rsp_valid <= request_valid;
      cfg_rsp_error <= request_valid && !(serve && mapped);
      cfg_rsp_rdata <= (serve && mapped && !request_write) ? read_value : '0;
    end
  end

endmodule
