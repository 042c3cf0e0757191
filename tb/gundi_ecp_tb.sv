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

  // named cases within a run
  string case_name = "";
  int case_errors = 0;

  task automatic begin_case(input string name, input string what);
    case_name = name;
    case_errors = total_errors();
    note($sformatf("case %s: %s", name, what));
  endtask

  task automatic end_case();
    if (total_errors() == case_errors)
      note($sformatf("case %s passed", case_name));
    else
      note($sformatf("case %s failed with %0d errors", case_name, total_errors() - case_errors));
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

  // A map access may wait for a free SRAM cycle, up to MAP_WAIT_CYCLES, and reads one cycle later. Once the
  // latency of a map write and a map read with the pixels stopped is known, an access while pixels stream may
  // take one AXI cycle more, because below P = 8 the correction leaves at most one map cycle in a row busy.
  int map_idle_extra [2] = '{-1, -1};

  task automatic check_map_latency(input logic [16:0] address, input bit read);
    int waited = u_axi.response_edge - u_axi.address_edge - register_latency[address[16:14]];
    int bound = MAP_WAIT_CYCLES + 2;
    if (register_latency[address[16:14]] == 0)
      return;
    if (PIXELS_PER_CYCLE < 8 && map_idle_extra[read] >= 0)
      bound = map_idle_extra[read] + 2;
    map_accesses++;
    if (waited > worst_map_wait)
      worst_map_wait = waited;
    if (waited > bound)
      fail($sformatf("map %s 0x%05h took %0d cycles more than a register access (bound %0d)", read ? "read" : "write",
                     address, waited, bound));
  endtask

  // Each call of a task is copied into its caller when the bench is built, and with hundreds of accesses inline
  // the bench's process took the C++ compiler a quarter of an hour. Inside a fork each copy of an access becomes a
  // coroutine of its own, which runs just as the inline code would.
  task automatic write_ok(input logic [16:0] address, input logic [31:0] value);
    fork
      begin
        logic [1:0] response;
        u_axi.write(address, value, response);
        if (response !== OKAY)
          fail($sformatf("write 0x%08h to 0x%05h answered %b", value, address, response));
        else
          remember_write(address, value);
        if (is_map(address))
          check_map_latency(address, 0);
      end
    join
  endtask

  task automatic read_ok(input logic [16:0] address, output logic [31:0] value);
    fork
      begin
        logic [1:0] response;
        u_axi.read(address, value, response);
        if (response !== OKAY)
          fail($sformatf("read of 0x%05h answered %b", address, response));
        if (is_map(address))
          check_map_latency(address, 1);
      end
    join
  endtask

  task automatic read_check(input logic [16:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    fork
      begin
        logic [31:0] value;
        read_ok(address, value);
        if ((value & mask) !== (expected & mask))
          fail($sformatf("%s (0x%05h): read 0x%08h, expected 0x%08h", what, address, value & mask,
                         expected & mask));
      end
    join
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

  // latency of a map write and a map read of every stripe with the pixels stopped, beyond a register access
  task automatic measure_map_latency();
    int worst [2] = '{0, 0};
    for (int k = 0; k < STRIPE_COUNT; k++) begin
      logic [63:0] word = offset_word[k][9];
      logic [31:0] value;
      logic [1:0] response;
      u_axi.read(word_address(k, OFFSET_MAP, 9, 1), value, response);
      if (response !== OKAY || value !== word[63:32])
        fail($sformatf("map read of stripe %0d answered %b with 0x%08h", k, response, value));
      if (u_axi.response_edge - u_axi.address_edge - register_latency[k] > worst[1])
        worst[1] = u_axi.response_edge - u_axi.address_edge - register_latency[k];

      // a high half writes the staging register too, so stage the low half first
      write_ok(word_address(k, OFFSET_MAP, 9, 0), word[31:0]);
      u_axi.write(word_address(k, OFFSET_MAP, 9, 1), word[63:32], response);
      if (response !== OKAY)
        fail($sformatf("map write of stripe %0d answered %b", k, response));
      if (u_axi.response_edge - u_axi.address_edge - register_latency[k] > worst[0])
        worst[0] = u_axi.response_edge - u_axi.address_edge - register_latency[k];
    end
    map_idle_extra = worst;
    note($sformatf("pixels stopped: a map write takes %0d and a map read %0d core cycles more than a register access",
                   worst[0], worst[1]));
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
    u_pixels.frames_started = 0;
    u_pixels.start_cycle.delete();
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
      staging[k] = 0;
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
  task automatic check_counters(output int full_drops, output int ahead_drops, output int queue_drops,
                                input int cleared = 0);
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
    note($sformatf("drops: %0d at full FIFOs, %0d ahead, %0d at full candidate queues, %0d cleared by the test; %0d %s",
                   full_drops, ahead_drops, queue_drops, cleared, u_events.missing, "expected events missing"));
    if (full_drops + ahead_drops + queue_drops + cleared != u_events.missing)
      fail($sformatf("%0d events are missing but the drop counters add up to %0d", u_events.missing,
                     full_drops + ahead_drops + queue_drops + cleared));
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

  // A write and a read of one register offered at one AXI edge. In mode 0 the address, data and read come
  // together, in mode 1 the read comes with the address and the data three AXI cycles later, and in mode 2 the
  // read comes with the data and the address later. The write must be served first in every mode, so its
  // response comes first and the read returns the written value.
  task automatic same_edge_pair(input logic [16:0] address, input logic [31:0] value, input logic [31:0] mask,
                                input int mode, input string what);
    logic [31:0] read_value;
    logic [1:0] write_response;
    logic [1:0] read_response;
    int write_edge;
    int read_edge;
    write_ok(address, ~value);
    u_axi.next_edge();
    fork
      begin
        if (mode == 0) begin
          u_axi.start_write(address, value, 4'hF);
          u_axi.finish_write(write_response);
        end else begin
          u_axi.write_apart_now(address, value, mode == 1, write_response);
        end
        write_edge = u_axi.response_edge;
      end
      begin
        u_axi.start_read(address);
        u_axi.finish_read(read_value, read_response);
        read_edge = u_axi.response_edge;
      end
    join
    if (write_response !== OKAY || read_response !== OKAY)
      fail($sformatf("%s: write and read together answered %b and %b", what, write_response, read_response));
    else
      remember_write(address, value);
    if (write_edge >= read_edge)
      fail($sformatf("%s: read answered at edge %0d, not after the write at edge %0d", what, read_edge, write_edge));
    if ((read_value & mask) !== (value & mask))
      fail($sformatf("%s: read offered with the write returned 0x%08h, expected the written 0x%08h", what,
                     read_value & mask, value & mask));
    note($sformatf("%s: write answered at edge %0d, read at edge %0d with 0x%08h", what, write_edge, read_edge,
                   read_value & mask));
  endtask

  task automatic test_same_edge();
    begin_case("rw_same_edge", "a write and a read of one register offered at one AXI edge");
    same_edge_pair(TOP + SCRATCH, 32'h0BAD_F00D, 32'hFFFF_FFFF, 0, "SCRATCH");
    same_edge_pair(stripe_address(3, THRESHOLD), 32'h0000_0A5C, 32'hFFF, 0, "stripe 3 THRESHOLD");
    write_ok(word_address(1, OFFSET_MAP, 77, 0), 32'h2468_ACE0);
    same_edge_pair(word_address(1, OFFSET_MAP, 77, 1), 32'h1357_9BDF, 32'hFFFF_FFFF, 0,
                   "stripe 1 offset word 77, high half");
    read_check(word_address(1, OFFSET_MAP, 77, 0), 32'h2468_ACE0, 32'hFFFF_FFFF, "stripe 1 offset word 77, low half");
    same_edge_pair(TOP + SCRATCH, 32'hC0FF_EE00, 32'hFFFF_FFFF, 1, "SCRATCH, data three AXI cycles after the address");
    same_edge_pair(stripe_address(2, THRESHOLD), 32'h0000_03C5, 32'hFFF, 2,
                   "stripe 2 THRESHOLD, address three AXI cycles after the data");
    end_case();
  endtask

  // A stray control in stripe 3 sets STATUS.misaligned of stripes 2 and 3. The stray is placed d cycles after
  // the AXI edge that takes a read or a clearing write of stripe 3's STATUS, for d over a range, with reads and
  // writes taken at the same edge. The reads find the last offset at which the bit is set before the access is
  // served. One cycle later the set meets the access, and the clearing write must leave the bit set.
  localparam int STATUS_SWEEP = 8;

  task automatic test_status_clear();
    bit seen [2*STATUS_SWEEP+1];
    bit kept [2*STATUS_SWEEP+1];
    int boundary = -STATUS_SWEEP - 1;
    begin_case("status_clear", "a STATUS event in the cycle of a read or a clearing write of STATUS");
    for (int d = -STATUS_SWEEP; d <= STATUS_SWEEP; d++)
      for (int clearing = 0; clearing < 2; clearing++) begin
        logic [31:0] value;
        logic [31:0] after;
        logic [1:0] response;
        int target;
        write_ok(stripe_address(2, STATUS), 32'h1);
        write_ok(stripe_address(3, STATUS), 32'h1);
        read_check(stripe_address(3, STATUS), 0, 32'h1, "stripe 3 STATUS.misaligned before the stray");

        // stray sampled at edge target + d, access taken at edge target
        u_axi.next_edge();
        target = cycle + 2 * STATUS_SWEEP + 4;
        u_pixels.stray_once(3, 3'b001, target + d - 1);
        while (cycle < target - 2)
          u_axi.next_edge();
        if (clearing) begin
          u_axi.start_write(stripe_address(3, STATUS), 32'h1, 4'hF);
          u_axi.finish_write(response);
        end else begin
          u_axi.start_read(stripe_address(3, STATUS));
          u_axi.finish_read(value, response);
        end
        if (u_axi.address_edge != target)
          fail($sformatf("STATUS access planned for edge %0d was taken at edge %0d", target, u_axi.address_edge));
        if (response !== OKAY)
          fail($sformatf("STATUS access answered %b", response));
        while (cycle < target + d + 8)
          @(posedge clk);
        #1;
        read_ok(stripe_address(3, STATUS), after);
        if (clearing) begin
          kept[d + STATUS_SWEEP] = after[0];
        end else begin
          seen[d + STATUS_SWEEP] = value[0];
          if (!after[0])
            fail($sformatf("stray at offset %0d did not set STATUS.misaligned of stripe 3", d));
        end
      end

    // reads see the bit up to the boundary and not after it
    for (int d = -STATUS_SWEEP; d <= STATUS_SWEEP; d++)
      if (seen[d + STATUS_SWEEP])
        boundary = d;
    for (int d = -STATUS_SWEEP; d <= STATUS_SWEEP; d++)
      if (seen[d + STATUS_SWEEP] != (d <= boundary))
        fail($sformatf("STATUS read with the stray at offset %0d saw %b, against the boundary at %0d", d,
                       seen[d + STATUS_SWEEP], boundary));
    if (boundary <= -STATUS_SWEEP || boundary >= STATUS_SWEEP - 1)
      fail($sformatf("the reads put the boundary at offset %0d, so the sweep did not bracket it", boundary));

    // the clearing write removes a set served before it, and never one in its own cycle or later
    for (int d = -STATUS_SWEEP; d <= STATUS_SWEEP; d++)
      if (kept[d + STATUS_SWEEP] != (d > boundary))
        fail($sformatf("STATUS cleared with the stray at offset %0d left the bit %b, expected %b (%s)", d,
                       kept[d + STATUS_SWEEP], d > boundary,
                       d == boundary + 1 ? "set and clear in one cycle" : "set and clear apart"));
    note($sformatf("reads see the stray up to offset %0d, so a clear at offset %0d meets the set: the bit stayed %b",
                   boundary, boundary + 1, kept[boundary + 1 + STATUS_SWEEP]));
    end_case();
  endtask

  // Counter increments against clearing writes. With evt_ready low, frame 0 of the counters case fills the FIFO
  // of stripe 2, so each lone peak of frame 1 is dropped at a full FIFO and each of frame 2 for being two frames
  // ahead, one drop at a time and at a fixed delay after the peak's pixel. Each peak gets one read or clearing
  // write of the counter, taken at the AXI edge d cycles after its pixel, and a read once the drop is certain.
  // Reads find the first d at which the drop is counted before the access is served, so one cycle earlier the
  // drop meets the access. Clearing writes there and one cycle either side hold both counters to the rule that
  // the clear wins and the increment is lost.
  localparam int COUNTER_STRIPE = 2;
  localparam int COUNTER_SEARCH_FIRST = 60;
  localparam int COUNTER_SEARCH_LAST = 110;
  localparam int COUNTER_SETTLE = 112;
  localparam int COUNTER_CLEAR_STEPS [3] = '{-1, -2, 0};

  int counter_boundary;
  bit counter_located;
  int counter_cleared;
  int counter_parity;

  // add clearing writes in the cycle of the drop and one cycle either side of it
  task automatic plan_clears(ref int plan [$], ref bit plan_write [$], input int rounds);
    for (int round = 0; round < rounds; round++)
      foreach (COUNTER_CLEAR_STEPS[i]) begin
        plan.push_back(counter_boundary + COUNTER_CLEAR_STEPS[i]);
        plan_write.push_back(1);
      end
  endtask

  task automatic counter_sweep(input int frame, input logic [13:0] offset, input string name);
    int low = COUNTER_SEARCH_FIRST;
    int high = COUNTER_SEARCH_LAST;
    int plan [$];
    bit plan_write [$];
    int start;
    int count;
    logic [31:0] value;
    int reads = 0;
    int writes = 0;

    // with the boundary known from an earlier frame, read on both sides of it first
    if (counter_located) begin
      plan = '{counter_boundary, counter_boundary - 1};
      plan_write = '{0, 0};
      plan_clears(plan, plan_write, 3);
    end

    while (u_pixels.start_cycle.size() <= frame)
      @(posedge clk);
    #2;
    start = u_pixels.start_cycle[frame];
    read_ok(TOP + offset, value);
    count = value[15:0];

    for (int i = 0; i < u_events.frame_beats[frame]; i++) begin
      logic [32:0] beat = u_events.case_beat(frame, i);
      int pixel;
      int d = 0;
      int target;
      bit write_access = 0;
      bit use_access = 0;
      logic [31:0] seen;
      logic [1:0] response;
      if (beat[7:0] == 0 || beat[24:18] / STRIPE_COLUMNS != COUNTER_STRIPE)
        continue;
      pixel = start + GROUPS * beat[31:25] + (beat[24:18] % STRIPE_COLUMNS) / PIXELS_PER_CYCLE;

      // Search by halving, after a read at each end of the range, then work through the plan. An offset is
      // usable only where it puts the access on an AXI edge.
      if (!counter_located) begin
        d = reads == 0 ? low : reads == 1 ? high : (low + high) / 2;
        if ((pixel + d) % 2 != counter_parity)
          d += (reads == 1 || d + 1 >= high) ? -1 : 1;
        use_access = reads < 2 || (d > low && d < high);
      end else begin
        foreach (plan[j])
          if (!use_access && (pixel + plan[j]) % 2 == counter_parity) begin
            d = plan[j];
            write_access = plan_write[j];
            use_access = 1;
            plan.delete(j);
            plan_write.delete(j);
          end
      end

      // take the access at the planned edge
      if (use_access) begin
        target = pixel + d;
        if (cycle > target - 2)
          fail($sformatf("%s: no time left for the access %0d cycles after the peak in row %0d", name, d,
                         beat[31:25]));
        while (cycle < target - 2)
          u_axi.next_edge();
        if (write_access) begin
          u_axi.start_write(TOP + offset, 0, 4'hF);
          u_axi.finish_write(response);
        end else begin
          u_axi.start_read(TOP + offset);
          u_axi.finish_read(seen, response);
        end
        if (response !== OKAY || u_axi.address_edge != target)
          fail($sformatf("%s: access planned for edge %0d was taken at edge %0d and answered %b", name, target,
                         u_axi.address_edge, response));
      end

      // read the counter once the drop is certain
      while (cycle < pixel + COUNTER_SETTLE)
        @(posedge clk);
      #1;
      read_ok(TOP + offset, value);

      if (use_access && write_access) begin
        if (value[15:0] != (d <= counter_boundary - 2))
          fail($sformatf("%s cleared %0d cycles after the pixel holds %0d, expected %0d (%s)", name, d, value[15:0],
                         d <= counter_boundary - 2, d == counter_boundary - 1 ? "increment and clear in one cycle" :
                         "increment and clear apart"));
        counter_cleared += count + 1 - value[15:0];
        writes++;
      end else begin
        if (value[15:0] != count + 1)
          fail($sformatf("%s went from %0d to %0d over the drop of the peak in row %0d", name, count, value[15:0],
                         beat[31:25]));
        if (use_access) begin
          bit counted = seen[15:0] == count + 1;
          if (seen[15:0] != count && !counted)
            fail($sformatf("%s read %0d between %0d and %0d", name, seen[15:0], count, value[15:0]));
          if (counter_located) begin
            if (counted != (d >= counter_boundary))
              fail($sformatf("%s read %0d cycles after the pixel %s the drop, against the boundary at %0d", name, d,
                             counted ? "saw" : "missed", counter_boundary));
          end else if (reads < 2) begin
            if (counted != (reads == 1))
              fail($sformatf("%s read %0d cycles after the pixel %s the drop, so %0d to %0d does not bracket it",
                             name, d, counted ? "saw" : "missed", COUNTER_SEARCH_FIRST, COUNTER_SEARCH_LAST));
            if (reads == 0)
              low = d;
            else
              high = d;
          end else if (counted) begin
            high = d;
          end else begin
            low = d;
          end
          reads++;
        end
      end
      count = value[15:0];

      if (!counter_located && reads >= 2 && high - low == 1) begin
        counter_located = 1;
        counter_boundary = high;
        note($sformatf("%s: a read taken %0d cycles after the pixel sees the drop, one %0d cycles after misses it",
                       name, high, low));
        plan_clears(plan, plan_write, 2);
      end
    end
    if (!counter_located)
      fail($sformatf("%s: the search stopped between %0d and %0d cycles after the pixel", name, low, high));
    note($sformatf("%s: %0d timed reads and %0d timed clears; a clear %0d cycles after the pixel meets the increment",
                   name, reads, writes, counter_boundary - 1));
    if (writes < 3)
      fail($sformatf("%s: only %0d timed clears", name, writes));
  endtask

  task automatic test_counter_clear();
    int full_drops;
    int ahead_drops;
    int queue_drops;
    begin_case("counter_clear", "a drop counter increment in the cycle of a read or a clearing write");
    load_case("counters");
    watchdog_cycles = cycle + 40 * meta[2] + 6 * meta[0] * FRAME_CYCLES + 40000;
    reset_all();
    u_events.restart();
    u_events.ready_mode = u_events.READY_LOW;
    run_setup();
    u_axi.next_edge();
    counter_parity = cycle % 2;
    counter_located = 0;
    counter_cleared = 0;
    u_events.expect_case();
    stream_case();
    counter_sweep(1, FULL_DROP + 14'(4 * COUNTER_STRIPE), "FULL_DROP2");
    counter_sweep(2, AHEAD_DROP + 14'(4 * COUNTER_STRIPE), "AHEAD_DROP2");
    u_events.ready_mode = u_events.READY_HIGH;
    wait_output("counter_clear");
    u_events.finish();
    check_counters(full_drops, ahead_drops, queue_drops, counter_cleared);
    end_case();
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
    if (first_response !== SLVERR || first_value !== 0)
      fail($sformatf("read in progress at the core reset answered %b with 0x%08h, expected SLVERR with 0",
                     first_response, first_value));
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

  // Core reset in mid-frame with the output saturated, while a write has handed over only its address. The
  // output must run on to edge a+3 and be quiet from a+4. The write's data, offered once READY is low, must be
  // taken at the first AXI edge at or after edge 6 and answered with SLVERR, and a frame start at edge 4 must
  // be processed, under the reset configuration.
  task automatic test_core_reset_flow();
    logic [1:0] half_response;
    bit half_done = 0;
    int low_edge;
    int edge0;
    int full_drops;
    int ahead_drops;
    int queue_drops;
    begin_case("core_reset_flow", "core reset with the output saturated, during a write that has only its address");
    load_case("workload");
    watchdog_cycles = cycle + 40 * meta[2] + 4 * FRAME_CYCLES + 20000;
    reset_all();
    run_setup();
    u_events.restart();
    u_events.ready_mode = u_events.READY_HIGH;
    u_events.expect_case();
    stream_case();
    wait_pixels(0, FRAME_ROWS / 3);

    // the address of a write to stripe 3, then the reset
    u_axi.align();
    u_axi.write_first_half(stripe_address(3, THRESHOLD), 32'h0000_0456, 1);
    rst_n = 0;
    low_edge = cycle + 1;
    note($sformatf("rst_n low from edge %0d with the output saturated, the address of a write taken at edge %0d",
                   low_edge, u_axi.address_edge));

    // beats at edges a to a+3, none after
    repeat (4) @(posedge clk);
    #1;

    // the data half, offered once READY is low, waits for the end of the reset
    fork
      begin
        u_axi.write_second_half(stripe_address(3, THRESHOLD), 32'h0000_0456, 1, half_response);
        half_done = 1;
      end
    join_none
    for (int at = low_edge; at <= low_edge + 3; at++)
      if (!(at inside {u_events.taken_edge}))
        fail($sformatf("no beat was taken at edge a+%0d of the core reset with the output saturated", at - low_edge));
    u_events.restart();
    u_events.expect_frame(-1);
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1;
    edge0 = cycle + 1;
    forget_contents();
    u_axi.watch_from = edge0 + 6;
    u_axi.watched_edge = -1;
    u_pixels.restart_frame = 0;
    u_pixels.restart_cycle = edge0 + 3;
    note($sformatf("rst_n released, edge 0 is %0d; frame start at edge 4", edge0));

    // the data half is taken when the port opens and the write fails
    while (!half_done)
      @(posedge clk);
    #2;
    note($sformatf("data of the caught write taken at edge %0d, answered %b", u_axi.data_edge - edge0, half_response));
    if (half_response !== SLVERR)
      fail($sformatf("write caught by the core reset answered %b, expected SLVERR", half_response));
    if (u_axi.data_edge != u_axi.watched_edge)
      fail($sformatf("data of the caught write taken at edge %0d, expected the first AXI edge at or after edge 6 (%0d)",
                     u_axi.data_edge - edge0, u_axi.watched_edge - edge0));
    read_check(stripe_address(3, THRESHOLD), 32'hFFF, 32'hFFF, "stripe 3 THRESHOLD after the write that failed");
    write_ok(stripe_address(3, THRESHOLD), 32'h0000_0456);
    read_check(stripe_address(3, THRESHOLD), 32'h456, 32'hFFF, "stripe 3 THRESHOLD written after the reset");

    wait_output("core_reset_flow");
    u_events.finish();
    check_counters(full_drops, ahead_drops, queue_drops);
    end_case();
  endtask

  // A map write of stripe 3 with the core reset 0 to 10 cycles after the write was taken. One answered with
  // SLVERR must leave the whole old word or the whole new one, and one answered OKAY the new word. The run must
  // show a failed write that left the old word and one that left the new word. The reset also clears the
  // staging register.
  task automatic test_core_reset_config();
    logic [63:0] old_word = 64'h0123_4567_89AB_CDEF;
    logic [63:0] new_word = 64'hFEDC_BA98_7654_3210;
    bit failed_old = 0;
    bit failed_new = 0;
    begin_case("core_reset_config", "a map write in progress at a core reset, and the staging register over a reset");
    watchdog_cycles = cycle + 20000;
    for (int delay = 0; delay <= 10; delay += 2) begin
      logic [1:0] response;
      logic [31:0] low;
      logic [31:0] high;
      string kept;
      bit done = 0;
      int word = 300 + delay;
      write_ok(word_address(3, OFFSET_MAP, word, 0), old_word[31:0]);
      write_ok(word_address(3, OFFSET_MAP, word, 1), old_word[63:32]);
      write_ok(word_address(3, OFFSET_MAP, word, 0), new_word[31:0]);
      u_axi.next_edge();
      u_axi.start_write(word_address(3, OFFSET_MAP, word, 1), new_word[63:32], 4'hF);
      fork
        begin
          u_axi.finish_write(response);
          done = 1;
        end
      join_none
      wait (!(u_axi.awvalid || u_axi.wvalid));
      repeat (delay) @(posedge clk);
      #1;
      rst_n = 0;
      repeat (5) @(posedge clk);
      #1;
      rst_n = 1;
      forget_contents();
      while (!done)
        @(posedge clk);
      #2;
      read_ok(word_address(3, OFFSET_MAP, word, 0), low);
      read_ok(word_address(3, OFFSET_MAP, word, 1), high);
      offset_word[3][word] = {high, low};
      kept = {high, low} === new_word ? "new" : {high, low} === old_word ? "old" : "mixed";
      note($sformatf("map write with the core reset %0d cycles after it was taken: answered %b, %s word kept", delay,
                     response, kept));
      if (response === OKAY) begin
        if ({high, low} !== new_word)
          fail($sformatf("map write answered OKAY before the core reset but the word holds 0x%016h", {high, low}));
      end else if (response === SLVERR) begin
        if ({high, low} !== old_word && {high, low} !== new_word)
          fail($sformatf("map word cut by the core reset holds 0x%016h, neither the old nor the new word",
                         {high, low}));
        failed_old |= {high, low} === old_word;
        failed_new |= {high, low} === new_word;
      end else begin
        fail($sformatf("map write in progress at the core reset answered %b", response));
      end
    end
    if (!failed_old || !failed_new)
      fail("the map writes cut by a core reset did not show both the old and the new word");

    // a high half after a reset takes zeros from the staging register
    write_ok(word_address(2, GAIN_MAP, 17, 0), 32'hDEAD_BEEF);
    rst_n = 0;
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1;
    forget_contents();
    write_ok(word_address(2, GAIN_MAP, 17, 1), 32'h600D_F00D);
    read_check(word_address(2, GAIN_MAP, 17, 0), 0, 32'hFFFF_FFFF,
               "low half written from the staging register after a core reset");
    read_check(word_address(2, GAIN_MAP, 17, 1), 32'h600D_F00D, 32'hFFFF_FFFF, "high half written after a core reset");
    end_case();
  endtask

  // A write whose address and data were both taken before axi_rst_n falls is carried out and its response is
  // discarded. A write with only its address taken has no effect.
  task automatic axi_reset_writes();
    logic [31:0] value = scratch_value ^ 32'h5A5A_0F0F;
    logic [1:0] response;
    bit done = 0;
    begin_case("axi_reset_write", "writes in progress at an AXI reset");
    u_axi.next_edge();
    u_axi.start_write(TOP + SCRATCH, value, 4'hF);
    fork
      begin
        u_axi.finish_write(response);
        done = 1;
      end
    join_none
    wait (!(u_axi.awvalid || u_axi.wvalid));
    axi_rst_n = 0;
    repeat (4) @(posedge clk);
    #1;
    axi_rst_n = 1;
    while (!done)
      @(posedge clk);
    #2;
    if (response !== 2'b11)
      fail($sformatf("write in progress at the AXI reset answered %b, expected no response", response));
    read_check(TOP + SCRATCH, value, 32'hFFFF_FFFF, "SCRATCH written by the write abandoned at the AXI reset");
    scratch_value = value;

    u_axi.align();
    u_axi.write_first_half(stripe_address(3, CTRL), ~ctrl_value[3], 1);
    axi_rst_n = 0;
    repeat (4) @(posedge clk);
    #1;
    axi_rst_n = 1;
    write_ok(TOP + SCRATCH, ~value);
    read_check(TOP + SCRATCH, ~value, 32'hFFFF_FFFF, "SCRATCH written after an address-only write was abandoned");
    read_check(stripe_address(3, CTRL), ctrl_value[3], 32'h3,
               "stripe 3 CTRL after an address-only write was abandoned");
    end_case();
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
    axi_reset_writes();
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
  logic [31:0] case_threshold [STRIPE_COUNT];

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
    for (int k = 0; k < STRIPE_COUNT; k++)
      case_threshold[k] = threshold_value[k];
    measure_register_latency();
    measure_map_latency();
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

  // Requests that meet the pixel stream: a map word changed near the cycle in which the correction reads it, a
  // table word changed near the cycle in which the centroid reads it, and CTRL written near a frame start. Each
  // sample's access is taken at the AXI edge whose request reaches stripe k (k + 1 cycles later) at a planned
  // offset from the sample's reference beat. The frame must show the old or the new word for each sample, the
  // new one for every offset up to some boundary and the old one beyond it, and both must occur.

  // output word of an event, from the expected maps and table as they stand
  function automatic logic [31:0] event_word(input int frame, input int row, input int column, input bit table_en);
    int stripe = column / STRIPE_COLUMNS;
    int total = 0;
    int charge;
    logic [15:0] quotient = quotients(frame, row, column);
    logic [9:0] fields = offsets_from(quotient, table_word[stripe][cell_of(quotient)], table_en);
    for (int dy = -1; dy <= 1; dy++)
      for (int dx = -1; dx <= 1; dx++)
        total += corrected_value(frame, row + dy, column + dx);
    charge = (total + 63) >> 6;
    if (charge > 255)
      charge = 255;
    return {7'(row), 7'(column), fields, 8'(charge)};
  endfunction

  typedef struct packed {
    int row;
    int column;
    int word;
    int reference;
    int offset;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [31:0] old_beat;
    logic [31:0] new_beat;
    bit taken;
  } sample_t;

  localparam int STAGE_CYCLES = 40;
  localparam int MAP_OFFSETS [18] = '{0, -1, 1, -2, 2, -3, 3, -4, 4, -5, 5, -6, 6, -8, 8, -10, -12, -14};
  localparam int TABLE_OFFSETS [17] = '{80, 76, 84, 72, 88, 68, 92, 64, 96, 78, 82, 74, 86, 70, 90, 60, 100};

  task automatic sort_samples(ref sample_t samples [$]);
    for (int i = 1; i < samples.size(); i++)
      for (int j = i; j > 0 && samples[j - 1].reference > samples[j].reference; j--) begin
        sample_t moved = samples[j];
        samples[j] = samples[j - 1];
        samples[j - 1] = moved;
      end
  endtask

  // Events whose peak is higher than each of its eight neighbours. Lowering the peak's offset raises the peak
  // alone, which keeps it the only maximum around and changes only its own centroid and charge.
  task automatic map_samples(input int frame, ref sample_t samples [$]);
    int used [STRIPE_COUNT][$];
    samples.delete();
    for (int i = 0; i < u_events.frame_beats[frame]; i++) begin
      logic [32:0] beat = u_events.case_beat(frame, i);
      int row = beat[31:25];
      int column = beat[24:18];
      int stripe = column / STRIPE_COLUMNS;
      int entry = column % 8;
      int peak;
      int lowered;
      bit strict = 1;
      sample_t sample;
      if (beat[7:0] == 0 || !ctrl_value[stripe][0])
        continue;
      if (event_word(frame, row, column, ctrl_value[stripe][1]) != beat[31:0]) begin
        fail($sformatf("bench reference disagrees with expected.hex on the event at row %0d column %0d", row, column));
        continue;
      end
      peak = corrected_value(frame, row, column);
      for (int dy = -1; dy <= 1; dy++)
        for (int dx = -1; dx <= 1; dx++)
          if ((dy != 0 || dx != 0) && corrected_value(frame, row + dy, column + dx) >= peak)
            strict = 0;
      sample.word = 4 * row + (column % STRIPE_COLUMNS) / 8;
      if (!strict || sample.word inside {used[stripe]})
        continue;
      sample.old_word = offset_word[stripe][sample.word];
      lowered = sample.old_word[8*entry +: 8];
      if (lowered > 48)
        lowered = 48;
      if (lowered < 8)
        continue;
      sample.new_word = sample.old_word;
      sample.new_word[8*entry +: 8] = sample.old_word[8*entry +: 8] - 8'(lowered);
      offset_word[stripe][sample.word] = sample.new_word;
      sample.new_beat = event_word(frame, row, column, ctrl_value[stripe][1]);
      offset_word[stripe][sample.word] = sample.old_word;
      sample.old_beat = beat[31:0];
      if (sample.new_beat == sample.old_beat)
        continue;
      sample.row = row;
      sample.column = column;
      sample.reference = GROUPS * row + ((column % STRIPE_COLUMNS) / 8) * (8 / PIXELS_PER_CYCLE);
      sample.offset = 0;
      sample.taken = 0;
      used[stripe].push_back(sample.word);
      samples.push_back(sample);
    end
    sort_samples(samples);
  endtask

  // Events alone in their table cell within their stripe, with no other event of the stripe within three rows,
  // so that the centroid reads the cell at a fixed delay after the peak. The new word is the old one inverted.
  task automatic table_samples(input int frame, ref sample_t samples [$]);
    int cells [STRIPE_COUNT][$];
    int rows [STRIPE_COUNT][$];
    samples.delete();
    for (int i = 0; i < u_events.frame_beats[frame]; i++) begin
      logic [32:0] beat = u_events.case_beat(frame, i);
      int stripe = beat[24:18] / STRIPE_COLUMNS;
      if (beat[7:0] == 0)
        continue;
      cells[stripe].push_back(cell_of(quotients(frame, beat[31:25], beat[24:18])));
      rows[stripe].push_back(beat[31:25]);
    end
    for (int i = 0; i < u_events.frame_beats[frame]; i++) begin
      logic [32:0] beat = u_events.case_beat(frame, i);
      int row = beat[31:25];
      int column = beat[24:18];
      int stripe = column / STRIPE_COLUMNS;
      logic [15:0] quotient;
      int uses = 0;
      int near = 0;
      sample_t sample;
      if (beat[7:0] == 0 || !ctrl_value[stripe][1])
        continue;
      quotient = quotients(frame, row, column);
      foreach (cells[stripe][j]) begin
        if (cells[stripe][j] == cell_of(quotient))
          uses++;
        if (rows[stripe][j] >= row - 3 && rows[stripe][j] <= row + 3)
          near++;
      end
      if (uses != 1 || near != 1)
        continue;
      sample.word = cell_of(quotient);
      sample.old_word = table_word[stripe][sample.word];
      sample.new_word = ~sample.old_word;
      sample.old_beat = beat[31:0];
      sample.new_beat = {beat[31:18], offsets_from(quotient, sample.new_word, 1), beat[7:0]};
      if (sample.new_beat == sample.old_beat)
        continue;
      sample.row = row;
      sample.column = column;
      sample.reference = GROUPS * row + (column % STRIPE_COLUMNS) / PIXELS_PER_CYCLE;
      sample.offset = 0;
      sample.taken = 0;
      samples.push_back(sample);
    end
    sort_samples(samples);
  endtask

  // Wait until the planned frame has left, and tell for each beat whether it was the alternate.
  task automatic collect_frame(input int output_frame, output logic [32:0] beats [$], output bit alternates [$]);
    beats.delete();
    alternates.delete();
    while (u_pixels.busy() || !u_events.done())
      @(posedge clk);
    repeat (20) @(posedge clk);
    #1;
    foreach (u_events.taken_frame[i])
      if (u_events.taken_frame[i] == output_frame) begin
        beats.push_back(u_events.taken_beat[i]);
        alternates.push_back(u_events.taken_alternate[i]);
      end
  endtask

  // the new value for every offset up to a boundary, the old one beyond it, and both seen
  task automatic check_boundary(input int offsets [$], input bit news [$], input string what);
    int last_new = -1000;
    int first_old = 1000;
    foreach (offsets[i])
      if (news[i] && offsets[i] > last_new)
        last_new = offsets[i];
      else if (!news[i] && offsets[i] < first_old)
        first_old = offsets[i];
    if (last_new == -1000 || first_old == 1000) begin
      fail($sformatf("%s: all %0d samples show the %s value, so they do not reach the meeting", what, offsets.size(),
                     last_new == -1000 ? "old" : "new"));
      return;
    end
    note($sformatf("%s: %0d samples, the new value up to offset %0d, the old one from offset %0d", what,
                   offsets.size(), last_new, first_old));
    if (last_new >= first_old)
      fail($sformatf("%s: the new value at offset %0d and the old one at offset %0d, out of order", what, last_new,
                     first_old));
  endtask

  // one case frame from a planned cycle, with one timed high-half write for each sample that fits
  task automatic collision_frame(input int frame, input logic [13:0] memory, ref sample_t samples [$],
                                 input int offset_list [$], input string what);
    logic [32:0] expected [$];
    logic [32:0] alternates [$];
    logic [32:0] beats [$];
    bit alternate [$];
    int offsets [$];
    bit news [$];
    int output_frame;
    int start;
    int parity;
    int taken = 0;
    for (int i = 0; i < u_events.frame_beats[frame]; i++) begin
      logic [32:0] beat = u_events.case_beat(frame, i);
      logic [32:0] other = beat;
      foreach (samples[j])
        if (samples[j].row == beat[31:25] && samples[j].column == beat[24:18])
          other[31:0] = samples[j].new_beat;
      expected.push_back(beat);
      alternates.push_back(other);
    end
    u_events.expect_beats_either(expected, alternates);
    output_frame = u_events.total_frames() - 1;

    u_axi.next_edge();
    parity = cycle % 2;
    start = cycle + 2 * STAGE_CYCLES;
    u_pixels.row_gaps = 0;
    u_pixels.restart_frame = frame;
    u_pixels.restart_cycle = start;
    foreach (samples[i]) begin
      int stripe = samples[i].column / STRIPE_COLUMNS;
      int base = start + samples[i].reference - stripe - 1;
      int target = -1;
      logic [1:0] response;
      foreach (offset_list[j])
        if (target < 0 && (base + offset_list[j]) % 2 == parity && base + offset_list[j] - STAGE_CYCLES >= cycle) begin
          target = base + offset_list[j];
          offset_list.delete(j);
        end
      if (target < 0)
        continue;
      while (cycle < target - STAGE_CYCLES)
        u_axi.next_edge();
      write_ok(word_address(stripe, memory, samples[i].word, 0), samples[i].new_word[31:0]);
      if (cycle > target - 2) begin
        fail($sformatf("%s: the low half of the sample at row %0d ended after the edge planned for its high half", what,
                       samples[i].row));
        continue;
      end
      while (cycle < target - 2)
        u_axi.next_edge();
      u_axi.start_write(word_address(stripe, memory, samples[i].word, 1), samples[i].new_word[63:32], 4'hF);
      u_axi.finish_write(response);
      if (response !== OKAY || u_axi.address_edge != target)
        fail($sformatf("%s: write planned for edge %0d was taken at edge %0d and answered %b", what, target,
                       u_axi.address_edge, response));
      else
        remember_write(word_address(stripe, memory, samples[i].word, 1), samples[i].new_word[63:32]);
      samples[i].offset = target - base;
      samples[i].taken = 1;
      taken++;
    end
    collect_frame(output_frame, beats, alternate);

    // put the old words back
    foreach (samples[i])
      if (samples[i].taken) begin
        int stripe = samples[i].column / STRIPE_COLUMNS;
        write_ok(word_address(stripe, memory, samples[i].word, 0), samples[i].old_word[31:0]);
        write_ok(word_address(stripe, memory, samples[i].word, 1), samples[i].old_word[63:32]);
      end

    // a sample without a write must show the old word
    foreach (samples[i])
      foreach (beats[j])
        if (beats[j][31:18] == {7'(samples[i].row), 7'(samples[i].column)}) begin
          if (samples[i].taken) begin
            offsets.push_back(samples[i].offset);
            news.push_back(alternate[j]);
          end else if (alternate[j]) begin
            fail($sformatf("%s: the event at row %0d column %0d shows a word that was never written", what,
                           samples[i].row, samples[i].column));
          end
        end
    if (offsets.size() != taken)
      fail($sformatf("%s: %0d timed writes but %0d of their events found", what, taken, offsets.size()));
    check_boundary(offsets, news, what);
  endtask

  // CTRL.table_en of each stripe toggled near a frame start, in the given order, the first at the given offset
  // from the frame start beat and each later one at the first AXI edge after the last answer.
  int ctrl_offsets [$];
  bit ctrl_news [$];

  task automatic ctrl_frame(input int frame, input int order [STRIPE_COUNT], input int first_offset);
    logic [32:0] expected [$];
    logic [32:0] alternates [$];
    logic [32:0] beats [$];
    bit alternate [$];
    bit previous [STRIPE_COUNT];
    int offset [STRIPE_COUNT];
    int output_frame;
    int start;
    int parity;
    for (int k = 0; k < STRIPE_COUNT; k++)
      previous[k] = ctrl_value[k][1];
    for (int i = 0; i < u_events.frame_beats[frame]; i++) begin
      logic [32:0] beat = u_events.case_beat(frame, i);
      logic [32:0] other = beat;
      int stripe = beat[24:18] / STRIPE_COLUMNS;
      logic [15:0] quotient = quotients(frame, beat[31:25], beat[24:18]);
      logic [63:0] word = table_word[stripe][cell_of(quotient)];
      beat[17:8] = offsets_from(quotient, word, previous[stripe]);
      other[17:8] = offsets_from(quotient, word, !previous[stripe]);
      expected.push_back(beat);
      alternates.push_back(other);
    end
    u_events.expect_beats_either(expected, alternates);
    output_frame = u_events.total_frames() - 1;

    u_axi.next_edge();
    parity = cycle % 2;
    start = cycle + 2 * STAGE_CYCLES;
    u_pixels.row_gaps = 0;
    u_pixels.restart_frame = frame;
    u_pixels.restart_cycle = start;
    foreach (order[i]) begin
      int stripe = order[i];
      int base = start - stripe - 1;
      int target = base + first_offset;
      logic [1:0] response;
      if (target < cycle + 2)
        target = cycle + 2;
      if (target % 2 != parity)
        target++;
      while (cycle < target - 2)
        u_axi.next_edge();
      u_axi.start_write(stripe_address(stripe, CTRL), {30'd0, !previous[stripe], ctrl_value[stripe][0]}, 4'hF);
      u_axi.finish_write(response);
      if (response !== OKAY || u_axi.address_edge != target)
        fail($sformatf("CTRL write planned for edge %0d was taken at edge %0d and answered %b", target,
                       u_axi.address_edge, response));
      else
        remember_write(stripe_address(stripe, CTRL), {30'd0, !previous[stripe], ctrl_value[stripe][0]});
      offset[stripe] = target - base;
    end
    collect_frame(output_frame, beats, alternate);

    // every event of a stripe shows one value of table_en
    for (int k = 0; k < STRIPE_COUNT; k++) begin
      int informative = 0;
      int toggled = 0;
      foreach (beats[j])
        if (beats[j][24:18] / STRIPE_COLUMNS == k && expected[j][31:0] != alternates[j][31:0]) begin
          informative++;
          toggled += alternate[j];
        end
      if (toggled != 0 && toggled != informative)
        fail($sformatf("stripe %0d: %0d of %0d events of one frame used the new table_en", k, toggled, informative));
      if (informative != 0) begin
        ctrl_offsets.push_back(offset[k]);
        ctrl_news.push_back(toggled != 0);
      end
      note($sformatf("stripe %0d: CTRL written at offset %0d from the frame start, %0d events show the %s table_en", k,
                     offset[k], informative, toggled != 0 ? "new" : "old"));
    end
  endtask

  task automatic test_map_collisions();
    sample_t samples [$];
    int offsets [$];
    int full_drops;
    int ahead_drops;
    int queue_drops;
    watchdog_cycles = cycle + 8 * FRAME_CYCLES + 60000;
    for (int k = 0; k < STRIPE_COUNT; k++)
      write_ok(stripe_address(k, THRESHOLD), case_threshold[k]);

    begin_case("map_word_change", "an offset map word written near the cycle in which the correction reads it");
    foreach (MAP_OFFSETS[i])
      offsets.push_back(MAP_OFFSETS[i]);
    map_samples(0, samples);
    collision_frame(0, OFFSET_MAP, samples, offsets, "offset word");
    end_case();

    begin_case("table_word_change", "a table word written near the cycle in which the centroid reads it");
    offsets.delete();
    foreach (TABLE_OFFSETS[i])
      offsets.push_back(TABLE_OFFSETS[i]);
    table_samples(1, samples);
    collision_frame(1, TABLE, samples, offsets, "table word");
    end_case();

    begin_case("ctrl_frame_start", "CTRL.table_en written near a frame start");
    ctrl_offsets.delete();
    ctrl_news.delete();
    ctrl_frame(0, '{0, 1, 2, 3}, -1);
    ctrl_frame(1, '{3, 2, 1, 0}, 0);
    ctrl_frame(0, '{2, 0, 3, 1}, 1);
    check_boundary(ctrl_offsets, ctrl_news, "CTRL at a frame start");
    end_case();

    wait_output("map collisions");
    u_events.finish();
    check_counters(full_drops, ahead_drops, queue_drops);
  endtask

  // STATUS.misaligned of every stripe
  task automatic check_misaligned(input logic [STRIPE_COUNT-1:0] expected, input string what,
                                  output logic [STRIPE_COUNT-1:0] seen);
    logic [31:0] value;
    for (int k = 0; k < STRIPE_COUNT; k++) begin
      read_ok(stripe_address(k, STATUS), value);
      seen[k] = value[0];
      if (value[0] !== expected[k])
        fail($sformatf("%s: STATUS.misaligned of stripe %0d is %b, expected %b", what, k, value[0], expected[k]));
    end
  endtask

  // Stray controls into one stripe between frames. Every stripe compares its controls with those of each live
  // neighbour, so the stripe itself and both its neighbours must set STATUS.misaligned, and no other stripe.
  task automatic misalign(input int stripe, input logic [2:0] controls, input int cycles);
    logic [STRIPE_COUNT-1:0] expected = '0;
    logic [STRIPE_COUNT-1:0] seen;
    logic [STRIPE_COUNT-1:0] set_bits;
    for (int k = stripe - 1; k <= stripe + 1; k++)
      if (k >= 0 && k < STRIPE_COUNT)
        expected[k] = 1;
    u_pixels.stray(stripe, controls, cycles);
    note($sformatf("stripe %0d alone saw {frame_start, row_start, valid} = %b for %0d cycles between frames", stripe,
                   controls, cycles));
    repeat (8) @(posedge clk);
    #1;
    check_misaligned(expected, $sformatf("stray controls in stripe %0d", stripe), set_bits);

    // a write of 0 keeps the bits, a write of 1 clears them
    for (int k = 0; k < STRIPE_COUNT; k++)
      write_ok(stripe_address(k, STATUS), 32'h0);
    check_misaligned(set_bits, "STATUS written with 0", seen);
    for (int k = 0; k < STRIPE_COUNT; k++)
      if (set_bits[k])
        write_ok(stripe_address(k, STATUS), 32'h1);
    check_misaligned('0, "STATUS written with 1", seen);
    note($sformatf("STATUS.misaligned set in stripes %b (3 to 0) and cleared by a write of 1", set_bits));
  endtask

  // frontier case layout
  localparam int SEGMENT_FIRST [3] = '{0, 48, 96};
  localparam int SEGMENT_LAST [3] = '{31, 79, 127};
  localparam int SETTLE_ROWS = 6;
  localparam int SPARE_IDLE = 4;
  localparam int TIMING_FRAME = 7;
  localparam int STALL_FRAME = 8;

  // Table write starts in cycles after a frame start beat. A low and high half started at TIMING_WRITE_OFFSET
  // reach stripe 0 as its centroid reads the table for column 16 of row 0, and a high half started at
  // STALL_WRITE_OFFSET as it reads it for column 0 or 2. Stripe k takes k cycles more for one write and 3k for
  // a pair, one for each request and one for the low half's response.
  localparam int TIMING_WRITE_OFFSET = 80;
  localparam int STALL_WRITE_OFFSET = 82;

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
  // it, and frame 8 is sent three times under table writes that stall the centroid.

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
    measure_register_latency();
    u_events.restart();
    u_events.ready_mode = u_events.READY_HIGH;
    u_pixels.row_gaps = 0;
    u_pixels.start_cycle.delete();
    for (int f = 0; f <= TIMING_FRAME; f++)
      u_events.expect_frame(f);
    u_events.expect_frame(TIMING_FRAME);
    u_events.expect_frame(STALL_FRAME);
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

    // Aim a pair of writes at every third row pair, at the pair's own stripe while its centroid holds the events
    // of the middle columns of the first row. They leave as soon as they reach the merger, so a write that
    // stalled the centroid would move them.
    for (int pair = 0; pair < FRAME_ROWS / 2; pair += 3) begin
      int stripe = pair % STRIPE_COUNT;
      int word = (table_writes / STRIPE_COUNT) % TABLE_WORDS;
      int start = u_pixels.start_cycle[8] + 2 * GROUPS * pair + TIMING_WRITE_OFFSET - 3 * stripe;
      while (cycle < start)
        @(posedge clk);
      #2;
      write_ok(word_address(stripe, TABLE, word, 0), 32'h0101_0101 * word);
      write_ok(word_address(stripe, TABLE, word, 1), ~(32'h0101_0101 * word));
      table_writes++;
    end
    while (u_events.out_frame < 9)
      @(posedge clk);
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
      int forced;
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

      // Send the frame a third time, with frame tag 3, and force one write into every dense row at its first
      // candidate. The stall holds the last candidates of the row in the queue, which reads them back from its
      // entries. A row moves the pointers by one slot, so every entry of every stripe is read back.
      u_pixels.send(STALL_FRAME);
      while (u_pixels.start_cycle.size() < 12)
        @(posedge clk);
      #2;
      forced = 0;
      for (int row = 0; row < FRAME_ROWS; row += 2) begin
        int stripe = (row / 8) % STRIPE_COUNT;
        int start = u_pixels.start_cycle[11] + GROUPS * row + STALL_WRITE_OFFSET - stripe;
        int waited;
        if (cycle > start)
          fail($sformatf("the table write for row %0d of frame %0d started %0d cycles late", row, STALL_FRAME,
                         cycle - start));
        while (cycle < start)
          @(posedge clk);
        #2;
        write_ok(word_address(stripe, TABLE, cells[stripe][(row / 2) % cells[stripe].size()], 1), 0);
        waited = u_axi.response_edge - u_axi.address_edge - register_latency[stripe];
        if (waited < TABLE_WAIT_CYCLES)
          fail($sformatf("the table write for row %0d of frame %0d found the table free after %0d cycles", row,
                         STALL_FRAME, waited));
        else
          forced++;
      end
      note($sformatf("frame %0d sent a third time with a table write forced into each of its %0d dense rows",
                     STALL_FRAME, forced));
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

  // Fixed latencies of the output guarantee. The merger can take an event EVENT_LATENCY edges after the edge that
  // samples its pixel beat, and counts a stripe past row r ROW_LATENCY edges after the edge that samples the first
  // beat of row r. A beat that it releases is taken OUTPUT_LATENCY edges later while evt_ready is high.
  localparam int EVENT_LATENCY = 99;
  localparam int ROW_LATENCY = 104;
  localparam int OUTPUT_LATENCY = 2;
  localparam int NEVER = 1 << 30;

  // reasons for an idle output cycle
  localparam int RELEASED = 0;
  localparam int NOT_ARRIVED = 1;
  localparam int ORDER = 2;
  localparam int ENTERING = 3;
  localparam int FRAME_OPEN = 4;
  localparam int FRAME_END = 5;
  localparam int REASONS = 6;
  localparam string REASON_NAME [REASONS] = '{"released", "next event not yet at the merger",
    "a stripe without a stored word has not passed the row", "a word is entering its FIFO",
    "the frame's first event is not yet taken", "a stripe has not left the frame"};

  // beats of the idle stripe case in output order
  int beat_frame [$];
  int beat_stripe [$];
  int beat_row [$];
  int beat_reach [$];
  bit beat_last [$];
  int next_reach [$][STRIPE_COUNT];
  int frame_reach [$];
  int first_take [$];
  int frame_idle [$];

  // first edge at which the merger counts every stripe past row r of frame f
  function automatic int row_passed(input int frame, input int row);
    if (row < 0)
      return frame == 0 ? 0 : row_passed(frame - 1, FRAME_ROWS - 1);
    return u_pixels.start_cycle[frame] + 1 + GROUPS * row + ROW_LATENCY;
  endfunction

  // A stripe's next word sits in its FIFO's input register in the cycle before it can be taken. Its key is not
  // known then, and the frontier that came with it already counts it, so that stripe holds every pick and the
  // frame's end.
  function automatic bit entering(input int reach, input int at);
    return at == reach - 1;
  endfunction

  // why event j cannot be taken at this edge
  function automatic int take_hold(input int j, input int at);
    if (at < beat_reach[j])
      return NOT_ARRIVED;
    for (int e = 0; e < STRIPE_COUNT; e++) begin
      int reach = next_reach[j][e];
      if (e == beat_stripe[j] || at >= reach)
        continue;
      if (entering(reach, at))
        return ENTERING;
      if (at < row_passed(beat_frame[j], e < beat_stripe[j] ? beat_row[j] : beat_row[j] - 1))
        return ORDER;
    end
    return RELEASED;
  endfunction

  // why the frame whose last beat is k cannot end at this edge
  function automatic int end_hold(input int k, input int at);
    if (at <= frame_reach[beat_frame[k]])
      return NOT_ARRIVED;
    if (at < row_passed(beat_frame[k], FRAME_ROWS - 1))
      return FRAME_END;
    for (int e = 0; e < STRIPE_COUNT; e++)
      if (entering(next_reach[k][e], at))
        return ENTERING;
    return RELEASED;
  endfunction

  // Why beat k cannot be released at this edge. The merger releases an event when it takes the next one, and the
  // last beat of a frame when the frame ends.
  function automatic int release_hold(input int k, input int at);
    if (first_take[k] >= at)
      return FRAME_OPEN;
    if (beat_last[k])
      return end_hold(k, at);
    return take_hold(k + 1, at);
  endfunction

  // List the beats with the edge from which each event can be taken
  task automatic list_idle_beats();
    int pending [STRIPE_COUNT];
    int limit = u_events.taken_edge[meta[3] - 1];
    beat_frame.delete();
    beat_stripe.delete();
    beat_row.delete();
    beat_reach.delete();
    beat_last.delete();
    next_reach.delete();
    frame_reach.delete();
    first_take.delete();
    frame_idle.delete();
    for (int f = 0; f < meta[0]; f++) begin
      int count [STRIPE_COUNT] = '{default: 0};
      frame_reach.push_back(0);
      for (int i = 0; i < u_events.frame_beats[f]; i++) begin
        logic [32:0] beat = u_events.case_beat(f, i);
        int column = beat[24:18];
        int stripe = column / STRIPE_COLUMNS;
        int reach = u_pixels.start_cycle[f] + 1 + GROUPS * beat[31:25] + (column % STRIPE_COLUMNS) / PIXELS_PER_CYCLE
                    + EVENT_LATENCY;
        beat_frame.push_back(f);
        beat_last.push_back(beat[32]);
        beat_row.push_back(beat[31:25]);
        if (beat[7:0] == 0) begin
          beat_stripe.push_back(-1);
          beat_reach.push_back(0);
        end else begin
          beat_stripe.push_back(stripe);
          beat_reach.push_back(reach);
          if (reach > frame_reach[f])
            frame_reach[f] = reach;
          count[stripe]++;
        end
      end
      frame_idle.push_back(-1);
      for (int e = 0; e < STRIPE_COUNT; e++)
        if (count[e] == 0)
          frame_idle[f] = e;
    end

    // find each stripe's next event after every beat
    for (int e = 0; e < STRIPE_COUNT; e++)
      pending[e] = NEVER;
    for (int j = beat_frame.size() - 1; j >= 0; j--) begin
      int reaches [STRIPE_COUNT];
      foreach (pending[e])
        reaches[e] = pending[e];
      next_reach.push_front(reaches);
      if (beat_stripe[j] >= 0)
        pending[beat_stripe[j]] = beat_reach[j];
    end

    // Find the first edge at which each frame's first event can be taken. The merger takes it in the cycle that
    // ends the frame before it, or later. The other beats need no bound, as the merger has taken each of them
    // by the time it releases the beat before.
    for (int k = 0; k < beat_frame.size(); k++) begin
      int take = -1;
      if (k == 0 || beat_frame[k] != beat_frame[k - 1]) begin
        int ended = 0;
        if (k != 0) begin
          ended = limit;
          for (int at = row_passed(beat_frame[k - 1], FRAME_ROWS - 1); at < limit; at++)
            if (end_hold(k - 1, at) == RELEASED) begin
              ended = at;
              break;
            end
        end
        take = ended;
        if (beat_stripe[k] >= 0) begin
          take = limit;
          for (int at = ended > beat_reach[k] ? ended : beat_reach[k]; at < limit; at++)
            if (take_hold(k, at) == RELEASED) begin
              take = at;
              break;
            end
        end
      end
      first_take.push_back(take);
    end
  endtask

  // Idle stripe case. For each choice of idle stripe, the other three stripes offer 1.5 events a cycle in segments
  // of rows. With evt_ready held high, every edge without a beat is an idle cycle that the output guarantee allows,
  // or a lost one.
  task automatic test_idle_stripe();
    int full_drops;
    int ahead_drops;
    int queue_drops;
    int next = 0;
    int lost = 0;
    int early = 0;
    int lost_by_stripe [STRIPE_COUNT] = '{default: 0};
    int idle_by_reason [REASONS] = '{default: 0};
    load_case("idle_stripe");
    watchdog_cycles = cycle + 40 * meta[2] + 2 * meta[0] * (FRAME_CYCLES + meta[1]) + 20000;
    reset_all();
    run_setup();
    u_events.restart();
    u_events.ready_mode = u_events.READY_HIGH;
    u_pixels.row_gaps = 0;
    u_pixels.start_cycle.delete();
    u_events.expect_case();
    stream_case();
    wait_output("idle_stripe");
    u_events.finish();
    check_counters(full_drops, ahead_drops, queue_drops);
    if (u_events.taken_edge.size() != meta[3] || u_events.missing != 0) begin
      fail($sformatf("%0d of %0d beats taken, the idle cycles cannot be counted", u_events.taken_edge.size(), meta[3]));
      return;
    end
    list_idle_beats();

    // classify every edge up to the last beat
    for (int at = u_pixels.start_cycle[0] + 1; at <= u_events.taken_edge[meta[3] - 1]; at++) begin
      int reason = release_hold(next, at - OUTPUT_LATENCY);
      if (u_events.taken_edge[next] == at) begin
        if (reason != RELEASED) begin
          early++;
          if (early <= 10)
            fail($sformatf("frame %0d beat %0d left at edge %0d, before the guarantee allows it (%s)",
                           beat_frame[next], next, at, REASON_NAME[reason]));
        end
        next++;
      end else if (reason != RELEASED) begin
        idle_by_reason[reason]++;
      end else begin
        lost++;
        if (frame_idle[beat_frame[next]] >= 0)
          lost_by_stripe[frame_idle[beat_frame[next]]]++;
        if (lost <= 20)
          note($sformatf("output cycle lost at edge %0d: frame %0d, beat of row %0d of stripe %0d due, stripe %0d idle",
                         at, beat_frame[next], beat_row[next], beat_stripe[next], frame_idle[beat_frame[next]]));
      end
    end

    // report idle cycles by reason and lost cycles by idle stripe
    for (int r = 1; r < REASONS; r++)
      note($sformatf("%0d idle output cycles: %s", idle_by_reason[r], REASON_NAME[r]));
    for (int e = 0; e < STRIPE_COUNT; e++)
      note($sformatf("stripe %0d idle: %0d output cycles lost", e, lost_by_stripe[e]));
    $display("FIGURE idle_stripe_lost_cycles %0d", lost);
    if (lost > 0)
      fail($sformatf("the output lost %0d cycles with one stripe idle", lost));
  endtask

  // Stray pixel controls. After both resets together and with evt_ready high, one control differs in one beat of
  // a frame, or in a run of beats, on one stripe or on all four. The frame with the stray must end no later after
  // the edge that samples its last pixel beat than the same frame sent clean, with one evt_last beat, and every
  // other frame must be exact. The clean copy is another frame of the same sequence, or else is sent alone after a
  // reset of its own.
  //
  // On one stripe, the frame's events in that stripe and within two chip columns of it are not compared, and
  // STATUS.misaligned is set in that stripe and its neighbours only. On all four stripes, STATUS.misaligned stays
  // clear and no event of the frame is compared. A beat lost from row 127 of every stripe leaves the frame open,
  // so that frame may end only after the next frame starts, and then still with one evt_last beat.
  localparam int STRAY_WAIT = FRAME_CYCLES;
  localparam int ALL_STRIPES = -1;
  localparam int CASE_GAP = -1;

  // the control that differs
  localparam int FRAME_START_STRAY = 0;
  localparam int ROW_START_STRAY = 1;
  localparam int BEAT_LOST = 2;
  localparam int ROW_START_LOST = 3;
  localparam int BOTH_STARTS_STRAY = 4;
  localparam int FRAME_START_LOST = 5;
  localparam string STRAY_NAME [6] = '{"frame_start high alone", "row_start high alone", "valid low",
    "row_start low on the first beat", "frame_start and row_start high alone", "frame_start low on the first beat"};

  // Compare the late end of a frame whose row 127 stayed open with the start of the frame that follows it
  task automatic check_late_end(input int frame, input int ended, input int clean);
    int next_start;
    int after_start;
    if (frame + 1 >= u_pixels.start_cycle.size()) begin
      fail($sformatf("no frame started after frame %0d to end it", frame));
      return;
    end
    if (ended < 0)
      return;

    // count from the edge that samples the next frame's first beat
    next_start = u_pixels.start_cycle[frame + 1] + 1;
    after_start = u_pixels.start_cycle[frame] + FRAME_CYCLES + ended - next_start;
    note($sformatf("frame %0d ended %0d edges after frame %0d started; the same frame sent clean ended %0d edges %s",
                   frame, after_start, frame + 1, clean, "after its last pixel beat"));
    if (after_start <= 0)
      fail($sformatf("frame %0d ended %0d edges after its last pixel beat, before frame %0d started with row 127 open",
                     frame, ended, frame + 1));
  endtask

  // Send one case frame alone after both resets and give the edges from the edge that samples its last pixel beat
  // to its evt_last beat
  task automatic clean_end(input int case_frame, output int ended);
    int deadline;
    note($sformatf("case frame %0d sent clean alone", case_frame));
    reset_all();
    run_setup();
    u_events.restart();
    u_events.ready_mode = u_events.READY_HIGH;
    u_pixels.row_gaps = 0;
    u_pixels.clear_stray_beats();
    u_pixels.frames_started = 0;
    u_pixels.start_cycle.delete();
    u_events.expect_frame(case_frame);
    u_pixels.send(case_frame);
    while (u_pixels.busy())
      @(posedge clk);
    deadline = u_pixels.start_cycle[0] + FRAME_CYCLES + STRAY_WAIT;
    while (!u_events.done() && cycle < deadline)
      @(posedge clk);
    #1;
    u_events.finish();
    ended = -1;
    foreach (u_events.taken_edge[i])
      if (u_events.taken_beat[i][32] && ended < 0)
        ended = u_events.taken_edge[i] - u_pixels.start_cycle[0] - FRAME_CYCLES;
    if (ended < 0)
      fail($sformatf("case frame %0d sent clean has no evt_last beat", case_frame));
    else
      note($sformatf("case frame %0d sent clean ended %0d edges after its last pixel beat", case_frame, ended));
  endtask

  task automatic test_stray(input string name, input int kind, input int stripe, input int row, input int beat,
                            input int beats, input int order [$], input int stray_at, input int gap);
    logic [2:0] controls;
    logic [STRIPE_COUNT-1:0] expected = '0;
    logic [STRIPE_COUNT-1:0] seen;
    bit common = stripe == ALL_STRIPES;
    string place = common ? "all four stripes" : $sformatf("stripe %0d", stripe);
    string beat_list = beats == 1 ? $sformatf("beat %0d", beat)
                                  : $sformatf("beats %0d to %0d", beat, beat + beats - 1);
    int first_column = common ? 0 : stripe * STRIPE_COLUMNS - 2;
    int last_column = common ? TILE_COLUMNS - 1 : stripe * STRIPE_COLUMNS + STRIPE_COLUMNS + 1;
    int ends [$];
    int reference = -1;
    int clean = -1;
    int deadline;
    int full_drops;
    int ahead_drops;
    int queue_drops;
    bit ends_late = common && kind == BEAT_LOST && row == FRAME_ROWS - 1;
    if (first_column < 0)
      first_column = 0;
    if (last_column > TILE_COLUMNS - 1)
      last_column = TILE_COLUMNS - 1;
    begin_case(name, $sformatf("%s in %s, %s of row %0d of frame %0d, %0d frames", STRAY_NAME[kind], place, beat_list,
                               row, stray_at, order.size()));
    load_case("stray");
    if (gap != CASE_GAP) begin
      u_pixels.frame_gap = gap;
      note($sformatf("%0d idle cycles between frames", gap));
    end
    watchdog_cycles = cycle + 80 * meta[2] + (order.size() + 1) * (FRAME_CYCLES + u_pixels.frame_gap)
                    + 2 * STRAY_WAIT + 20000;

    // find a clean copy of the frame, or send one alone
    foreach (order[f])
      if (f != stray_at && order[f] == order[stray_at] && reference < 0)
        reference = f;
    if (reference < 0)
      clean_end(order[stray_at], clean);
    if (ends_late)
      note($sformatf("frame %0d stays open in every stripe until frame %0d starts, so it may end late", stray_at,
                     stray_at + 1));

    reset_all();
    run_setup();
    u_events.restart();
    u_events.ready_mode = u_events.READY_HIGH;
    u_pixels.row_gaps = 0;
    u_pixels.frames_started = 0;
    u_pixels.start_cycle.delete();

    // change one control of the beats in one stripe or in all four
    u_pixels.clear_stray_beats();
    for (int b = beat; b < beat + beats; b++) begin
      controls = {row == 0 && b == 0, b == 0, 1'b1};
      case (kind)
        FRAME_START_STRAY: controls[2] = 1;
        ROW_START_STRAY: controls[1] = 1;
        BEAT_LOST: controls[0] = 0;
        ROW_START_LOST: controls[1] = 0;
        BOTH_STARTS_STRAY: controls[2:1] = 2'b11;
        default: controls[2] = 0;
      endcase
      for (int k = 0; k < STRIPE_COUNT; k++)
        if (common || k == stripe)
          u_pixels.stray_beat(stray_at, row, b, k, controls);
    end

    // the frame with the stray compared outside the columns left out, the others exact
    foreach (order[f]) begin
      if (f == stray_at)
        u_events.expect_frame_except(order[f], first_column, last_column);
      else
        u_events.expect_frame(order[f]);
      u_pixels.send(order[f]);
    end

    // STATUS.misaligned in the stripe and its neighbours, or in none, cleared by a write of 1
    if (row + 2 < FRAME_ROWS) begin
      wait_pixels(stray_at, row + 2);
    end else if (stray_at + 1 < order.size()) begin
      wait_pixels(stray_at + 1, 1);
    end else begin
      while (u_pixels.busy())
        @(posedge clk);
      repeat (8) @(posedge clk);
      #1;
    end
    for (int k = stripe - 1; k <= stripe + 1; k++)
      if (!common && k >= 0 && k < STRIPE_COUNT)
        expected[k] = 1;
    check_misaligned(expected, $sformatf("%s in %s", STRAY_NAME[kind], place), seen);
    for (int k = 0; k < STRIPE_COUNT; k++)
      if (seen[k])
        write_ok(stripe_address(k, STATUS), 32'h1);
    check_misaligned('0, "STATUS written with 1", seen);

    // wait for the frames, or a fixed time after the last one should have ended
    while (u_pixels.busy())
      @(posedge clk);
    deadline = u_pixels.start_cycle[order.size() - 1] + FRAME_CYCLES + STRAY_WAIT;
    while (!u_events.done() && cycle < deadline)
      @(posedge clk);
    repeat (200) @(posedge clk);
    #1;
    note($sformatf("%s: %0d of %0d frames out", name, u_events.out_frame, order.size()));
    u_events.finish();
    note($sformatf("frame %0d: %0d expected events in chip columns %0d to %0d left out, %0d beats arrived there",
                   stray_at, u_events.plan_left_out[stray_at], first_column, last_column,
                   u_events.plan_skipped[stray_at]));

    // edges from the edge that samples each frame's last pixel beat to its evt_last beat
    foreach (order[f]) begin
      int ended = -1;
      foreach (u_events.taken_edge[i])
        if (u_events.taken_frame[i] == f && u_events.taken_beat[i][32] && ended < 0)
          ended = u_events.taken_edge[i];
      ends.push_back(ended < 0 ? -1 : ended - u_pixels.start_cycle[f] - FRAME_CYCLES);
      if (ended < 0)
        fail($sformatf("frame %0d has no evt_last beat %0d edges after its last pixel beat", f,
                       cycle - u_pixels.start_cycle[f] - FRAME_CYCLES));
      else if (f == stray_at && ends_late)
        note($sformatf("frame %0d (case frame %0d, with the lost beat) ended %0d edges after its last pixel beat, %s",
                       f, order[f], ends[f], "late as documented, because row 127 stayed open"));
      else if (f == stray_at)
        note($sformatf("frame %0d (case frame %0d, with the stray) ended %0d edges after its last pixel beat", f,
                       order[f], ends[f]));
      else
        note($sformatf("frame %0d (case frame %0d) ended %0d edges after its last pixel beat", f, order[f], ends[f]));
    end
    if (reference >= 0)
      clean = ends[reference];
    if (ends_late)
      check_late_end(stray_at, ends[stray_at], clean);
    else if (ends[stray_at] >= 0 && clean >= 0 && ends[stray_at] > clean)
      fail($sformatf("frame %0d with the stray ended %0d edges after its last pixel beat, the same frame sent clean %0d",
                     stray_at, ends[stray_at], clean));
    check_counters(full_drops, ahead_drops, queue_drops);
    u_pixels.clear_stray_beats();
    end_case();
  endtask

  // Stray control cases, each run after the other tests of its run. Verilator copies a task into every place
  // that calls it, so the cases are listed here and test_stray is called from one place.
  typedef struct {
    string run;
    string name;
    int kind;
    int stripe;
    int row;
    int beat;
    int order [$];
    int stray_at;
  } stray_case_t;

  stray_case_t stray_cases [19] = '{
    '{"basic", "stray_row_start", ROW_START_STRAY, 1, 30, 3, '{0, 0}, 0},
    '{"edges", "lost_beat", BEAT_LOST, 1, 30, 5, '{1, 1}, 0},
    '{"edges", "lost_beat_last_row", BEAT_LOST, 3, FRAME_ROWS - 1, GROUPS / 2, '{2, 2, 3}, 0},
    '{"empty", "stray_frame_start", FRAME_START_STRAY, 1, 30, 2, '{0, 0, 1}, 0},
    '{"registers", "stray_frame_start_last_beat", FRAME_START_STRAY, 3, 100, GROUPS - 1, '{2, 2}, 0},
    '{"registers", "stray_frame_start_first_beat", FRAME_START_STRAY, 0, 64, 0, '{3, 3}, 0},
    '{"axi_reset", "lost_row_start", ROW_START_LOST, 1, 30, 0, '{0, 0}, 0},
    '{"overflow", "stray_row_start_last_beat", ROW_START_STRAY, 2, 30, GROUPS - 1, '{1, 1}, 1},
    '{"overflow", "lost_first_beat", BEAT_LOST, 0, 64, 0, '{2, 2}, 0},
    '{"overflow", "lost_last_beat", BEAT_LOST, 3, 100, GROUPS - 1, '{3, 3}, 0},
    '{"axi_reset", "lost_beat_last_row_last_frame", BEAT_LOST, 2, FRAME_ROWS - 1, 3, '{0}, 0},
    '{"basic", "stray_frame_start_last_row_last_frame", BOTH_STARTS_STRAY, 1, FRAME_ROWS - 1, 2, '{0}, 0},
    '{"core_reset", "stray_frame_start_last_row", BOTH_STARTS_STRAY, 1, FRAME_ROWS - 1, 2, '{0, 1, 2, 3, 0}, 0},
    '{"empty", "common_stray_frame_start", FRAME_START_STRAY, ALL_STRIPES, 30, 2, '{0, 0, 1}, 0},
    '{"basic", "common_stray_row_start", ROW_START_STRAY, ALL_STRIPES, 30, 3, '{0, 0}, 0},
    '{"edges", "common_lost_beat", BEAT_LOST, ALL_STRIPES, 30, 5, '{1, 1}, 0},
    '{"axi_reset", "common_lost_row_start", ROW_START_LOST, ALL_STRIPES, 30, 0, '{0, 0}, 0},
    '{"registers", "common_stray_frame_start_first_beat", FRAME_START_STRAY, ALL_STRIPES, 64, 0, '{3, 3}, 0},
    '{"edges", "common_lost_beat_last_row", BEAT_LOST, ALL_STRIPES, FRAME_ROWS - 1, GROUPS / 2, '{2, 2, 3}, 0}
  };

  // Cases with a run of beats or with idle cycles between frames of their own
  typedef struct {
    string run;
    string name;
    int kind;
    int stripe;
    int row;
    int beat;
    int beats;
    int order [$];
    int stray_at;
    int gap;
  } stray_run_case_t;

  stray_run_case_t stray_run_cases [4] = '{
    '{"backlog", "lost_frame_start_last_frame", FRAME_START_LOST, 1, 0, 0, 1, '{0, 0}, 1, 40},
    '{"ties", "lost_frame_start", FRAME_START_LOST, 1, 0, 0, 1, '{3, 0, 1, 2, 3, 0}, 1, 40},
    '{"overflow", "lost_row_last_frame", BEAT_LOST, 1, 30, 0, GROUPS, '{0}, 0, CASE_GAP},
    '{"stall", "lost_row", BEAT_LOST, 1, 30, 0, GROUPS, '{0, 1, 2, 3, 0}, 0, CASE_GAP}
  };

  // Run the stray cases of this run in table order
  task automatic run_stray_cases();
    stray_run_case_t cases [$];
    foreach (stray_cases[i])
      cases.push_back('{stray_cases[i].run, stray_cases[i].name, stray_cases[i].kind, stray_cases[i].stripe,
                        stray_cases[i].row, stray_cases[i].beat, 1, stray_cases[i].order, stray_cases[i].stray_at,
                        CASE_GAP});
    foreach (stray_run_cases[i])
      cases.push_back(stray_run_cases[i]);
    foreach (cases[i])
      if (cases[i].run == test)
        test_stray(cases[i].name, cases[i].kind, cases[i].stripe, cases[i].row, cases[i].beat, cases[i].beats,
                   cases[i].order, cases[i].stray_at, cases[i].gap);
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
      "registers": begin
        test_registers();
        test_same_edge();
        test_status_clear();
      end
      "core_reset": begin
        test_core_reset();
        test_core_reset_flow();
        test_core_reset_config();
      end
      "axi_reset": test_axi_reset();
      "stall": begin
        test_stall();
        test_counter_clear();
      end
      "overflow": test_overflow();
      "workload": begin
        test_workload();
        test_idle_stripe();
      end
      "map_stream": begin
        test_map_stream();
        test_map_collisions();
      end
      default: fail($sformatf("no test named %s", test));
    endcase
    run_stray_cases();
    if (total_errors() == 0) begin
      note("passed");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test, total_errors());
    end
    $finish;
  end

endmodule
