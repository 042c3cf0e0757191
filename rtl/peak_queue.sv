// Candidate queue

module peak_queue
  import ecp_pkg::*;
(
  input  logic                                               clk,
  input  logic                                               rst_n,
  input  logic                                               scan_en,

  input  logic [CANDIDATE_SLOTS-1:0]                         cand_valid,
  input  logic [CANDIDATE_SLOTS-1:0][COLUMN_BITS-1:0]        cand_column,
  input  logic [CANDIDATE_SLOTS-1:0][8:0][PIXEL_BITS-1:0]    cand_window,
  input  logic [ROW_BITS-1:0]                                cand_row,
  input  logic [TAG_BITS-1:0]                                cand_tag,
  input  logic                                               cand_table_en,
  input  logic                                               row_done,
  input  logic [ROW_BITS-1:0]                                row_done_row,
  input  logic [TAG_BITS-1:0]                                row_done_tag,

  output logic [$clog2(CANDIDATE_SLOTS+1)-1:0]               queue_drop_count,

  output logic                                               head_valid,
  input  logic                                               head_take,
  output logic [TAG_BITS-1:0]                                head_tag,
  output logic [ROW_BITS-1:0]                                head_row,
  output logic [COLUMN_BITS-1:0]                             head_column,
  output logic                                               head_table_en,
  output logic [15:0]                                        head_charge,
  output logic [15:0]                                        head_moment_x,
  output logic [15:0]                                        head_moment_y,

  output logic                                               queue_oldest_valid,
  output logic [TAG_BITS-1:0]                                queue_oldest_tag,
  output logic [ROW_BITS-1:0]                                queue_oldest_row,
  output logic [TAG_BITS-1:0]                                done_tag,
  output logic [ROW_BITS-1:0]                                done_row
);

  localparam int SLOTS = CANDIDATE_SLOTS;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int RANK_BITS = $clog2(SLOTS + 1);

  typedef struct packed {
    logic [TAG_BITS-1:0]    tag;
    logic [ROW_BITS-1:0]    row;
    logic [COLUMN_BITS-1:0] column;
    logic                   table_en;
    logic [SUM_BITS-1:0]    charge;
    logic [SUM_BITS-1:0]    moment_x;
    logic [SUM_BITS-1:0]    moment_y;
  } entry_t;

  // Form window sums
  // The moments are stored offset by Q (Sx + Q, Sy + Q), so they are unsigned and feed the dividers as they are.
  logic [SLOTS-1:0][SUM_BITS-1:0] window_charge;
  logic [SLOTS-1:0][SUM_BITS-1:0] window_moment_x;
  logic [SLOTS-1:0][SUM_BITS-1:0] window_moment_y;

  for (genvar s = 0; s < SLOTS; s++) begin : g_window
    logic [SUM_BITS-1:0] w [9];
    logic [SUM_BITS-1:0] left;
    logic [SUM_BITS-1:0] middle;
    logic [SUM_BITS-1:0] right;
    logic [SUM_BITS-1:0] centre;
    logic [SUM_BITS-1:0] bottom;

    for (genvar i = 0; i < 9; i++) begin : g_pixel
      assign w[i] = SUM_BITS'(cand_window[s][i]);
    end

    assign left   = w[0] + w[3] + w[6];
    assign middle = w[1] + w[4] + w[7];
    assign right  = w[2] + w[5] + w[8];
    assign centre = w[3] + w[4] + w[5];
    assign bottom = w[6] + w[7] + w[8];

    assign window_charge[s]   = left + middle + right;
    assign window_moment_x[s] = middle + (right << 1);
    assign window_moment_y[s] = centre + (bottom << 1);
  end

  // Register sum stage
  logic [SLOTS-1:0]                  sum_valid;
  logic [SLOTS-1:0][COLUMN_BITS-1:0] sum_column;
  logic [SLOTS-1:0][SUM_BITS-1:0]    sum_charge;
  logic [SLOTS-1:0][SUM_BITS-1:0]    sum_moment_x;
  logic [SLOTS-1:0][SUM_BITS-1:0]    sum_moment_y;
  logic [TAG_BITS-1:0]               sum_tag;
  logic [ROW_BITS-1:0]               sum_row;
  logic                              sum_table_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= '0;
    end else begin
      sum_valid <= cand_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_column   <= cand_column;
    sum_charge   <= window_charge;
    sum_moment_x <= window_moment_x;
    sum_moment_y <= window_moment_y;
    sum_tag      <= cand_tag;
    sum_row      <= cand_row;
    sum_table_en <= cand_table_en;
  end

  // Rank slots in column order
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS:0]     space;
  logic [SLOTS-1:0]        accepted;
  logic [RANK_BITS-1:0]    slot_rank [SLOTS];
  logic [RANK_BITS-1:0]    offered_count;
  logic [RANK_BITS-1:0]    accepted_count;

  // A pop in this cycle frees its entry for a write in the same cycle.
  assign space = (COUNT_BITS+1)'(QUEUE_DEPTH) - (COUNT_BITS+1)'(count) + (COUNT_BITS+1)'(head_take);

  always_comb begin
    offered_count  = '0;
    accepted_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_rank[s] = offered_count;
      accepted[s]  = sum_valid[s] && ((COUNT_BITS+1)'(offered_count) < space);
      offered_count  = offered_count + RANK_BITS'(sum_valid[s]);
      accepted_count = accepted_count + RANK_BITS'(accepted[s]);
    end
  end

  // Route accepted slots to banks
  // Entry e sits in bank e % SLOTS, and the slots of one cycle land in different banks, so every entry takes its
  // data from one bank bus and needs no multiplexer of its own.
  entry_t [SLOTS-1:0]            slot_entry;
  entry_t [SLOTS-1:0]            bank_data;
  logic   [POINTER_BITS-1:0]     slot_target [SLOTS];
  logic   [QUEUE_DEPTH-1:0]      entry_write;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_entry[s].tag      = sum_tag;
    assign slot_entry[s].row      = sum_row;
    assign slot_entry[s].column   = sum_column[s];
    assign slot_entry[s].table_en = sum_table_en;
    assign slot_entry[s].charge   = sum_charge[s];
    assign slot_entry[s].moment_x = sum_moment_x[s];
    assign slot_entry[s].moment_y = sum_moment_y[s];
    assign slot_target[s]         = tail + POINTER_BITS'(slot_rank[s]);
  end

  always_comb begin
    bank_data = '0;
    for (int b = 0; b < SLOTS; b++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (accepted[s] && (int'(slot_target[s]) % SLOTS == b)) begin
          bank_data[b] = bank_data[b] | slot_entry[s];
        end
      end
    end
  end

  always_comb begin
    entry_write = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (accepted[s] && (int'(slot_target[s]) == e)) begin
          entry_write[e] = 1'b1;
        end
      end
    end
  end

  // Store entries on gated clocks
  entry_t [QUEUE_DEPTH-1:0] entry;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic   entry_clk;
    entry_t stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= bank_data[e % SLOTS];
    end

    assign entry[e] = stored;
  end

  // Advance pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head             <= '0;
      tail             <= '0;
      count            <= '0;
      queue_drop_count <= '0;
    end else begin
      head             <= head + POINTER_BITS'(head_take);
      tail             <= tail + POINTER_BITS'(accepted_count);
      count            <= count + COUNT_BITS'(accepted_count) - COUNT_BITS'(head_take);
      queue_drop_count <= offered_count - accepted_count;
    end
  end

  // Prefetch the head entry
  // The head register repeats entry[head], so the centroid's first divider stage starts from a flop instead of the
  // 16:1 multiplexer. It takes the slot written this cycle when that slot becomes the head.
  entry_t head_entry;
  logic   head_clk;
  logic   head_from_slot;

  assign head_from_slot = (count == '0) || ((count == COUNT_BITS'(1)) && head_take);

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_take || !head_valid),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_slot) begin
      head_entry <= bank_data[int'(tail) % SLOTS];
    end else begin
      head_entry <= entry[POINTER_BITS'(head + 1'b1)];
    end
  end

  // Present head entry
  assign head_valid    = (count != '0);
  assign head_tag      = head_entry.tag;
  assign head_row      = head_entry.row;
  assign head_column   = head_entry.column;
  assign head_table_en = head_entry.table_en;
  assign head_charge   = head_entry.charge;
  assign head_moment_x = head_entry.moment_x;
  assign head_moment_y = head_entry.moment_y;

  // Report oldest held key
  // The sum stage counts even when the full queue drops its candidates, so the frontier never passes a candidate
  // before its drop is final.
  assign queue_oldest_valid = head_valid || (sum_valid != '0);
  assign queue_oldest_tag   = head_valid ? head_entry.tag : sum_tag;
  assign queue_oldest_row   = head_valid ? head_entry.row : sum_row;

  // Track finished rows
  // Row 127 carries into the tag, so the key after the last row of frame F is (F+1, 0).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {done_tag, done_row} <= '0;
    end else if (row_done) begin
      {done_tag, done_row} <= {row_done_tag, row_done_row} + 1'b1;
    end
  end

endmodule
