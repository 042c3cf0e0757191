// AXI4-Lite slave

module axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset_n,
  input  logic        core_sync_reset_n,
  input  logic        core_reset_n,

  input  logic [16:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [16:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        request_valid,
  output logic        request_write,
  output logic [14:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strb,
  input  logic        master_idle,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  // Handshake state
  logic awready;
  logic wready;
  logic arready;
  logic address_held;
  logic data_held;
  logic read_held;
  logic access_failed;
  logic bvalid;
  logic rvalid;
  logic error;

  logic awready_next;
  logic wready_next;
  logic arready_next;
  logic address_next;
  logic data_next;
  logic read_next;
  logic failed_next;
  logic request_next;
  logic write_next;
  logic bvalid_next;
  logic rvalid_next;
  logic error_next;

  // Held access
  logic [14:0] write_address;
  logic [14:0] read_address;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [31:0] rdata;

  logic aw_accept;
  logic w_accept;
  logic ar_accept;
  logic caught;
  logic complete;
  logic read_done;
  logic idle_next;
  logic collecting_next;
  logic ready_allowed;

  assign aw_accept = s_axi_awvalid & awready;
  assign w_accept  = s_axi_wvalid & wready;
  assign ar_accept = s_axi_arvalid & arready;

  // Mark an access that a core reset catches
  assign caught = ~core_reset_n
                & (address_held | data_held | read_held | aw_accept | w_accept | ar_accept | request_valid);

  // End the outstanding request
  assign complete = request_valid & (~core_reset_n | response_valid);

  always_comb begin
    address_next = address_held | aw_accept;
    data_next    = data_held | w_accept;
    read_next    = read_held | ar_accept;
    failed_next  = access_failed | caught;
    request_next = request_valid;
    write_next   = request_write;
    bvalid_next  = bvalid;
    rvalid_next  = rvalid;
    error_next   = error;

    // Advance the access
    // A write and a read accepted at the same edge are served write first.
    if (request_valid) begin
      if (complete) begin
        request_next = 1'b0;
        bvalid_next  = request_write;
        rvalid_next  = ~request_write;
        error_next   = ~core_reset_n | response_error;
      end
    end else if (bvalid) begin
      bvalid_next = ~s_axi_bready;
    end else if (rvalid) begin
      rvalid_next = ~s_axi_rready;
    end else if (address_next & data_next) begin
      address_next = 1'b0;
      data_next    = 1'b0;
      write_next   = 1'b1;
      request_next = ~failed_next;
      bvalid_next  = failed_next;
      error_next   = failed_next;
    end else if (read_next & ~address_next & ~data_next) begin
      read_next    = 1'b0;
      write_next   = 1'b0;
      request_next = ~failed_next;
      rvalid_next  = failed_next;
      error_next   = failed_next;
    end

    idle_next       = ~(request_next | bvalid_next | rvalid_next | address_next | data_next | read_next);
    collecting_next = ~(request_next | bvalid_next | rvalid_next) & (address_next ^ data_next);

    // Forget the failure once idle
    if (idle_next) begin
      failed_next = 1'b0;
    end

    // Open the ports only while the core side can take an access
    // The synchroniser output falls two cycles ahead of the region reset and closes the ports before
    // cfg_master is cleared. The region reset, which releases later, decides when they open again.
    ready_allowed = core_sync_reset_n & core_reset_n & master_idle;
    awready_next  = ready_allowed & (idle_next | (collecting_next & ~address_next));
    wready_next   = ready_allowed & (idle_next | (collecting_next & ~data_next));
    arready_next  = ready_allowed & idle_next;
  end

  // Register control state
  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      awready       <= 1'b0;
      wready        <= 1'b0;
      arready       <= 1'b0;
      address_held  <= 1'b0;
      data_held     <= 1'b0;
      read_held     <= 1'b0;
      access_failed <= 1'b0;
      request_valid <= 1'b0;
      request_write <= 1'b0;
      bvalid        <= 1'b0;
      rvalid        <= 1'b0;
      error         <= 1'b0;
    end else begin
      awready       <= awready_next;
      wready        <= wready_next;
      arready       <= arready_next;
      address_held  <= address_next;
      data_held     <= data_next;
      read_held     <= read_next;
      access_failed <= failed_next;
      request_valid <= request_next;
      request_write <= write_next;
      bvalid        <= bvalid_next;
      rvalid        <= rvalid_next;
      error         <= error_next;
    end
  end

  // Capture address and data
  always_ff @(posedge axi_clk) begin
    if (aw_accept) begin
      write_address <= s_axi_awaddr[16:2];
    end
    if (w_accept) begin
      write_data <= s_axi_wdata;
      write_strb <= s_axi_wstrb;
    end
    if (ar_accept) begin
      read_address <= s_axi_araddr[16:2];
    end
  end

  // Capture read data
  // A read that a core reset cuts short returns zero, because the core side never produced data.
  assign read_done = rvalid_next & ~rvalid;

  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      rdata <= 32'd0;
    end else if (read_done) begin
      rdata <= (request_valid & core_reset_n) ? response_rdata : 32'd0;
    end
  end

  // Drive the request
  assign request_address = request_write ? write_address : read_address;
  assign request_wdata   = write_data;
  assign request_strb    = write_strb;

  // Drive the ports
  assign s_axi_awready = awready;
  assign s_axi_wready  = wready;
  assign s_axi_arready = arready;
  assign s_axi_bvalid  = bvalid;
  assign s_axi_bresp   = {error, 1'b0};
  assign s_axi_rvalid  = rvalid;
  assign s_axi_rresp   = {error, 1'b0};
  assign s_axi_rdata   = rdata;

endmodule
