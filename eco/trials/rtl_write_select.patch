Trial, not applied by make: eco/rtl.patch with the SRAM write decision and the word count taken ahead of the
merger's late pop, which then selects last (write_on_pop or write_on_hold, count_on_write or count_on_hold).
Proved equal register by register to eco/rtl.patch with yosys (equiv_make, equiv_simple -seq 2, equiv_induct)
outside the build. Its synthesis with the top's settings merges the four 32-bit words of each head queue
into two 64-bit ones, so that the registers' names differ from release 1.1's and eco/eco_cones.py stops
(runs/top_eco_12.rst, run eco-4).

--- a/rtl/event_fifo.sv
+++ b/rtl/event_fifo.sv
@@ -51,6 +51,10 @@
   logic                      to_sram;
   logic                      sram_full;
   logic                      write_accept;
+  logic                      write_on_pop;
+  logic                      write_on_hold;
+  logic [SRAM_ADDR_BITS:0]   count_on_write;
+  logic [SRAM_ADDR_BITS:0]   count_on_hold;
 
   logic                      write_valid;
   logic [EVENT_BITS-1:0]     write_word;
@@ -69,13 +73,18 @@
 
   logic [HEAD_DEPTH-1:0]     queue_valid;
   logic [EVENT_BITS-1:0]     queue_word [HEAD_DEPTH];
-  logic [HEAD_DEPTH-1:0]     above_valid;
-  logic [HEAD_DEPTH-1:0]     below_valid;
-  logic [EVENT_BITS-1:0]     above_word [HEAD_DEPTH];
+  logic [HEAD_DEPTH-1:0]     kept_valid;
+  logic [EVENT_BITS-1:0]     kept_word [HEAD_DEPTH];
+  logic [HEAD_DEPTH-1:0]     read_slot_hold;
+  logic [HEAD_DEPTH-1:0]     read_slot_pop;
+  logic [HEAD_DEPTH-1:0]     shifted_valid;
+  logic [HEAD_DEPTH-1:0]     read_slot;
+  logic [HEAD_DEPTH-1:0]     bypass_slot;
+  logic [7:0]                claimed_at_least;
+  logic [HEAD_DEPTH:0]       claimed_equals;
   logic [2:0]                claimed;
   logic                      unread;
-  logic                      incoming_valid;
-  logic [EVENT_BITS-1:0]     incoming_word;
+  logic                      waiting;
 
   // Register the lane
 
@@ -155,11 +164,17 @@
 
   // Route the word
 
+  // Let a word pass the SRAM whenever no stored word waits for its read and the head queue has a slot for it
+  // above the words being read, counting this cycle's pop. Those words fill the slots below it as they arrive.
   assign path_clear = sram_empty && !read_issue && !read_done && !read_word_valid;
-  assign bypass = accept && path_clear && !queue_valid[HEAD_DEPTH-1];
+  assign waiting = sram_count != (SRAM_ADDR_BITS+1)'(read_issue);
+  assign bypass = accept && !waiting && (!claimed_at_least[HEAD_DEPTH] || pop);
   assign to_sram = accept && !bypass;
   assign sram_full = sram_count == (SRAM_ADDR_BITS+1)'(SRAM_DEPTH);
-  assign write_accept = to_sram && !sram_full;
+  // The merger's pop comes late in the cycle, so the SRAM write is found for either value of it and pop selects last
+  assign write_on_pop = accept && waiting && !sram_full;
+  assign write_on_hold = accept && (waiting || claimed_at_least[HEAD_DEPTH]) && !sram_full;
+  assign write_accept = pop ? write_on_pop : write_on_hold;
   assign full_drop = to_sram && sram_full;
 
   // Stage the SRAM write
@@ -184,12 +199,16 @@
   assign sram_empty_next = !write_accept
                          && ((sram_count == '0) || ((sram_count == (SRAM_ADDR_BITS+1)'(1)) && read_issue));
 
+  // Both counts are ready before the late write decision, which selects between them
+  assign count_on_write = sram_count + (SRAM_ADDR_BITS+1)'(1) - (SRAM_ADDR_BITS+1)'(read_issue);
+  assign count_on_hold = sram_count - (SRAM_ADDR_BITS+1)'(read_issue);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       sram_count <= '0;
       sram_empty <= 1'b1;
     end else begin
-      sram_count <= sram_count + (SRAM_ADDR_BITS+1)'(write_accept) - (SRAM_ADDR_BITS+1)'(read_issue);
+      sram_count <= write_accept ? count_on_write : count_on_hold;
       sram_empty <= sram_empty_next;
     end
   end
@@ -240,44 +259,85 @@
     read_word <= read_data;
   end
 
