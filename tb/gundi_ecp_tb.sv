// gundi-ecp top-level testbench

module gundi_ecp_tb;
  import ecp_pkg::*;

  localparam int LANE_BITS = PIXEL_BITS * PIXELS_PER_CYCLE;
  localparam int TILE_COLUMNS = STRIPE_COUNT * STRIPE_COLUMNS;
  localparam int FRAME_CYCLES = FRAME_ROWS * GROUPS;
  localparam int MAP_WORDS = 512;
  localparam int TABLE_WORDS = 256;
  localparam int MAX_WRITES = 1 << 14;

  // register map
  localparam logic [16:0] TOP = 17'h10000;
  localparam logic [13:0] CTRL = 14'h0000;
  localparam logic [13:0] THRESHOLD = 14'h0004;
  localparam logic [13:0] STATUS = 14'h0008;
  localparam logic [13:0] QUEUE_DROP = 14'h000C;
  localparam logic [13:0] OFFSET_MAP = 14'h1000;
  localparam logic [13:0] GAIN_MAP = 14'h2000;
  localparam logic [13:0] TABLE = 14'h3000;
  localparam logic [13:0] ID = 14'h0000;
  localparam logic [13:0] FRAME_COUNT = 14'h0004;
  localparam logic [13:0] FULL_DROP = 14'h0008;
  localparam logic [13:0] AHEAD_DROP = 14'h0018;
  localparam logic [13:0] SCRATCH = 14'h0028;
  localparam logic [31:0] ID_VALUE = 32'h45430001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clock, resets and cycle count
  logic clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
  int cycle = 0;
  real period_ns = 8.333;
  string test = "";
  int watchdog_cycles = 100000;
  int errors = 0;

  // design ports
  logic [STRIPE_COUNT-1:0][LANE_BITS-1:0] pix_data;
  logic [STRIPE_COUNT-1:0] pix_valid;
  logic [STRIPE_COUNT-1:0] pix_row_start;
  logic [STRIPE_COUNT-1:0] pix_frame_start;
  logic [31:0] evt_data;
  logic evt_valid;
  logic evt_last;
  logic evt_ready;
  logic axi_phase;
  logic [7:0] scan_out;
  logic [16:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [16:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;

  // case data
  logic [31:0] meta [0:4];
  logic [63:0] setup_writes [0:MAX_WRITES-1];

  // what the registers, maps and table should hold
  logic [31:0] ctrl_value [STRIPE_COUNT];
  logic [31:0] threshold_value [STRIPE_COUNT];
  logic [31:0] scratch_value;
  logic [31:0] staging [STRIPE_COUNT];
  logic [63:0] offset_word [STRIPE_COUNT][MAP_WORDS];
  logic [63:0] gain_word [STRIPE_COUNT][MAP_WORDS];
  logic [63:0] table_word [STRIPE_COUNT][TABLE_WORDS];

  // register access latency with no wait, per window
  int register_latency [STRIPE_COUNT+1] = '{default: 0};
  int map_accesses = 0;
  int worst_map_wait = 0;

  gundi_ecp dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .axi_phase(axi_phase),
    .pix0_data(pix_data[0]),
    .pix0_valid(pix_valid[0]),
    .pix0_row_start(pix_row_start[0]),
    .pix0_frame_start(pix_frame_start[0]),
    .pix1_data(pix_data[1]),
    .pix1_valid(pix_valid[1]),
    .pix1_row_start(pix_row_start[1]),
    .pix1_frame_start(pix_frame_start[1]),
    .pix2_data(pix_data[2]),
    .pix2_valid(pix_valid[2]),
    .pix2_row_start(pix_row_start[2]),
    .pix2_frame_start(pix_frame_start[2]),
    .pix3_data(pix_data[3]),
    .pix3_valid(pix_valid[3]),
    .pix3_row_start(pix_row_start[3]),
    .pix3_frame_start(pix_frame_start[3]),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_last(evt_last),
    .evt_ready(evt_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  pixel_source u_pixels (
    .clk(clk),
    .cycle(cycle),
    .data(pix_data),
    .valid(pix_valid),
    .row_start(pix_row_start),
    .frame_start(pix_frame_start)
  );

  event_checker u_events (
    .clk(clk),
    .cycle(cycle),
    .rst_n(rst_n),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_last(evt_last),
    .evt_ready(evt_ready)
  );

  axi_lite_master u_axi (
    .clk(clk),
    .cycle(cycle),
    .axi_phase(axi_phase),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .awaddr(s_axi_awaddr),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .bresp(s_axi_bresp),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .araddr(s_axi_araddr),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready)
  );

  // clock and cycle count
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL %s, cycle %0d: %s", test, cycle, what);
    $error("%s", what);
  endtask

  task automatic note(input string what);
    $display("[%0d] %s: %s", cycle, test, what);
  endtask

  function automatic logic [16:0] stripe_address(input int stripe, input logic [13:0] offset);
    return {stripe[2:0], offset};
  endfunction

  function automatic logic [16:0] word_address(input int stripe, input logic [13:0] base, input int word, input bit high);
    return stripe_address(stripe, base + 14'(8 * word) + (high ? 14'd4 : 14'd0));
  endfunction

  function automatic int total_errors();
    return errors + u_events.errors + u_axi.errors;
  endfunction

  // register access

  // keep the expected contents up to date with every write that the design accepted
  task automatic remember_write(input logic [16:0] address, input logic [31:0] value);
    int window = address[16:14];
    int offset = {address[13:2], 2'b00};
    if (window == 4 && offset == SCRATCH)
      scratch_value = value;
    if (window > 3)
      return;
    if (offset == CTRL)
      ctrl_value[window] = value;
    else if (offset == THRESHOLD)
      threshold_value[window] = value;
    else if (offset >= OFFSET_MAP && offset < 14'h3800 && offset[2] == 0)
      staging[window] = value;
    else if (offset >= OFFSET_MAP && offset < GAIN_MAP)
      offset_word[window][(offset - OFFSET_MAP) / 8] = {value, staging[window]};
    else if (offset >= GAIN_MAP && offset < TABLE)
      gain_word[window][(offset - GAIN_MAP) / 8] = {value, staging[window]};
    else if (offset >= TABLE && offset < 14'h3800)
      table_word[window][(offset - TABLE) / 8] = {value, staging[window]};
  endtask

  function automatic bit is_map(input logic [16:0] address);
    return address[16:14] < 4 && address[13:0] >= OFFSET_MAP && address[13:0] < TABLE;
  endfunction

  // A map access may wait for a free SRAM cycle, up to MAP_WAIT_CYCLES, and reads one cycle later.
  task automatic check_map_latency(input logic [16:0] address);
    int waited = u_axi.response_edge - u_axi.address_edge - register_latency[address[16:14]];
    if (register_latency[address[16:14]] == 0)
      return;
    map_accesses++;
    if (waited > worst_map_wait)
      worst_map_wait = waited;
    if (waited > MAP_WAIT_CYCLES + 2)
      fail($sformatf("map access 0x%05h took %0d cycles more than a register access (bound %0d)", address, waited,
                     MAP_WAIT_CYCLES + 2));
  endtask

  task automatic write_ok(input logic [16:0] address, input logic [31:0] value);
    logic [1:0] response;
    u_axi.write(address, value, response);
    if (response !== OKAY)
      fail($sformatf("write 0x%08h to 0x%05h answered %b", value, address, response));
    else
      remember_write(address, value);
    if (is_map(address))
      check_map_latency(address);
  endtask

  task automatic read_ok(input logic [16:0] address, output logic [31:0] value);
    logic [1:0] response;
    u_axi.read(address, value, response);
    if (response !== OKAY)
      fail($sformatf("read of 0x%05h answered %b", address, response));
    if (is_map(address))
      check_map_latency(address);
  endtask

  task automatic read_check(input logic [16:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    read_ok(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s (0x%05h): read 0x%08h, expected 0x%08h", what, address, value & mask, expected & mask));
  endtask

  task automatic expect_slverr(input logic [16:0] address);
    logic [1:0] response;
    logic [31:0] value;
    u_axi.read(address, value, response);
    if (response !== SLVERR)
      fail($sformatf("read of unmapped 0x%05h answered %b, expected SLVERR", address, response));
    u_axi.write(address, 32'hFFFF_FFFF, response);
    if (response !== SLVERR)
      fail($sformatf("write to unmapped 0x%05h answered %b, expected SLVERR", address, response));
  endtask

  task automatic measure_register_latency();
    logic [31:0] value;
    for (int window = 0; window <= STRIPE_COUNT; window++) begin
      read_ok(window == STRIPE_COUNT ? TOP + ID : stripe_address(window, THRESHOLD), value);
      register_latency[window] = u_axi.response_edge - u_axi.address_edge;
    end
    note($sformatf("register read latency in core cycles: stripes %0d %0d %0d %0d, top %0d", register_latency[0],
                   register_latency[1], register_latency[2], register_latency[3], register_latency[4]));
  endtask

  // case handling

  task automatic load_case(input string name);
    for (int i = 0; i < 5; i++)
      meta[i] = '1;
    $readmemh({"tests/cases/", name, "/meta.hex"}, meta);
    if (meta[4] == '1 || meta[0] == 0 || meta[0] == '1) begin
      fail($sformatf("case %s: meta.hex is missing or short", name));
      return;
    end
    if (meta[2] > MAX_WRITES)
      fail($sformatf("case %s has %0d setup writes, room for %0d", name, meta[2], MAX_WRITES));
    for (int i = 0; i < meta[2]; i++)
      setup_writes[i] = '1;
    if (meta[2] != 0)
      $readmemh({"tests/cases/", name, "/writes.hex"}, setup_writes);
    for (int i = 0; i < meta[2]; i++)
      if (setup_writes[i] == '1)
        fail($sformatf("case %s: writes.hex ends at write %0d of %0d", name, i, meta[2]));
    u_pixels.load(name, meta[0]);
    u_pixels.frame_gap = meta[1];
    u_events.load(name, meta[0], meta[3]);
    u_events.drops_allowed = meta[4][0];
    note($sformatf("case %s: %0d frames, %0d idle cycles between frames, %0d setup writes, %0d beats", name, meta[0],
                   meta[1], meta[2], meta[3]));
    if (meta[4][0])
      note("drops expected, events compared as a subsequence");
  endtask

  task automatic forget_contents();
    for (int k = 0; k < STRIPE_COUNT; k++) begin
      ctrl_value[k] = 0;
      threshold_value[k] = 32'hFFF;
      staging[k] = 'x;
    end
    scratch_value = 0;
  endtask

  task automatic run_setup();
    for (int i = 0; i < meta[2]; i++) begin
      write_ok(setup_writes[i][48:32], setup_writes[i][31:0]);
      if (i % 2048 == 2047)
        note($sformatf("%0d of %0d setup writes done", i + 1, meta[2]));
    end
    note($sformatf("setup done, %0d writes", meta[2]));
  endtask

  task automatic stream_case();
    for (int f = 0; f < meta[0]; f++)
      u_pixels.send(f);
  endtask

  task automatic wait_output(input string what);
    while (!u_events.done())
      @(posedge clk);
    note($sformatf("%s: %0d frames out", what, u_events.out_frame));

    // let any stray beat show itself
    repeat (200) @(posedge clk);
    #1;
  endtask

  // Read every drop counter; without expected drops they must all be 0, with them they must account for
  // every missing event.
  task automatic check_counters(output int full_drops, output int ahead_drops, output int queue_drops);
    logic [31:0] value;
    logic [1:0] status_bits;
    full_drops = 0;
    ahead_drops = 0;
    queue_drops = 0;
    read_check(TOP + FRAME_COUNT, u_events.total_frames(), 32'hFFFF_FFFF, "FRAME_COUNT");
    for (int k = 0; k < STRIPE_COUNT; k++) begin
      read_ok(TOP + FULL_DROP + 14'(4 * k), value);
      full_drops += value[15:0];
      read_ok(TOP + AHEAD_DROP + 14'(4 * k), value);
      ahead_drops += value[15:0];
      read_ok(stripe_address(k, QUEUE_DROP), value);
      queue_drops += value[15:0];
      status_bits = value[15:0] != 0 ? 2'b10 : 2'b00;
      read_check(stripe_address(k, STATUS), {30'd0, status_bits}, 32'h3, $sformatf("STATUS of stripe %0d", k));
    end
    note($sformatf("drops: %0d at full FIFOs, %0d ahead, %0d at full candidate queues; %0d expected events missing",
                   full_drops, ahead_drops, queue_drops, u_events.missing));
    if (full_drops + ahead_drops + queue_drops != u_events.missing)
      fail($sformatf("%0d events are missing but the drop counters add up to %0d", u_events.missing,
                     full_drops + ahead_drops + queue_drops));
  endtask

  // resets

  task automatic reset_all();
    rst_n = 0;
    axi_rst_n = 0;
    forget_contents();
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1;
    axi_rst_n = 1;
    note("both resets released");
  endtask

  // reference arithmetic for the centroid offsets, used where a test changes the table

  logic [63:0] new_table [TABLE_WORDS];

  function automatic int corrected_value(input int frame, input int row, input int column);
    int stripe;
    int local_column;
    int raw;
    int offset;
    int gain;
    int value;
    logic [63:0] offsets;
    logic [63:0] gains;
    if (row < 0 || row >= FRAME_ROWS || column < 0 || column >= TILE_COLUMNS)
      return 0;
    stripe = column / STRIPE_COLUMNS;
    local_column = column % STRIPE_COLUMNS;
    raw = u_pixels.pixel(frame, row, column);
    if (!ctrl_value[stripe][0])
      return raw;
    offsets = offset_word[stripe][4 * row + local_column / 8];
    gains = gain_word[stripe][4 * row + local_column / 8];
    offset = offsets[8 * (local_column % 8) +: 8];
    gain = gains[8 * (local_column % 8) +: 8];
    if (raw < offset)
      return 0;
    value = ((raw - offset) * gain + 64) >> 7;
    return value > 4095 ? 4095 : value;
  endfunction

  function automatic int clamp_offset(input int sum);
    int value = sum >>> 3;
    return value > 15 ? 15 : value < -16 ? -16 : value;
  endfunction

  // centroid quotients {ux, uy} of an event pixel
  function automatic logic [15:0] quotients(input int frame, input int row, input int column);
    int total = 0;
    int moment_x = 0;
    int moment_y = 0;
    for (int dy = -1; dy <= 1; dy++)
      for (int dx = -1; dx <= 1; dx++) begin
        int value = corrected_value(frame, row + dy, column + dx);
        total += value;
        moment_x += dx * value;
        moment_y += dy * value;
      end
    if (total == 0)
      return '0;
    return {8'(128 * (moment_x + total) / total), 8'(128 * (moment_y + total) / total)};
  endfunction

  // x and y fields of an event, from a given table word
  function automatic logic [9:0] offsets_from(input logic [15:0] quotient, input logic [63:0] word, input bit table_en);
    int ux = quotient[15:8];
    int uy = quotient[7:0];
    int fx = ux & 15;
    int fy = uy & 15;
    int sum_x = 0;
    int sum_y = 0;
    int x;
    int y;
    if (table_en) begin
      sum_x = (16 - fx) * (16 - fy) * $signed(word[7:0]) + fx * (16 - fy) * $signed(word[23:16])
              + (16 - fx) * fy * $signed(word[39:32]) + fx * fy * $signed(word[55:48]);
      sum_y = (16 - fx) * (16 - fy) * $signed(word[15:8]) + fx * (16 - fy) * $signed(word[31:24])
              + (16 - fx) * fy * $signed(word[47:40]) + fx * fy * $signed(word[63:56]);
    end
    x = clamp_offset(ux - 128 + ((sum_x + 128) >>> 8) + 4);
    y = clamp_offset(uy - 128 + ((sum_y + 128) >>> 8) + 4);
    return {x[4:0], y[4:0]};
  endfunction

  function automatic int cell_of(input logic [15:0] quotient);
    return 16 * (quotient[7:0] >> 4) + (quotient[15:8] >> 4);
  endfunction

  // check the reference against every event of the case, with the tables as they stand
  task automatic check_reference();
    int mismatches = 0;
    for (int f = 0; f < meta[0]; f++)
      for (int i = 0; i < u_events.frame_beats[f]; i++) begin
        logic [32:0] beat = u_events.case_beat(f, i);
        int row = beat[31:25];
        int column = beat[24:18];
        int stripe = column / STRIPE_COLUMNS;
        logic [15:0] quotient;
        logic [9:0] fields;
        if (beat[7:0] == 0)
          continue;
        quotient = quotients(f, row, column);
        fields = offsets_from(quotient, table_word[stripe][cell_of(quotient)], ctrl_value[stripe][1]);
        if (fields != beat[17:8]) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("bench reference gives x %0d y %0d for the event at row %0d column %0d of frame %0d, expected.hex %0d %0d",
                           $signed(fields[9:5]), $signed(fields[4:0]), row, column, f, $signed(beat[17:13]),
                           $signed(beat[12:8])));
        end
      end
    if (mismatches == 0)
      note("centroid reference agrees with expected.hex on every event");
  endtask

  // tests

  task automatic run_case(input string name, input int ready_mode, input bit row_gaps = 0);
    int full_drops;
    int ahead_drops;
    int queue_drops;
    load_case(name);
    watchdog_cycles = 40 * meta[2] + 5 * meta[0] * (FRAME_CYCLES + meta[1]) + 20000;
    reset_all();
    run_setup();
    u_events.ready_mode = ready_mode;
    u_pixels.row_gaps = row_gaps;
    if (row_gaps)
      note("rows separated by 0 to 3 idle cycles");
    u_events.expect_case();
    stream_case();
    wait_output(name);
    u_events.finish();
    check_counters(full_drops, ahead_drops, queue_drops);
  endtask

  task automatic wait_pixels(input int frame, input int row);
    while (u_pixels.frames_started < frame + 1 || (u_pixels.frames_started == frame + 1 && u_pixels.row < row))
      @(posedge clk);
    #2;
  endtask

  // Register test: reset values, every window written and read back, unmapped offsets and windows. Distinct
  // values in the four stripe windows show that each request is served by its own hop.
  task automatic test_registers();
    logic [31:0] value;
    logic [1:0] response;
    int edge0;
    watchdog_cycles = 30000;
    forget_contents();
    repeat (8) @(posedge clk);
    #1;
    rst_n = 1;
    axi_rst_n = 1;
    edge0 = cycle + 1;
    u_axi.watch_from = edge0 + 6;

    // first access, waiting from before the port opens
    u_axi.next_edge();
    u_axi.start_read(TOP + ID);
    u_axi.finish_read(value, response);
    note($sformatf("first read accepted at edge %0d after the resets", u_axi.address_edge - edge0));
    if (u_axi.address_edge != u_axi.watched_edge)
      fail($sformatf("first read accepted at edge %0d, expected the first AXI edge at or after edge 6 (%0d)",
                     u_axi.address_edge - edge0, u_axi.watched_edge - edge0));
    if (response !== OKAY || value !== ID_VALUE)
      fail($sformatf("ID read 0x%08h with response %b", value, response));

    // reset values
    for (int k = 0; k < STRIPE_COUNT; k++) begin
      read_check(stripe_address(k, CTRL), 0, 32'h3, $sformatf("stripe %0d CTRL after reset", k));
      read_check(stripe_address(k, THRESHOLD), 32'hFFF, 32'hFFF, $sformatf("stripe %0d THRESHOLD after reset", k));
      read_check(stripe_address(k, STATUS), 0, 32'h3, $sformatf("stripe %0d STATUS after reset", k));
      read_check(stripe_address(k, QUEUE_DROP), 0, 32'hFFFF, $sformatf("stripe %0d QUEUE_DROP after reset", k));
      read_check(TOP + FULL_DROP + 14'(4 * k), 0, 32'hFFFF, $sformatf("FULL_DROP%0d after reset", k));
      read_check(TOP + AHEAD_DROP + 14'(4 * k), 0, 32'hFFFF, $sformatf("AHEAD_DROP%0d after reset", k));
    end
    read_check(TOP + FRAME_COUNT, 0, 32'hFFFF_FFFF, "FRAME_COUNT after reset");
    read_check(TOP + SCRATCH, 0, 32'hFFFF_FFFF, "SCRATCH after reset");
    note("reset values read");

    // distinct values in every window
    for (int k = 0; k < STRIPE_COUNT; k++) begin
      write_ok(stripe_address(k, CTRL), k);
      write_ok(stripe_address(k, THRESHOLD), 32'h123 * (k + 1));
    end
    write_ok(TOP + SCRATCH, 32'hA5C3_3C5A);
    for (int k = 0; k < STRIPE_COUNT; k++) begin
      read_check(stripe_address(k, CTRL), ctrl_value[k], 32'h3, $sformatf("stripe %0d CTRL", k));
      read_check(stripe_address(k, THRESHOLD), threshold_value[k], 32'hFFF, $sformatf("stripe %0d THRESHOLD", k));
    end
    read_check(TOP + SCRATCH, scratch_value, 32'hFFFF_FFFF, "SCRATCH");
    write_ok(TOP + SCRATCH, 32'h5A3C_C3A5);
    read_check(TOP + SCRATCH, scratch_value, 32'hFFFF_FFFF, "SCRATCH rewritten");
    read_check(stripe_address(2, THRESHOLD) + 17'd3, threshold_value[2], 32'hFFF, "THRESHOLD with address bits 1:0 set");
    note("registers of every window written and read back");

    // address and data of a write apart, in both orders
    for (int k = 0; k < STRIPE_COUNT; k++) begin
      logic [1:0] response;
      u_axi.write_apart(stripe_address(k, THRESHOLD), 32'h0F0 + k, k % 2, response);
      if (response !== OKAY)
        fail($sformatf("write with address and data apart answered %b", response));
      else
        remember_write(stripe_address(k, THRESHOLD), 32'h0F0 + k);
    end
    for (int k = 0; k < STRIPE_COUNT; k++)
      read_check(stripe_address(k, THRESHOLD), threshold_value[k], 32'hFFF,
                 $sformatf("stripe %0d THRESHOLD written with address and data apart", k));
    note("writes with address and data apart, in both orders");

    // a write and a read of one register offered together; the read returns the value of its own turn
    begin
      logic [31:0] old_value = scratch_value;
      logic [31:0] read_value;
      logic [1:0] write_response;
      logic [1:0] read_response;
      int write_edge;
      int read_edge;
      u_axi.next_edge();
      u_axi.start_write(TOP + SCRATCH, 32'h0BAD_F00D, 4'hF);
      u_axi.start_read(TOP + SCRATCH);
      fork
        begin
          u_axi.finish_write(write_response);
          write_edge = u_axi.response_edge;
        end
        begin
          u_axi.finish_read(read_value, read_response);
          read_edge = u_axi.response_edge;
        end
      join
      if (write_response !== OKAY || read_response !== OKAY)
        fail($sformatf("write and read together answered %b and %b", write_response, read_response));
      else
        remember_write(TOP + SCRATCH, 32'h0BAD_F00D);
      if ((write_edge < read_edge && read_value !== 32'h0BAD_F00D) || (read_edge < write_edge && read_value !== old_value))
        fail($sformatf("read offered with a write returned 0x%08h, with B at edge %0d and R at edge %0d", read_value,
                       write_edge, read_edge));
      note($sformatf("write and read offered together: %s first", write_edge <= read_edge ? "write" : "read"));
    end

    // one word of each memory in every stripe, with the low halves of two stripes staged together
    for (int k = 0; k < STRIPE_COUNT; k++) begin
      int word = 37 * k + 5;
      write_ok(word_address(k, OFFSET_MAP, word, 0), 32'h0F1E_2D3C ^ k);
      if (k > 0)
        write_ok(word_address(k - 1, TABLE, 200 + k, 0), 32'h8877_6655 + k);
      write_ok(word_address(k, OFFSET_MAP, word, 1), 32'h4B5A_6978 ^ (k << 8));
      if (k > 0)
        write_ok(word_address(k - 1, TABLE, 200 + k, 1), 32'h1122_3344 + k);
      write_ok(word_address(k, GAIN_MAP, 511 - word, 0), 32'hDEAD_0000 + word);
      write_ok(word_address(k, GAIN_MAP, 511 - word, 1), 32'h0000_BEEF + k);
    end
    for (int k = 0; k < STRIPE_COUNT; k++) begin
      int word = 37 * k + 5;
      for (int half = 0; half < 2; half++) begin
        logic [63:0] stored = offset_word[k][word];
        read_check(word_address(k, OFFSET_MAP, word, half), stored[32*half +: 32], 32'hFFFF_FFFF,
                   $sformatf("stripe %0d offset word %0d", k, word));
        stored = gain_word[k][511 - word];
        read_check(word_address(k, GAIN_MAP, 511 - word, half), stored[32*half +: 32], 32'hFFFF_FFFF,
                   $sformatf("stripe %0d gain word %0d", k, 511 - word));
        if (k < STRIPE_COUNT - 1) begin
          stored = table_word[k][201 + k];
          read_check(word_address(k, TABLE, 201 + k, half), stored[32*half +: 32], 32'hFFFF_FFFF,
                     $sformatf("stripe %0d table word %0d", k, 201 + k));
        end
      end
    end
    note("map and table words written and read back");

    // unmapped offsets and windows answer SLVERR and change nothing
    for (int k = 0; k < STRIPE_COUNT; k++) begin
      expect_slverr(stripe_address(k, 14'h0010));
      expect_slverr(stripe_address(k, 14'h0FFC));
      expect_slverr(stripe_address(k, 14'h3800));
      expect_slverr(stripe_address(k, 14'h3FFC));
    end
    expect_slverr(TOP + 14'h002C);
    expect_slverr(TOP + 14'h0FFC);
    expect_slverr(TOP + 14'h3FFC);
    for (int window = 5; window < 8; window++) begin
      expect_slverr({window[2:0], CTRL});
      expect_slverr({window[2:0], THRESHOLD});
      expect_slverr({window[2:0], SCRATCH});
    end
    for (int k = 0; k < STRIPE_COUNT; k++) begin
      read_check(stripe_address(k, CTRL), ctrl_value[k], 32'h3, $sformatf("stripe %0d CTRL after SLVERR writes", k));
      read_check(stripe_address(k, THRESHOLD), threshold_value[k], 32'hFFF,
                 $sformatf("stripe %0d THRESHOLD after SLVERR writes", k));
    end
    read_check(TOP + SCRATCH, scratch_value, 32'hFFFF_FFFF, "SCRATCH after SLVERR writes");
    read_check(TOP + ID, ID_VALUE, 32'hFFFF_FFFF, "ID after SLVERR writes");
    note("unmapped offsets and windows 5 to 7 answer SLVERR");

    // counters clear on any write, STATUS on a write of ones
    for (int k = 0; k < STRIPE_COUNT; k++) begin
      write_ok(stripe_address(k, STATUS), 32'h3);
      write_ok(stripe_address(k, QUEUE_DROP), 0);
      write_ok(TOP + FULL_DROP + 14'(4 * k), 0);
      write_ok(TOP + AHEAD_DROP + 14'(4 * k), 0);
      read_check(stripe_address(k, STATUS), 0, 32'h3, $sformatf("stripe %0d STATUS after clearing", k));
    end
    note($sformatf("%0d accesses", u_axi.accesses));
  endtask

  // Core reset alone in the middle of a frame, during a read of stripe 3.
  int first_edge;
  logic [31:0] first_value;
  logic [1:0] first_response;
  bit second_started;

  task automatic test_core_reset();
    logic [31:0] value;
    logic [1:0] response;
    int low_edge;
    int edge0;
    int beats_before;
    int full_drops;
    int ahead_drops;
    int queue_drops;
    load_case("basic");
    watchdog_cycles = 40 * meta[2] + 4 * meta[0] * FRAME_CYCLES + 40000;
    reset_all();
    run_setup();
    u_events.expect_case();
    stream_case();
    wait_pixels(meta[0] > 1 ? 1 : 0, FRAME_ROWS / 2);

    // hold a beat on the output so that evt_valid must fall in the reset
    u_events.ready_mode = u_events.READY_LOW;
    while (evt_valid !== 1'b1 && u_pixels.row < FRAME_ROWS - 8)
      @(posedge clk);
    if (evt_valid !== 1'b1)
      fail("no event was waiting at the output when the core reset was due");

    // reset right after the read is accepted
    second_started = 0;
    u_axi.next_edge();
    u_axi.start_read(stripe_address(3, THRESHOLD));
    fork
      begin
        u_axi.finish_read(first_value, first_response);
        first_edge = u_axi.response_edge;
        u_axi.start_read(stripe_address(3, THRESHOLD));
        second_started = 1;
      end
    join_none
    wait (!u_axi.arvalid);
    rst_n = 0;
    low_edge = cycle + 1;
    beats_before = u_events.beats;
    note($sformatf("rst_n low from edge %0d, in frame %0d row %0d, %0d beats out", low_edge,
                   u_pixels.frames_started - 1, u_pixels.row, beats_before));

    // the stream starts again after the reset, with one frame that sees the reset configuration
    repeat (3) @(posedge clk);
    #1;
    u_events.restart();
    u_events.expect_frame(-1);
    u_events.expect_case();
    repeat (3) @(posedge clk);
    #1;
    u_events.ready_mode = u_events.READY_HIGH;
    rst_n = 1;
    edge0 = cycle + 1;
    forget_contents();
    u_axi.watch_from = edge0 + 6;
    u_axi.watched_edge = -1;
    note($sformatf("rst_n released, edge 0 is %0d", edge0));

    // A frame start at edge 3 must be ignored and the one at edge 4 processed.
    u_pixels.hold = 1;
    u_pixels.probe_cycle = edge0 + 2;
    u_pixels.restart_frame = 0;
    u_pixels.restart_cycle = edge0 + 3;
    while (cycle <= edge0 + 3)
      @(posedge clk);
    #1;
    stream_case();

    // the read in progress ends with SLVERR, and the next one waits for edge 6
    while (!second_started)
      @(posedge clk);
    #2;
    note($sformatf("read in progress answered %b at edge %0d", first_response, first_edge - edge0));
    if (first_response !== SLVERR)
      fail($sformatf("read in progress at the core reset answered %b, expected SLVERR", first_response));
    if (first_edge >= edge0 + 6)
      fail($sformatf("read in progress answered at edge %0d, after the port opened again", first_edge - edge0));
    u_axi.finish_read(value, response);
    note($sformatf("next read accepted at edge %0d", u_axi.address_edge - edge0));
    if (u_axi.address_edge != u_axi.watched_edge)
      fail($sformatf("read after the core reset accepted at edge %0d, expected the first AXI edge at or after edge 6 (%0d)",
                     u_axi.address_edge - edge0, u_axi.watched_edge - edge0));
    if (response !== OKAY || value[11:0] !== 12'hFFF)
      fail($sformatf("THRESHOLD after the core reset read 0x%08h with response %b, expected 0xFFF", value, response));

    // configure again during the first frame, then release the case frames
    run_setup();
    u_pixels.hold = 0;
    wait_output("core_reset");
    u_events.finish();
    check_counters(full_drops, ahead_drops, queue_drops);
  endtask

  // AXI reset alone in mid-frame, during a write and during a read of stripe 3, then with the port idle
  logic [1:0] abandoned_response;
  bit abandoned_done;

  // With nothing in progress the port must open at exactly the first AXI edge at or after edge 4.
  task automatic idle_axi_reset();
    logic [31:0] value;
    logic [1:0] response;
    int edge0;
    u_axi.next_edge();
    axi_rst_n = 0;
    note($sformatf("axi_rst_n low with the port idle, in frame %0d row %0d", u_pixels.frames_started - 1,
                   u_pixels.row));
    repeat (5) @(posedge clk);
    #1;
    axi_rst_n = 1;
    edge0 = cycle + 1;
    u_axi.watch_from = edge0 + 4;
    u_axi.watched_edge = -1;
    u_axi.next_edge();
    u_axi.start_read(stripe_address(3, THRESHOLD));
    u_axi.finish_read(value, response);
    note($sformatf("first read after the AXI reset accepted at edge %0d", u_axi.address_edge - edge0));
    if (u_axi.address_edge != u_axi.watched_edge)
      fail($sformatf("read after an idle AXI reset accepted at edge %0d, expected the first AXI edge at or after edge 4 (%0d)",
                     u_axi.address_edge - edge0, u_axi.watched_edge - edge0));
    if (response !== OKAY || value[11:0] !== threshold_value[3][11:0])
      fail($sformatf("stripe 3 THRESHOLD read 0x%08h with response %b after the AXI reset, expected 0x%03h", value,
                     response, threshold_value[3][11:0]));
  endtask

  task automatic axi_reset_episode(input bit during_write);
    logic [31:0] value;
    logic [1:0] response;
    int accept_edge;
    int edge0;
    int latest;
    abandoned_done = 0;
    u_axi.next_edge();
    if (during_write)
      u_axi.start_write(stripe_address(3, THRESHOLD), threshold_value[3], 4'hF);
    else
      u_axi.start_read(stripe_address(3, THRESHOLD));
    fork
      begin
        logic [31:0] ignored;
        if (during_write)
          u_axi.finish_write(abandoned_response);
        else
          u_axi.finish_read(ignored, abandoned_response);
        abandoned_done = 1;
      end
    join_none
    wait (!(u_axi.awvalid || u_axi.wvalid || u_axi.arvalid));
    accept_edge = cycle;
    axi_rst_n = 0;
    if (during_write)
      note($sformatf("axi_rst_n low during a write to stripe 3, in frame %0d row %0d", u_pixels.frames_started - 1,
                     u_pixels.row));
    else
      note($sformatf("axi_rst_n low during a read of stripe 3, in frame %0d row %0d", u_pixels.frames_started - 1,
                     u_pixels.row));
    repeat (4) @(posedge clk);
    #1;
    axi_rst_n = 1;
    edge0 = cycle + 1;
    while (!abandoned_done)
      @(posedge clk);
    #2;

    // The port opens at edge 4, or once the abandoned access has left the configuration bus.
    u_axi.next_edge();
    u_axi.start_read(TOP + SCRATCH);
    u_axi.finish_read(value, response);
    latest = accept_edge + register_latency[3] + 4;
    if (latest < edge0 + 5)
      latest = edge0 + 5;
    note($sformatf("first read after the AXI reset accepted at edge %0d (bound %0d)", u_axi.address_edge - edge0,
                   latest - edge0));
    if (u_axi.address_edge < edge0 + 4)
      fail($sformatf("read accepted at edge %0d after the AXI reset, before edge 4", u_axi.address_edge - edge0));
    if (u_axi.address_edge > latest)
      fail($sformatf("read accepted at edge %0d after the AXI reset, the abandoned access left by edge %0d",
                     u_axi.address_edge - edge0, latest - edge0));
    if (response !== OKAY || value !== scratch_value)
      fail($sformatf("SCRATCH read 0x%08h with response %b after the AXI reset, expected 0x%08h", value, response,
                     scratch_value));
  endtask

  task automatic test_axi_reset();
    int full_drops;
    int ahead_drops;
    int queue_drops;
    load_case("basic");
    watchdog_cycles = 40 * meta[2] + 3 * meta[0] * FRAME_CYCLES + 20000;
    reset_all();
    run_setup();
    write_ok(TOP + SCRATCH, 32'h1357_9BDF);
    measure_register_latency();
    u_events.expect_case();
    stream_case();
    wait_pixels(meta[0] > 1 ? 1 : 0, FRAME_ROWS / 3);
    axi_reset_episode(1);
    wait_pixels(meta[0] - 1, FRAME_ROWS / 3);
    axi_reset_episode(0);
    wait_pixels(meta[0] - 1, 2 * FRAME_ROWS / 3);
    idle_axi_reset();
    wait_output("axi_reset");
    u_events.finish();
    check_counters(full_drops, ahead_drops, queue_drops);

    // configuration as it was
    for (int k = 0; k < STRIPE_COUNT; k++) begin
      read_check(stripe_address(k, CTRL), ctrl_value[k], 32'h3, $sformatf("stripe %0d CTRL after the AXI resets", k));
      read_check(stripe_address(k, THRESHOLD), threshold_value[k], 32'hFFF,
                 $sformatf("stripe %0d THRESHOLD after the AXI resets", k));
    end
    read_check(TOP + SCRATCH, scratch_value, 32'hFFFF_FFFF, "SCRATCH after the AXI resets");
  endtask

  // evt_ready low for three frames once the second frame has begun at the output
  task automatic test_stall();
    int full_drops;
    int ahead_drops;
    int queue_drops;
    load_case("stall");
    watchdog_cycles = 40 * meta[2] + 4 * meta[0] * FRAME_CYCLES + 20000;
    reset_all();
    run_setup();
    u_events.expect_case();
    stream_case();
    while (u_events.out_frame < 1 || (u_events.out_frame == 1 && u_events.position == 0))
      @(posedge clk);
    #2;
    u_events.ready_mode = u_events.READY_LOW;
    note($sformatf("evt_ready low for %0d cycles", 3 * FRAME_CYCLES));
    repeat (3 * FRAME_CYCLES) @(posedge clk);
    #2;
    u_events.ready_mode = u_events.READY_HIGH;
    note("evt_ready high again");
    wait_output("stall");
    u_events.finish();
    check_counters(full_drops, ahead_drops, queue_drops);
    if (ahead_drops == 0)
      fail("no word was dropped for being more than one frame ahead, so the stall did not reach that case");
  endtask

  // Densest pattern with the FIFOs overflowing. The table is switched on with zero corrections in the cells that
  // the events use, so the output is unchanged while table writes meet the centroid at its busiest.
  task automatic test_overflow();
    int full_drops;
    int ahead_drops;
    int queue_drops;
    int cells [STRIPE_COUNT][$];
    int table_accesses = 0;
    int worst_table_wait = 0;
    load_case("dense");
    watchdog_cycles = 40 * meta[2] + 6 * meta[0] * FRAME_CYCLES + 40000;
    reset_all();
    run_setup();
    measure_register_latency();
    for (int f = 0; f < meta[0]; f++)
      for (int i = 0; i < u_events.frame_beats[f]; i++) begin
        logic [32:0] beat = u_events.case_beat(f, i);
        int stripe = beat[24:18] / STRIPE_COLUMNS;
        int index;
        if (beat[7:0] == 0 || ctrl_value[stripe][1])
          continue;
        index = cell_of(quotients(f, beat[31:25], beat[24:18]));
        if (!(index inside {cells[stripe]}))
          cells[stripe].push_back(index);
      end
    for (int k = 0; k < STRIPE_COUNT; k++) begin
      foreach (cells[k][i]) begin
        write_ok(word_address(k, TABLE, cells[k][i], 0), 0);
        write_ok(word_address(k, TABLE, cells[k][i], 1), 0);
      end
      write_ok(stripe_address(k, CTRL), ctrl_value[k] | 2);
    end
    note($sformatf("table on with zero corrections in %0d %0d %0d %0d cells", cells[0].size(), cells[1].size(),
                   cells[2].size(), cells[3].size()));

    u_events.expect_case();
    stream_case();
    wait_pixels(0, 8);
    // Rewrite the used cells with zeros and fill unused ones with large corrections, so that read data
    // disturbed by a write shows in x and y.
    while (u_pixels.busy()) begin
      for (int k = 0; k < STRIPE_COUNT && u_pixels.busy(); k++) begin
        int index = cells[k].size() == 0 ? 0 : cells[k][table_accesses % cells[k].size()];
        logic [31:0] value = 0;
        if (table_accesses % 4 >= 2) begin
          index = (index + 1 + table_accesses) % TABLE_WORDS;
          while (index inside {cells[k]})
            index = (index + 1) % TABLE_WORDS;
          value = 32'h6060_6060;
        end
        for (int half = 0; half < 2; half++) begin
          int waited;
          write_ok(word_address(k, TABLE, index, half), value);
          waited = u_axi.response_edge - u_axi.address_edge - register_latency[k];
          if (waited > worst_table_wait)
            worst_table_wait = waited;
          table_accesses++;
        end
        read_check(word_address(k, TABLE, index, 1), value, 32'hFFFF_FFFF, $sformatf("stripe %0d table word %0d", k, index));
      end
    end
    note($sformatf("%0d table writes during the frames, at most %0d cycles longer than a register write",
                   table_accesses, worst_table_wait));
    if (worst_table_wait > TABLE_WAIT_CYCLES + 3)
      fail($sformatf("a table write waited %0d cycles, more than the %0d allowed", worst_table_wait,
                     TABLE_WAIT_CYCLES + 3));
    wait_output("overflow");
    u_events.finish();
    check_counters(full_drops, ahead_drops, queue_drops);
    if (full_drops == 0)
      fail("no word was dropped at a full FIFO, so the run did not reach that case");
  endtask

  // Map access while pixels stream. At P = 8 the maps are busy in every cycle of a frame, but an access that
  // falls into the gap between frames still answers OKAY, so only the SLVERR answers are counted there.
  int map_timeouts = 0;

  task automatic stream_map_access(input logic [16:0] address, input bit write, input logic [31:0] value);
    logic [1:0] response;
    logic [31:0] seen;
    if (PIXELS_PER_CYCLE < 8) begin
      if (write)
        write_ok(address, value);
      else
        read_check(address, value, 32'hFFFF_FFFF, $sformatf("map word at 0x%05h during a frame", address));
      return;
    end
    if (write)
      u_axi.write(address, value, response);
    else
      u_axi.read(address, seen, response);
    if (response === SLVERR)
      map_timeouts++;
    else if (response !== OKAY)
      fail($sformatf("map access 0x%05h during a frame answered %b", address, response));
  endtask

  // Map and table traffic with the correction case. Words rewritten with their own contents during a frame
  // leave the output exact. Words changed between frames act in the next frame: new table words move x and y
  // as the reference arithmetic predicts, and raised offsets meet pixels raised by the same amount, so the
  // frame comes out exactly as the case.
  task automatic test_map_stream();
    logic [31:0] saved_threshold [STRIPE_COUNT];
    logic [63:0] saved_table [TABLE_WORDS];
    int raised_words [$];
    logic [63:0] saved_offsets [$];
    logic [32:0] beats [$];
    int stripe_events [STRIPE_COUNT];
    int table_stripe;
    int map_stripe;
    int accesses = 0;
    int raised_pixels = 0;
    int changed_events = 0;
    int full_drops;
    int ahead_drops;
    int queue_drops;
    bit threshold_raised = 0;

    load_case("correction");
    watchdog_cycles = 40 * meta[2] + 14 * FRAME_CYCLES + 60000;
    reset_all();
    run_setup();
    measure_register_latency();
    check_reference();
    if (PIXELS_PER_CYCLE < 8)
      note($sformatf("map time-out: at P = %0d a map is read at most every second cycle, so SLVERR cannot occur while pixels stream; every map access must answer OKAY within %0d cycles of waiting instead",
                     PIXELS_PER_CYCLE, MAP_WAIT_CYCLES));
    else
      note("map time-out: at P = 8 the maps are read in every cycle of a frame, so a map access during a frame must answer SLVERR");

    // both case frames exact while words are rewritten, then one frame under a raised threshold
    u_events.expect_frame(0);
    u_events.expect_frame(1);
    u_events.expect_frame(-1);
    u_pixels.send(0);
    u_pixels.send(1);
    u_pixels.send(0);
    wait_pixels(0, 4);
    while (u_pixels.frames_started < 2 || u_pixels.row < FRAME_ROWS - 8) begin
      int stripe = accesses % STRIPE_COUNT;
      int word = (4 * (u_pixels.row + 2) + (accesses / STRIPE_COUNT) % 4) % (MAP_WORDS - 4);
      int entry = (37 * accesses) % TABLE_WORDS;
      stream_map_access(word_address(stripe, OFFSET_MAP, word, 0), 1, offset_word[stripe][word][31:0]);
      stream_map_access(word_address(stripe, OFFSET_MAP, word, 1), 1, offset_word[stripe][word][63:32]);
      stream_map_access(word_address(stripe, GAIN_MAP, word, 0), 1, gain_word[stripe][word][31:0]);
      stream_map_access(word_address(stripe, GAIN_MAP, word, 1), 1, gain_word[stripe][word][63:32]);
      stream_map_access(word_address(stripe, OFFSET_MAP, word + 4, 1), 0, offset_word[stripe][word + 4][63:32]);
      stream_map_access(word_address(stripe, GAIN_MAP, word + 4, 0), 0, gain_word[stripe][word + 4][31:0]);
      write_ok(word_address(stripe, TABLE, entry, 0), table_word[stripe][entry][31:0]);
      write_ok(word_address(stripe, TABLE, entry, 1), table_word[stripe][entry][63:32]);
      read_check(word_address(stripe, TABLE, entry, 0), table_word[stripe][entry][31:0], 32'hFFFF_FFFF,
                 $sformatf("stripe %0d table word %0d during a frame", stripe, entry));
      accesses++;
      if (!threshold_raised && u_pixels.frames_started == 2 && u_pixels.row >= FRAME_ROWS / 2) begin
        for (int k = 0; k < STRIPE_COUNT; k++) begin
          saved_threshold[k] = threshold_value[k];
          write_ok(stripe_address(k, THRESHOLD), 32'hFFF);
        end
        threshold_raised = 1;
        note("THRESHOLD set to 0xFFF in the middle of frame 1");
      end
    end
    note($sformatf("%0d rounds of map and table rewrites and read-backs in frames 0 and 1", accesses));
    if (PIXELS_PER_CYCLE == 8 && map_timeouts == 0)
      fail("no map access during a frame timed out at P = 8");
    wait_pixels(2, 4);
    for (int k = 0; k < STRIPE_COUNT; k++)
      write_ok(stripe_address(k, THRESHOLD), saved_threshold[k]);
    note("THRESHOLD restored in frame 2");
    while (u_events.out_frame < 3)
      @(posedge clk);
    #2;

    // pick the two stripes with the most events in case frame 0
    for (int k = 0; k < STRIPE_COUNT; k++)
      stripe_events[k] = 0;
    for (int i = 0; i < u_events.frame_beats[0]; i++) begin
      logic [32:0] beat = u_events.case_beat(0, i);
      if (beat[7:0] != 0)
        stripe_events[beat[24:18] / STRIPE_COLUMNS]++;
    end
    table_stripe = 0;
    for (int k = 1; k < STRIPE_COUNT; k++)
      if (stripe_events[k] > stripe_events[table_stripe])
        table_stripe = k;
    map_stripe = table_stripe == 0 ? 1 : 0;
    for (int k = 0; k < STRIPE_COUNT; k++)
      if (k != table_stripe && stripe_events[k] > stripe_events[map_stripe])
        map_stripe = k;
    if (stripe_events[table_stripe] == 0 || stripe_events[map_stripe] == 0)
      fail("case frame 0 has too few events to test words changed between frames");

    // new table for one stripe, and the beats it should give
    for (int n = 0; n < TABLE_WORDS; n++) begin
      saved_table[n] = table_word[table_stripe][n];
      new_table[n] = ~table_word[table_stripe][n];
    end
    for (int i = 0; i < u_events.frame_beats[0]; i++) begin
      logic [32:0] beat = u_events.case_beat(0, i);
      if (beat[7:0] != 0 && beat[24:18] / STRIPE_COLUMNS == table_stripe) begin
        logic [15:0] quotient = quotients(0, beat[31:25], beat[24:18]);
        logic [9:0] fields = offsets_from(quotient, new_table[cell_of(quotient)], ctrl_value[table_stripe][1]);
        if (fields != beat[17:8])
          changed_events++;
        beat[17:8] = fields;
      end
      beats.push_back(beat);
    end

    // raised offsets around the events of another stripe, with the pixels raised to match
    u_pixels.clear_raise();
    for (int i = 0; i < u_events.frame_beats[0]; i++) begin
      logic [32:0] beat = u_events.case_beat(0, i);
      if (beat[7:0] == 0 || beat[24:18] / STRIPE_COLUMNS != map_stripe)
        continue;
      for (int row = beat[31:25] - 1; row <= beat[31:25] + 1; row++)
        for (int column = beat[24:18] % STRIPE_COLUMNS - 1; column <= beat[24:18] % STRIPE_COLUMNS + 1; column++)
          if (row >= 0 && row < FRAME_ROWS && column >= 0 && column < STRIPE_COLUMNS
              && !((4 * row + column / 8) inside {raised_words}))
            raised_words.push_back(4 * row + column / 8);
    end
    foreach (raised_words[i]) begin
      int word = raised_words[i];
      logic [63:0] value = offset_word[map_stripe][word];
      saved_offsets.push_back(value);
      for (int entry = 0; entry < 8; entry++) begin
        int pixel_index = (word / 4) * TILE_COLUMNS + map_stripe * STRIPE_COLUMNS + 8 * (word % 4) + entry;
        int raw = u_pixels.pixel(0, word / 4, map_stripe * STRIPE_COLUMNS + 8 * (word % 4) + entry);
        int amount = 64;
        if (amount > 255 - value[8*entry +: 8])
          amount = 255 - value[8*entry +: 8];
        if (amount > 4095 - raw)
          amount = 4095 - raw;
        u_pixels.raise[pixel_index] = amount;
        value[8*entry +: 8] += amount;
        if (amount != 0)
          raised_pixels++;
      end
      write_ok(word_address(map_stripe, OFFSET_MAP, word, 0), value[31:0]);
      write_ok(word_address(map_stripe, OFFSET_MAP, word, 1), value[63:32]);
    end
    for (int n = 0; n < TABLE_WORDS; n++) begin
      write_ok(word_address(table_stripe, TABLE, n, 0), new_table[n][31:0]);
      write_ok(word_address(table_stripe, TABLE, n, 1), new_table[n][63:32]);
    end
    read_check(word_address(table_stripe, TABLE, 99, 1), new_table[99][63:32], 32'hFFFF_FFFF, "changed table word");
    read_check(word_address(map_stripe, OFFSET_MAP, raised_words[0], 0), offset_word[map_stripe][raised_words[0]][31:0],
               32'hFFFF_FFFF, "changed offset word");
    note($sformatf("between frames: table of stripe %0d replaced (%0d of its %0d events move), %0d offset words of stripe %0d raised (%0d pixels)",
                   table_stripe, changed_events, stripe_events[table_stripe], raised_words.size(), map_stripe,
                   raised_pixels));
    if (changed_events == 0)
      fail("the new table moves no event, so the table change would go unseen");
    u_events.expect_beats(beats);
    u_pixels.send(0, 1);
    while (u_events.out_frame < 4)
      @(posedge clk);
    #2;

    // restore the words, and the last frame must be the case again
    foreach (raised_words[i]) begin
      write_ok(word_address(map_stripe, OFFSET_MAP, raised_words[i], 0), saved_offsets[i][31:0]);
      write_ok(word_address(map_stripe, OFFSET_MAP, raised_words[i], 1), saved_offsets[i][63:32]);
    end
    for (int n = 0; n < TABLE_WORDS; n++) begin
      write_ok(word_address(table_stripe, TABLE, n, 0), saved_table[n][31:0]);
      write_ok(word_address(table_stripe, TABLE, n, 1), saved_table[n][63:32]);
    end
    note("words restored");

    // A higher threshold for all stripes keeps exactly the events whose peak lies above it.
    begin
      int peaks [$];
      int kept = 0;
      int threshold;
      logic [32:0] last_frame [$];
      for (int i = 0; i < u_events.frame_beats[1]; i++) begin
        logic [32:0] beat = u_events.case_beat(1, i);
        if (beat[7:0] != 0)
          peaks.push_back(corrected_value(1, beat[31:25], beat[24:18]));
      end
      peaks.sort();
      threshold = peaks.size() == 0 ? 32'hFFF : (peaks[peaks.size() / 2] - 1) & ~7;
      if (peaks.size() != 0 && threshold < peaks[0])
        threshold = peaks[peaks.size() / 2] - 1;
      for (int k = 0; k < STRIPE_COUNT; k++)
        if (threshold < threshold_value[k])
          threshold = threshold_value[k];
      for (int i = 0; i < u_events.frame_beats[1]; i++) begin
        logic [32:0] beat = u_events.case_beat(1, i);
        if (beat[7:0] != 0 && corrected_value(1, beat[31:25], beat[24:18]) > threshold) begin
          beat[32] = 0;
          last_frame.push_back(beat);
          kept++;
        end
      end
      if (kept == 0 || kept == peaks.size())
        fail($sformatf("THRESHOLD 0x%03h keeps %0d of %0d events, so it tests nothing", threshold, kept, peaks.size()));
      if (kept > 0)
        last_frame[kept - 1][32] = 1;
      else
        last_frame.push_back({1'b1, 24'd0, 8'h00});
      for (int k = 0; k < STRIPE_COUNT; k++)
        write_ok(stripe_address(k, THRESHOLD), threshold);
      note($sformatf("THRESHOLD 0x%03h for frame 4 keeps %0d of its %0d events", threshold, kept, peaks.size()));
      u_events.expect_beats(last_frame);
      u_pixels.send(1);
      while (u_pixels.busy())
        @(posedge clk);
      #2;
    end

    // one more frame for each stripe, with the threshold just under that stripe's lowest peak
    for (int k = 0; k < STRIPE_COUNT; k++) begin
      int threshold = 0;
      int kept = 0;
      logic [32:0] thresholded [$];
      for (int i = 0; i < u_events.frame_beats[1]; i++) begin
        logic [32:0] beat = u_events.case_beat(1, i);
        int peak = corrected_value(1, beat[31:25], beat[24:18]);
        if (beat[7:0] != 0 && beat[24:18] / STRIPE_COLUMNS == k && (threshold == 0 || peak - 1 < threshold))
          threshold = peak - 1;
      end
      if (threshold <= saved_threshold[0])
        continue;
      for (int i = 0; i < u_events.frame_beats[1]; i++) begin
        logic [32:0] beat = u_events.case_beat(1, i);
        if (beat[7:0] != 0 && corrected_value(1, beat[31:25], beat[24:18]) > threshold) begin
          beat[32] = 0;
          thresholded.push_back(beat);
          kept++;
        end
      end
      thresholded[kept - 1][32] = 1;
      for (int j = 0; j < STRIPE_COUNT; j++)
        write_ok(stripe_address(j, THRESHOLD), threshold);
      note($sformatf("THRESHOLD 0x%03h, under the lowest peak of stripe %0d, keeps %0d events", threshold, k, kept));
      u_events.expect_beats(thresholded);
      u_pixels.send(1);
      while (u_pixels.busy())
        @(posedge clk);
      #2;
    end
    wait_output("map_stream");
    u_events.finish();
    check_counters(full_drops, ahead_drops, queue_drops);
    note($sformatf("%0d map accesses, each answered within %0d cycles of a register access", map_accesses,
                   worst_map_wait));
  endtask

  // STATUS.misaligned of every stripe; a stripe marked in either_way may read either value
  task automatic check_misaligned(input logic [STRIPE_COUNT-1:0] expected, input logic [STRIPE_COUNT-1:0] either_way,
                                  input string what, output logic [STRIPE_COUNT-1:0] seen);
    logic [31:0] value;
    for (int k = 0; k < STRIPE_COUNT; k++) begin
      read_ok(stripe_address(k, STATUS), value);
      seen[k] = value[0];
      if (value[0] !== expected[k] && !either_way[k])
        fail($sformatf("%s: STATUS.misaligned of stripe %0d is %b, expected %b", what, k, value[0], expected[k]));
    end
  endtask

  // Stray controls into one stripe between frames. The stripe itself and its east neighbour compare them with
  // their west neighbour's and must set STATUS.misaligned, and stripes further away must not. A stripe may also
  // compare with its east neighbour, so the west neighbour, and stripe 0 itself, may read either value.
  task automatic misalign(input int stripe, input logic [2:0] controls, input int cycles);
    logic [STRIPE_COUNT-1:0] expected = '0;
    logic [STRIPE_COUNT-1:0] either_way = '0;
    logic [STRIPE_COUNT-1:0] seen;
    logic [STRIPE_COUNT-1:0] set_bits;
    either_way[stripe] = stripe == 0;
    if (stripe > 0) begin
      expected[stripe] = 1;
      either_way[stripe - 1] = 1;
    end
    if (stripe < STRIPE_COUNT - 1)
      expected[stripe + 1] = 1;
    u_pixels.stray(stripe, controls, cycles);
    note($sformatf("stripe %0d alone saw {frame_start, row_start, valid} = %b for %0d cycles between frames", stripe,
                   controls, cycles));
    repeat (8) @(posedge clk);
    #1;
    check_misaligned(expected, either_way, $sformatf("stray controls in stripe %0d", stripe), set_bits);

    // a write of 0 keeps the bits, a write of 1 clears them
    for (int k = 0; k < STRIPE_COUNT; k++)
      write_ok(stripe_address(k, STATUS), 32'h0);
    check_misaligned(set_bits, '0, "STATUS written with 0", seen);
    for (int k = 0; k < STRIPE_COUNT; k++)
      if (set_bits[k])
        write_ok(stripe_address(k, STATUS), 32'h1);
    check_misaligned('0, '0, "STATUS written with 1", seen);
    note($sformatf("STATUS.misaligned set in stripes %b (3 to 0) and cleared by a write of 1", set_bits));
  endtask

  // frontier case layout
  localparam int SEGMENT_FIRST [3] = '{0, 48, 96};
  localparam int SEGMENT_LAST [3] = '{31, 79, 127};
  localparam int SETTLE_ROWS = 6;
  localparam int SPARE_IDLE = 4;
  localparam int TIMING_FRAME = 7;
  localparam int STALL_FRAME = 8;

  // Events of the given rows of one output frame must leave on consecutive edges. A few single idle cycles are
  // allowed, because the merger pauses while a FIFO's next word is still on its way to the head.
  task automatic check_saturated(input int out_frame, input int first_row, input int last_row, output int idle);
    int previous = -1;
    int count = 0;
    idle = 0;
    foreach (u_events.taken_edge[i]) begin
      logic [32:0] beat = u_events.taken_beat[i];
      if (u_events.taken_frame[i] != out_frame || beat[7:0] == 0 || beat[31:25] < first_row || beat[31:25] > last_row)
        continue;
      if (previous >= 0)
        idle += u_events.taken_edge[i] - previous - 1;
      previous = u_events.taken_edge[i];
      count++;
    end
    if (count == 0)
      fail($sformatf("frame %0d has no event in rows %0d to %0d", out_frame, first_row, last_row));
    else if (idle > SPARE_IDLE)
      fail($sformatf("frame %0d rows %0d to %0d: the output stood idle for %0d cycles with events waiting", out_frame,
                     first_row, last_row, idle));
  endtask

  // output edges of one output frame, counted from the cycle of its frame start beat
  task automatic frame_timing(input int out_frame, input int start, output int offsets [$]);
    offsets.delete();
    foreach (u_events.taken_edge[i])
      if (u_events.taken_frame[i] == out_frame)
        offsets.push_back(u_events.taken_edge[i] - start);
  endtask

  // Frame ends, saturated segments and table writes, with stray controls between frames. Frame k of the
  // frontier case (k = 0 to 3) ends with one event in the last column of stripe k, frames 4 to 6 have one idle
  // stripe in each row segment, frame 7 is sent twice, the second time under table writes that must not delay
  // it, and frame 8 is sent twice under table writes that stall the centroid.

  task automatic test_frontier();
    int quiet [$];
    int busy [$];
    int table_writes = 0;
    int full_drops;
    int ahead_drops;
    int queue_drops;
    load_case("frontier");
    watchdog_cycles = cycle + 40 * meta[2] + 16 * FRAME_CYCLES + 60000;
    reset_all();
    run_setup();
    u_events.restart();
    u_events.ready_mode = u_events.READY_HIGH;
    u_pixels.row_gaps = 0;
    u_pixels.start_cycle.delete();
    for (int f = 0; f <= TIMING_FRAME; f++)
      u_events.expect_frame(f);
    u_events.expect_frame(TIMING_FRAME);
    u_events.expect_frame(STALL_FRAME);
    u_events.expect_frame(STALL_FRAME);

    // frames that end on one stripe's last column, with stray controls between them
    u_pixels.send(0);
    u_pixels.send(1);
    misalign(1, 3'b011, 3);
    u_pixels.send(2);
    u_pixels.send(3);
    misalign(3, 3'b001, 2);

    // one idle stripe in each row segment, each frame sent once the last has left
    for (int f = 4; f < 7; f++) begin
      int idle [3];
      u_pixels.send(f);
      if (f == 4)
        misalign(0, 3'b011, 1);
      while (u_events.out_frame < f + 1)
        @(posedge clk);
      repeat (50) @(posedge clk);
      #1;
      for (int segment = 0; segment < 3; segment++)
        check_saturated(f, SEGMENT_FIRST[segment] + SETTLE_ROWS, SEGMENT_LAST[segment], idle[segment]);
      note($sformatf("frame %0d: %0d, %0d and %0d idle output cycles in the saturated rows of its three segments", f,
                     idle[0], idle[1], idle[2]));
    end

    // the same frame without and with table writes, table_en = 0
    u_pixels.send(TIMING_FRAME);
    while (u_events.out_frame < 8)
      @(posedge clk);
    repeat (100) @(posedge clk);
    #1;
    u_pixels.send(TIMING_FRAME);
    while (u_pixels.start_cycle.size() < 9)
      @(posedge clk);
    #2;
    while (u_events.out_frame < 9) begin
      int stripe = table_writes % STRIPE_COUNT;
      int word = (table_writes / STRIPE_COUNT) % TABLE_WORDS;
      write_ok(word_address(stripe, TABLE, word, 0), 32'h0101_0101 * word);
      write_ok(word_address(stripe, TABLE, word, 1), ~(32'h0101_0101 * word));
      table_writes++;
    end
    frame_timing(7, u_pixels.start_cycle[7], quiet);
    frame_timing(8, u_pixels.start_cycle[8], busy);
    note($sformatf("frame 7 sent again under %0d table writes", table_writes));
    if (quiet.size() != busy.size()) begin
      fail($sformatf("frame 7 gave %0d beats, and %0d under table writes", quiet.size(), busy.size()));
    end else begin
      int moved = 0;
      foreach (quiet[i])
        if (quiet[i] != busy[i]) begin
          if (moved == 0)
            fail($sformatf("beat %0d of frame 7 left %0d cycles after the frame start, and %0d under table writes with table_en = 0",
                           i, quiet[i], busy[i]));
          moved++;
        end
      if (moved != 0)
        fail($sformatf("%0d of %0d beats moved under table writes", moved, quiet.size()));
    end

    // Table writes that stall the centroid, with table_en = 1 and zero corrections in the cells that the events
    // use, so that the queue holds several candidates and the output stays that of the case.
    begin
      int cells [STRIPE_COUNT][$];
      int stalls = 0;
      for (int i = 0; i < u_events.frame_beats[STALL_FRAME]; i++) begin
        logic [32:0] beat = u_events.case_beat(STALL_FRAME, i);
        int stripe = beat[24:18] / STRIPE_COLUMNS;
        int index;
        if (beat[7:0] == 0)
          continue;
        index = cell_of(quotients(STALL_FRAME, beat[31:25], beat[24:18]));
        if (!(index inside {cells[stripe]}))
          cells[stripe].push_back(index);
      end
      for (int k = 0; k < STRIPE_COUNT; k++) begin
        foreach (cells[k][i]) begin
          write_ok(word_address(k, TABLE, cells[k][i], 0), 0);
          write_ok(word_address(k, TABLE, cells[k][i], 1), 0);
        end
        write_ok(stripe_address(k, CTRL), ctrl_value[k] | 2);
      end
      u_pixels.send(STALL_FRAME);
      u_pixels.send(STALL_FRAME);
      while (u_pixels.start_cycle.size() < 10)
        @(posedge clk);
      #2;
      while (u_pixels.busy()) begin
        int stripe;

        // Back-to-back writes keep one phase against the two-row pattern of dense rows and never wait long, so
        // each write starts at another beat of that pattern.
        while (u_pixels.busy() && (u_pixels.row % 2 != (stalls / GROUPS) % 2 || u_pixels.group != (5 * stalls) % GROUPS))
          @(posedge clk);
        #2;
        stripe = ((u_pixels.row + FRAME_ROWS - 5) / 8) % STRIPE_COUNT;

        // Write high halves only, each one an SRAM write of zero, as the staging registers hold zero from the
        // loads above. Aim at the stripe whose dense rows are being decided, about five rows behind the input.
        write_ok(word_address(stripe, TABLE, cells[stripe][stalls % cells[stripe].size()], 1), 0);
        stalls++;
      end
      note($sformatf("frame %0d sent twice with table_en = 1 under %0d table writes into the busy stripe", STALL_FRAME,
                     stalls));
    end
    wait_output("frontier");
    u_events.finish();
    check_counters(full_drops, ahead_drops, queue_drops);

    // a stray frame start ends the run, as the stripe's frame tag no longer matches
    misalign(2, 3'b111, 1);
  endtask

  // sustained output rate with more events offered than the output can take
  task automatic test_workload();
    int full_drops;
    int ahead_drops;
    int queue_drops;
    real rate;
    load_case("workload");
    watchdog_cycles = 40 * meta[2] + 3 * meta[0] * FRAME_CYCLES + 20000;
    reset_all();
    run_setup();
    u_events.measure_from_frame = 1;
    u_events.expect_case();
    stream_case();
    wait_output("workload");
    u_events.finish();
    check_counters(full_drops, ahead_drops, queue_drops);
    if (u_events.measured_events == 0) begin
      fail("no event was measured");
    end else begin
      rate = real'(u_events.measured_events) / real'(u_events.measure_last - u_events.measure_first + 1);
      note($sformatf("%0d events in the %0d cycles from the first event of frame 1 to the last event",
                     u_events.measured_events, u_events.measure_last - u_events.measure_first + 1));
      $display("FIGURE measure_from_ns %0.1f", u_events.measure_first * period_ns);
      $display("FIGURE measure_to_ns %0.1f", u_events.measure_last * period_ns);
      $display("FIGURE output_events_per_cycle %0.4f", rate);
      if (u_events.measured_events != u_events.measure_last - u_events.measure_first + 1)
        fail($sformatf("the output left %0d cycles without an event while events were waiting",
                       u_events.measure_last - u_events.measure_first + 1 - u_events.measured_events));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "basic";
    note($sformatf("P = %0d, clock period %0.3f ns", PIXELS_PER_CYCLE, period_ns));
    case (test)
      "basic": run_case("basic", u_events.READY_RANDOM, 1);
      "edges": run_case("edges", u_events.READY_RANDOM);
      "ties": run_case("ties", u_events.READY_RANDOM, 1);
      "empty": run_case("empty", u_events.READY_HIGH);
      "backlog": begin
        run_case("backlog", u_events.READY_HIGH);
        test_frontier();
      end
      "registers": test_registers();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "stall": test_stall();
      "overflow": test_overflow();
      "workload": test_workload();
      "map_stream": test_map_stream();
      default: fail($sformatf("no test named %s", test));
    endcase
    if (total_errors() == 0) begin
      note("passed");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, total_errors());
    end
    $finish;
  end

endmodule
