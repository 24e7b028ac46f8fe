diff --git a/rtl/bushlark_core.sv b/rtl/bushlark_core.sv
index 5e9ba56..9383671 100644
--- a/rtl/bushlark_core.sv
+++ b/rtl/bushlark_core.sv
@@ -39,7 +39,7 @@ module bushlark_core #(
   logic         res_wr_full;
   logic         res_rd_pop;
   logic         res_rd_valid;
-  logic [79:0]  res_rd_data;
+  logic [80:0]  res_rd_data;
 
   // Parser to loaders
   logic [15:0]  load_data;
@@ -141,6 +141,8 @@ module bushlark_core #(
   logic         rec_last_in_pic;
   logic         rec_ready;
   logic         rec_built;
+  logic         picture_sent;
+  logic         picture_sent_sync;
 
   // Reset both domains from either pin, each released on its own clock
   assign both_rst_n = core_rst_n & ifc_rst_n;
@@ -182,6 +184,14 @@ module bushlark_core #(
     .q(irq_level_sync)
   );
 
+  // Carry the picture-sent toggle to the core domain
+  sync_cell u_sent_sync (
+    .clk(core_clk),
+    .rst_n(core_rst_sync_n),
+    .d(picture_sent),
+    .q(picture_sent_sync)
+  );
+
   // Pixel port and FIFO
   pixel_port u_pixel_port (
     .clk(ifc_clk),
@@ -222,7 +232,7 @@ module bushlark_core #(
     .fifo_data(pix_rd_data),
     .fifo_pop(pix_rd_pop),
     .rec_built(rec_built),
-    .rec_last_in_pic(rec_last_in_pic),
+    .picture_sent(picture_sent_sync),
     .cur_live(cur_live),
     .win_live(win_live),
     .load_data(load_data),
@@ -519,13 +529,13 @@ module bushlark_core #(
   assign rec_built = rec_valid & rec_ready;
 
   async_fifo #(
-    .WIDTH(80),
+    .WIDTH(81),
     .ADDR_WIDTH(2)
   ) u_res_fifo (
     .wr_clk(core_clk),
     .wr_rst_n(core_rst_sync_n),
     .wr_valid(rec_valid),
-    .wr_data(rec_data),
+    .wr_data({rec_last_in_pic, rec_data}),
     .wr_full(res_wr_full),
     .wr_level(),
     .rd_clk(ifc_clk),
@@ -546,7 +556,8 @@ module bushlark_core #(
     .irq(irq),
     .fifo_valid(res_rd_valid),
     .fifo_data(res_rd_data),
-    .fifo_pop(res_rd_pop)
+    .fifo_pop(res_rd_pop),
+    .picture_sent(picture_sent)
   );
 
 endmodule
diff --git a/rtl/packet_parser.sv b/rtl/packet_parser.sv
index 54fed9b..94fd1bb 100644
--- a/rtl/packet_parser.sv
+++ b/rtl/packet_parser.sv
@@ -10,9 +10,9 @@ module packet_parser (
   input  logic [15:0] fifo_data,
   output logic        fifo_pop,
 
-  // Built records and slot occupancy
+  // Built records, sent pictures and slot occupancy
   input  logic        rec_built,
-  input  logic        rec_last_in_pic,
+  input  logic        picture_sent,
   input  logic [3:0]  cur_live,
   input  logic [9:0]  win_live,
 
@@ -108,6 +108,7 @@ module packet_parser (
   logic        irq_en_error;
   logic        cause_picture;
   logic        cause_error;
+  logic        picture_sent_seen;
 
   // Descriptor delay
   logic        done_write;
@@ -461,7 +462,7 @@ module packet_parser (
 
   // Set and clear the interrupt causes, a set wins over a clear
   assign set_error = (head_take & ~type_config & ~type_data & ~type_start & ~type_clear) | reject_data | config_reject;
-  assign set_picture = rec_built & rec_last_in_pic;
+  assign set_picture = picture_sent ^ picture_sent_seen;
   assign clear_picture = head_take & type_clear & fifo_data[0];
   assign clear_error = head_take & type_clear & fifo_data[1];
 
@@ -470,7 +471,9 @@ module packet_parser (
       cause_picture <= 1'b0;
       cause_error <= 1'b0;
       irq_level <= 1'b0;
+      picture_sent_seen <= 1'b0;
     end else begin
+      picture_sent_seen <= picture_sent;
       cause_picture <= set_picture | (cause_picture & ~clear_picture);
       cause_error <= set_error | (cause_error & ~clear_error);
       irq_level <= (cause_picture & irq_en_picture) | (cause_error & irq_en_error);
diff --git a/rtl/result_port.sv b/rtl/result_port.sv
index 1ba4ba2..400d11a 100644
--- a/rtl/result_port.sv
+++ b/rtl/result_port.sv
@@ -10,8 +10,9 @@ module result_port (
   output logic [7:0]  res_data,
   output logic        irq,
   input  logic        fifo_valid,
-  input  logic [79:0] fifo_data,
-  output logic        fifo_pop
+  input  logic [80:0] fifo_data,
+  output logic        fifo_pop,
+  output logic        picture_sent
 );
 
   logic [3:0] byte_index;
@@ -19,6 +20,7 @@ module result_port (
   logic       offer;
   logic       last_byte;
   logic [7:0] next_byte;
+  logic       picture_end;
 
   // Refill the output register when it is empty or its byte moves now.
   // res_ready drives these enables straight from its pad, because a registered
@@ -54,6 +56,24 @@ module result_port (
     end
   end
 
+  // Mark byte 9 of a picture's last record while it waits in the register
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      picture_end <= 1'b0;
+    end else if (load) begin
+      picture_end <= offer & last_byte & fifo_data[80];
+    end
+  end
+
+  // Toggle once for each picture whose last byte has moved
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      picture_sent <= 1'b0;
+    end else if (res_valid && res_ready && picture_end) begin
+      picture_sent <= ~picture_sent;
+    end
+  end
+
   // Drive the interrupt from a register
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
