// Configuration bus station

module cfg_station
  import ecp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cfg_w_req_valid,
  input  logic                  cfg_w_req_write,
  input  logic [HOP_BITS-1:0]   cfg_w_req_hop,
  input  logic [CFG_ADDR_BITS-1:0] cfg_w_req_addr,
  input  logic [31:0]           cfg_w_req_wdata,
  input  logic [3:0]            cfg_w_req_strb,

  output logic                  cfg_e_req_valid,
  output logic                  cfg_e_req_write,
  output logic [HOP_BITS-1:0]   cfg_e_req_hop,
  output logic [CFG_ADDR_BITS-1:0] cfg_e_req_addr,
  output logic [31:0]           cfg_e_req_wdata,
  output logic [3:0]            cfg_e_req_strb,

  input  logic                  cfg_e_rsp_valid,
  input  logic                  cfg_e_rsp_error,
  input  logic [31:0]           cfg_e_rsp_rdata,

  output logic                  cfg_w_rsp_valid,
  output logic                  cfg_w_rsp_error,
  output logic [31:0]           cfg_w_rsp_rdata,

  output logic                  ctrl_correct_en,
  output logic                  ctrl_table_en,
  output logic [PIXEL_BITS-1:0] threshold,

  input  logic                  misaligned_set,
  input  logic [$clog2(CANDIDATE_SLOTS+1)-1:0] queue_drop_count,

  output logic                  map_req_valid,
  output logic                  map_req_write,
  output logic                  map_req_select,
  output logic [8:0]            map_req_addr,
  output logic [63:0]           map_req_wdata,
  output logic [63:0]           map_req_mask,
  input  logic                  map_req_done,
  input  logic [63:0]           map_rdata,

  output logic                  table_req_valid,
  output logic                  table_req_write,
  output logic [7:0]            table_req_addr,
  output logic [63:0]           table_req_wdata,
  output logic [63:0]           table_req_mask,
  input  logic                  table_req_done,
  input  logic [63:0]           table_rdata
);

  localparam int WAIT_BITS = $clog2(MAP_WAIT_CYCLES);
  localparam logic [WAIT_BITS-1:0] WAIT_LAST = WAIT_BITS'(MAP_WAIT_CYCLES - 1);
  localparam logic [15:0] DROP_MAX = 16'hFFFF;

  // Register the request
  logic                     local_valid;
  logic                     req_write;
  logic [CFG_ADDR_BITS-1:0] req_addr;
  logic [31:0]              req_wdata;
  logic [3:0]               req_strb;

  // The request fields are shared by the eastward lane and the local access, and load only with a
  // valid request. This relies on the bus carrying one access at a time, so the fields hold while a
  // map or table access waits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_e_req_valid <= 1'b0;
      local_valid     <= 1'b0;
      req_write       <= 1'b0;
      cfg_e_req_hop   <= '0;
      req_addr        <= '0;
      req_strb        <= '0;
    end else begin
      cfg_e_req_valid <= cfg_w_req_valid && (cfg_w_req_hop != '0);
      local_valid     <= cfg_w_req_valid && (cfg_w_req_hop == '0);
      if (cfg_w_req_valid) begin
        req_write     <= cfg_w_req_write;
        cfg_e_req_hop <= cfg_w_req_hop - 1'b1;
        req_addr      <= cfg_w_req_addr;
        req_strb      <= cfg_w_req_strb;
      end
    end
  end

  // Load write data
  always_ff @(posedge clk) begin
    if (cfg_w_req_valid) begin
      req_wdata <= cfg_w_req_wdata;
    end
  end

  assign cfg_e_req_write = req_write;
  assign cfg_e_req_addr  = req_addr;
  assign cfg_e_req_wdata = req_wdata;
  assign cfg_e_req_strb  = req_strb;

  // Decode window offset
  logic       hit_register;
  logic       hit_map;
  logic       hit_table;
  logic       high_half;
  logic [1:0] register_index;

  assign hit_register   = (req_addr[CFG_ADDR_BITS-1:2] == '0);
  assign hit_map        = (req_addr[11:10] == 2'b01) || (req_addr[11:10] == 2'b10);
  assign hit_table      = (req_addr[11:9] == 3'b110);
  assign high_half      = req_addr[0];
  assign register_index = req_addr[1:0];

  // Classify local request
  logic serve_register;
  logic serve_staging;
  logic serve_map;
  logic serve_table;
  logic serve_unmapped;

  assign serve_register = local_valid && hit_register;
  assign serve_staging  = local_valid && (hit_map || hit_table) && req_write && !high_half;
  assign serve_map      = local_valid && hit_map && !(req_write && !high_half);
  assign serve_table    = local_valid && hit_table && !(req_write && !high_half);
  assign serve_unmapped = local_valid && !hit_register && !hit_map && !hit_table;

  // Decode register writes
  logic write_ctrl;
  logic write_threshold;
  logic write_status;
  logic write_drop;

  assign write_ctrl      = serve_register && req_write && (register_index == 2'd0);
  assign write_threshold = serve_register && req_write && (register_index == 2'd1);
  assign write_status    = serve_register && req_write && (register_index == 2'd2);
  assign write_drop      = serve_register && req_write && (register_index == 2'd3);

  // Hold control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_correct_en <= 1'b0;
      ctrl_table_en   <= 1'b0;
      threshold       <= '1;
    end else begin
      if (write_ctrl && req_strb[0]) begin
        ctrl_correct_en <= req_wdata[0];
        ctrl_table_en   <= req_wdata[1];
      end
      if (write_threshold && req_strb[0]) begin
        threshold[7:0] <= req_wdata[7:0];
      end
      if (write_threshold && req_strb[1]) begin
        threshold[11:8] <= req_wdata[11:8];
      end
    end
  end

  // Keep sticky status bits
  logic status_misaligned;
  logic status_overflow;
  logic overflow_set;

  assign overflow_set = (queue_drop_count != '0);

  // A set in the same cycle as a clearing write wins, so an event is never lost from STATUS.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_misaligned <= 1'b0;
      status_overflow   <= 1'b0;
    end else begin
      if (misaligned_set) begin
        status_misaligned <= 1'b1;
      end else if (write_status && req_strb[0] && req_wdata[0]) begin
        status_misaligned <= 1'b0;
      end
      if (overflow_set) begin
        status_overflow <= 1'b1;
      end else if (write_status && req_strb[0] && req_wdata[1]) begin
        status_overflow <= 1'b0;
      end
    end
  end

  // Count queue drops
  logic [15:0] drop_count;
  logic [16:0] drop_sum;

  assign drop_sum = {1'b0, drop_count} + 17'(queue_drop_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (write_drop) begin
      drop_count <= '0;
    end else if (drop_sum[16]) begin
      drop_count <= DROP_MAX;
    end else begin
      drop_count <= drop_sum[15:0];
    end
  end

  // Stage low halves
  logic [31:0] staging;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
    end else if (serve_staging) begin
      for (int b = 0; b < 4; b++) begin
        if (req_strb[b]) begin
          staging[8*b +: 8] <= req_wdata[8*b +: 8];
        end
      end
    end
  end

  // Form memory requests
  logic [31:0] high_mask;

  for (genvar b = 0; b < 4; b++) begin : g_mask
    assign high_mask[8*b +: 8] = {8{req_strb[b]}};
  end

  assign map_req_write   = req_write;
  assign map_req_select  = req_addr[11];
  assign map_req_addr    = req_addr[9:1];
  assign map_req_wdata   = {req_wdata, staging};
  assign map_req_mask    = {high_mask, 32'hFFFF_FFFF};

  assign table_req_write = req_write;
  assign table_req_addr  = req_addr[8:1];
  assign table_req_wdata = {req_wdata, staging};
  assign table_req_mask  = {high_mask, 32'hFFFF_FFFF};

  // Sequence memory accesses
  logic                 read_return;
  logic                 read_from_table;
  logic [WAIT_BITS-1:0] wait_count;
  logic                 map_timeout;

  // A done in the last wait cycle still completes the access, so the time-out fires only without it.
  assign map_timeout = map_req_valid && !map_req_done && (wait_count == WAIT_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_req_valid   <= 1'b0;
      table_req_valid <= 1'b0;
      read_return     <= 1'b0;
      read_from_table <= 1'b0;
      wait_count      <= '0;
    end else begin
      read_return <= 1'b0;

      // Start access
      if (serve_map) begin
        map_req_valid <= 1'b1;
        wait_count    <= '0;
      end
      if (serve_table) begin
        table_req_valid <= 1'b1;
      end

      // Wait for the map cycle
      if (map_req_valid) begin
        if (map_req_done) begin
          map_req_valid   <= 1'b0;
          read_return     <= !req_write;
          read_from_table <= 1'b0;
        end else if (map_timeout) begin
          map_req_valid <= 1'b0;
        end else begin
          wait_count <= wait_count + 1'b1;
        end
      end

      // Wait for the table cycle
      if (table_req_valid && table_req_done) begin
        table_req_valid <= 1'b0;
        read_return     <= !req_write;
        read_from_table <= 1'b1;
      end
    end
  end

  // Form local response
  logic        local_rsp_valid;
  logic        local_rsp_error;
  logic [31:0] local_rsp_rdata;
  logic [31:0] register_rdata;
  logic [63:0] memory_rdata;

  always_comb begin
    case (register_index)
      2'd0:    register_rdata = {30'd0, ctrl_table_en, ctrl_correct_en};
      2'd1:    register_rdata = {20'd0, threshold};
      2'd2:    register_rdata = {30'd0, status_overflow, status_misaligned};
      default: register_rdata = {16'd0, drop_count};
    endcase
  end

  assign memory_rdata = read_from_table ? table_rdata : map_rdata;

  always_comb begin
    local_rsp_valid = 1'b0;
    local_rsp_error = 1'b0;
    local_rsp_rdata = '0;
    if (serve_register) begin
      local_rsp_valid = 1'b1;
      local_rsp_rdata = req_write ? 32'd0 : register_rdata;
    end
    if (serve_staging) begin
      local_rsp_valid = 1'b1;
    end
    if (serve_unmapped || map_timeout) begin
      local_rsp_valid = 1'b1;
      local_rsp_error = 1'b1;
    end
    if ((map_req_valid && map_req_done && req_write) || (table_req_valid && table_req_done && req_write)) begin
      local_rsp_valid = 1'b1;
    end
    if (read_return) begin
      local_rsp_valid = 1'b1;
      local_rsp_rdata = high_half ? memory_rdata[63:32] : memory_rdata[31:0];
    end
  end

  // Register the local response
  // The local response gathers the maps' and the table's read words and done signals and the station's registers
  // from across the stripe, and the response register sits at the west edge. In one cycle the two missed setup
  // by 3.1 ns at the slow corner (sign-off run stripe-13), so the local response takes a register of its own and
  // answers one cycle later. One access is outstanding at a time, so it never meets a response from the east.
  logic        local_q_valid;
  logic        local_q_error;
  logic [31:0] local_q_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_q_valid <= 1'b0;
      local_q_error <= 1'b0;
    end else begin
      local_q_valid <= local_rsp_valid;
      local_q_error <= local_rsp_error;
    end
  end

  always_ff @(posedge clk) begin
    local_q_rdata <= local_rsp_rdata;
  end

  // Register the response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_w_rsp_valid <= 1'b0;
      cfg_w_rsp_error <= 1'b0;
    end else begin
      cfg_w_rsp_valid <= local_q_valid || cfg_e_rsp_valid;
      cfg_w_rsp_error <= local_q_valid ? local_q_error : cfg_e_rsp_error;
    end
  end

  always_ff @(posedge clk) begin
    cfg_w_rsp_rdata <= local_q_valid ? local_q_rdata : cfg_e_rsp_rdata;
  end

endmodule
