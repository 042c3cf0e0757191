// Four-state output check

`timescale 1ns/1ps

module xcheck_tb;
  import ecp_pkg::*;

  localparam int LANE_BITS = PIXEL_BITS * PIXELS_PER_CYCLE;
  localparam int TILE_COLUMNS = STRIPE_COUNT * STRIPE_COLUMNS;
  localparam int FRAME_PIXELS = FRAME_ROWS * TILE_COLUMNS;
  localparam int MAX_WRITES = 64;
  localparam int MAX_BEATS = 4096;
  localparam int DRAIN_CYCLES = 800;
  localparam int AXI_TIMEOUT = 200;
  localparam int REPORT_LIMIT = 10;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam real PERIOD_NS = 8.333;

  logic clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
  int edge_count = 0;
  int errors = 0;
  int unknowns = 0;
  int checks = 0;
  logic checking = 0;
  string case_name = "edges";

  // design ports
  // The four stripes' pixels share one flat vector, because Icarus 13 takes no loop variable as the first index
  // of a two-dimensional packed array here.
  logic [STRIPE_COUNT*LANE_BITS-1:0] pix_data = '0;
  logic pix_valid = 0;
  logic pix_row_start = 0;
  logic pix_frame_start = 0;
  logic [31:0] evt_data;
  logic evt_valid;
  logic evt_last;
  logic evt_ready = 0;
  logic axi_phase;
  logic [7:0] scan_out;
  logic [16:0] awaddr = '0;
  logic awvalid = 0;
  logic awready;
  logic [31:0] wdata = '0;
  logic wvalid = 0;
  logic wready;
  logic [1:0] bresp;
  logic bvalid;
  logic [16:0] araddr = '0;
  logic arvalid = 0;
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;

  // case data
  logic [31:0] meta [0:4];
  logic [63:0] setup_writes [0:MAX_WRITES-1];
  logic [PIXEL_BITS-1:0] pixels [0:FRAME_PIXELS-1];
  logic [35:0] expected [0:MAX_BEATS-1];

  gundi_ecp dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .axi_phase(axi_phase),
    .pix0_data(pix_data[0*LANE_BITS +: LANE_BITS]),
    .pix0_valid(pix_valid),
    .pix0_row_start(pix_row_start),
    .pix0_frame_start(pix_frame_start),
    .pix1_data(pix_data[1*LANE_BITS +: LANE_BITS]),
    .pix1_valid(pix_valid),
    .pix1_row_start(pix_row_start),
    .pix1_frame_start(pix_frame_start),
    .pix2_data(pix_data[2*LANE_BITS +: LANE_BITS]),
    .pix2_valid(pix_valid),
    .pix2_row_start(pix_row_start),
    .pix2_frame_start(pix_frame_start),
    .pix3_data(pix_data[3*LANE_BITS +: LANE_BITS]),
    .pix3_valid(pix_valid),
    .pix3_row_start(pix_row_start),
    .pix3_frame_start(pix_frame_start),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_last(evt_last),
    .evt_ready(evt_ready),
    .s_axi_awaddr(awaddr),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_wdata(wdata),
    .s_axi_wstrb(4'hF),
    .s_axi_wvalid(wvalid),
    .s_axi_wready(wready),
    .s_axi_bresp(bresp),
    .s_axi_bvalid(bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(1'b1)
  );

  // Run the clock
  always #(PERIOD_NS / 2) clk = ~clk;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Check every control output, and the data that a valid qualifies
  task automatic unknown(input string name);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("UNKNOWN %s at %0t ns, edge %0d", name, $time, edge_count);
    end
  endtask

  task automatic check_outputs();
    checks++;
    if ((^evt_valid) === 1'bx) unknown("evt_valid");
    if ((^evt_last) === 1'bx) unknown("evt_last");
    if ((^awready) === 1'bx) unknown("s_axi_awready");
    if ((^wready) === 1'bx) unknown("s_axi_wready");
    if ((^bvalid) === 1'bx) unknown("s_axi_bvalid");
    if ((^arready) === 1'bx) unknown("s_axi_arready");
    if ((^rvalid) === 1'bx) unknown("s_axi_rvalid");
    if ((^axi_phase) === 1'bx) unknown("axi_phase");
    if (evt_valid === 1'b1 && (^evt_data) === 1'bx) unknown("evt_data while evt_valid");
    if (bvalid === 1'b1 && (^bresp) === 1'bx) unknown("s_axi_bresp while s_axi_bvalid");
    if (rvalid === 1'b1 && (^{rresp, rdata}) === 1'bx) unknown("s_axi_rresp or s_axi_rdata while s_axi_rvalid");
  endtask

  // Sample at both clock edges once the reset pins are released
  always @(negedge clk) begin
    if (checking) begin
      check_outputs();
    end
  end

  always @(posedge clk) begin
    #1;
    if (checking) begin
      check_outputs();
    end
  end

  // Take output beats and compare them with the model's
  int beats = 0;
  int events = 0;
  int mismatches = 0;
  logic seen_evt_valid = 0;
  logic seen_evt_ready = 0;
  logic [31:0] seen_evt_data;
  logic seen_evt_last;

  always @(negedge clk) begin
    seen_evt_valid = evt_valid;
    seen_evt_ready = evt_ready;
    seen_evt_data = evt_data;
    seen_evt_last = evt_last;
  end

  always @(posedge clk) begin
    if (checking && seen_evt_valid === 1'b1 && seen_evt_ready) begin
      if (beats < MAX_BEATS && {seen_evt_last, seen_evt_data} !== expected[beats][32:0]) begin
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
          $display("MISMATCH beat %0d: %b %08h, model %b %08h", beats, seen_evt_last, seen_evt_data,
                   expected[beats][32], expected[beats][31:0]);
        end
      end
      if (seen_evt_data[7:0] !== 8'h00) begin
        events++;
      end
      beats++;
    end
  end

  // Hold evt_ready low for three cycles in every 64
  always @(posedge clk) begin
    #1;
    evt_ready = edge_count % 64 >= 3;
  end

  // AXI master on the AXI phase
  logic axi_edge_next = 0;
  logic seen_awready;
  logic seen_wready;
  logic seen_bvalid;
  logic [1:0] seen_bresp;
  logic seen_arready;
  logic seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0] seen_rresp;
  int accesses = 0;

  always @(negedge clk) begin
    axi_edge_next = axi_phase;
    seen_awready = awready;
    seen_wready = wready;
    seen_bvalid = bvalid;
    seen_bresp = bresp;
    seen_arready = arready;
    seen_rvalid = rvalid;
    seen_rdata = rdata;
    seen_rresp = rresp;
  end

  // Wait for the next AXI clock edge, or give up if axi_phase stays low
  int phase_misses = 0;

  task automatic next_axi_edge();
    int waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (axi_edge_next !== 1'b1 && waited < 16);
    if (axi_edge_next !== 1'b1) begin
      if (phase_misses == 0) begin
        $display("ERROR axi_phase is %b, not high every second cycle, at edge %0d", axi_edge_next, edge_count);
      end
      phase_misses++;
      errors++;
    end
    #1;
  endtask

  task automatic axi_write(input logic [16:0] address, input logic [31:0] value);
    int waited = 0;
    next_axi_edge();
    awaddr = address;
    awvalid = 1;
    wdata = value;
    wvalid = 1;
    while (awvalid || wvalid) begin
      next_axi_edge();
      if (seen_awready === 1'b1) awvalid = 0;
      if (seen_wready === 1'b1) wvalid = 0;
      if (++waited > AXI_TIMEOUT) begin
        $display("ERROR write to 0x%05h not accepted", address);
        errors++;
        awvalid = 0;
        wvalid = 0;
        return;
      end
    end
    do begin
      next_axi_edge();
      if (++waited > AXI_TIMEOUT) begin
        $display("ERROR no write response from 0x%05h", address);
        errors++;
        return;
      end
    end while (seen_bvalid !== 1'b1);
    if (seen_bresp !== 2'b00) begin
      $display("ERROR write to 0x%05h answered %b", address, seen_bresp);
      errors++;
    end
    accesses++;
  endtask

  task automatic axi_read(input logic [16:0] address, input logic [31:0] value);
    int waited = 0;
    next_axi_edge();
    araddr = address;
    arvalid = 1;
    while (arvalid) begin
      next_axi_edge();
      if (seen_arready === 1'b1) arvalid = 0;
      if (++waited > AXI_TIMEOUT) begin
        $display("ERROR read of 0x%05h not accepted", address);
        errors++;
        arvalid = 0;
        return;
      end
    end
    do begin
      next_axi_edge();
      if (++waited > AXI_TIMEOUT) begin
        $display("ERROR no read response from 0x%05h", address);
        errors++;
        return;
      end
    end while (seen_rvalid !== 1'b1);
    if (seen_rresp !== 2'b00 || seen_rdata !== value) begin
      $display("ERROR read of 0x%05h gave %08h (%b), expected %08h", address, seen_rdata, seen_rresp, value);
      errors++;
    end
    accesses++;
  endtask

  // Send one frame of the case, row by row
  task automatic send_frame(input int frame);
    for (int row = 0; row < FRAME_ROWS; row++) begin
      for (int group = 0; group < GROUPS; group++) begin
        @(posedge clk);
        #1;
        for (int k = 0; k < STRIPE_COUNT; k++) begin
          for (int i = 0; i < PIXELS_PER_CYCLE; i++) begin
            pix_data[k*LANE_BITS + PIXEL_BITS*i +: PIXEL_BITS] = pixels[row*TILE_COLUMNS + k*STRIPE_COLUMNS
                                                                         + group*PIXELS_PER_CYCLE + i];
          end
        end
        pix_valid = 1;
        pix_row_start = group == 0;
        pix_frame_start = group == 0 && row == 0;
      end
      if (row % 32 == 31) begin
        $display("xcheck_tb: frame %0d row %0d sent, edge %0d, %0d beats out", frame, row, edge_count, beats);
      end
    end
    @(posedge clk);
    #1;
    pix_data = '0;
    pix_valid = 0;
    pix_row_start = 0;
    pix_frame_start = 0;
  endtask

  task automatic report();
    $display("XCHECK checks=%0d unknowns=%0d beats=%0d events=%0d mismatches=%0d accesses=%0d errors=%0d", checks,
             unknowns, beats, events, mismatches, accesses, errors);
  endtask

  // Reset, set up, stream and read back
  initial begin
    void'($value$plusargs("case=%s", case_name));
    $readmemh({"tests/cases/", case_name, "/meta.hex"}, meta);
    $readmemh({"tests/cases/", case_name, "/writes.hex"}, setup_writes);
    $readmemh({"tests/cases/", case_name, "/pixels.hex"}, pixels);
    $readmemh({"tests/cases/", case_name, "/expected.hex"}, expected);
    $display("xcheck_tb: case %s, frame 0, %0d setup writes", case_name, meta[2]);

    // Leave the core reset off when asked, to see the check fail
    if ($test$plusargs("no_core_reset")) begin
      $display("xcheck_tb: rst_n is never asserted (+no_core_reset)");
      rst_n = 1;
    end
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1;
    axi_rst_n = 1;
    checking = 1;
    $display("xcheck_tb: reset pins released at edge %0d, checking outputs from here", edge_count);

    for (int i = 0; i < meta[2] && i < MAX_WRITES; i++) begin
      axi_write(setup_writes[i][48:32], setup_writes[i][31:0]);
    end
    $display("xcheck_tb: %0d setup writes done at edge %0d", accesses, edge_count);

    send_frame(0);
    repeat (DRAIN_CYCLES) @(posedge clk);

    axi_read(17'h10000, 32'h45430001);
    axi_read(setup_writes[0][48:32], setup_writes[0][31:0]);
    $display("xcheck_tb: read back the ID and a threshold at edge %0d", edge_count);

    report();
    $display("xcheck_tb: done at edge %0d", edge_count);
    $finish;
  end

  // Stop a run that hangs, with its figures so far
  initial begin
    #(WATCHDOG_CYCLES * PERIOD_NS);
    $display("ERROR watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES);
    errors++;
    report();
    $finish;
  end

endmodule
