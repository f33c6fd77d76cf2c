diff -ru a/rtl/ruo_pkg.sv b/rtl/ruo_pkg.sv
--- a/rtl/ruo_pkg.sv
+++ b/rtl/ruo_pkg.sv
@@ -40,13 +40,14 @@
   localparam int DESC_BASE_LSB = 13;
 
   // reductions
-  localparam logic [2:0] RED_INT_ADD = 3'd0;
-  localparam logic [2:0] RED_INT_MIN = 3'd1;
-  localparam logic [2:0] RED_INT_MAX = 3'd2;
-  localparam logic [2:0] RED_INT_OR  = 3'd3;
-  localparam logic [2:0] RED_FP_ADD  = 3'd4;
-  localparam logic [2:0] RED_FP_MIN  = 3'd5;
-  localparam logic [2:0] RED_FP_MAX  = 3'd6;
+  localparam logic [2:0] RED_INT_ADD  = 3'd0;
+  localparam logic [2:0] RED_INT_MIN  = 3'd1;
+  localparam logic [2:0] RED_INT_MAX  = 3'd2;
+  localparam logic [2:0] RED_INT_OR   = 3'd3;
+  localparam logic [2:0] RED_FP_ADD   = 3'd4;
+  localparam logic [2:0] RED_FP_MIN   = 3'd5;
+  localparam logic [2:0] RED_FP_MAX   = 3'd6;
+  localparam logic [2:0] RED_UINT_MIN = 3'd7;
 
   // scan chains
   localparam int BANK_CHAINS  = 10;
diff -ru a/rtl/ruo_reduce_alu.sv b/rtl/ruo_reduce_alu.sv
--- a/rtl/ruo_reduce_alu.sv
+++ b/rtl/ruo_reduce_alu.sv
@@ -20,10 +20,12 @@
 
   logic [OPND_W-1:0] integer_sum;
   logic              integer_below;
+  logic              unsigned_below;
   logic [OPND_W-1:0] float_extreme;
 
-  assign integer_sum   = accumulator + operand;
-  assign integer_below = signed'(accumulator) < signed'(operand);
+  assign integer_sum    = accumulator + operand;
+  assign integer_below  = signed'(accumulator) < signed'(operand);
+  assign unsigned_below = accumulator < operand;
 
   ruo_fp32_minmax u_minmax (
     .select_max (reduction == RED_FP_MAX),
@@ -34,12 +36,13 @@
 
   always_comb begin
     case (reduction)
-      RED_INT_MIN: result = integer_below ? accumulator : operand;
-      RED_INT_MAX: result = integer_below ? operand : accumulator;
-      RED_INT_OR:  result = accumulator | operand;
-      RED_FP_MIN:  result = float_extreme;
-      RED_FP_MAX:  result = float_extreme;
-      default:     result = integer_sum;
+      RED_INT_MIN:  result = integer_below ? accumulator : operand;
+      RED_UINT_MIN: result = unsigned_below ? accumulator : operand;
+      RED_INT_MAX:  result = integer_below ? operand : accumulator;
+      RED_INT_OR:   result = accumulator | operand;
+      RED_FP_MIN:   result = float_extreme;
+      RED_FP_MAX:   result = float_extreme;
+      default:      result = integer_sum;
     endcase
   end
 
