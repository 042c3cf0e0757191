// Lane and halo latency probe

`timescale 1ns/1ps

module latency_tb;
  import ecp_pkg::*;

  localparam int LANE_BITS = PIXEL_BITS * PIXELS_PER_CYCLE;
  localparam int TILE_COLUMNS = STRIPE_COUNT * STRIPE_COLUMNS;
  localparam int FRAME_PIXELS = FRAME_ROWS * TILE_COLUMNS;
  localparam int MAX_FRAMES = 8;
  localparam int MAX_WRITES = 64;
  localparam int DRAIN_CYCLES = 3000;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int AXI_TIMEOUT = 200;
  localparam int DEPTH = 1024;
  localparam int LINKS = 2 * (STRIPE_COUNT - 1);
  localparam int HALO_BITS = 2 * PIXEL_BITS;

  logic clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
  real period_ns = 8.333;
  int edge_count = 0;
  int errors = 0;
  string case_name = "edges";

  // design ports
  logic [STRIPE_COUNT-1:0][LANE_BITS-1:0] pix_data = '0;
  logic pix_valid = 0;
  logic pix_row_start = 0;
  logic pix_frame_start = 0;
  logic [31:0] evt_data;
  logic evt_valid;
  logic evt_last;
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
  logic arready;
  logic [31:0] rdata;
  logic [1:0] rresp;
  logic rvalid;

  // case data
  logic [31:0] meta [0:4];
  logic [63:0] setup_writes [0:MAX_WRITES-1];
  logic [PIXEL_BITS-1:0] pixels [0:MAX_FRAMES*FRAME_PIXELS-1];

  gundi_ecp dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .axi_phase(axi_phase),
    .pix0_data(pix_data[0]),
    .pix0_valid(pix_valid),
    .pix0_row_start(pix_row_start),
    .pix0_frame_start(pix_frame_start),
    .pix1_data(pix_data[1]),
    .pix1_valid(pix_valid),
    .pix1_row_start(pix_row_start),
    .pix1_frame_start(pix_frame_start),
    .pix2_data(pix_data[2]),
    .pix2_valid(pix_valid),
    .pix2_row_start(pix_row_start),
    .pix2_frame_start(pix_frame_start),
    .pix3_data(pix_data[3]),
    .pix3_valid(pix_valid),
    .pix3_row_start(pix_row_start),
    .pix3_frame_start(pix_frame_start),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_last(evt_last),
    .evt_ready(1'b1),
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
    .s_axi_araddr(17'h0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(arready),
    .s_axi_rdata(rdata),
    .s_axi_rresp(rresp),
    .s_axi_rvalid(rvalid),
    .s_axi_rready(1'b1)
  );

  // Run the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // AXI master on the AXI phase
  logic axi_edge_next = 0;
  logic seen_awready;
  logic seen_wready;
  logic seen_bvalid;
  logic [1:0] seen_bresp;

  always @(negedge clk) begin
    axi_edge_next = axi_phase;
    seen_awready = awready;
    seen_wready = wready;
    seen_bvalid = bvalid;
    seen_bresp = bresp;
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
      if (seen_awready) begin
        awvalid = 0;
      end
      if (seen_wready) begin
        wvalid = 0;
      end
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
    end while (!seen_bvalid);
    if (seen_bresp != 2'b00) begin
      $display("ERROR write to 0x%05h answered %b", address, seen_bresp);
      errors++;
    end
  endtask

  // Send one frame of the case, row by row
  task automatic send_frame(input int frame);
    for (int row = 0; row < FRAME_ROWS; row++) begin
      for (int group = 0; group < GROUPS; group++) begin
        @(posedge clk);
        #1;
        for (int k = 0; k < STRIPE_COUNT; k++) begin
          for (int i = 0; i < PIXELS_PER_CYCLE; i++) begin
            pix_data[k][PIXEL_BITS*i +: PIXEL_BITS] = pixels[frame*FRAME_PIXELS + row*TILE_COLUMNS
                                                              + k*STRIPE_COLUMNS + group*PIXELS_PER_CYCLE + i];
          end
        end
        pix_valid = 1;
        pix_row_start = group == 0;
        pix_frame_start = group == 0 && row == 0;
      end
    end
    @(posedge clk);
    #1;
    pix_data = '0;
    pix_valid = 0;
    pix_row_start = 0;
    pix_frame_start = 0;
  endtask

  // Probe each stripe's event output register and merger input register
  logic [STRIPE_COUNT-1:0] event_valid;
  logic [EVENT_BITS-1:0] event_word [STRIPE_COUNT];
  logic [STRIPE_COUNT-1:0] merger_valid;
  logic [EVENT_BITS-1:0] merger_word [STRIPE_COUNT];
  logic [STRIPE_COUNT-1:0] fifo_empty;

  assign event_valid[0] = dut.u_stripe0.u_event_out.lane_e_valid;
  assign event_valid[1] = dut.u_stripe1.u_event_out.lane_e_valid;
  assign event_valid[2] = dut.u_stripe2.u_event_out.lane_e_valid;
  assign event_valid[3] = dut.u_stripe3.u_event_out.lane_e_valid;
  assign event_word[0] = dut.u_stripe0.u_event_out.lane_e_word;
  assign event_word[1] = dut.u_stripe1.u_event_out.lane_e_word;
  assign event_word[2] = dut.u_stripe2.u_event_out.lane_e_word;
  assign event_word[3] = dut.u_stripe3.u_event_out.lane_e_word;
  assign merger_valid[0] = dut.u_fifo0.input_valid;
  assign merger_valid[1] = dut.u_fifo1.input_valid;
  assign merger_valid[2] = dut.u_fifo2.input_valid;
  assign merger_valid[3] = dut.u_fifo3.input_valid;
  assign merger_word[0] = dut.u_fifo0.input_word;
  assign merger_word[1] = dut.u_fifo1.input_word;
  assign merger_word[2] = dut.u_fifo2.input_word;
  assign merger_word[3] = dut.u_fifo3.input_word;
  assign fifo_empty[0] = dut.u_fifo0.empty;
  assign fifo_empty[1] = dut.u_fifo1.empty;
  assign fifo_empty[2] = dut.u_fifo2.empty;
  assign fifo_empty[3] = dut.u_fifo3.empty;

  // Probe each halo link: sender's load and data, its output register, the receiver's input register
  // Links 0 to 2 run east from stripe k to k+1, links 3 to 5 west from stripe k+1 to k.
  logic [LINKS-1:0] value_load;
  logic [HALO_BITS-1:0] value_data [LINKS];
  logic [HALO_BITS-1:0] value_sent [LINKS];
  logic [HALO_BITS-1:0] value_received [LINKS];
  logic [LINKS-1:0] flag_load;
  logic [1:0] flag_data [LINKS];
  logic [1:0] flag_sent [LINKS];
  logic [1:0] flag_received [LINKS];

  assign value_load[0] = dut.u_stripe0.u_halo_link.send_east_load;
  assign value_load[1] = dut.u_stripe1.u_halo_link.send_east_load;
  assign value_load[2] = dut.u_stripe2.u_halo_link.send_east_load;
  assign value_load[3] = dut.u_stripe1.u_halo_link.send_west_load;
  assign value_load[4] = dut.u_stripe2.u_halo_link.send_west_load;
  assign value_load[5] = dut.u_stripe3.u_halo_link.send_west_load;
  assign value_data[0] = dut.u_stripe0.u_halo_link.send_east_value;
  assign value_data[1] = dut.u_stripe1.u_halo_link.send_east_value;
  assign value_data[2] = dut.u_stripe2.u_halo_link.send_east_value;
  assign value_data[3] = dut.u_stripe1.u_halo_link.send_west_value;
  assign value_data[4] = dut.u_stripe2.u_halo_link.send_west_value;
  assign value_data[5] = dut.u_stripe3.u_halo_link.send_west_value;
  assign value_sent[0] = dut.u_stripe0.u_halo_link.halo_e_out_value;
  assign value_sent[1] = dut.u_stripe1.u_halo_link.halo_e_out_value;
  assign value_sent[2] = dut.u_stripe2.u_halo_link.halo_e_out_value;
  assign value_sent[3] = dut.u_stripe1.u_halo_link.halo_w_out_value;
  assign value_sent[4] = dut.u_stripe2.u_halo_link.halo_w_out_value;
  assign value_sent[5] = dut.u_stripe3.u_halo_link.halo_w_out_value;
  assign value_received[0] = dut.u_stripe1.u_halo_link.received_west_value;
  assign value_received[1] = dut.u_stripe2.u_halo_link.received_west_value;
  assign value_received[2] = dut.u_stripe3.u_halo_link.received_west_value;
  assign value_received[3] = dut.u_stripe0.u_halo_link.received_east_value;
  assign value_received[4] = dut.u_stripe1.u_halo_link.received_east_value;
  assign value_received[5] = dut.u_stripe2.u_halo_link.received_east_value;

  assign flag_load[0] = dut.u_stripe0.u_halo_link.send_east_candidate_load;
  assign flag_load[1] = dut.u_stripe1.u_halo_link.send_east_candidate_load;
  assign flag_load[2] = dut.u_stripe2.u_halo_link.send_east_candidate_load;
  assign flag_load[3] = dut.u_stripe1.u_halo_link.send_west_candidate_load;
  assign flag_load[4] = dut.u_stripe2.u_halo_link.send_west_candidate_load;
  assign flag_load[5] = dut.u_stripe3.u_halo_link.send_west_candidate_load;
  assign flag_data[0] = dut.u_stripe0.u_halo_link.send_east_candidate;
  assign flag_data[1] = dut.u_stripe1.u_halo_link.send_east_candidate;
  assign flag_data[2] = dut.u_stripe2.u_halo_link.send_east_candidate;
  assign flag_data[3] = dut.u_stripe1.u_halo_link.send_west_candidate;
  assign flag_data[4] = dut.u_stripe2.u_halo_link.send_west_candidate;
  assign flag_data[5] = dut.u_stripe3.u_halo_link.send_west_candidate;
  assign flag_sent[0] = dut.u_stripe0.u_halo_link.halo_e_out_candidate;
  assign flag_sent[1] = dut.u_stripe1.u_halo_link.halo_e_out_candidate;
  assign flag_sent[2] = dut.u_stripe2.u_halo_link.halo_e_out_candidate;
  assign flag_sent[3] = dut.u_stripe1.u_halo_link.halo_w_out_candidate;
  assign flag_sent[4] = dut.u_stripe2.u_halo_link.halo_w_out_candidate;
  assign flag_sent[5] = dut.u_stripe3.u_halo_link.halo_w_out_candidate;
  assign flag_received[0] = dut.u_stripe1.u_halo_link.received_west_candidate;
  assign flag_received[1] = dut.u_stripe2.u_halo_link.received_west_candidate;
  assign flag_received[2] = dut.u_stripe3.u_halo_link.received_west_candidate;
  assign flag_received[3] = dut.u_stripe0.u_halo_link.received_east_candidate;
  assign flag_received[4] = dut.u_stripe1.u_halo_link.received_east_candidate;
  assign flag_received[5] = dut.u_stripe2.u_halo_link.received_east_candidate;

  // words and items in flight, as the edge that registered them and their value
  int event_edge [STRIPE_COUNT][DEPTH];
  logic [EVENT_BITS-1:0] event_item [STRIPE_COUNT][DEPTH];
  int event_head [STRIPE_COUNT] = '{default: 0};
  int event_tail [STRIPE_COUNT] = '{default: 0};
  int value_edge [LINKS][DEPTH];
  logic [HALO_BITS-1:0] value_item [LINKS][DEPTH];
  int value_head [LINKS] = '{default: 0};
  int value_tail [LINKS] = '{default: 0};
  int flag_edge [LINKS][DEPTH];
  logic [1:0] flag_item [LINKS][DEPTH];
  int flag_head [LINKS] = '{default: 0};
  int flag_tail [LINKS] = '{default: 0};

  // latencies seen, in edges, the last bin counting every longer one
  localparam int BINS = 16;
  int event_seen [STRIPE_COUNT][BINS];
  int empty_seen [STRIPE_COUNT][BINS];
  int value_seen [LINKS][BINS];
  int flag_seen [LINKS][BINS];
  int value_kept [LINKS];
  int flag_kept [LINKS];

  // values just before the last edge
  logic [STRIPE_COUNT-1:0] empty_before = '1;
  logic [LINKS-1:0] value_load_before = '0;
  logic [HALO_BITS-1:0] value_data_before [LINKS];
  logic [HALO_BITS-1:0] value_sent_before [LINKS];
  logic [HALO_BITS-1:0] value_received_before [LINKS];
  logic [LINKS-1:0] flag_load_before = '0;
  logic [1:0] flag_data_before [LINKS];
  logic [1:0] flag_sent_before [LINKS];
  logic [1:0] flag_received_before [LINKS];
  logic measuring = 0;

  function automatic int bin(input int latency);
    return latency < BINS - 1 ? latency : BINS - 1;
  endfunction

  function automatic string histogram(input int seen [BINS]);
    string text = "";
    for (int latency = 0; latency < BINS; latency++) begin
      if (seen[latency] != 0) begin
        text = {text, $sformatf(" %0d:%0d", latency, seen[latency])};
      end
    end
    return text == "" ? " none" : text;
  endfunction

  // Match words and items between the probes, half a cycle after each edge
  always @(negedge clk) begin
    if (measuring) begin
      for (int k = 0; k < STRIPE_COUNT; k++) begin
        if (event_valid[k]) begin
          event_edge[k][event_tail[k] % DEPTH] = edge_count;
          event_item[k][event_tail[k] % DEPTH] = event_word[k];
          event_tail[k]++;
        end
        if (merger_valid[k]) begin
          if (event_head[k] == event_tail[k]) begin
            $display("ERROR stripe %0d: word %08h at the merger input at edge %0d was never sent", k, merger_word[k],
                     edge_count);
            errors++;
          end else if (merger_word[k] !== event_item[k][event_head[k] % DEPTH]) begin
            $display("ERROR stripe %0d: merger input holds %08h at edge %0d, expected %08h", k, merger_word[k],
                     edge_count, event_item[k][event_head[k] % DEPTH]);
            errors++;
            event_head[k]++;
          end else begin
            event_seen[k][bin(edge_count - event_edge[k][event_head[k] % DEPTH])]++;
            if (empty_before[k]) begin
              empty_seen[k][bin(edge_count - event_edge[k][event_head[k] % DEPTH])]++;
            end
            event_head[k]++;
          end
        end
      end

      for (int link = 0; link < LINKS; link++) begin
        if (value_load_before[link]) begin
          if (value_sent[link] !== value_data_before[link]) begin
            $display("ERROR halo link %0d: output register holds %06h after a load of %06h", link, value_sent[link],
                     value_data_before[link]);
            errors++;
          end else if (value_sent[link] != value_sent_before[link]) begin
            value_edge[link][value_tail[link] % DEPTH] = edge_count;
            value_item[link][value_tail[link] % DEPTH] = value_sent[link];
            value_tail[link]++;
          end else begin
            value_kept[link]++;
          end
        end
        if (value_received[link] != value_received_before[link]) begin
          if (value_head[link] == value_tail[link] || value_received[link] !== value_item[link][value_head[link] % DEPTH])
          begin
            $display("ERROR halo link %0d: receiver took %06h at edge %0d, not the value sent", link,
                     value_received[link], edge_count);
            errors++;
          end else begin
            value_seen[link][bin(edge_count - value_edge[link][value_head[link] % DEPTH])]++;
          end
          if (value_head[link] != value_tail[link]) begin
            value_head[link]++;
          end
        end

        if (flag_load_before[link]) begin
          if (flag_sent[link] !== flag_data_before[link]) begin
            $display("ERROR halo link %0d: candidate register holds %b after a load of %b", link, flag_sent[link],
                     flag_data_before[link]);
            errors++;
          end else if (flag_sent[link] != flag_sent_before[link]) begin
            flag_edge[link][flag_tail[link] % DEPTH] = edge_count;
            flag_item[link][flag_tail[link] % DEPTH] = flag_sent[link];
            flag_tail[link]++;
          end else begin
            flag_kept[link]++;
          end
        end
        if (flag_received[link] != flag_received_before[link]) begin
          if (flag_head[link] == flag_tail[link] || flag_received[link] !== flag_item[link][flag_head[link] % DEPTH])
          begin
            $display("ERROR halo link %0d: receiver took candidates %b at edge %0d, not the flags sent", link,
                     flag_received[link], edge_count);
            errors++;
          end else begin
            flag_seen[link][bin(edge_count - flag_edge[link][flag_head[link] % DEPTH])]++;
          end
          if (flag_head[link] != flag_tail[link]) begin
            flag_head[link]++;
          end
        end
      end
    end

    empty_before = fifo_empty;
    value_load_before = value_load;
    flag_load_before = flag_load;
    for (int link = 0; link < LINKS; link++) begin
      value_data_before[link] = value_data[link];
      value_sent_before[link] = value_sent[link];
      value_received_before[link] = value_received[link];
      flag_data_before[link] = flag_data[link];
      flag_sent_before[link] = flag_sent[link];
      flag_received_before[link] = flag_received[link];
    end
  end

  // Reset, set up, stream the case and report
  initial begin
    void'($value$plusargs("case=%s", case_name));
    $readmemh({"tests/cases/", case_name, "/meta.hex"}, meta);
    if (meta[0] > MAX_FRAMES || meta[2] > MAX_WRITES) begin
      $display("ERROR case %s has %0d frames and %0d writes, room for %0d and %0d", case_name, meta[0], meta[2],
               MAX_FRAMES, MAX_WRITES);
      $finish;
    end
    $readmemh({"tests/cases/", case_name, "/writes.hex"}, setup_writes);
    $readmemh({"tests/cases/", case_name, "/pixels.hex"}, pixels);
    $display("latency_tb: case %s, %0d frames, %0d setup writes, period %.3f ns", case_name, meta[0], meta[2],
             period_ns);

    repeat (8) @(posedge clk);
    #1;
    rst_n = 1;
    axi_rst_n = 1;
    repeat (10) @(posedge clk);
    measuring = 1;
    $display("latency_tb: reset released");

    for (int i = 0; i < meta[2]; i++) begin
      axi_write(setup_writes[i][48:32], setup_writes[i][31:0]);
    end
    $display("latency_tb: setup writes done at edge %0d", edge_count);

    for (int frame = 0; frame < meta[0]; frame++) begin
      send_frame(frame);
      $display("latency_tb: frame %0d sent at edge %0d", frame, edge_count);
      repeat (meta[1]) @(posedge clk);
    end
    repeat (DRAIN_CYCLES) @(posedge clk);

    for (int k = 0; k < STRIPE_COUNT; k++) begin
      $display("EVENT stripe %0d all%s", k, histogram(event_seen[k]));
      $display("EVENT stripe %0d fifo_empty%s", k, histogram(empty_seen[k]));
      $display("EVENT stripe %0d unmatched %0d", k, event_tail[k] - event_head[k]);
    end
    for (int link = 0; link < LINKS; link++) begin
      $display("HALO link %0d value%s", link, histogram(value_seen[link]));
      $display("HALO link %0d candidate%s", link, histogram(flag_seen[link]));
      $display("HALO link %0d unmatched %0d", link, value_tail[link] - value_head[link] + flag_tail[link] - flag_head[link]);
      $display("HALO link %0d repeats %0d", link, value_kept[link] + flag_kept[link]);
    end
    $display("latency_tb: done at edge %0d, %0d errors", edge_count, errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog: the run did not end within %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

endmodule
