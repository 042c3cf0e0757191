deliberate test bug: puts release 1.1's bypass rule back into the ECO's RTL patch, so that a word that meets
a full head queue sends every later word of its stripe through the SRAM while a read is in flight

--- a/eco/rtl.patch
+++ b/eco/rtl.patch
@@ -33,7 +33,7 @@
    assign path_clear = sram_empty && !read_issue && !read_done && !read_word_valid;
 -  assign bypass = accept && path_clear && !queue_valid[HEAD_DEPTH-1];
 +  assign waiting = sram_count != (SRAM_ADDR_BITS+1)'(read_issue);
-+  assign bypass = accept && !waiting && (!claimed_at_least[HEAD_DEPTH] || pop);
++  assign bypass = accept && path_clear && !queue_valid[HEAD_DEPTH-1];
    assign to_sram = accept && !bypass;
    assign sram_full = sram_count == (SRAM_ADDR_BITS+1)'(SRAM_DEPTH);
    assign write_accept = to_sram && !sram_full;
