--- a/rtl/stream_unpacker.v
+++ b/rtl/stream_unpacker.v
@@ -18,7 +18,11 @@
     input  wire [LANES-1:0]   cfg_lane_enable,
 
     input  wire               frame_error_clear,
+    input  wire               page_done_clear,
+    input  wire               status_reset,
     output reg                frame_error,
+    output reg                page_done,
+    output reg  [15:0]        page_count,
     output reg                page_active,
     input  wire               mask_write_pending,
 
@@ -131,12 +135,29 @@
         end
     end
 
+    // a clear from the register file lasts two core cycles, so it acts only in the first
+    reg frame_error_clear_seen;
+    reg page_done_clear_seen;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            frame_error_clear_seen <= 1'b0;
+            page_done_clear_seen <= 1'b0;
+        end else begin
+            frame_error_clear_seen <= frame_error_clear;
+            page_done_clear_seen <= page_done_clear;
+        end
+    end
+
+    wire frame_error_cleared = frame_error_clear & ~frame_error_clear_seen;
+    wire page_done_cleared = page_done_clear & ~page_done_clear_seen;
+
     // sticky framing error, where a set wins over a clear in the same cycle
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
             frame_error <= 1'b0;
         else
-            frame_error <= framing_fault | (frame_error & ~frame_error_clear);
+            frame_error <= ~status_reset & (framing_fault | (frame_error & ~frame_error_cleared));
     end
 
     // work register
@@ -247,6 +268,34 @@
             page_active <= 1'b0;
     end
 
+    // a started page ends once it has drained, also where the next page's first beat
+    // already waits and PAGE_ACTIVE stays high
+    reg page_started;
+    wire page_finished = page_started & drained & (work_first | (~work_valid & ~page_open));
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            page_started <= 1'b0;
+        else if (page_start)
+            page_started <= 1'b1;
+        else if (page_finished)
+            page_started <= 1'b0;
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            page_count <= 16'd0;
+        else if (page_finished)
+            page_count <= page_count + 16'd1;
+    end
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            page_done <= 1'b0;
+        else
+            page_done <= ~status_reset & (page_finished | (page_done & ~page_done_cleared));
+    end
+
     // pixels to the lanes, lane j takes ink first_ink + j
     wire [127:0] work_bytes = {32'd0, work_data};
 
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -26,7 +26,11 @@
 
     input  wire               page_active,
     input  wire               frame_error,
+    input  wire               page_done,
+    input  wire [15:0]        page_count,
     output wire               frame_error_clear,
+    output wire               page_done_clear,
+    output wire               status_reset,
 
     output reg  [11:0]        cfg_width,
     output reg  [15:0]        cfg_height,
@@ -53,7 +57,7 @@
 
     localparam OKAY = 2'b00;
     localparam SLVERR = 2'b10;
-    localparam [31:0] IDENTITY = 32'h48540100 | LANES;
+    localparam [31:0] IDENTITY = 32'h48540200 | LANES;
 
     integer i;
 
@@ -65,6 +69,7 @@
     wire [35:0] offset_x;
     wire [35:0] offset_y;
     reg        clear_pulse;
+    reg        done_clear_pulse;
 
     // address and data channels, each held until the access is answered
     reg        write_address_full;
@@ -187,6 +192,9 @@
                 2'd2: current = {18'd0, ink_offset_y, 2'd0, ink_offset_x};
                 default: mapped = 1'b0;
             endcase
+        end else if (word == 10'd8) begin
+            // PAGE_COUNT, taken from the core beside STATUS
+            current = 32'd0;
         end else begin
             mapped = 1'b0;
         end
@@ -199,8 +207,10 @@
     wire        height_bad = merged[15:0] == 16'd0;
     wire        identity = word == 10'd0;
     wire        status = word == 10'd1;
-    wire [31:0] status_word = {23'd0, frame_error, 6'd0, core_in_reset, page_active};
-    wire        refused = ~mapped | identity | (word == 10'd2 & width_bad) | (word == 10'd3 & height_bad);
+    wire        count = word == 10'd8;
+    wire [31:0] status_word = {23'd0, frame_error, 5'd0, page_done, core_in_reset, page_active};
+    wire [31:0] count_word = {16'd0, page_count};
+    wire        refused = ~mapped | identity | count | (word == 10'd2 & width_bad) | (word == 10'd3 & height_bad);
     wire        write_register = write_waiting & ~write_to_mask;
     wire        write_allowed = write_register & ~refused;
 
@@ -328,15 +338,23 @@
 
     assign cfg_first_ink = first_ink;
 
-    // frame error clear, also held while this side is in reset
+    // status clears, one clk_axi cycle each; the unpacker takes them once and holds
+    // both bits clear while this side is in reset
+    wire status_write = write_register & (write_address[11:2] == 10'd1);
+
     always @(posedge clk or negedge rst_n) begin
-        if (!rst_n)
+        if (!rst_n) begin
             clear_pulse <= 1'b0;
-        else
+            done_clear_pulse <= 1'b0;
+        end else begin
             clear_pulse <= write_allowed & status & merged[8];
+            done_clear_pulse <= status_write & write_strobes[0] & write_data[2];
+        end
     end
 
-    assign frame_error_clear = clear_pulse | ~rst_n;
+    assign frame_error_clear = clear_pulse;
+    assign page_done_clear = done_clear_pulse;
+    assign status_reset = ~rst_n;
 
     // configuration of each lane's ink
     reg [2:0] lane_ink;
@@ -459,7 +477,7 @@
             s_axi_rdata <= 32'd0;
         end else if (answer_here) begin
             s_axi_rresp <= (read_to_mask | ~mapped) ? SLVERR : OKAY;
-            s_axi_rdata <= (read_to_mask | ~mapped) ? 32'd0 : (status ? status_word : current);
+            s_axi_rdata <= (read_to_mask | ~mapped) ? 32'd0 : (status ? status_word : (count ? count_word : current));
         end else begin
             s_axi_rresp <= mask_finish_error ? SLVERR : OKAY;
             s_axi_rdata <= mask_abort ? 32'd0 : mask_read_data;
--- a/rtl/halftone_engine.v
+++ b/rtl/halftone_engine.v
@@ -93,6 +93,10 @@
     wire                page_active;
     wire                frame_error;
     wire                frame_error_clear;
+    wire                page_done;
+    wire [15:0]         page_count;
+    wire                page_done_clear;
+    wire                status_reset;
     wire                host_mask_request;
     wire                host_mask_write;
     wire [7:0]          host_mask_word;
@@ -127,7 +131,11 @@
         .s_axi_rready(s_axi_rready),
         .page_active(page_active),
         .frame_error(frame_error),
+        .page_done(page_done),
+        .page_count(page_count),
         .frame_error_clear(frame_error_clear),
+        .page_done_clear(page_done_clear),
+        .status_reset(status_reset),
         .cfg_width(cfg_width),
         .cfg_height(cfg_height),
         .cfg_passes(cfg_passes),
@@ -177,7 +185,11 @@
         .cfg_first_ink(cfg_first_ink),
         .cfg_lane_enable(cfg_lane_enable),
         .frame_error_clear(frame_error_clear),
+        .page_done_clear(page_done_clear),
+        .status_reset(status_reset),
         .frame_error(frame_error),
+        .page_done(page_done),
+        .page_count(page_count),
         .page_active(page_active),
         .mask_write_pending(mask_write_pending),
         .lane_ready(lane_ready_seen),
