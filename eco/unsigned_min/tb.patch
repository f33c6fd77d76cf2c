diff -ru a/tb/ruo_apply_tb.sv b/tb/ruo_apply_tb.sv
--- a/tb/ruo_apply_tb.sv
+++ b/tb/ruo_apply_tb.sv
@@ -20,6 +20,14 @@
   localparam int          MAX_ERRORS   = 20;
   localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;
 
+  // Code 7 is named here and not taken from ruo_pkg, whose release 1.1
+  // lacks it, so that the bench also builds against that RTL.
+  localparam logic [2:0]  UINT_MIN_CODE = 3'd7;
+
+  // unsigned corners in ascending order
+  localparam logic [31:0] UNSIGNED_CORNERS [6] = '{
+    32'h0000_0000, 32'h0000_0001, 32'h7FFF_FFFF, 32'h8000_0000, 32'hFFFF_FFFE, 32'hFFFF_FFFF};
+
   // ==========================================================================
   // Clock and ports
   // ==========================================================================
@@ -214,9 +222,10 @@
       next.accumulator = x;
     end else begin
       case (kind)
-        RED_INT_MIN: next.accumulator = $signed(x) < $signed(state.accumulator) ? x : state.accumulator;
-        RED_INT_MAX: next.accumulator = $signed(x) > $signed(state.accumulator) ? x : state.accumulator;
-        RED_INT_OR:  next.accumulator = state.accumulator | x;
+        RED_INT_MIN:   next.accumulator = $signed(x) < $signed(state.accumulator) ? x : state.accumulator;
+        RED_INT_MAX:   next.accumulator = $signed(x) > $signed(state.accumulator) ? x : state.accumulator;
+        RED_INT_OR:    next.accumulator = state.accumulator | x;
+        UINT_MIN_CODE: next.accumulator = x < state.accumulator ? x : state.accumulator;
         RED_FP_ADD: begin
           if (state.count == 1)
             next.partial = x;
@@ -225,9 +234,9 @@
           else
             next.accumulator = fp_add(state.accumulator, x);
         end
-        RED_FP_MIN:  next.accumulator = fp_min(state.accumulator, x);
-        RED_FP_MAX:  next.accumulator = fp_max(state.accumulator, x);
-        default:     next.accumulator = state.accumulator + x;
+        RED_FP_MIN:    next.accumulator = fp_min(state.accumulator, x);
+        RED_FP_MAX:    next.accumulator = fp_max(state.accumulator, x);
+        default:       next.accumulator = state.accumulator + x;
       endcase
     end
     next.count = state.count + 1;
@@ -1304,6 +1313,234 @@
     run_extreme_cases();
   endtask
 
