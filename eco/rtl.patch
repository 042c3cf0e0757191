--- a/rtl/event_fifo.sv
+++ b/rtl/event_fifo.sv
@@ -69,13 +69,15 @@
 
   logic [HEAD_DEPTH-1:0]     queue_valid;
   logic [EVENT_BITS-1:0]     queue_word [HEAD_DEPTH];
-  logic [HEAD_DEPTH-1:0]     above_valid;
-  logic [HEAD_DEPTH-1:0]     below_valid;
-  logic [EVENT_BITS-1:0]     above_word [HEAD_DEPTH];
+  logic [HEAD_DEPTH-1:0]     kept_valid;
+  logic [EVENT_BITS-1:0]     kept_word [HEAD_DEPTH];
+  logic [HEAD_DEPTH-1:0]     read_slot;
+  logic [HEAD_DEPTH-1:0]     bypass_slot;
+  logic [2:0]                bypass_index;
+  logic [2:0]                in_flight;
   logic [2:0]                claimed;
   logic                      unread;
-  logic                      incoming_valid;
-  logic [EVENT_BITS-1:0]     incoming_word;
+  logic                      waiting;
 
   // Register the lane
 
@@ -155,8 +157,11 @@
 
   // Route the word
 
+  // Let a word pass the SRAM whenever no stored word waits for its read and the head queue has a slot for it
+  // above the words being read, counting this cycle's pop. Those words fill the slots below it as they arrive.
   assign path_clear = sram_empty && !read_issue && !read_done && !read_word_valid;
-  assign bypass = accept && path_clear && !queue_valid[HEAD_DEPTH-1];
+  assign waiting = sram_count != (SRAM_ADDR_BITS+1)'(read_issue);
+  assign bypass = accept && !waiting && ((claimed < 3'(HEAD_DEPTH)) || pop);
   assign to_sram = accept && !bypass;
   assign sram_full = sram_count == (SRAM_ADDR_BITS+1)'(SRAM_DEPTH);
   assign write_accept = to_sram && !sram_full;
@@ -198,8 +203,10 @@
 
   // Issue a read only while the head queue has room for every word on its way, counting this
   // cycle's pop. Four slots then cover the three-cycle read path at one word per cycle.
+  assign in_flight = 3'(read_issue) + 3'(read_done) + 3'(read_word_valid);
+
   always_comb begin
-    claimed = 3'(read_issue) + 3'(read_done) + 3'(read_word_valid);
+    claimed = in_flight;
     for (int i = 0; i < HEAD_DEPTH; i++) begin
       claimed = claimed + 3'(queue_valid[i]);
     end
@@ -240,44 +247,50 @@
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
     end
   end
 
+  // Place the read word and the bypass word
+
+  // A read word takes the lowest free slot, which is the one kept for it. A bypass word takes the slot above
+  // every kept word and every read in flight.
+  always_comb begin
+    read_slot = '0;
+    for (int i = HEAD_DEPTH - 1; i >= 0; i--) begin
+      if (!kept_valid[i]) begin
+        read_slot = HEAD_DEPTH'(1) << i;
+      end
+    end
+    read_slot = read_slot & {HEAD_DEPTH{read_word_valid}};
+    bypass_index = claimed - 3'(pop);
+    bypass_slot = (HEAD_DEPTH'(1) << bypass_index) & {HEAD_DEPTH{bypass}};
+  end
+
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
