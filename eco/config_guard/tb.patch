diff -ru a/tb/ruo_tb.sv b/tb/ruo_tb.sv
--- a/tb/ruo_tb.sv
+++ b/tb/ruo_tb.sv
@@ -29,6 +29,15 @@
   localparam int TRAFFIC_SWEEP     = 2;
   localparam int TRAFFIC_LOW_HALF  = 3;
 
+  localparam int OUTCOME_AUTO   = 0;
+  localparam int OUTCOME_EITHER = 1;
+  localparam int OUTCOME_OKAY   = 2;
+  localparam int OUTCOME_SLVERR = 3;
+
+  // STATUS.idle through a core reset, in core edges from each pin edge
+  localparam int IDLE_FALL_EDGE = 5;
+  localparam int IDLE_RISE_EDGE = 30;
+
   // ==========================================================================
   // Design under test
   // ==========================================================================
@@ -250,6 +259,23 @@
   int           accept_time[logic [63:0]];
   int           atomic_time[logic [63:0]];
 
+  // configuration guard as seen at the ports
+  bit           port_drain_all;
+  int           drain_set_edge;
+  int           drain_clear_edge;
+  int           drain_extra_beats;
+  int           drain_extra_edge;
+  int           reopen_accept_edge;
+  bit           reopen_check;
+  bit           closed_reported;
+  int           guard_idle;
+  int           guard_core_fall;
+  int           guard_core_rise;
+  int           last_accept_edge;
+  bit           bvalid_before;
+  bit           mbist_active;
+  int           config_outcome;
+
   // egress
   int           ready_percent;
   int           stall_left [2];
@@ -381,10 +407,21 @@
                        s_axi_awready, s_axi_wready, s_axi_arready));
     end
 
+    guard_edge();
+
     // ingress
     if (rx_valid && sampled_rx_ready === 1'b1) begin
       beat_pending      = 0;
       last_accept_cycle = cycle;
+      last_accept_edge  = cycle + 1;
+      if (guard_core_fall < 0)
+        guard_idle = -1;
+      if (port_drain_all && cycle + 1 > drain_set_edge) begin
+        drain_extra_beats++;
+        drain_extra_edge = cycle + 1;
+      end
+      if (!port_drain_all && drain_clear_edge >= 0 && reopen_accept_edge < 0)
+        reopen_accept_edge = cycle + 1;
       accept_count += 2;
       release_accepts++;
       if (watch_from >= 0 && cycle >= watch_from && watch_first_accept < 0)
@@ -590,6 +627,8 @@
     int          aw_delay;
     int          w_delay;
     int          not_before;
+    int          outcome;
+    int          predicted;
   } axi_request_t;
 
   axi_request_t write_queue[$];
@@ -615,6 +654,8 @@
   logic [31:0]  request_data[int];
   int           request_accept_cycle[int];
   int           request_end_cycle[int];
+  int           request_perform_cycle[int];
+  logic [1:0]   request_resp[int];
 
   function automatic void axi_idle_outputs();
     s_axi_awvalid = 1'b0;
@@ -653,11 +694,24 @@
 
   function automatic void finish_write(logic [1:0] resp);
     logic [1:0] expected;
+    string      guard;
     expected = model.mapped(write_now.address) ? RESP_OKAY : RESP_SLVERR;
+    guard    = "";
+    if (is_config_write(write_now)) begin
+      case (write_now.predicted)
+        OUTCOME_OKAY:   expected = RESP_OKAY;
+        OUTCOME_SLVERR: expected = RESP_SLVERR;
+        default:        expected = (resp === RESP_SLVERR) ? RESP_SLVERR : RESP_OKAY;
+      endcase
+      guard = request_perform_cycle.exists(write_now.id) ?
+              $sformatf(" (configuration write performed at edge %0d)", request_perform_cycle[write_now.id]) :
+              " (configuration write)";
+    end
     if (resp !== expected)
-      fail($sformatf("write to 0x%03h answered %b, expected %b", write_now.address, resp, expected));
+      fail($sformatf("write to 0x%03h answered %b, expected %b%s", write_now.address, resp, expected, guard));
     if (resp === RESP_OKAY)
       model.write(write_now.address, write_now.data, write_now.strobe);
+    request_resp[write_now.id] = resp;
     request_end_cycle[write_now.id] = cycle;
     request_done[write_now.id]      = 1;
     write_busy = 0;
@@ -673,6 +727,9 @@
       fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", read_now.address, data, expected_data));
     if ($isunknown(data))
       fail($sformatf("read of 0x%03h returned unknown bits 0x%08h", read_now.address, data));
+    if (read_now.address == ADDR_STATUS && data[0] === 1'b1 && port_drain_all && guard_core_fall < 0 &&
+        request_accept_cycle[read_now.id] >= drain_set_edge + 4)
+      guard_idle = 1;
     request_data[read_now.id]      = data;
     request_end_cycle[read_now.id] = cycle;
     request_done[read_now.id]      = 1;
@@ -773,6 +830,90 @@
   endfunction
 
   // ==========================================================================
