diff -ru a/rtl/ruo_regs.sv b/rtl/ruo_regs.sv
--- a/rtl/ruo_regs.sv
+++ b/rtl/ruo_regs.sv
@@ -110,11 +110,23 @@
   logic [2:0]   kdt_reduction;
   logic [1:0]   kdt_size_log2;
   logic [7:0]   kdt_opcode;
+  logic         config_open;
+  logic         config_write;
+  logic         config_refused;
 
   assign write_select = decode(write_address);
   assign read_select  = decode(read_address);
-  assign write_error  = write_select == SELECT_NONE;
-  assign read_error   = read_select == SELECT_NONE;
+
+  // A write that would change the hashing or a descriptor is taken only
+  // while drain_all holds the ingress closed and the engine is idle. One
+  // sample of both, at the write's edge, decides the response and the
+  // effect.
+  assign config_open    = engine_idle & ctrl_drain_all;
+  assign config_write   = ((write_select == SELECT_RANGE_SHIFT) & write_low_byte) |
+                          (write_select == SELECT_KDT_CONFIG);
+  assign config_refused = config_write & ~config_open;
+  assign write_error    = (write_select == SELECT_NONE) | config_refused;
+  assign read_error     = read_select == SELECT_NONE;
 
   // --------------------------------------------------------------------------
   // Read/write registers
@@ -129,7 +141,7 @@
     end else if (write_enable & write_low_byte) begin
       case (write_select)
         SELECT_CTRL:        ctrl_drain_all <= write_data[0];
-        SELECT_RANGE_SHIFT: range_shift    <= write_data[4:0];
+        SELECT_RANGE_SHIFT: if (config_open) range_shift <= write_data[4:0];
         SELECT_AGE_LIMIT:   age_limit      <= write_data[AGE_BITS-1:0];
         SELECT_LOW_WATER:   low_water      <= write_data[4:0];
         default:            ;
@@ -147,7 +159,7 @@
       kdt_commit    <= 1'b0;
     end else begin
       mbist_request <= write_enable & (write_select == SELECT_MBIST_CTRL) & write_data[0];
-      kdt_commit    <= write_enable & (write_select == SELECT_KDT_CONFIG);
+      kdt_commit    <= write_enable & (write_select == SELECT_KDT_CONFIG) & config_open;
     end
   end
 
@@ -169,7 +181,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (write_enable & (write_select == SELECT_KDT_CONFIG)) begin
+    if (write_enable & (write_select == SELECT_KDT_CONFIG) & config_open) begin
       kdt_commit_index <= write_address[7:4];
       kdt_reduction    <= write_data[2:0];
       kdt_size_log2    <= write_data[5:4];
diff -ru a/rtl/ruo_top.sv b/rtl/ruo_top.sv
--- a/rtl/ruo_top.sv
+++ b/rtl/ruo_top.sv
@@ -166,7 +166,9 @@
   // Ingress
   // --------------------------------------------------------------------------
 
-  assign ingress_close = core_reset_pending | mbist_busy;
+  // CTRL.drain_all closes the ingress, so that the engine can reach idle
+  // while a sender keeps offering beats.
+  assign ingress_close = core_reset_pending | mbist_busy | ctrl_drain_all;
 
   ruo_ingress u_ingress (
     .clk          (clk),
