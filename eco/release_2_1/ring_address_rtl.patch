--- a/rtl/rxl_ring.sv
+++ b/rtl/rxl_ring.sv
@@ -1,8 +1,10 @@
 // Register ring node on ring_clk. Every word passes through two registers, and
 // the data word of a read frame for node 0 is replaced by the register value on
-// its way out. The node also serves the ring side of both crossings. It copies
-// its configuration into a held copy for the core's pull and copies the core's
-// counter snapshot into the counter registers.
+// its way out. Every command word leaves with its node field one less, modulo
+// 128, so that the k-th node along a ring serves node k (positional
+// addressing, release 2.1). The node also serves the ring side of both
+// crossings. It copies its configuration into a held copy for the core's pull
+// and copies the core's counter snapshot into the counter registers.
 module rxl_ring (
   input  logic         clk,
   input  logic         rst_n,
@@ -29,6 +31,8 @@
   logic             word_valid;
   logic [15:0]      word;
   logic             word_is_data;
+  logic             word_is_command;
+  logic [15:0]      word_forward;
   logic             command_write;
   logic [6:0]       command_node;
   logic [7:0]       command_address;
@@ -61,11 +65,18 @@
     end
   end
 
-  // While the data word is in the input register, its command word is on ring_out
+  // A valid word that is not a data word is a command word. It leaves with its
+  // node field one less, modulo 128 (positional addressing).
+  assign word_is_command = word_valid && !word_is_data;
+  assign word_forward    = word_is_command ? {word[15], word[14:8] - 7'd1, word[7:0]} : word;
+
+  // While the data word is in the input register, its command word is on
+  // ring_out, with its node field already one less: a frame that arrived for
+  // node 0 shows node 127 there.
   assign command_write   = ring_out_data[15];
   assign command_node    = ring_out_data[14:8];
   assign command_address = ring_out_data[7:0];
-  assign frame_hit       = word_is_data && command_node == 7'd0;
+  assign frame_hit       = word_is_data && command_node == 7'd127;
 
   // Register map
   always_comb begin
@@ -99,7 +110,7 @@
       ring_out_data  <= 16'd0;
     end else begin
       ring_out_valid <= word_valid;
-      ring_out_data  <= (frame_hit && !command_write && register_listed) ? register_value : word;
+      ring_out_data  <= (frame_hit && !command_write && register_listed) ? register_value : word_forward;
     end
   end
 