+  // --------------------------------------------------------------------------
+  // Unsigned minimum (code 7)
+  // --------------------------------------------------------------------------
+
+  function automatic logic [31:0] unsigned_operand();
+    case (random_below(4))
+      0, 1:    return UNSIGNED_CORNERS[random_below(6)];
+      2:       return UNSIGNED_CORNERS[random_below(6)] ^ (32'd1 << random_below(32));
+      default: return random32();
+    endcase
+  endfunction
+
+  // One bucket of a single kernel, key k being vertex number + k of the bank.
+  function automatic void add_order_bucket(int bank, logic [3:0] kernel, int number, int order[$],
+                                           logic [31:0] operands[$]);
+    logic [3:0]  kids[$];
+    logic [27:0] vids[$];
+    foreach (order[i]) begin
+      kids.push_back(kernel);
+      vids.push_back(make_vid(bank, number + order[i]));
+    end
+    add_bucket(bank, kids, vids, operands);
+  endfunction
+
+  // Kernels 7 and 15 have code 7 and kernels 1 and 9 the signed minimum.
+  // Each corner pair goes to a kernel of both kinds, because the signed and
+  // unsigned orders of the corners differ.
+  task automatic run_unsigned_min();
+    logic [31:0] falling[SLOTS] = '{
+      32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'hC000_0000, 32'h8000_0001, 32'h8000_0000, 32'h7FFF_FFFF,
+      32'h7FFF_FFFE, 32'h4000_0000, 32'h0001_0000, 32'h0000_0100, 32'h0000_0010, 32'h0000_0008,
+      32'h0000_0003, 32'h0000_0002, 32'h0000_0001, 32'h0000_0000};
+    int number = 90000;
+
+    for (int kernel = 0; kernel < KERNELS; kernel++)
+      if ((kind_of(4'(kernel)) == UINT_MIN_CODE) != (kernel % 8 == 7))
+        fail($sformatf("kernel %0d has reduction %0d", kernel, kind_of(4'(kernel))));
+
+    // the reference against the sorted corners
+    for (int i = 0; i < 6; i++)
+      for (int j = 0; j < 6; j++) begin
+        reduction_t state = reduce_step('{default: 0}, UINT_MIN_CODE, UNSIGNED_CORNERS[i]);
+        state = reduce_step(state, UINT_MIN_CODE, UNSIGNED_CORNERS[j]);
+        if (reduce_result(state, UINT_MIN_CODE) != UNSIGNED_CORNERS[i < j ? i : j])
+          fail($sformatf("reference gives %h as the unsigned minimum of %h and %h",
+                         reduce_result(state, UINT_MIN_CODE), UNSIGNED_CORNERS[i], UNSIGNED_CORNERS[j]));
+      end
+
+    // Every ordered pair of corners, four pairs to a bucket. The hit comes
+    // in the pop after its allocation in the first placement, and eight
+    // pops after it in the second.
+    for (int placement = 0; placement < 2; placement++) begin
+      logic [3:0] unsigned_kernel = placement == 0 ? 4'd7 : 4'd15;
+      logic [3:0] signed_kernel   = placement == 0 ? 4'd1 : 4'd9;
+      for (int bank = 0; bank < BANKS; bank++)
+        for (int pair = 0; pair < 36; pair += 4) begin
+          logic [3:0]  kids[$];
+          logic [27:0] vids[$];
+          logic [31:0] operands[$];
+          for (int round = 0; round < 2; round++)
+            for (int p = pair; p < pair + 4; p++)
+              for (int kind = 0; kind < 2; kind++)
+                for (int step = 0; step < 2; step++)
+                  if (placement == 0 ? round == 0 : step == round) begin
+                    kids.push_back(kind ? signed_kernel : unsigned_kernel);
+                    vids.push_back(make_vid(bank, number + p));
+                    operands.push_back(UNSIGNED_CORNERS[step ? p % 6 : p / 6]);
+                  end
+          add_bucket(bank, kids, vids, operands);
+        end
+      number += 100;
+    end
+    wait_idle();
+    compare_model();
+
+    // Pairs for every comparator bit b, in both orders: values that differ
+    // in bit b alone, and 2^b against 2^b - 1 under the same upper bits.
+    for (int bank = 0; bank < BANKS; bank++)
+      for (int b = 0; b < 32; b += 2) begin
+        int          order[$];
+        logic [31:0] operands[$];
+        for (int bit_index = b; bit_index < b + 2; bit_index++) begin
+          logic [31:0] single = 32'd1 << bit_index;
+          logic [31:0] other  = bit_index % 2 ? 32'h5555_5555 : 32'hAAAA_AAAA;
+          logic [31:0] upper  = 32'hA5A5_A5A5 & ~((single << 1) - 1);
+          logic [31:0] low[2];
+          logic [31:0] high[2];
+          low[0]  = other & ~single;
+          high[0] = other | single;
+          low[1]  = upper | (single - 1);
+          high[1] = upper | single;
+          for (int family = 0; family < 2; family++)
+            for (int swap = 0; swap < 2; swap++) begin
+              order.push_back(order.size() / 2);
+              order.push_back(order.size() / 2);
+              operands.push_back(swap ? high[family] : low[family]);
+              operands.push_back(swap ? low[family] : high[family]);
+            end
+        end
+        add_order_bucket(bank, bank % 2 ? 4'd15 : 4'd7, number, order, operands);
+        number += 10;
+      end
+    wait_idle();
+    compare_model();
+
+    // Chains of sixteen hits on one key, one pop a cycle: a new minimum at
+    // every hit, none after the first, a new one at every second hit with a
+    // higher operand between, and two keys in turn.
+    for (int bank = 0; bank < BANKS; bank++)
+      for (int shape = 0; shape < 5; shape++) begin
+        int          order[$];
+        logic [31:0] operands[$];
+        for (int i = 0; i < SLOTS; i++) begin
+          order.push_back(shape == 3 ? i % 2 : 0);
+          case (shape)
+            0:       operands.push_back(falling[i]);
+            1:       operands.push_back(falling[SLOTS - 1 - i]);
+            2:       operands.push_back(falling[i ^ 1]);
+            default: operands.push_back(unsigned_operand());
+          endcase
+        end
+        add_order_bucket(bank, shape % 2 ? 4'd15 : 4'd7, number, order, operands);
+        number += 10;
+      end
+    wait_idle();
+    compare_model();
+
+    // Misses on a full window: (K1..K8, K1, K9) with K1 busy at the miss,
+    // (K1..K8, K9, K1), and keys of two updates evicted with their minimum.
+    // Then flushes at the bucket end right after a hit that lowers the
+    // value, on the youngest entry and on the oldest.
+    for (int bank = 0; bank < BANKS; bank++)
+      for (int shape = 0; shape < 6; shape++) begin
+        int          order[$];
+        logic [31:0] operands[$];
+        case (shape)
+          0: order = '{1, 2, 3, 4, 5, 6, 7, 8, 1, 9, 9, 10, 11};
+          1: order = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 1, 10, 11};
+          2: order = '{1, 2, 3, 4, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12};
+          3: order = '{1, 2, 3, 4, 5, 6, 7, 8, 1, 2, 3, 4, 9, 10, 11, 12};
+          4: order = '{1, 2, 3, 3};
+          default: order = '{1, 2, 3, 4, 5, 6, 7, 8, 1};
+        endcase
+        foreach (order[i])
+          operands.push_back(unsigned_operand());
+        if (shape == 4) begin
+          operands[2] = 32'hFFFF_FFFF;
+          operands[3] = 32'h0000_0000;
+        end
+        if (shape == 5) begin
+          operands[0] = 32'hFFFF_FFFE;
+          operands[8] = 32'h7FFF_FFFF;
+        end
+        add_order_bucket(bank, bank % 2 ? 4'd15 : 4'd7, number, order, operands);
+        number += 20;
+      end
+    wait_idle();
+    compare_model();
+
+    // A bucket of 15 keys leaves the window full of flush-pending entries,
+    // and the next bucket's first key takes one of them as its victim.
+    for (int side = 0; side < 2; side++) begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        int          bank = 2 * lane + side;
+        int          order[$];
+        logic [31:0] operands[$];
+        for (int i = 1; i <= 15; i++) begin
+          order.push_back(i);
+          operands.push_back(unsigned_operand());
+        end
+        add_order_bucket(bank, 4'd7, number, order, operands);
+        order.delete();
+        operands.delete();
+        for (int i = 0; i < 15; i++) begin
+          order.push_back(i == 0 || i == 14 ? 16 : 17);
+          operands.push_back(unsigned_operand());
+        end
+        add_order_bucket(bank, 4'd7, number, order, operands);
+      end
+      wait_idle();
+      compare_model();
+      number += 100;
+    end
+
+    // Drains A, B, A on each lane, the second A's keys last first and half
+    // of them lower. A hit on an entry still flush-pending continues its
+    // key's run across the bucket end.
+    for (int lane = 0; lane < LANES; lane++) begin
+      int          bank = 2 * lane;
+      int          order[$];
+      logic [31:0] first[$];
+      logic [31:0] second[$];
+      int          atomics_before = lane_atomics[lane];
+      int          combined_before = lane_combined[lane];
+      for (int i = 1; i <= 8; i++) begin
+        order.push_back(i);
+        first.push_back(UNSIGNED_CORNERS[1 + i % 4]);
+        second.push_back(UNSIGNED_CORNERS[1 + (i % 4) + (i % 2 ? 1 : -1)]);
+      end
+      add_order_bucket(bank, 4'd15, number, order, first);
+      add_order_bucket(bank + 1, 4'd15, number, '{9}, '{unsigned_operand()});
+      order.reverse();
+      second.reverse();
+      add_order_bucket(bank, 4'd15, number, order, second);
+      wait_idle();
+      compare_model();
+      $display("lane %0d drains A, B, A: 17 updates, %0d atomics, %0d combined", lane,
+               lane_atomics[lane] - atomics_before, lane_combined[lane] - combined_before);
+      number += 100;
+    end
+
+    // random buckets of the two kernels, egress ready 30% and 90% of cycles
+    kernel_pool = '{7, 15};
+    model_exact = 1'b0;
+    for (int phase = 0; phase < 2; phase++) begin
+      ready_percent = 30 + 60 * phase;
+      for (int bucket = 0; bucket < 24; bucket++)
+        add_any_bucket(2, 10, phase ? 0 : -1);
+      wait_cycles(200);
+      ready_percent = 100;
+      wait_idle();
+    end
+    model_exact = 1'b1;
+    kernel_pool.delete();
+    for (int kernel = 0; kernel < KERNELS; kernel++)
+      kernel_pool.push_back(kernel);
+  endtask
+
   task automatic run_reset();
     for (int trial = 0; trial < 3; trial++) begin
       model_exact = 1'b0;
@@ -1364,6 +1601,7 @@
       "backpressure": run_backpressure();
       "descriptor":   run_descriptor();
       "corners":      run_corners();
+      "unsigned_min": run_unsigned_min();
       "reset":        run_reset();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
diff -ru a/tb/ruo_ref_pkg.sv b/tb/ruo_ref_pkg.sv
--- a/tb/ruo_ref_pkg.sv
+++ b/tb/ruo_ref_pkg.sv
@@ -21,6 +21,7 @@
   localparam logic [2:0]  OP_FADD  = 3'd4;
   localparam logic [2:0]  OP_FMIN  = 3'd5;
   localparam logic [2:0]  OP_FMAX  = 3'd6;
+  localparam logic [2:0]  OP_UMIN  = 3'd7;
 
   localparam logic [11:0] ADDR_CTRL        = 12'h000;
   localparam logic [11:0] ADDR_STATUS      = 12'h004;
@@ -212,6 +213,7 @@
       OP_MIN:  return ($signed(x) < $signed(acc)) ? x : acc;
       OP_MAX:  return ($signed(x) > $signed(acc)) ? x : acc;
       OP_OR:   return acc | x;
+      OP_UMIN: return (x < acc) ? x : acc;
       OP_FMIN: return fp_min(acc, x);
       OP_FMAX: return fp_max(acc, x);
       default: return acc + x;
@@ -227,7 +229,8 @@
       OP_FADD: return "fp32 add";
       OP_FMIN: return "fp32 min";
       OP_FMAX: return "fp32 max";
-      default: return "reserved (int32 add)";
+      OP_UMIN: return "uint32 min";
+      default: return "unknown";
     endcase
   endfunction
 
diff -ru a/tb/ruo_tb.sv b/tb/ruo_tb.sv
--- a/tb/ruo_tb.sv
+++ b/tb/ruo_tb.sv
@@ -864,7 +864,7 @@
     logic [2:0] reductions [16];
     logic [63:0] base;
     reductions = '{OP_ADD, OP_MIN, OP_FADD, OP_MAX, OP_OR, OP_FMIN, OP_FMAX, OP_FADD,
-                   OP_ADD, 3'd7, OP_FADD, OP_OR, OP_FMIN, OP_FMAX, OP_FADD, OP_ADD};
+                   OP_ADD, OP_UMIN, OP_FADD, OP_OR, OP_FMIN, OP_FMAX, OP_FADD, OP_ADD};
     for (int k = 0; k < 16; k++) begin
       base = (k == 15) ? 64'hFFFF_FFFF_F800_0000 + 64'($urandom_range(0, 255) * 4)
                        : (64'(k + 1) << 40) + 64'($urandom());
@@ -2352,8 +2352,11 @@
     logic [63:0]  updates [$];
     logic [31:0]  low;
     logic [31:0]  high;
+    logic [31:0]  unsigned_corners [6];
 
     setup("errors");
+    unsigned_corners = '{32'h0000_0000, 32'h0000_0001, 32'h7FFF_FFFF, 32'h8000_0000, 32'hFFFF_FFFE,
+                         32'hFFFF_FFFF};
 
     // unmapped addresses
     unmapped = '{12'h014, 12'h018, 12'h028, 12'h03C, 12'h0FC, 12'h10C, 12'h1FC, 12'hFFC};
@@ -2437,6 +2440,14 @@
     cases.push_back('{3,  2, '{32'h8000_0000, 32'hFFFF_FFFF, 0, 0}, 32'hFFFF_FFFF});
     cases.push_back('{0,  2, '{32'hFFFF_FFFF, 32'h0000_0002, 0, 0}, 32'h0000_0001});
     cases.push_back('{4,  2, '{32'h0F0F_0000, 32'h0000_F0F0, 0, 0}, 32'h0F0F_F0F0});
+    cases.push_back('{9,  2, '{32'h8000_0000, 32'h7FFF_FFFF, 0, 0}, 32'h7FFF_FFFF});
+    cases.push_back('{9,  3, '{32'hFFFF_FFFF, 32'h0000_0001, 32'hFFFF_FFFE, 0}, 32'h0000_0001});
+
+    // unsigned minimum of every ordered pair of its corner values
+    foreach (unsigned_corners[i])
+      foreach (unsigned_corners[j])
+        cases.push_back('{9, 2, '{unsigned_corners[i], unsigned_corners[j], 0, 0},
+                          unsigned_corners[i] < unsigned_corners[j] ? unsigned_corners[i] : unsigned_corners[j]});
 
     // pairs that differ in one bit, for every comparator bit of min and max
     for (int b = 0; b < 30; b++) begin
@@ -2451,6 +2462,11 @@
       cases.push_back('{1, 2, '{high, low, 0, 0}, $signed(low) < $signed(high) ? low : high});
       cases.push_back('{3, 2, '{low, high, 0, 0}, $signed(low) > $signed(high) ? low : high});
     end
+    for (int b = 0; b < 32; b++) begin
+      low  = 32'h5555_5555 & ~(32'd1 << b);
+      high = low | (32'd1 << b);
+      cases.push_back('{9, 2, '{b[0] ? low : high, b[0] ? high : low, 0, 0}, low});
+    end
 
     foreach (cases[c]) begin
       one = cases[c];
