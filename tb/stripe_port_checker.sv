// Stripe port checks

module stripe_port_checker
  import ecp_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  int                             cycle,
  input  int                             stripe,
  input  logic                           spacing_enable,
  input  logic [EAST_LANES-1:0]          lane_e_valid,
  input  logic [EAST_LANES*TAG_BITS-1:0] lane_e_frontier_tag,
  input  logic [EAST_LANES*ROW_BITS-1:0] lane_e_frontier_row,
  input  logic                           cfg_w_req_valid,
  input  logic                           cfg_e_req_valid,
  input  logic                           cfg_e_req_write,
  input  logic [HOP_BITS-1:0]            cfg_e_req_hop,
  input  logic [CFG_ADDR_BITS-1:0]       cfg_e_req_addr,
  input  logic [31:0]                    cfg_e_req_wdata,
  input  logic [3:0]                     cfg_e_req_strb,
  input  logic                           halo_w_out_live,
  input  logic                           halo_e_out_live,
  input  logic [1:0]                     halo_w_out_candidate,
  input  logic [1:0]                     halo_e_out_candidate,
  output int                             errors
);

  localparam int REQUEST_BITS = 1 + HOP_BITS + CFG_ADDR_BITS + 32 + 4;

  int low_edges = 0;
  bit released = 0;
  logic live;
  logic last_live = 1'b0;
  logic in_reset;
  logic [REQUEST_BITS-1:0] request;
  logic [REQUEST_BITS-1:0] last_request;
  logic last_input_valid;
  logic [1:0] last_candidate [2];
  int candidate_change [2] = '{default: -1000};
  int count = 0;

  assign errors = count;

  task automatic fail(input string what);
    count++;
    $display("BENCH FAIL stripe %0d ports, cycle %0d: %s", stripe, cycle, what);
    $error("%s", what);
  endtask

  // Count the edges at which the reset pin is low
  always @(posedge clk) begin
    low_edges <= rst_n ? 0 : low_edges + 1;
    if (rst_n)
      released <= 1;
  end

  // Tell the region reset from the live flags
  // Both live flags are set in every cycle outside the region reset and cleared by it, so they mark the reset
  // without a race against the pin. Until the pin is first released they start from any value, and the pin count
  // stands in for them.
  assign live = halo_w_out_live & halo_e_out_live;
  assign in_reset = !halo_w_out_live && !halo_e_out_live && (released || low_edges >= 4);

  assign request = {cfg_e_req_write, cfg_e_req_hop, cfg_e_req_addr, cfg_e_req_wdata, cfg_e_req_strb};

  // Sample the ports in mid-cycle
  always @(negedge clk) begin
    // Check the cleared registers in the region reset
    if (in_reset) begin
      if (lane_e_valid !== '0 || lane_e_frontier_tag !== '0 || lane_e_frontier_row !== '0)
        fail($sformatf("lanes hold valid %b, tags %b, rows %h in the core reset", lane_e_valid,
                       lane_e_frontier_tag, lane_e_frontier_row));
      if (cfg_e_req_valid !== 1'b0 || cfg_e_req_write !== 1'b0 || cfg_e_req_hop !== '0 || cfg_e_req_addr !== '0
          || cfg_e_req_strb !== '0)
        fail($sformatf("east request holds valid %b, hop %0d, address 0x%03h in the core reset", cfg_e_req_valid,
                       cfg_e_req_hop, cfg_e_req_addr));
      if (halo_w_out_candidate !== '0 || halo_e_out_candidate !== '0)
        fail($sformatf("halo candidates hold %b and %b in the core reset", halo_w_out_candidate,
                       halo_e_out_candidate));
    end

    // Check that the request fields load only with a request
    if (live === 1'b1 && last_live === 1'b1 && last_input_valid === 1'b0 && request !== last_request)
      fail($sformatf("east request fields changed from 0x%h to 0x%h without a request from the west",
                     last_request, request));
    last_request = request;
    last_input_valid = cfg_w_req_valid;

    // Check that each halo candidate register loads at most once a row
    for (int side = 0; side < 2; side++) begin
      logic [1:0] candidate;
      candidate = side == 0 ? halo_w_out_candidate : halo_e_out_candidate;
      if (live !== 1'b1) begin
        candidate_change[side] = -1000;
      end else if (candidate !== last_candidate[side]) begin
        if (spacing_enable && cycle - candidate_change[side] < GROUPS)
          fail($sformatf("%s halo candidates changed to %b %0d cycles after the last change",
                         side == 0 ? "west" : "east", candidate, cycle - candidate_change[side]));
        candidate_change[side] = cycle;
      end
      last_candidate[side] = candidate;
    end
    last_live = live;
  end

endmodule
