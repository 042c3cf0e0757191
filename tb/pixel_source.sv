// Pixel source

module pixel_source
  import ecp_pkg::*;
(
  input  logic                                              clk,
  input  int                                                cycle,
  output logic [STRIPE_COUNT-1:0][PIXEL_BITS*PIXELS_PER_CYCLE-1:0] data,
  output logic [STRIPE_COUNT-1:0]                           valid,
  output logic [STRIPE_COUNT-1:0]                           row_start,
  output logic [STRIPE_COUNT-1:0]                           frame_start
);

  localparam int TILE_COLUMNS = STRIPE_COUNT * STRIPE_COLUMNS;
  localparam int FRAME_PIXELS = FRAME_ROWS * TILE_COLUMNS;
  localparam int MAX_FRAMES = 16;
  localparam int NO_FRAME = -1;

  logic [PIXEL_BITS-1:0] pixels [0:MAX_FRAMES*FRAME_PIXELS-1];

  // amounts added to every pixel of a frame that is sent raised
  logic [PIXEL_BITS-1:0] raise [0:FRAME_PIXELS-1];

  // frame schedule
  int queue [$];
  bit queue_raised [$];
  int current = NO_FRAME;
  bit current_raised = 0;
  int row = 0;
  int group = 0;
  int gap = 0;
  int frame_gap = 0;
  bit row_gaps = 0;
  bit hold = 0;
  int frames_started = 0;

  // one-off controls for reset tests
  int restart_cycle = -1;
  int restart_frame = NO_FRAME;
  int probe_cycle = -1;

  // Controls of one stripe forced high while no frame is sent, as {frame_start, row_start, valid}
  int stray_stripe = -1;
  int stray_cycles = 0;
  int stray_start = -1;
  logic [2:0] stray_controls = '0;

  // Controls of one stripe replaced in one beat of a frame, as {frame_start, row_start, valid}, the frame
  // counted in send order since start_cycle was last cleared
  int beat_stray_frame [$];
  int beat_stray_row [$];
  int beat_stray_group [$];
  int beat_stray_stripe [$];
  logic [2:0] beat_stray_controls [$];

  // cycle in which each frame start beat was driven, in send order
  int start_cycle [$];

  initial begin
    data = '0;
    valid = 0;
    row_start = 0;
    frame_start = 0;
  end

  task automatic load(input string name, input int frames);
    if (frames > MAX_FRAMES) begin
      $display("BENCH FAIL pixel source: case %s has %0d frames, room for %0d", name, frames, MAX_FRAMES);
      $error("case too long");
    end
    $readmemh({"tests/cases/", name, "/pixels.hex"}, pixels);
  endtask

  // queue a frame of the loaded case
  task automatic send(input int frame, input bit raised = 0);
    queue.push_back(frame);
    queue_raised.push_back(raised);
  endtask

  task automatic clear_raise();
    for (int i = 0; i < FRAME_PIXELS; i++)
      raise[i] = 0;
  endtask

  function automatic bit busy();
    return current != NO_FRAME || queue.size() != 0 || restart_cycle >= cycle;
  endfunction

  function automatic logic [PIXEL_BITS-1:0] pixel(input int frame, input int frame_row, input int column);
    return pixels[frame * FRAME_PIXELS + frame_row * TILE_COLUMNS + column];
  endfunction

  function automatic logic [PIXEL_BITS-1:0] sent_pixel(input int frame_row, input int column);
    logic [PIXEL_BITS-1:0] value = pixel(current, frame_row, column);
    if (current_raised)
      value += raise[frame_row * TILE_COLUMNS + column];
    return value;
  endfunction

  // drive one beat of the current frame
  task automatic drive_beat();
    for (int k = 0; k < STRIPE_COUNT; k++)
      for (int i = 0; i < PIXELS_PER_CYCLE; i++)
        data[k][PIXEL_BITS*i +: PIXEL_BITS] = sent_pixel(row, k * STRIPE_COLUMNS + group * PIXELS_PER_CYCLE + i);
    valid = '1;
    row_start = {STRIPE_COUNT{group == 0}};
    frame_start = {STRIPE_COUNT{group == 0 && row == 0}};
    if (group == 0 && row == 0) begin
      frames_started++;
      start_cycle.push_back(cycle);
    end
    foreach (beat_stray_frame[i])
      if (beat_stray_frame[i] == start_cycle.size() - 1 && beat_stray_row[i] == row && beat_stray_group[i] == group)
        {frame_start[beat_stray_stripe[i]], row_start[beat_stray_stripe[i]], valid[beat_stray_stripe[i]]}
          = beat_stray_controls[i];
    group++;
    if (group == GROUPS) begin
      group = 0;
      row++;
      if (row_gaps)
        gap = row % 4;
    end
    if (row == FRAME_ROWS) begin
      row = 0;
      current = NO_FRAME;
      gap = frame_gap;
    end
  endtask

  task automatic drive_idle();
    data = '0;
    valid = '0;
    row_start = '0;
    frame_start = '0;
  endtask

  // drive stray controls into one stripe between frames
  task automatic stray(input int stripe, input logic [2:0] controls, input int cycles);
    while (current != NO_FRAME || queue.size() != 0)
      @(posedge clk);
    stray_stripe = stripe;
    stray_controls = controls;
    stray_cycles = cycles;
    while (stray_cycles > 0)
      @(posedge clk);
    #2;
  endtask

  // drive stray controls into one stripe for the one cycle that edge at + 1 samples
  task automatic stray_once(input int stripe, input logic [2:0] controls, input int at);
    stray_stripe = stripe;
    stray_controls = controls;
    stray_start = at;
  endtask

  // replace the controls of one stripe in one beat of a frame
  task automatic stray_beat(input int frame, input int frame_row, input int beat, input int stripe,
                            input logic [2:0] controls);
    beat_stray_frame.push_back(frame);
    beat_stray_row.push_back(frame_row);
    beat_stray_group.push_back(beat);
    beat_stray_stripe.push_back(stripe);
    beat_stray_controls.push_back(controls);
  endtask

  task automatic clear_stray_beats();
    beat_stray_frame.delete();
    beat_stray_row.delete();
    beat_stray_group.delete();
    beat_stray_stripe.delete();
    beat_stray_controls.delete();
  endtask

  // Inputs change 1 ns after the clock edge, so no beat moves in the time step of the edge that samples it.
  always @(posedge clk) begin
    #1;
    if (cycle == stray_start) begin
      stray_cycles = 1;
      stray_start = -1;
    end
    if (cycle == restart_cycle) begin
      queue.delete();
      queue_raised.delete();
      current = restart_frame;
      current_raised = 0;
      row = 0;
      group = 0;
      gap = 0;
    end
    if (current == NO_FRAME && gap == 0 && !hold && stray_cycles == 0 && queue.size() != 0) begin
      current = queue.pop_front();
      current_raised = queue_raised.pop_front();
      row = 0;
      group = 0;
    end
    if (cycle == probe_cycle) begin
      drive_idle();
      valid = '1;
      row_start = '1;
      frame_start = '1;
    end else if (stray_cycles > 0 && current == NO_FRAME) begin
      drive_idle();
      {frame_start[stray_stripe], row_start[stray_stripe], valid[stray_stripe]} = stray_controls;
      stray_cycles--;
    end else if (gap > 0) begin
      drive_idle();
      gap--;
    end else if (current != NO_FRAME) begin
      drive_beat();
    end else begin
      drive_idle();
    end
  end

endmodule
