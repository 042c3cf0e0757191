// Event stream checker

module event_checker
  import ecp_pkg::*;
(
  input  logic        clk,
  input  int          cycle,
  input  logic        rst_n,
  input  logic [31:0] evt_data,
  input  logic        evt_valid,
  input  logic        evt_last,
  output logic        evt_ready
);

  localparam int MAX_FRAMES = 16;
  localparam int MAX_BEATS = 1 << 15;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // case data
  logic [35:0] expected [0:MAX_BEATS-1];
  logic [31:0] frame_beats [0:MAX_FRAMES-1];
  int frame_first [MAX_FRAMES];
  int case_frames = 0;

  // checking state
  bit drops_allowed = 0;
  int out_frame = 0;
  int position = 0;
  int frame_events = 0;
  int beats = 0;
  int events = 0;
  int markers = 0;
  int missing = 0;
  int errors = 0;

  // Each output frame since the last restart comes from one case frame, or from a list of beats that the test
  // gives, or from none (a frame that ends with its marker beat only).
  int plan_frame [$];
  int plan_first [$];
  int plan_count [$];
  logic [32:0] custom [$];
  logic [32:0] custom_alternate [$];

  // Chip columns of a frame whose events are not compared (-1 for none), the expected events there, and the
  // beats that arrived there
  int plan_skip_first [$];
  int plan_skip_last [$];
  int plan_left_out [$];
  int plan_skipped [$];

  // every accepted beat with the edge that took it and its output frame
  int taken_edge [$];
  int taken_frame [$];
  logic [32:0] taken_beat [$];
  bit taken_alternate [$];

  // throughput window
  int measure_from_frame = -1;
  int measure_first = -1;
  int measure_last = -1;
  int measured_events = 0;

  // receiver behaviour
  int ready_mode = READY_HIGH;
  logic [15:0] lfsr = 16'hACE1;

  // stream rule and reset tracking
  bit held = 0;
  logic [32:0] held_beat;
  bit seen_rst_n = 0;
  bit armed = 0;
  int quiet_from = -1;
  int quiet_until = -1;
  int reset_low_edge = -1;

  initial evt_ready = 0;

  task automatic fail(input string what);
    errors++;
    $display("BENCH FAIL event checker, cycle %0d: %s", cycle, what);
    $error("%s", what);
  endtask

  function automatic string describe(input logic [31:0] word, input logic last);
    if (word[7:0] == 0)
      return $sformatf("marker frame %0d last %0d", word[31:8], last);
    return $sformatf("row %0d column %0d x %0d y %0d charge %0d last %0d", word[31:25], word[24:18],
                     $signed(word[17:13]), $signed(word[12:8]), word[7:0], last);
  endfunction

  task automatic load(input string name, input int frames, input int total_beats);
    int first;
    if (frames > MAX_FRAMES || total_beats > MAX_BEATS)
      fail($sformatf("case %s is too large (%0d frames, %0d beats)", name, frames, total_beats));
    for (int f = 0; f < MAX_FRAMES; f++)
      frame_beats[f] = '1;
    for (int i = 0; i < total_beats && i < MAX_BEATS; i++)
      expected[i] = '1;
    $readmemh({"tests/cases/", name, "/expected.hex"}, expected);
    $readmemh({"tests/cases/", name, "/frames.hex"}, frame_beats);
    first = 0;
    for (int f = 0; f < frames; f++) begin
      if (frame_beats[f] == '1 || frame_beats[f] == 0)
        fail($sformatf("case %s: frames.hex has no beat count for frame %0d", name, f));
      frame_first[f] = first;
      first += frame_beats[f];
    end
    if (first != total_beats)
      fail($sformatf("case %s: frames.hex adds up to %0d beats, meta.hex says %0d", name, first, total_beats));
    for (int i = 0; i < total_beats; i++)
      if (expected[i] == '1)
        fail($sformatf("case %s: expected.hex ends at beat %0d of %0d", name, i, total_beats));
    case_frames = frames;
    $display("[%0d] event checker: case %s, %0d frames, %0d expected beats", cycle, name, frames, total_beats);
  endtask

  // start a fresh output stream, as after a core reset, which also clears the drop counters
  task automatic restart();
    out_frame = 0;
    missing = 0;
    position = 0;
    frame_events = 0;
    held = 0;
    taken_edge.delete();
    taken_frame.delete();
    taken_beat.delete();
    taken_alternate.delete();
    plan_frame.delete();
    plan_first.delete();
    plan_count.delete();
    custom.delete();
    custom_alternate.delete();
    plan_skip_first.delete();
    plan_skip_last.delete();
    plan_left_out.delete();
    plan_skipped.delete();
  endtask

  // add an output frame to the plan; a negative case frame ends with a marker beat only
  task automatic expect_frame(input int case_frame);
    plan_frame.push_back(case_frame);
    plan_first.push_back(case_frame < 0 ? 0 : frame_first[case_frame]);
    plan_count.push_back(case_frame < 0 ? 1 : int'(frame_beats[case_frame]));
    compare_all();
  endtask

  task automatic compare_all();
    plan_skip_first.push_back(-1);
    plan_skip_last.push_back(-1);
    plan_left_out.push_back(0);
    plan_skipped.push_back(0);
  endtask

  // Add a case frame whose events in chip columns first_column to last_column are not compared. Any beat may
  // arrive there, every other event must arrive as expected and in order, and the frame ends with one evt_last.
  task automatic expect_frame_except(input int case_frame, input int first_column, input int last_column);
    int left_out = 0;
    plan_frame.push_back(-2);
    plan_first.push_back(custom.size());
    for (int i = 0; i < frame_beats[case_frame]; i++) begin
      logic [32:0] beat = case_beat(case_frame, i);
      if (beat[7:0] != 0 && beat[24:18] >= first_column && beat[24:18] <= last_column) begin
        left_out++;
      end else if (beat[7:0] != 0) begin
        custom.push_back(beat);
        custom_alternate.push_back(beat);
      end
    end
    plan_count.push_back(custom.size() - plan_first[plan_first.size() - 1]);
    plan_skip_first.push_back(first_column);
    plan_skip_last.push_back(last_column);
    plan_left_out.push_back(left_out);
    plan_skipped.push_back(0);
  endtask

  task automatic expect_case();
    for (int f = 0; f < case_frames; f++)
      expect_frame(f);
  endtask

  // add an output frame made of the given beats
  task automatic expect_beats(input logic [32:0] beats [$]);
    expect_beats_either(beats, beats);
  endtask

  // add an output frame in which each beat may also be its alternate, where a request may land on either side
  task automatic expect_beats_either(input logic [32:0] beats [$], input logic [32:0] alternates [$]);
    plan_frame.push_back(-2);
    plan_first.push_back(custom.size());
    plan_count.push_back(beats.size());
    compare_all();
    foreach (beats[i]) begin
      custom.push_back(beats[i]);
      custom_alternate.push_back(alternates[i]);
    end
  endtask

  function automatic logic [32:0] case_beat(input int frame, input int index);
    return expected[frame_first[frame] + index][32:0];
  endfunction

  function automatic int total_frames();
    return plan_frame.size();
  endfunction

  function automatic bit done();
    return out_frame >= total_frames();
  endfunction

  function automatic int frame_length(input int frame);
    return plan_count[frame];
  endfunction

  function automatic logic [32:0] expected_beat(input int frame, input int index);
    logic [32:0] beat;
    if (plan_frame[frame] == -1)
      return {1'b1, frame[23:0], 8'h00};
    if (plan_frame[frame] == -2)
      beat = custom[plan_first[frame] + index];
    else
      beat = expected[plan_first[frame] + index][32:0];
    if (beat[7:0] == 0)
      beat[31:8] = frame[23:0];
    return beat;
  endfunction

  function automatic logic [32:0] alternate_beat(input int frame, input int index);
    if (plan_frame[frame] != -2)
      return expected_beat(frame, index);
    return custom_alternate[plan_first[frame] + index];
  endfunction

  function automatic bit data_matches(input int frame, input int index, input logic [31:0] word);
    logic [32:0] beat = expected_beat(frame, index);
    return word == beat[31:0];
  endfunction

  function automatic bit is_event(input int frame, input int index);
    logic [32:0] beat = expected_beat(frame, index);
    return beat[7:0] != 0;
  endfunction

  function automatic int events_left(input int frame, input int from);
    int count = 0;
    for (int i = from; i < frame_length(frame); i++)
      if (is_event(frame, i))
        count++;
    return count;
  endfunction

  task automatic close_frame();
    out_frame++;
    position = 0;
    frame_events = 0;
  endtask

  // compare one accepted beat in exact order
  task automatic take_exact(input logic [31:0] word, input logic last);
    logic [32:0] beat = expected_beat(out_frame, position);
    logic [32:0] other = alternate_beat(out_frame, position);
    bit last_due = position == frame_length(out_frame) - 1;
    bit alternate = !data_matches(out_frame, position, word) && word == other[31:0];
    if ((!data_matches(out_frame, position, word) && !alternate) || last != last_due) begin
      if (other[31:0] != beat[31:0])
        fail($sformatf("frame %0d beat %0d: expected %s or %s, seen %s", out_frame, position,
                       describe(beat[31:0], last_due), describe(other[31:0], last_due), describe(word, last)));
      else
        fail($sformatf("frame %0d beat %0d: expected %s, seen %s", out_frame, position,
                       describe(beat[31:0], last_due), describe(word, last)));
    end
    taken_alternate[taken_alternate.size() - 1] = alternate;
    position++;
    if (last || position == frame_length(out_frame))
      close_frame();
  endtask

  // Compare one accepted beat of a frame with columns left out. Only evt_last ends the frame, because beats in
  // those columns may follow the last compared event.
  task automatic take_partial(input logic [31:0] word, input logic last);
    int column = word[24:18];
    bit seen_before = position != 0 || plan_skipped[out_frame] != 0;
    if (word[7:0] != 0 && column >= plan_skip_first[out_frame] && column <= plan_skip_last[out_frame]) begin
      plan_skipped[out_frame]++;
    end else if (word[7:0] == 0) begin
      if (!last || word[31:8] != out_frame[23:0] || seen_before || frame_length(out_frame) != 0)
        fail($sformatf("frame %0d: unexpected %s", out_frame, describe(word, last)));
    end else if (position >= frame_length(out_frame)) begin
      fail($sformatf("frame %0d: %s after all %0d compared events", out_frame, describe(word, last),
                     frame_length(out_frame)));
    end else begin
      logic [32:0] beat = expected_beat(out_frame, position);
      if (!data_matches(out_frame, position, word))
        fail($sformatf("frame %0d compared event %0d: expected %s, seen %s", out_frame, position,
                       describe(beat[31:0], position == frame_length(out_frame) - 1), describe(word, last)));
      position++;
    end
    if (last) begin
      if (position != frame_length(out_frame))
        fail($sformatf("frame %0d ended with evt_last after %0d of its %0d compared events", out_frame, position,
                       frame_length(out_frame)));
      close_frame();
    end
  endtask

  // compare one accepted beat against the expected beats of its frame, some of which may have been dropped
  task automatic take_with_drops(input logic [31:0] word, input logic last);
    int found = -1;
    if (word[7:0] == 0) begin
      if (!last || word[31:8] != out_frame[23:0] || frame_events != 0)
        fail($sformatf("frame %0d: unexpected %s after %0d events of the frame", out_frame, describe(word, last),
                       frame_events));
      missing += events_left(out_frame, position);
      close_frame();
      return;
    end
    for (int i = position; i < frame_length(out_frame) && found < 0; i++)
      if (is_event(out_frame, i) && data_matches(out_frame, i, word))
        found = i;
    if (found < 0) begin
      fail($sformatf("frame %0d: %s is not among the %0d expected beats left in the frame", out_frame,
                     describe(word, last), frame_length(out_frame) - position));
      return;
    end
    missing += found - position;
    position = found + 1;
    frame_events++;
    if (last) begin
      missing += events_left(out_frame, position);
      close_frame();
    end else if (position == frame_length(out_frame)) begin
      fail($sformatf("frame %0d: its last expected event came without evt_last", out_frame));
      close_frame();
    end
  endtask

  task automatic take(input int at, input logic [31:0] word, input logic last);
    if (done()) begin
      fail($sformatf("%s after the last expected frame", describe(word, last)));
      return;
    end
    beats++;
    taken_edge.push_back(at);
    taken_frame.push_back(out_frame);
    taken_beat.push_back({last, word});
    taken_alternate.push_back(0);
    if (word[7:0] == 0) begin
      markers++;
    end else begin
      events++;
      if (measure_from_frame >= 0 && out_frame >= measure_from_frame) begin
        if (measure_first < 0)
          measure_first = at;
        measure_last = at;
        measured_events++;
      end
    end
    if (drops_allowed)
      take_with_drops(word, last);
    else if (plan_skip_last[out_frame] >= 0)
      take_partial(word, last);
    else
      take_exact(word, last);
  endtask

  // sample just before the coming edge; a beat moves at that edge when valid and ready are both high
  always @(negedge clk) begin
    int next_edge;
    next_edge = cycle + 1;
    // The reset passes two synchroniser and two release flops, so the output register clears just after edge
    // a+3 and the receiver first sees evt_valid low at edge a+4.
    if (seen_rst_n && !rst_n) begin
      reset_low_edge = next_edge;
      quiet_from = next_edge + 4;
      quiet_until = -1;
    end
    if (!seen_rst_n && rst_n) begin
      if (reset_low_edge >= 0)
        quiet_until = next_edge + 4;
      armed = 1;
    end
    seen_rst_n = rst_n;

    if (quiet_from >= 0 && next_edge >= quiet_from && (quiet_until < 0 || next_edge <= quiet_until)) begin
      held = 0;
      if (evt_valid !== 1'b0)
        fail($sformatf("evt_valid is %b in the core reset (rst_n sampled low at edge %0d)", evt_valid, reset_low_edge));
    end else if (armed) begin
      if (held && (evt_valid !== 1'b1 || {evt_last, evt_data} !== held_beat))
        fail($sformatf("beat changed while evt_ready was low: held %s, now valid %b %s", describe(held_beat[31:0],
                       held_beat[32]), evt_valid, describe(evt_data, evt_last)));
      held = evt_valid === 1'b1 && !evt_ready;
      held_beat = {evt_last, evt_data};
      if (evt_valid === 1'b1 && evt_ready)
        take(next_edge, evt_data, evt_last);
    end
  end

  // Inputs change 1 ns after the clock edge, so evt_ready never moves in the time step of the edge that samples it.
  always @(posedge clk) begin
    #1;
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    case (ready_mode)
      READY_HIGH: evt_ready = 1;
      READY_LOW: evt_ready = 0;
      READY_RANDOM: evt_ready = lfsr[1:0] != 0;
    endcase
  end

  // final account of the stream
  task automatic finish();
    if (!done())
      fail($sformatf("only %0d of %0d frames ended with evt_last (at beat %0d of frame %0d)", out_frame,
                     total_frames(), position, out_frame));
    $display("[%0d] event checker: %0d beats, %0d events, %0d markers, %0d expected events missing", cycle, beats,
             events, markers, missing);
  endtask

endmodule