-  // Fill the head queue
-
-  assign incoming_valid = read_word_valid || bypass;
-  assign incoming_word = read_word_valid ? read_word : input_word;
-
-  assign above_valid = {1'b0, queue_valid[HEAD_DEPTH-1:1]};
-  assign below_valid = {queue_valid[HEAD_DEPTH-2:0], 1'b1};
+  // Shift the head queue on pop
 
-  for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_above
+  for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_kept
     if (i == HEAD_DEPTH - 1) begin : g_top
-      assign above_word[i] = incoming_word;
+      assign kept_valid[i] = queue_valid[i] && !pop;
+      assign kept_word[i] = queue_word[i];
     end else begin : g_inner
-      assign above_word[i] = queue_word[i+1];
+      assign kept_valid[i] = pop ? queue_valid[i+1] : queue_valid[i];
+      assign kept_word[i] = pop ? queue_word[i+1] : queue_word[i];
+    end
+  end
+
+  // Count the claimed slots as a thermometer code for the bypass slot
+
+  // Bit k of a code is set when at least k of its inputs are. Merging pairs of codes keeps the count of the seven
+  // claims (four queue slots, three reads in flight) to a few gate levels, where an adder chain took most of the
+  // cycle. claimed_at_least equals (claimed >= k) bit by bit.
+  function automatic logic [7:0] merge_counts(input logic [7:0] a, input logic [7:0] b);
+    merge_counts = '0;
+    for (int k = 0; k < 8; k++) begin
+      for (int i = 0; i <= k; i++) begin
+        merge_counts[k] = merge_counts[k] | (a[i] & b[k-i]);
+      end
+    end
+  endfunction
+
+  function automatic logic [7:0] one_count(input logic bit_value);
+    one_count = {6'b0, bit_value, 1'b1};
+  endfunction
+
+  assign claimed_at_least = merge_counts(
+    merge_counts(merge_counts(one_count(queue_valid[0]), one_count(queue_valid[1])),
+                 merge_counts(one_count(queue_valid[2]), one_count(queue_valid[3]))),
+    merge_counts(merge_counts(one_count(read_issue), one_count(read_done)), one_count(read_word_valid)));
+
+  for (genvar k = 0; k <= HEAD_DEPTH; k++) begin : g_equals
+    assign claimed_equals[k] = claimed_at_least[k] && !claimed_at_least[k+1];
+  end
+
+  // Place the read word and the bypass word
+
+  // A read word takes the lowest free slot, which is the one kept for it. A bypass word takes the slot above
+  // every kept word and every read in flight, which is slot claimed - pop. Both are found for either value of pop,
+  // which selects between them last.
+  assign shifted_valid = {1'b0, queue_valid[HEAD_DEPTH-1:1]};
+
+  always_comb begin
+    read_slot_hold = '0;
+    read_slot_pop = '0;
+    for (int i = HEAD_DEPTH - 1; i >= 0; i--) begin
+      if (!queue_valid[i]) begin
+        read_slot_hold = HEAD_DEPTH'(1) << i;
+      end
+      if (!shifted_valid[i]) begin
+        read_slot_pop = HEAD_DEPTH'(1) << i;
+      end
+    end
+    read_slot = (pop ? read_slot_pop : read_slot_hold) & {HEAD_DEPTH{read_word_valid}};
+    for (int i = 0; i < HEAD_DEPTH; i++) begin
+      bypass_slot[i] = bypass && (pop ? claimed_equals[i+1] : claimed_equals[i]);
     end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       queue_valid <= '0;
-    end else if (pop) begin
-      queue_valid <= above_valid | (queue_valid & {HEAD_DEPTH{incoming_valid}});
     end else begin
-      queue_valid <= queue_valid | (below_valid & {HEAD_DEPTH{incoming_valid}});
+      queue_valid <= kept_valid | read_slot | bypass_slot;
     end
   end
 
-  // Shift on pop and append at the tail
-
   always_ff @(posedge clk) begin
     for (int i = 0; i < HEAD_DEPTH; i++) begin
-      if (pop) begin
-        if (above_valid[i]) begin
-          queue_word[i] <= above_word[i];
-        end else if (queue_valid[i] && incoming_valid) begin
-          queue_word[i] <= incoming_word;
-        end
-      end else if (!queue_valid[i] && below_valid[i] && incoming_valid) begin
-        queue_word[i] <= incoming_word;
+      if (bypass_slot[i]) begin
+        queue_word[i] <= input_word;
+      end else if (read_slot[i]) begin
+        queue_word[i] <= read_word;
+      end else begin
+        queue_word[i] <= kept_word[i];
       end
     end
   end
