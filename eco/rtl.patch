diff -ru a/rtl/demod/deskew_fifo.sv b/rtl/demod/deskew_fifo.sv
--- a/rtl/demod/deskew_fifo.sv
+++ b/rtl/demod/deskew_fifo.sv
@@ -85,8 +85,8 @@
 
   // writer state
   assign wr_addr_ahead = wr_addr + 9'd1;
-  assign mark_expires  = (wr_addr_ahead - mark_addr) == 9'd510;
-  assign overrun       = armed && ((wr_addr - read_after) == 9'd510);
+  assign mark_expires  = (wr_addr_ahead - mark_addr) == 9'd0;
+  assign overrun       = armed && ((wr_addr - read_after) == 9'd511);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/top/deskew_reader.sv b/rtl/top/deskew_reader.sv
--- a/rtl/top/deskew_reader.sv
+++ b/rtl/top/deskew_reader.sv
@@ -57,6 +57,7 @@
   logic             ovf_armed;
   logic [1:0]       spacing;
   logic             words_ok;
+  logic             first_read;
 
   logic             marks_equal;
   logic [3:0]       lock_fall;
@@ -165,13 +166,17 @@
     if (!rst_n) begin
       words_ok <= 1'b0;
     end else begin
-      words_ok <= ((wr_addr_q[0] - rd_ptr[0]) >= 9'd3) && ((wr_addr_q[1] - rd_ptr[1]) >= 9'd3)
-               && ((wr_addr_q[2] - rd_ptr[2]) >= 9'd3) && ((wr_addr_q[3] - rd_ptr[3]) >= 9'd3);
+      words_ok <= ((wr_addr_q[0] - rd_ptr[0]) >= 9'd1) && ((wr_addr_q[1] - rd_ptr[1]) >= 9'd1)
+               && ((wr_addr_q[2] - rd_ptr[2]) >= 9'd1) && ((wr_addr_q[3] - rd_ptr[3]) >= 9'd1);
     end
   end
 
-  // Issue lockstep reads at least four cycles apart
-  assign issue = aligned && !stop && (spacing == 2'd0) && words_ok && room_ok;
+  // Issue lockstep reads at least four cycles apart. The first read after
+  // alignment takes the marker words, which every band has written, so it
+  // skips the words check: a band whose marker distance has just wrapped
+  // to 0 would otherwise hold it until that marker is overwritten.
+  assign first_read = !ovf_armed && (returning == '0);
+  assign issue      = aligned && !stop && (spacing == 2'd0) && (words_ok || first_read) && room_ok;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
