--- a/rtl/tile_buf.sv
+++ b/rtl/tile_buf.sv
@@ -79,7 +79,7 @@
   end
 
   // SLOT WRITE
-  // A slot is written at c10, when all three levels are out, and read by the coder stream until c43.
+  // A slot is written at c10, when all three levels are out, and read by the coder stream until c44.
   logic                   slot_write;
   logic [2:0]             write_slot;        // one-hot
   logic [PACKED_BITS-1:0] coef_packed;
@@ -102,26 +102,26 @@
   end
 
   // CODER STREAM
-  // The coder stream of a tile starts 5 cycles after its statistics stream ends, at c28.
-  logic [3:0]  code_delay;
+  // The coder stream of a tile starts 6 cycles after its statistics stream ends, at c29.
+  logic [4:0]  code_delay;
   logic [14:0] code_row;
   logic [15:0] code_load;
   logic [2:0]  read_slot;            // one-hot
 
-  assign code_load = {code_row[14:0], code_delay[3]};
+  assign code_load = {code_row[14:0], code_delay[4]};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      code_delay <= 4'd0;
+      code_delay <= 5'd0;
       code_row <= 15'd0;
       code_valid <= 1'b0;
       code_first <= 1'b0;
       read_slot <= 3'b001;
     end else begin
-      code_delay <= {code_delay[2:0], stats_row[15]};
+      code_delay <= {code_delay[3:0], stats_row[15]};
       code_row <= code_load[14:0];
       code_valid <= |code_load;
-      code_first <= code_delay[3];
+      code_first <= code_delay[4];
       // Moving on with the last row's load lets a following tile's first row come from its own slot.
       if (code_load[15]) begin
         read_slot <= {read_slot[1:0], read_slot[2]};
@@ -196,6 +196,6 @@
   stats_gap: assert property (@(posedge clk) disable iff (!rst_n)
     (!coef_valid || stats_row[14:0] == 15'd0) !== 1'b0);
   code_gap: assert property (@(posedge clk) disable iff (!rst_n)
-    (!code_delay[3] || code_row[14:0] == 15'd0) !== 1'b0);
+    (!code_delay[4] || code_row[14:0] == 15'd0) !== 1'b0);
 
 endmodule
