diff -ru a/rtl/ruo_regs.sv b/rtl/ruo_regs.sv
--- a/rtl/ruo_regs.sv
+++ b/rtl/ruo_regs.sv
@@ -28,6 +28,7 @@
   output logic [DESC_W-1:0]          kdt_commit_data,
 
   input  logic                       engine_idle,
+  input  logic                       core_reset_pending,
   input  logic                       mbist_busy,
   input  logic                       mbist_done,
   input  logic                       mbist_pass,
@@ -113,6 +114,8 @@
   logic         config_open;
   logic         config_write;
   logic         config_refused;
+  logic         core_write;
+  logic         core_refused;
 
   assign write_select = decode(write_address);
   assign read_select  = decode(read_address);
@@ -125,7 +128,14 @@
   assign config_write   = ((write_select == SELECT_RANGE_SHIFT) & write_low_byte) |
                           (write_select == SELECT_KDT_CONFIG);
   assign config_refused = config_write & ~config_open;
-  assign write_error    = (write_select == SELECT_NONE) | config_refused;
+
+  // A write whose effect is made in the core domain is refused while the
+  // core reset is pending. Its commit or start needs no gate, because the
+  // reset clears the core flops that would carry it.
+  assign core_write     = (write_select == SELECT_KDT_CONFIG) |
+                          ((write_select == SELECT_MBIST_CTRL) & write_data[0]);
+  assign core_refused   = core_write & core_reset_pending;
+  assign write_error    = (write_select == SELECT_NONE) | config_refused | core_refused;
   assign read_error     = read_select == SELECT_NONE;
 
   // --------------------------------------------------------------------------
diff -ru a/rtl/ruo_top.sv b/rtl/ruo_top.sv
--- a/rtl/ruo_top.sv
+++ b/rtl/ruo_top.sv
@@ -490,6 +490,7 @@
     .kdt_commit_index (kdt_commit_index),
     .kdt_commit_data  (kdt_commit_data),
     .engine_idle      (idle),
+    .core_reset_pending (core_reset_pending),
     .mbist_busy       (mbist_busy),
     .mbist_done       (mbist_done),
     .mbist_pass       (mbist_pass),
