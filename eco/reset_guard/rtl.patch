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
@@ -461,14 +461,38 @@
   // output of the slave was low. A pin can then first rise at an edge of
   // axi_clk, launched with the slave's flop, and the master samples it at
   // the next one.
+  //
+  // A scan test leaves arbitrary state in the reset synchronizers, which
+  // can assert either internal reset after scan_mode falls with both pins
+  // high. The ports are undefined until the joint reset that must follow
+  // has ended, and that reset also resets the master, so both checks are
+  // out of force from scan_mode until then.
+`ifndef SYNTHESIS
+  logic scan_exit_window = 1'b0;
+  logic scan_exit_joint  = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (scan_mode) begin
+      scan_exit_window <= 1'b1;
+      scan_exit_joint  <= 1'b0;
+    end else if (!rst_n && !axi_rst_n) begin
+      scan_exit_joint <= 1'b1;
+    end else if (scan_exit_joint && rst_n && axi_rst_n && core_rst_n && axi_rst_n_internal) begin
+      scan_exit_window <= 1'b0;
+      scan_exit_joint  <= 1'b0;
+    end
+  end
+
   gate_closes_in_reset: assert property (
-    @(posedge clk) disable iff (scan_mode) $fell(axi_port_open) |-> !axi_rst_n
+    @(posedge clk) disable iff (scan_mode || scan_exit_window)
+      $fell(axi_port_open) |-> !axi_rst_n
   ) else $error("axi_port_open closed while axi_rst_n was high");
 
   gate_opens_while_low: assert property (
-    @(posedge clk) disable iff (scan_mode)
+    @(posedge clk) disable iff (scan_mode || scan_exit_window)
       $rose(axi_port_open) |-> !$past(slave_awready | slave_wready | slave_bvalid | slave_arready | slave_rvalid)
   ) else $error("axi_port_open opened while a slave handshake output was high");
+`endif
 
   ruo_regs u_regs (
     .clk              (axi_clk),
@@ -490,6 +514,7 @@
     .kdt_commit_index (kdt_commit_index),
     .kdt_commit_data  (kdt_commit_data),
     .engine_idle      (idle),
+    .core_reset_pending (core_reset_pending),
     .mbist_busy       (mbist_busy),
     .mbist_done       (mbist_done),
     .mbist_pass       (mbist_pass),