+  // Configuration guard at the ports
+  // ==========================================================================
+
+  function automatic bit is_config_write(axi_request_t request);
+    if (request.address[11:2] == ADDR_RANGE_SHIFT[11:2])
+      return request.strobe[0];
+    return request.address[11:8] == 4'h1 && request.address[3:2] == 2'd2;
+  endfunction
+
+  // Outcome of a configuration write from the flags as the bench knows them
+  // before the edge at which the write is performed.
+  function automatic int guard_predict();
+    if (write_now.outcome != OUTCOME_AUTO)
+      return write_now.outcome;
+    if (!port_drain_all)
+      return OUTCOME_SLVERR;
+    if (guard_idle == 1)
+      return OUTCOME_OKAY;
+    if (guard_idle == 0)
+      return OUTCOME_SLVERR;
+    return OUTCOME_EITHER;
+  endfunction
+
+  // A write is performed at the axi_clk_out edge at which bvalid rises.
+  function automatic void write_performed();
+    request_perform_cycle[write_now.id] = cycle;
+    if (is_config_write(write_now))
+      write_now.predicted = guard_predict();
+    if (write_now.address[11:2] != ADDR_CTRL[11:2] || !write_now.strobe[0])
+      return;
+    if (write_now.data[0] && !port_drain_all) begin
+      port_drain_all     = 1;
+      drain_set_edge     = cycle;
+      drain_extra_beats  = 0;
+      drain_extra_edge   = -1;
+      reopen_check       = 0;
+      closed_reported    = 0;
+    end
+    else if (!write_now.data[0] && port_drain_all) begin
+      port_drain_all     = 0;
+      drain_clear_edge   = cycle;
+      reopen_accept_edge = -1;
+      reopen_check       = guard_idle == 1 && !mbist_active && guard_core_fall < 0 && !core_pin_low;
+    end
+  endfunction
+
+  // Called before every core edge. cycle is the edge just passed, and the
+  // samples were taken before edge cycle + 1.
+  function automatic void guard_edge();
+    // STATUS.idle through a core reset, as a write performed at an edge sees
+    // it. The flag changes at the edge given, so a write performed at that
+    // edge still sees the old value.
+    if (guard_core_fall >= 0 && cycle > guard_core_fall + IDLE_FALL_EDGE)
+      guard_idle = 0;
+    if (guard_core_rise >= 0 && cycle > guard_core_rise + IDLE_RISE_EDGE) begin
+      guard_idle      = (last_accept_edge <= guard_core_rise) ? 1 : -1;
+      guard_core_fall = -1;
+      guard_core_rise = -1;
+    end
+
+    if (sampled_bvalid === 1'b1 && !bvalid_before && write_busy && aw_done && w_done)
+      write_performed();
+    bvalid_before = sampled_bvalid === 1'b1;
+
+    // ingress closed by drain_all, one more beat allowed at the next edge
+    if (port_drain_all && cycle + 1 >= drain_set_edge + 2 && sampled_rx_ready !== 1'b0 && !closed_reported) begin
+      fail($sformatf("rx_ready %b at edge %0d, CTRL.drain_all set at edge %0d closes it from edge %0d",
+                     sampled_rx_ready, cycle + 1, drain_set_edge, drain_set_edge + 1));
+      closed_reported = 1;
+    end
+
+    // ingress reopened at the first edge after the clear
+    if (reopen_check && cycle + 1 == drain_clear_edge + 1 && sampled_rx_ready !== 1'b0)
+      fail($sformatf("rx_ready %b at edge %0d, the edge at which CTRL.drain_all was cleared",
+                     sampled_rx_ready, cycle + 1));
+    if (reopen_check && cycle + 1 == drain_clear_edge + 2) begin
+      if (sampled_rx_ready !== 1'b1)
+        fail($sformatf("rx_ready %b at edge %0d, CTRL.drain_all cleared at edge %0d opens it from edge %0d",
+                       sampled_rx_ready, cycle + 1, drain_clear_edge, drain_clear_edge + 1));
+      reopen_check = 0;
+    end
+  endfunction
+
+  // ==========================================================================
   // Test helpers
   // ==========================================================================
 
@@ -795,6 +936,8 @@
     request.aw_delay   = aw_delay;
     request.w_delay    = w_delay;
     request.not_before = not_before;
+    request.outcome    = config_outcome;
+    request.predicted  = OUTCOME_EITHER;
     write_queue.push_back(request);
     return request.id;
   endfunction
@@ -808,6 +951,8 @@
     request.aw_delay   = 0;
     request.w_delay    = 0;
     request.not_before = not_before;
+    request.outcome    = OUTCOME_AUTO;
+    request.predicted  = OUTCOME_EITHER;
     read_queue.push_back(request);
     return request.id;
   endfunction
@@ -865,11 +1010,13 @@
     logic [63:0] base;
     reductions = '{OP_ADD, OP_MIN, OP_FADD, OP_MAX, OP_OR, OP_FMIN, OP_FMAX, OP_FADD,
                    OP_ADD, OP_UMIN, OP_FADD, OP_OR, OP_FMIN, OP_FMAX, OP_FADD, OP_ADD};
+    open_guard("kernels");
     for (int k = 0; k < 16; k++) begin
       base = (k == 15) ? 64'hFFFF_FFFF_F800_0000 + 64'($urandom_range(0, 255) * 4)
                        : (64'(k + 1) << 40) + 64'($urandom());
       write_descriptor(k, reductions[k], 2'(k % 4), 8'h40 + 8'(k * 3), base);
     end
+    close_guard();
   endtask
 
   function automatic void traffic(int beats, int mode = TRAFFIC_RANDOM);
@@ -924,13 +1071,23 @@
     end
   endtask
 
-  task automatic drain_and_idle(string what);
-    step(4);
+  // Steps 1 and 2 of the configuration procedure. The sender may keep
+  // offering beats, which wait at the closed ingress.
+  task automatic open_guard(string what);
     write_reg(ADDR_CTRL, 32'd1);
     wait_idle(what);
+  endtask
+
+  task automatic close_guard();
     write_reg(ADDR_CTRL, 32'd0);
   endtask
 
+  task automatic drain_and_idle(string what);
+    step(4);
+    open_guard(what);
+    close_guard();
+  endtask
+
   task automatic check_counters(string what);
     logic [31:0] accepted;
     logic [31:0] combined;
@@ -962,6 +1119,9 @@
     rst_n             = 1'b0;
     core_pin_low      = 1;
     core_assert_cycle = cycle;
+    guard_core_fall   = cycle + 1;
+    guard_core_rise   = -1;
+    reopen_check      = 0;
     span_pin_fell(0);
   endfunction
 
@@ -969,6 +1129,7 @@
     rst_n              = 1'b1;
     core_pin_low       = 0;
     core_release_cycle = cycle;
+    guard_core_rise    = cycle + 1;
     span_pin_rose(0);
   endfunction
 
@@ -978,6 +1139,8 @@
     axi_rst_n        = 1'b0;
     axi_pin_low      = 1;
     axi_assert_cycle = cycle;
+    port_drain_all   = 0;
+    reopen_check     = 0;
     span_pin_fell(1);
     if (master_reset_edges == 0)
       axi_master_reset();
@@ -1026,12 +1189,20 @@
   endtask
 
   // Offers traffic across the release and expects a beat to be taken soon.
+  // A core reset alone keeps CTRL.drain_all, so an ingress closed by it
+  // must stay closed until the bench clears it.
   task automatic expect_ingress_back(string what);
     int start;
-    start = cycle;
     release_accepts = 0;
     if (beat_queue.size() == 0 && !beat_pending)
       push_beat(pack_update(28'h12345, 32'd7, 4'd0), pack_update(28'h54321, 32'd9, 4'd8));
+    if (port_drain_all) begin
+      step(RELEASE_LIMIT);
+      if (release_accepts != 0)
+        fail($sformatf("%s: beat accepted after the reset while CTRL.drain_all was 1", what));
+      close_guard();
+    end
+    start = cycle;
     while (release_accepts == 0) begin
       step();
       if (cycle - start > RELEASE_LIMIT) begin
@@ -1336,6 +1507,20 @@
     checks_on = 1;
   endtask
 
+  // The guard's cases follow a released run in the same simulation, since
+  // the sign-off command takes at most 12 runs. They start after a joint
+  // reset of the minimum length with the engine empty, as after power-on.
+  task automatic restart(string what);
+    traffic_left  = 0;
+    wait_traffic_done(4000);
+    drain_and_idle(what);
+    wait_axi_idle();
+    ready_percent = 100;
+    joint_reset(0, 0);
+    wait_span_done();
+    step(RELEASE_LIMIT);
+  endtask
+
   task automatic setup(string what);
     logic [31:0] data;
     check_defaults(what);
@@ -1586,9 +1771,12 @@
 
   task automatic test_descriptor();
     setup("descriptor");
+    open_guard("descriptor");
     write_reg(ADDR_RANGE_SHIFT, 32'd5);
+    close_guard();
 
-    // kernel 7 written word by word while other kernels run
+    // Kernel 7 has its base written while other kernels run, and is
+    // committed with the sender still offering beats at the closed ingress.
     allow_kernels(16'hFF7F);
     traffic(1500);
     step(200);
@@ -1596,7 +1784,11 @@
     step(40);
     write_reg(ADDR_KDT + 12'h074, 32'h0000_0B80);
     step(40);
+    open_guard("descriptor commit under traffic");
+    if (traffic_left == 0 || !beat_pending)
+      fail("descriptor: sender not offering beats while the guard was open");
     write_reg(ADDR_KDT + 12'h078, {16'd0, 8'hE7, 2'b00, 2'd1, 1'b0, OP_FMAX});
+    close_guard();
     expect_reg(ADDR_KDT + 12'h070, 32'd0, "descriptor");
     expect_reg(ADDR_KDT + 12'h078, 32'd0, "descriptor");
     wait_traffic_done(8000);
@@ -1606,10 +1798,12 @@
     wait_traffic_done(4000);
 
     // kernel 2 from FP32 add to int32 OR, kernel 0 from add to max in place
-    drain_and_idle("descriptor");
+    step(4);
+    open_guard("descriptor");
     write_descriptor(2, OP_OR, 2'd3, 8'hC2, 64'h0000_2200_0000_0008);
     write_descriptor(0, OP_MAX, 2'd2, 8'hC0, model.desc_base[0]);
     write_reg(ADDR_RANGE_SHIFT, 32'd0);
+    close_guard();
     traffic(1500);
     wait_traffic_done(8000);
     drain_and_idle("descriptor");
@@ -1682,7 +1876,9 @@
     logic [31:0] data;
 
     setup("core_reset");
+    open_guard("core_reset");
     write_reg(ADDR_RANGE_SHIFT, 32'd3);
+    close_guard();
     write_reg(ADDR_AGE_LIMIT, 32'd20);
     write_reg(ADDR_LOW_WATER, 32'd6);
     ready_percent = 70;
@@ -1850,7 +2046,9 @@
 
     // shadow cleared, only the high word rewritten
     write_reg(ADDR_KDT + 12'h094, 32'h0000_0033);
+    open_guard("axi_reset");
     write_reg(ADDR_KDT + 12'h098, {16'd0, 8'h99, 2'b00, 2'd2, 1'b0, OP_ADD});
+    close_guard();
     allow_kernels(16'h0200);
     traffic(200);
     wait_traffic_done(2000);
@@ -1972,6 +2170,7 @@
         what      = $sformatf("reset kind %0d offset %0d", kind, offset);
         shift     = 5'($urandom_range(1, 27));
         handshake = -1;
+        open_guard(what);
         if (offset < 0) begin
           handshake = axi_edge_from(cycle + 8);
           write_id  = write_start(ADDR_RANGE_SHIFT, {27'd0, shift}, 4'hF, 0, 0, handshake - 2);
@@ -2015,6 +2214,7 @@
       fields    = {16'd0, opcode, 2'b00, 2'd2, 1'b0, reduction};
       write_reg(ADDR_KDT + 12'h0D0, base[31:0]);
       write_reg(ADDR_KDT + 12'h0D4, base[63:32]);
+      open_guard(what);
       handshake = -1;
       if (offset < 0) begin
         handshake = axi_edge_from(cycle + 8);
@@ -2038,10 +2238,12 @@
         if (handshake >= 0 && request_accept_cycle[write_id] != handshake)
           fail($sformatf("%s: commit taken at edge %0d, expected %0d", what, request_accept_cycle[write_id],
                          handshake));
-        if (request_accept_cycle[write_id] >= last_close_edge - 2) begin
-          $display("INFO %s: commit taken %0d edges before the readys closed, written again", what,
-                   last_close_edge - request_accept_cycle[write_id]);
+        if (request_accept_cycle[write_id] >= last_close_edge - 2 || request_resp[write_id] !== RESP_OKAY) begin
+          $display("INFO %s: commit taken %0d edges before the readys closed, answered %b, written again", what,
+                   last_close_edge - request_accept_cycle[write_id], request_resp[write_id]);
+          open_guard(what);
           write_descriptor(13, reduction, 2'd2, opcode, base);
+          close_guard();
         end
       end
       descriptor_probe(4'd13, what);
@@ -2052,7 +2254,9 @@
     // phases of axi_clk_out at each pin
     gaps = '{'{0, 0}, '{0, 0}, '{4, 4}, '{3, -5}, '{-4, -4}, '{-5, 3},
              '{2, 1}, '{-1, -2}, '{0, 5}, '{0, -3}, '{4, 0}, '{-3, 0}};
+    open_guard("joint resets");
     write_reg(ADDR_RANGE_SHIFT, 32'd0);
+    close_guard();
     ready_percent = 70;
     traffic(100000);
     foreach (gaps[i]) begin
@@ -2069,10 +2273,12 @@
     // random start states
     for (int kind = 0; kind < 5; kind++) begin
       what = $sformatf("random start, reset kind %0d", kind);
+      open_guard(what);
       if (kind == 0)
         write_reg(ADDR_RANGE_SHIFT, $urandom_range(0, 31));
       else
         write_reg(ADDR_RANGE_SHIFT, 32'd0);
+      close_guard();
       write_reg(ADDR_AGE_LIMIT, $urandom_range(1, 255));
       write_reg(ADDR_LOW_WATER, $urandom_range(0, 16));
       write_reg(ADDR_CTRL, $urandom_range(0, 1));
@@ -2126,13 +2332,14 @@
     response_percent = 100;
 
     // Atomics held in egress keep STATUS.idle low once the banks are empty.
+    // The beats go in before drain_all closes the ingress.
     ready_percent = 0;
-    write_reg(ADDR_CTRL, 32'd1);
     push_beat(pack_update(vid_for_hash(28'h0314159, model.range_shift[4:0], 8'h40), 32'd1, 4'd0),
               pack_update(vid_for_hash(28'h0271828, model.range_shift[4:0], 8'h42), 32'd2, 4'd0));
     push_beat(pack_update(vid_for_hash(28'h0161803, model.range_shift[4:0], 8'h81), 32'd3, 4'd0),
               pack_update(vid_for_hash(28'h0141421, model.range_shift[4:0], 8'h83), 32'd4, 4'd0));
     wait_traffic_done(200);
+    write_reg(ADDR_CTRL, 32'd1);
     step(200);
     read_reg(ADDR_STATUS, status);
     if (status[0] !== 1'b0)
@@ -2379,9 +2586,11 @@
     expect_reg(ADDR_AGE_LIMIT, 32'h0000_00AB, "strobe 1110");
     write_reg(ADDR_AGE_LIMIT, 32'h0000_0034, 4'b0000);
     expect_reg(ADDR_AGE_LIMIT, 32'h0000_00AB, "strobe 0000");
+    open_guard("field width");
     write_reg(ADDR_RANGE_SHIFT, 32'hFFFF_FFE7);
     expect_reg(ADDR_RANGE_SHIFT, 32'h0000_0007, "field width");
     write_reg(ADDR_RANGE_SHIFT, 32'd0);
+    close_guard();
 
     // address before data, data before address
     ids.push_back(write_start(ADDR_LOW_WATER, 32'd7, 4'hF, 0, 5));
@@ -2408,9 +2617,11 @@
     // special values through the engine, one atomic per key
     write_reg(ADDR_AGE_LIMIT, 32'd0);
     write_reg(ADDR_LOW_WATER, 32'd0);
+    open_guard("special values");
     write_descriptor(5, OP_FMIN, 2'd2, 8'h55, 64'h0000_0600_0000_0000);
     write_descriptor(6, OP_FMAX, 2'd2, 8'h66, 64'h0000_0700_0000_0000);
     write_descriptor(2, OP_FADD, 2'd2, 8'h22, 64'h0000_0300_0000_0000);
+    close_guard();
     cases.push_back('{5,  2, '{32'h7FC0_0000, 32'h4040_0000, 0, 0}, 32'h4040_0000});
     cases.push_back('{5,  2, '{32'h4040_0000, 32'h7F80_0001, 0, 0}, 32'h4040_0000});
     cases.push_back('{5,  2, '{32'h7F80_0001, 32'hFFC0_0001, 0, 0}, FP_QNAN});
@@ -2596,6 +2807,465 @@
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // Ingress closed by CTRL.drain_all under offered traffic (drain_close)
+  // --------------------------------------------------------------------------
+
+  // Vertices whose lane differs between two shifts, in every kernel, so that
+  // an update hashed with the wrong shift leaves on the wrong lane.
+  task automatic push_shift_probe(logic [4:0] shift, logic [4:0] other, int beats);
+    logic [27:0] vid;
+    for (int i = 0; i < beats; i++) begin
+      for (int tries = 0; tries < 64; tries++) begin
+        vid = 28'($urandom());
+        if (lane_of(vid, shift) != lane_of(vid, other))
+          break;
+      end
+      push_beat(pack_update(vid, random_operand(model.desc_reduction[i % 16]), 4'(i % 16)),
+                pack_update(vid ^ 28'h0000200, random_operand(model.desc_reduction[(i + 7) % 16]), 4'((i + 7) % 16)));
+    end
+  endtask
+
+  // A shift below 28 that differs from the one in force.
+  function automatic logic [4:0] next_shift(int distance);
+    return 5'((int'(model.range_shift[4:0]) + distance) % 28);
+  endfunction
+
+  task automatic test_drain_close();
+    string       what;
+    logic [4:0]  shift;
+    logic [4:0]  old_shift;
+    int          accepted_before;
+
+    setup("drain_close");
+    for (int round = 0; round < 6; round++) begin
+      what          = $sformatf("drain_close round %0d", round);
+      ready_percent = (round % 3 == 2) ? 60 : 100;
+      traffic(100000);
+      step(150 + $urandom_range(0, 9));
+
+      // close while the sender offers a beat in every cycle
+      write_reg(ADDR_CTRL, 32'd1);
+      if (ready_percent == 100 && (drain_extra_beats != 1 || drain_extra_edge != drain_set_edge + 1))
+        fail($sformatf("%s: %0d beats taken after CTRL.drain_all was set at edge %0d (last at edge %0d), expected one at edge %0d",
+                       what, drain_extra_beats, drain_set_edge, drain_extra_edge, drain_set_edge + 1));
+      else if (drain_extra_beats > 1)
+        fail($sformatf("%s: %0d beats taken after CTRL.drain_all was set", what, drain_extra_beats));
+
+      // idle reached with beats still offered, every update sent once
+      accepted_before = accept_count;
+      wait_idle(what);
+      if (!beat_pending || rx_valid !== 1'b1)
+        fail($sformatf("%s: sender not offering a beat when STATUS.idle was read", what));
+      if (accept_count != accepted_before)
+        fail($sformatf("%s: %0d updates accepted while the ingress was closed", what, accept_count - accepted_before));
+      check_counters(what);
+
+      // new shift while closed, then reopen
+      old_shift = model.range_shift[4:0];
+      shift     = 5'($urandom_range(0, 12));
+      write_reg(ADDR_RANGE_SHIFT, {27'd0, shift});
+      expect_reg(ADDR_RANGE_SHIFT, {27'd0, shift}, what);
+      traffic_left = 0;
+      push_shift_probe(shift, (shift == old_shift) ? shift + 5'd1 : old_shift, 8);
+      close_guard();
+      if (ready_percent == 100 && reopen_accept_edge != drain_clear_edge + 2)
+        fail($sformatf("%s: first beat after the clear at edge %0d taken at edge %0d, expected %0d", what,
+                       drain_clear_edge, reopen_accept_edge, drain_clear_edge + 2));
+      wait_traffic_done(2000);
+    end
+
+    ready_percent = 100;
+    drain_and_idle("drain_close");
+    check_counters("drain_close");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Configuration writes with the guard closed (config_refused)
+  // --------------------------------------------------------------------------
+
+  // A refused commit of kernel 4 would change its base and opcode, so its
+  // atomics would match no accepted update.
+  task automatic refused_writes(logic [4:0] shift, string what);
+    logic [4:0] kept;
+    kept           = model.range_shift[4:0];
+    config_outcome = OUTCOME_SLVERR;
+    write_reg(ADDR_RANGE_SHIFT, {27'd0, shift});
+    write_reg(ADDR_KDT + 12'h048, {16'd0, 8'hD4, 2'b00, 2'd3, 1'b0, OP_ADD});
+    config_outcome = OUTCOME_AUTO;
+    expect_reg(ADDR_RANGE_SHIFT, {27'd0, kept}, what);
+
+    // byte 0 not written, so not a configuration write
+    write_reg(ADDR_RANGE_SHIFT, 32'hFFFF_FF00 | 32'(shift), 4'b1110);
+    write_reg(ADDR_RANGE_SHIFT, 32'(shift), 4'b0000);
+    expect_reg(ADDR_RANGE_SHIFT, {27'd0, kept}, what);
+  endtask
+
+  task automatic test_config_refused();
+    logic [31:0] status;
+    logic [63:0] base;
+    logic [4:0]  shift;
+    int          id;
+    int          okay_seen;
+    int          refused_seen;
+    int          kid;
+
+    setup("config_refused");
+
+    // drain_all 0 on an idle engine
+    refused_writes(5'd9, "drain_all 0, idle");
+    push_shift_probe(5'd0, 5'd9, 12);
+    wait_traffic_done(2000);
+
+    // drain_all 0 under traffic, other registers written as before
+    traffic(100000);
+    step(100);
+    refused_writes(5'd13, "drain_all 0, traffic");
+    base = 64'h0000_4400_0000_0000 + 64'($urandom());
+    write_reg(ADDR_KDT + 12'h040, base[31:0]);
+    write_reg(ADDR_KDT + 12'h0A4, base[63:32]);
+    write_reg(ADDR_AGE_LIMIT, 32'd33);
+    expect_reg(ADDR_AGE_LIMIT, 32'd33, "AGE_LIMIT while closed");
+    write_reg(ADDR_LOW_WATER, 32'd7);
+    expect_reg(ADDR_LOW_WATER, 32'd7, "LOW_WATER while closed");
+    write_reg(ADDR_CTRL, 32'd0);
+    expect_reg(ADDR_CTRL, 32'd0, "CTRL while closed");
+    step(200);
+
+    // drain_all 1 with atomics held in egress, so the engine stays busy
+    ready_percent = 0;
+    step(100);
+    write_reg(ADDR_CTRL, 32'd1);
+    step(100);
+    read_reg(ADDR_STATUS, status);
+    if (status[0] !== 1'b0)
+      fail("STATUS.idle set while egress holds atomics");
+    refused_writes(5'd17, "drain_all 1, busy");
+    write_reg(ADDR_AGE_LIMIT, 32'd64);
+    write_reg(ADDR_LOW_WATER, 32'd4);
+    expect_reg(ADDR_AGE_LIMIT, 32'd64, "AGE_LIMIT while busy");
+    read_reg(ADDR_STATUS, status);
+    if (status[0] !== 1'b0)
+      fail("STATUS.idle set while egress holds atomics");
+    ready_percent = 100;
+    wait_idle("config_refused");
+    write_reg(ADDR_RANGE_SHIFT, 32'h0000_0015, 4'b1110);
+    expect_reg(ADDR_RANGE_SHIFT, 32'd0, "byte 0 not written with the guard open");
+    close_guard();
+
+    // traffic still hashed with the old shift and the old kernel 4
+    traffic_left = 0;
+    push_shift_probe(5'd0, 5'd17, 12);
+    wait_traffic_done(4000);
+    drain_and_idle("config_refused old configuration");
+
+    // the shadow written while closed is the one the next commit takes
+    open_guard("config_refused commit");
+    write_reg(ADDR_KDT + 12'h048, {16'd0, 8'hD4, 2'b00, 2'd3, 1'b0, OP_ADD});
+    close_guard();
+    if (model.desc_base[4] !== base)
+      fail($sformatf("descriptor 4 base 0x%016h in the reference, expected the shadow 0x%016h", model.desc_base[4], base));
+    push_shift_probe(5'd0, 5'd1, 12);
+    wait_traffic_done(2000);
+    drain_and_idle("config_refused new kernel 4");
+
+    // Writes that meet the guard as it opens. Each shift write is read back,
+    // so a response that disagrees with the effect shows, and once one is
+    // taken the guard must stay open.
+    for (int round = 0; round < 8; round++) begin
+      traffic(100000);
+      step(100 + round);
+      write_reg(ADDR_CTRL, 32'd1);
+      okay_seen    = 0;
+      refused_seen = 0;
+      config_outcome = OUTCOME_EITHER;
+      for (int i = 0; i < 40 && okay_seen < 2; i++) begin
+        shift = next_shift(1 + (i % 3));
+        step(round % 4);
+        id = write_start(ADDR_RANGE_SHIFT, {27'd0, shift});
+        wait_request(id);
+        if (request_resp[id] === RESP_OKAY)
+          okay_seen++;
+        else if (okay_seen != 0)
+          fail($sformatf("guard round %0d: write %0d refused after an earlier one was taken", round, i));
+        else
+          refused_seen++;
+        expect_reg(ADDR_RANGE_SHIFT, model.range_shift, $sformatf("guard round %0d write %0d", round, i));
+      end
+      config_outcome = OUTCOME_AUTO;
+      if (okay_seen == 0)
+        fail($sformatf("guard round %0d: no shift write taken while draining", round));
+      $display("INFO guard round %0d: %0d shift writes refused before the guard opened", round, refused_seen);
+
+      // one commit at a round-dependent delay after drain_all, either outcome
+      kid = 3 + 8 * (round % 2);
+      write_reg(ADDR_CTRL, 32'd0);
+      traffic_left = 0;
+      wait_traffic_done(2000);
+      step(20);
+      write_reg(ADDR_CTRL, 32'd1);
+      step(round * 3);
+      config_outcome = OUTCOME_EITHER;
+      write_reg(ADDR_KDT + 12'h008 + 12'(16 * kid), {16'd0, 8'h80 + 8'(round), 2'b00, 2'(round % 4), 1'b0,
+                                                      model.desc_reduction[kid]});
+      config_outcome = OUTCOME_AUTO;
+      wait_idle("guard commit");
+      close_guard();
+      for (int i = 0; i < 6; i++)
+        push_beat(pack_update(28'($urandom()), $urandom(), 4'(kid)), pack_update(28'($urandom()), $urandom(), 4'(kid)));
+      wait_traffic_done(2000);
+      drain_and_idle("guard commit");
+    end
+
+    // a write just after drain_all is cleared is refused
+    open_guard("config_refused close");
+    close_guard();
+    refused_writes(5'd3, "just after the clear");
+    drain_and_idle("config_refused");
+    check_counters("config_refused");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Configuration writes around resets (config_after_reset)
+  // --------------------------------------------------------------------------
+
+  // Places a configuration write so that it is performed at the given core
+  // edge, and checks that it was.
+  task automatic placed_config_write(logic [11:0] address, logic [31:0] data, int perform_edge, int outcome,
+                                     string what);
+    int id;
+    config_outcome = outcome;
+    id             = write_start(address, data, 4'hF, 0, 0, perform_edge - 4);
+    config_outcome = OUTCOME_AUTO;
+    wait_request(id, 200);
+    if (!request_perform_cycle.exists(id))
+      fail($sformatf("%s: write not performed", what));
+    else if (request_perform_cycle[id] != perform_edge)
+      fail($sformatf("%s: write performed at edge %0d, planned for %0d", what, request_perform_cycle[id],
+                     perform_edge));
+    else
+      $display("INFO %s: performed at edge %0d, answered %b", what, perform_edge, request_resp[id]);
+  endtask
+
+  task automatic test_config_after_reset();
+    string       what;
+    int          edge0;
+    int          rise;
+    int          id;
+    int          target;
+    logic [4:0]  shift;
+    logic [31:0] fields;
+
+    setup("config_after_reset");
+    traffic_left = 0;
+
+    // a configuration write offered in the first cycle after each reset
+    for (int kind = 0; kind < 3; kind++)
+      for (int phase = 0; phase < 2; phase++) begin
+        what = $sformatf("first write after a %s reset, edge 0 %s an axi_clk_out edge",
+                         kind == 0 ? "core" : kind == 1 ? "AXI" : "joint", phase ? "on" : "off");
+        open_guard(what);
+        shift = next_shift(3);
+        edge0 = plan_edge0(6, phase == 1);
+        step_to_edge0(edge0);
+        pulse_resets(kind);
+        config_outcome = OUTCOME_SLVERR;
+        if (phase == 0)
+          id = write_start(ADDR_RANGE_SHIFT, {27'd0, shift});
+        else
+          id = write_start(ADDR_KDT + 12'h0E8, {16'd0, 8'hEE, 2'b00, 2'd1, 1'b0, OP_OR});
+        config_outcome = OUTCOME_AUTO;
+        expect_first_edge(id, what);
+        expect_reg(ADDR_CTRL, (kind == 0) ? 32'd1 : 32'd0, what);
+        expect_reg(ADDR_RANGE_SHIFT, model.range_shift, what);
+        expect_ingress_back(what);
+        push_shift_probe(5'd0, 5'd3, 4);
+        descriptor_probe(4'd14, what);
+        check_counters(what);
+      end
+
+    // STATUS.idle after a core reset: refused up to edge 30, taken from 31
+    for (int i = 0; i < 8; i++) begin
+      target = 29 + (i % 4);
+      what   = $sformatf("%s performed at edge %0d after rst_n rises", i < 4 ? "RANGE_SHIFT" : "KDT_CONFIG", target);
+      open_guard(what);
+      core_reset_assert();
+      step(RESET_CYCLES);
+      if (axi_edge_from(cycle + 1 + target) != cycle + 1 + target)
+        step();
+      core_reset_release();
+      rise = cycle + 1;
+      if (i < 4) begin
+        shift = next_shift(5);
+        placed_config_write(ADDR_RANGE_SHIFT, {27'd0, shift}, rise + target,
+                            target <= IDLE_RISE_EDGE ? OUTCOME_SLVERR : OUTCOME_OKAY, what);
+        expect_reg(ADDR_RANGE_SHIFT, model.range_shift, what);
+      end
+      else begin
+        fields = {16'd0, 8'hA0 + 8'(i), 2'b00, 2'(i % 4), 1'b0, OP_ADD};
+        placed_config_write(ADDR_KDT + 12'h0E8, fields, rise + target,
+                            target <= IDLE_RISE_EDGE ? OUTCOME_SLVERR : OUTCOME_OKAY, what);
+      end
+      expect_ingress_back(what);
+      descriptor_probe(4'd14, what);
+      push_shift_probe(model.range_shift[4:0], next_shift(1), 4);
+      wait_traffic_done(2000);
+      drain_and_idle(what);
+    end
+
+    // A write in flight as a core reset begins, performed at edges 1 to 6.
+    // A commit taken in the last two cycles before the readys close can be
+    // answered OKAY and still be lost to the reset, as the interface allows,
+    // so such a commit is written again.
+    for (int i = 0; i < 12; i++) begin
+      target = 1 + (i % 6);
+      what   = $sformatf("%s performed at edge %0d after rst_n falls", i < 6 ? "RANGE_SHIFT" : "KDT_CONFIG", target);
+      open_guard(what);
+      edge0  = plan_edge0(8, ((target % 2) == 0));
+      shift  = next_shift(7);
+      fields = {16'd0, 8'hC0 + 8'(i), 2'b00, 2'(i % 4), 1'b0, OP_OR};
+      if (i < 6)
+        id = write_start(ADDR_RANGE_SHIFT, {27'd0, shift}, 4'hF, 0, 0, edge0 + target - 4);
+      else
+        id = write_start(ADDR_KDT + 12'h0E8, fields, 4'hF, 0, 0, edge0 + target - 4);
+      step_to_edge0(edge0);
+      core_reset_assert();
+      step(RESET_CYCLES);
+      core_reset_release();
+      wait_request(id, 200);
+      if (!request_perform_cycle.exists(id) || request_perform_cycle[id] != edge0 + target)
+        fail($sformatf("%s: write not performed at edge %0d", what, edge0 + target));
+      else
+        $display("INFO %s: answered %b", what, request_resp[id]);
+      expect_reg(ADDR_RANGE_SHIFT, model.range_shift, what);
+      expect_ingress_back(what);
+      wait_span_done();
+      if (i >= 6 && request_resp[id] === RESP_OKAY && request_accept_cycle[id] >= last_close_edge - 2) begin
+        $display("INFO %s: commit taken %0d edges before the readys closed, written again", what,
+                 last_close_edge - request_accept_cycle[id]);
+        open_guard(what);
+        write_reg(ADDR_KDT + 12'h0E8, fields);
+        close_guard();
+      end
+      descriptor_probe(4'd14, what);
+      push_shift_probe(model.range_shift[4:0], next_shift(1), 4);
+      wait_traffic_done(2000);
+      drain_and_idle(what);
+    end
+    check_counters("config_after_reset");
+  endtask
+
+  // --------------------------------------------------------------------------
+  // MBIST and the guard (mbist_guard)
+  // --------------------------------------------------------------------------
+
+  // Starts a run with traffic offered and polls it to the end. A
+  // configuration write is made once the run shows busy, and a clear of
+  // drain_all when asked.
+  task automatic guard_mbist_run(string what, bit clear_during, int write_outcome);
+    int          id;
+    int          start;
+    int          done_cycle;
+    int          busy_cycle;
+    bit          written;
+    logic [31:0] status;
+    logic [4:0]  shift;
+
+    mbist_active       = 1;
+    id                 = write_start(ADDR_MBIST_CTRL, 32'd1);
+    wait_request(id);
+    start              = request_accept_cycle[id];
+    watch_from         = start + QUIET_DELAY;
+    watch_first_accept = -1;
+    done_cycle         = -1;
+    busy_cycle         = -1;
+    written            = 0;
+    while (done_cycle < 0) begin
+      id = read_start(ADDR_STATUS);
+      wait_request(id);
+      status = request_data[id];
+      if (status[1] === 1'b1) begin
+        busy_cycle = request_accept_cycle[id];
+        if (port_drain_all && status[0] !== 1'b1 && write_outcome == OUTCOME_OKAY)
+          fail($sformatf("%s: STATUS.idle low during a run on an idle engine, STATUS 0x%08h", what, status));
+        if (!written) begin
+          written = 1;
+          if (clear_during)
+            write_reg(ADDR_CTRL, 32'd0);
+          shift          = next_shift(11);
+          config_outcome = write_outcome;
+          write_reg(ADDR_RANGE_SHIFT, {27'd0, shift});
+          write_reg(ADDR_KDT + 12'h0C8, {16'd0, 8'hC7, 2'b00, 2'd1, 1'b0, OP_MAX});
+          config_outcome = OUTCOME_AUTO;
+          read_reg(ADDR_STATUS, status);
+          if (status[1] !== 1'b1)
+            fail($sformatf("%s: run ended before the configuration writes were checked", what));
+        end
+      end
+      if (status[2] === 1'b1) begin
+        done_cycle = request_end_cycle[id];
+        if (status[3:1] !== 3'b110)
+          fail($sformatf("%s: STATUS 0x%08h at the end of the run, expected done and pass", what, status));
+      end
+      if (cycle - start > 20000) begin
+        fail($sformatf("%s: MBIST not done within 20000 cycles", what));
+        finish_bench();
+      end
+    end
+    mbist_active = 0;
+    watch_from   = -1;
+    if (!written)
+      fail($sformatf("%s: STATUS.mbist_busy never seen", what));
+    if (done_cycle - start >= 5000)
+      fail($sformatf("%s: MBIST took %0d core cycles, limit 4999", what, done_cycle - start));
+    if (watch_first_accept >= 0 && watch_first_accept < busy_cycle)
+      fail($sformatf("%s: beat accepted %0d cycles after the start while STATUS still showed busy", what,
+                     watch_first_accept - start));
+    expect_reg(ADDR_RANGE_SHIFT, model.range_shift, what);
+    $display("INFO %s: done %0d cycles after the start", what, done_cycle - start);
+  endtask
+
+  task automatic test_mbist_guard();
+    int accepts_before;
+
+    setup("mbist_guard");
+
+    // start with drain_all 1, configuration taken during the run, ingress
+    // closed after it until drain_all is cleared
+    traffic(100000);
+    step(200);
+    open_guard("mbist_guard start closed");
+    guard_mbist_run("start with drain_all 1", 0, OUTCOME_OKAY);
+    release_accepts = 0;
+    step(RELEASE_LIMIT);
+    if (release_accepts != 0)
+      fail("beat accepted after a run started with drain_all 1 before drain_all was cleared");
+    close_guard();
+    if (reopen_accept_edge != drain_clear_edge + 2)
+      fail($sformatf("first beat after the clear at edge %0d taken at edge %0d, expected %0d", drain_clear_edge,
+                     reopen_accept_edge, drain_clear_edge + 2));
+    step(300);
+
+    // drain_all cleared during the run, later writes refused
+    open_guard("mbist_guard clear during");
+    guard_mbist_run("drain_all cleared during the run", 1, OUTCOME_SLVERR);
+    accepts_before = accept_count;
+    step(RELEASE_LIMIT);
+    if (accept_count == accepts_before)
+      fail("no beat accepted after a run during which drain_all was cleared");
+    step(300);
+
+    // drain_all 0 throughout
+    guard_mbist_run("drain_all 0 throughout", 0, OUTCOME_SLVERR);
+    step(300);
+
+    traffic_left = 0;
+    wait_traffic_done(2000);
+    push_shift_probe(model.range_shift[4:0], next_shift(11), 8);
+    descriptor_probe(4'd12, "mbist_guard");
+    check_counters("mbist_guard");
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -2647,6 +3317,21 @@
     slave_aw_taken      = 0;
     slave_w_taken       = 0;
     slave_ar_taken      = 0;
+    port_drain_all      = 0;
+    drain_set_edge      = -1;
+    drain_clear_edge    = -1;
+    drain_extra_beats   = 0;
+    drain_extra_edge    = -1;
+    reopen_accept_edge  = -1;
+    reopen_check        = 0;
+    closed_reported     = 0;
+    guard_idle          = -1;
+    guard_core_fall     = -1;
+    guard_core_rise     = -1;
+    last_accept_edge    = -1;
+    bvalid_before       = 0;
+    mbist_active        = 0;
+    config_outcome      = OUTCOME_AUTO;
     hold_b              = 0;
     hold_r              = 0;
     record_times        = 0;
@@ -2716,16 +3401,20 @@
     case (test_name)
       "workload":     test_workload();
       "hot":          test_hot();
-      "mbist":        test_mbist();
+      "mbist":        begin test_mbist(); restart("mbist"); test_mbist_guard(); end
       "mbist_fault":  test_mbist_fault();
       "descriptor":   test_descriptor();
       "core_reset":   test_core_reset();
       "axi_reset":    test_axi_reset();
-      "resets":       test_resets();
-      "backpressure": test_backpressure();
+      "resets":       begin test_resets(); restart("resets"); test_config_after_reset(); end
+      "backpressure": begin test_backpressure(); restart("backpressure"); test_drain_close(); end
       "aged":         test_aged();
       "sweep":        test_sweep();
-      "errors":       test_errors();
+      "errors":       begin test_errors(); restart("errors"); test_config_refused(); end
+      "drain_close":        test_drain_close();
+      "config_refused":     test_config_refused();
+      "config_after_reset": test_config_after_reset();
+      "mbist_guard":        test_mbist_guard();
       default:        fail($sformatf("unknown run name %s", test_name));
     endcase
 
diff -ru a/tb/ruo_xcheck_tb.sv b/tb/ruo_xcheck_tb.sv
--- a/tb/ruo_xcheck_tb.sv
+++ b/tb/ruo_xcheck_tb.sv
@@ -15,6 +15,7 @@
   localparam int DRAIN_CYCLES    = 200;
   localparam int AXI_LIMIT       = 64;
   localparam int WATCHDOG_CYCLES = 20000;
+  localparam int IDLE_POLLS      = 32;
   localparam int OUTPUTS         = 9;
 
   // The divider phase is set as the synchronized joint reset ends, a few
@@ -118,6 +119,8 @@
   int     protocol_errors = 0;
   int     beats_accepted  = 0;
   int     atomics_sent    = 0;
+  logic [1:0]  last_bresp;
+  logic [31:0] last_rdata;
 
   function automatic logic [OUTPUTS-1:0] control_outputs();
     return {axi_clk_out, s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready,
@@ -183,6 +186,7 @@
       if (address_taken) s_axi_awvalid = 1'b0;
       if (data_taken)    s_axi_wvalid  = 1'b0;
     end
+    last_bresp = s_axi_bresp;
     @(negedge axi_clk_out);
     s_axi_awvalid = 1'b0;
     s_axi_wvalid  = 1'b0;
@@ -208,6 +212,7 @@
         @(negedge axi_clk_out);
       end
     end
+    last_rdata = s_axi_rdata;
     @(negedge axi_clk_out);
     s_axi_arvalid = 1'b0;
     s_axi_rready  = 1'b0;
@@ -236,14 +241,32 @@
     rx_valid = 1'b0;
   endtask
 
+  // Descriptors are committed only with CTRL.drain_all set and the engine
+  // idle, as the interface's configuration procedure gives.
   task automatic program_kernels();
+    int polls = 0;
+    axi_write(12'h000, 32'h1);
+    last_rdata = '0;
+    while (last_rdata[0] !== 1'b1) begin
+      if (polls++ == IDLE_POLLS) begin
+        $display("ERROR STATUS.idle not set after %0d reads", IDLE_POLLS);
+        protocol_errors++;
+        break;
+      end
+      axi_read(12'h004);
+    end
     for (int kernel = 0; kernel < 4; kernel++) begin
       logic [11:0] base;
       base = 12'h100 + 12'(16 * kernel);
       axi_write(base,         32'h0010_0000 * (kernel + 1));
       axi_write(base + 12'h4, 32'h0);
       axi_write(base + 12'h8, {16'h0, 8'(8'h40 + kernel), 2'b0, 2'd2, 1'b0, 3'(kernel == 3 ? 4 : kernel)});
+      if (last_bresp !== 2'b00) begin
+        $display("ERROR commit of kernel %0d answered %b", kernel, last_bresp);
+        protocol_errors++;
+      end
     end
+    axi_write(12'h000, 32'h0);
   endtask
 
   initial begin
