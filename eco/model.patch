--- a/tb/halftone_model.sv
+++ b/tb/halftone_model.sv
@@ -6,7 +6,20 @@
   localparam int TILE_WORDS = 256;
   localparam int TILE_HALVES = 512;
 
-  localparam bit [31:0] ID_VALUE = 32'h4854_0106;
+  localparam bit [31:0] ID_VALUE = 32'h4854_0206;
+
+  // STATUS bits and the page count
+  localparam int PAGE_ACTIVE_BIT = 0;
+  localparam int CORE_RESET_BIT = 1;
+  localparam int PAGE_DONE_BIT = 2;
+  localparam int FRAME_ERR_BIT = 8;
+  localparam bit [31:0] STATUS_BITS = 32'h0000_0107;
+  localparam int COUNT_MODULUS = 65536;
+
+  // set delays from the accepting edge
+  localparam int DROPPED_BEAT_SET = 1;
+  localparam int NO_INK_PAGE_END = 4;
+  localparam int NO_INK_ONE_BEAT_END = 6;
 
   // port latency and input buffering, from the specification's section on them
   localparam int LATENCY_IDLE = 49;
@@ -38,6 +51,7 @@
   localparam bit [11:0] ADDR_BIAS = 12'h014;
   localparam bit [11:0] ADDR_INK_ENABLE = 12'h018;
   localparam bit [11:0] ADDR_FIRST_INK = 12'h01C;
+  localparam bit [11:0] ADDR_PAGE_COUNT = 12'h020;
   localparam bit [11:0] ADDR_MASK = 12'h800;
 
   function automatic bit [11:0] thresh_address(int ink);
@@ -178,7 +192,7 @@
       return -1;
     endfunction
 
-    // value held, with unlisted bits 0; STATUS is left to the caller
+    // value held, with unlisted bits 0; STATUS and PAGE_COUNT are left to the caller
     function bit [31:0] contents(bit [11:0] address, output bit mapped);
       bit [11:0] word;
       int ink;
