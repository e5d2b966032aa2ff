--- a/tb/moat_egret_tb.sv
+++ b/tb/moat_egret_tb.sv
@@ -2641,14 +2641,16 @@
     drain_and_check();
   endtask
 
-  // Op 3 on field 4 = 0x12 under mask 0xF0: value 0x13 has a bit outside the
-  // mask, value 0x10 is what masked equality would take. Neither hits yet.
+  // Op 3 on field 4 under mask 0xF0: value 0x13 has a bit outside the mask
+  // and never hits, value 0x10 takes every field of the form 0x1X
   task automatic test_rewrite_masked();
-    logic [31:0] masked_queues;
+    logic [31:0] outside_queues;
+    logic [31:0] inside_queues;
     logic [31:0] fields [4];
     int          first;
     int          seen;
-    masked_queues = '0;
+    outside_queues = '0;
+    inside_queues  = '0;
     for (int slice = 0; slice < SLICES; slice++) begin
       write_predicate(slice, 0, 30 + slice, predicate(3'd3, 3'd4, 32'h13, 32'hF0, 9'(masked_outside(slice))),
                       predicate(3'd3, 3'd4, 32'h10, 32'hF0, 9'(masked_inside(slice))));
@@ -2656,7 +2658,8 @@
       write_target(slice, masked_inside(slice), 1);
       write_bitmap(global_sub(slice, masked_outside(slice)), 32'h4 << (8 * slice));
       write_bitmap(global_sub(slice, masked_inside(slice)), 32'h8 << (8 * slice));
-      masked_queues |= 32'hC << (8 * slice);
+      outside_queues |= 32'h4 << (8 * slice);
+      inside_queues  |= 32'h8 << (8 * slice);
     end
 
     // Field 1 keeps the op 1 match of every slice, so each event is delivered
@@ -2669,8 +2672,11 @@
     seen = 0;
     for (int i = first; i < descriptor_data.size(); i++) begin
       seen++;
-      if ((descriptor_data[i][31:0] & masked_queues) != 0) begin
-        fail($sformatf("op 3 predicate hit: event %0d went to queues %h", descriptor_data[i][63:48], descriptor_data[i][31:0]));
+      if ((descriptor_data[i][31:0] & outside_queues) != 0) begin
+        fail($sformatf("op 3 value outside its mask hit: event %0d went to queues %h", descriptor_data[i][63:48], descriptor_data[i][31:0]));
+      end
+      if ((descriptor_data[i][31:0] & inside_queues) != inside_queues) begin
+        fail($sformatf("op 3 value inside its mask missed: event %0d went to queues %h", descriptor_data[i][63:48], descriptor_data[i][31:0]));
       end
     end
     if (seen != 8) begin