@@ -201,6 +215,7 @@
         ADDR_BIAS: return {23'd0, bias_enable, 5'd0, bias_shift};
         ADDR_INK_ENABLE: return {26'd0, ink_enable};
         ADDR_FIRST_INK: return 32'd0;
+        ADDR_PAGE_COUNT: return 32'd0;
         default: begin
           mapped = 1'b0;
           return 32'd0;
@@ -208,7 +223,7 @@
       endcase
     endfunction
 
-    // response of a register write, applied when accepted; the mask window and STATUS.FRAME_ERR belong to the caller
+    // response of a register write, applied when accepted; the mask window and the bits of STATUS belong to the caller
     function bit [1:0] write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
       bit [11:0] word;
       bit [31:0] value;
@@ -218,7 +233,7 @@
       if (is_mask_address(word))
         return SLVERR;
       value = merge_bytes(contents(word, mapped), data, strobe);
-      if (!mapped || word == ADDR_ID)
+      if (!mapped || word == ADDR_ID || word == ADDR_PAGE_COUNT)
         return SLVERR;
       ink = ink_of(word);
       if (ink >= 0) begin
@@ -547,6 +562,10 @@
     bit aborted;
     bit reported;
     int outputs_left;
+    bit ended;
+    longint start_cycle;
+    longint last_cycle;
+    longint delivered_cycle;
 
     function new(int id, page source);
       this.id = id;
@@ -558,6 +577,10 @@
       aborted = 1'b0;
       reported = 1'b0;
       outputs_left = 0;
+      ended = 1'b0;
+      start_cycle = -1;
+      last_cycle = -1;
+      delivered_cycle = -1;
     endfunction
 
     function bit has_inks();
@@ -730,4 +753,113 @@
     endfunction
   endclass
 
+  // end of a page with no ink after its last beat, on an idle block past its first page
+  // a page of one beat ends two edges later, because its beat waits for the page to start
+  function automatic int no_ink_page_end(int beats);
+    return beats == 1 ? NO_INK_ONE_BEAT_END : NO_INK_PAGE_END;
+  endfunction
+
+  // one core edge of a W1C bit of STATUS: a reset holds it at 0, and a set wins over a clear
+  function automatic bit status_bit_next(bit value, bit set, bit clear, bit held);
+    if (held)
+      return 1'b0;
+    if (set)
+      return 1'b1;
+    if (clear)
+      return 1'b0;
+    return value;
+  endfunction
+
+  // W1C bit over a span of edges
+  // the register-file reset holds it from the edge after its asserting clk_axi edge through its releasing edge
+  function automatic bit status_bit_after(bit start, longint first, longint last, longint set_edge, longint clear_edge,
+                                          longint reset_edge = -1, longint release_edge = -1);
+    bit value = start;
+    for (longint at = first; at <= last; at++)
+      value = status_bit_next(value, at == set_edge, at == clear_edge, at > reset_edge && at <= release_edge);
+    return value;
+  endfunction
+
+  // PAGE_DONE and PAGE_COUNT as far as the ports tell: a page's end is known to have passed only once PAGE_ACTIVE
+  // reads 0, so a page still open at a clear or at the end of a register-file reset leaves PAGE_DONE undecided
+  class status_model;
+    bit page_done;
+    bit page_done_open;
+    int page_count;
+    longint clear_cycle;
+
+    function new();
+      page_done = 1'b0;
+      page_done_open = 1'b0;
+      page_count = 0;
+      clear_cycle = -1;
+    endfunction
+
+    function int open_pages(scoreboard board);
+      int total = 0;
+      foreach (board.pages[p])
+        if (board.pages[p].started && !board.pages[p].aborted && !board.pages[p].ended)
+          total++;
+      return total;
+    endfunction
+
+    // pages cut short are not counted, and every count before the reset is gone
+    function void core_reset(scoreboard board);
+      foreach (board.pages[p])
+        if (board.pages[p].started)
+          board.pages[p].ended = 1'b1;
+      page_done = 1'b0;
+      page_done_open = 1'b0;
+      page_count = 0;
+    endfunction
+
+    // a write of 1 to PAGE_DONE, or the end of a register-file reset; pages that start up to until_cycle may end before it
+    function void clear_done(scoreboard board, longint until_cycle);
+      page_done = 1'b0;
+      page_done_open = open_pages(board) > 0;
+      clear_cycle = until_cycle;
+    endfunction
+
+    function void page_ended(page_record record);
+      record.ended = 1'b1;
+      page_count = (page_count + 1) % COUNT_MODULUS;
+      if (record.start_cycle > clear_cycle) begin
+        page_done = 1'b1;
+        page_done_open = 1'b0;
+      end else if (!page_done)
+        page_done_open = 1'b1;
+    endfunction
+
+    // a STATUS read issued at issue_cycle: with PAGE_ACTIVE at 0 every page that started before it has ended, except
+    // one taken in the last four cycles, which PAGE_ACTIVE may not show yet
+    function string check_status(scoreboard board, bit [31:0] value, longint issue_cycle);
+      bit undecided;
+      if (!value[PAGE_ACTIVE_BIT])
+        foreach (board.pages[p])
+          if (board.pages[p].started && !board.pages[p].aborted && !board.pages[p].ended &&
+              board.pages[p].start_cycle + 4 < issue_cycle)
+            page_ended(board.pages[p]);
+      undecided = page_done_open || (!page_done && open_pages(board) > 0);
+      if (!undecided && value[PAGE_DONE_BIT] != page_done)
+        return $sformatf("STATUS.PAGE_DONE is %0d, expected %0d", value[PAGE_DONE_BIT], page_done);
+      if (page_done_open && open_pages(board) == 0) begin
+        page_done = value[PAGE_DONE_BIT];
+        page_done_open = 1'b0;
+      end
+      return "";
+    endfunction
+
+    // PAGE_COUNT read
+    function string check_count(scoreboard board, bit [31:0] value);
+      int open = open_pages(board);
+      int above = (int'(value[15:0]) - page_count + COUNT_MODULUS) % COUNT_MODULUS;
+      if (value[31:16] != 16'd0 || above > open) begin
+        if (open == 0)
+          return $sformatf("PAGE_COUNT reads %08h, expected %0d", value, page_count);
+        return $sformatf("PAGE_COUNT reads %08h, expected %0d to %0d", value, page_count, (page_count + open) % COUNT_MODULUS);
+      end
+      return "";
+    endfunction
+  endclass
+
 endpackage
