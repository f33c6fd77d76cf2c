diff -ruN a/tb/ruo_tb.sv b/tb/ruo_tb.sv
--- a/tb/ruo_tb.sv
+++ b/tb/ruo_tb.sv
@@ -38,6 +38,23 @@
   localparam int IDLE_FALL_EDGE = 5;
   localparam int IDLE_RISE_EDGE = 30;
 
+  // core reset pending flag as a write sees it, from edge 3 after rst_n
+  // falls to edge 11 after it rises
+  localparam int PENDING_FIRST_EDGE = 3;
+  localparam int PENDING_LAST_EDGE  = 11;
+
+  // writes of the reset guard sweep
+  localparam int SWEEP_KDT        = 0;
+  localparam int SWEEP_SHIFT      = 1;
+  localparam int SWEEP_MBIST      = 2;
+  localparam int SWEEP_MBIST_ZERO = 3;
+
+  // handshake plans of the sweep, the last two with one channel still open
+  // as the readys close
+  localparam int PLAN_TOGETHER = 0;
+  localparam int PLAN_AW_ONLY  = 5;
+  localparam int PLAN_W_ONLY   = 6;
+
   // ==========================================================================
   // Design under test
   // ==========================================================================
@@ -173,6 +190,9 @@
   bit           clock_check_on;
   int           master_reset_edges;
 
+  // from scan_mode rising to the end of the joint reset after the scan test
+  bit           ports_undefined;
+
   // samples taken just before each core edge
   logic         sampled_rx_ready;
   logic         sampled_mem_valid [2];
@@ -204,6 +224,7 @@
   // reset span at the AXI ports, counted in core edges
   bit           span_on;
   bit           span_power_on;
+  bit           span_scan_exit;
   int           span_fall_edge;
   int           span_core_fall_edge;
   int           span_axi_fall_edge;
@@ -275,6 +296,33 @@
   bit           bvalid_before;
   bit           mbist_active;
   int           config_outcome;
+  int           pending_core_fall;
+  int           pending_core_rise;
+
+  // reset guard sweep
+  typedef struct {
+    int write_kind;
+    bit joint;
+    int axi_offset;
+    bit on_axi_edge;
+    int target;
+    bit target_random;
+    int plan;
+    bit guard_open;
+    bit guard_random;
+    bit during_run;
+  } sweep_point_t;
+
+  int           sweep_cases;
+  int           sweep_mismatches;
+  int           sweep_plan;
+  bit           sweep_seen[string];
+  bit           sweep_wanted[string];
+  string        sweep_failed[$];
+  sweep_point_t sweep_points[$];
+
+  // tests of the run, in order
+  string        run_tests[$];
 
   // egress
   int           ready_percent;
@@ -697,15 +745,16 @@
     string      guard;
     expected = model.mapped(write_now.address) ? RESP_OKAY : RESP_SLVERR;
     guard    = "";
-    if (is_config_write(write_now)) begin
+    if (is_config_write(write_now) || is_core_write(write_now)) begin
       case (write_now.predicted)
         OUTCOME_OKAY:   expected = RESP_OKAY;
         OUTCOME_SLVERR: expected = RESP_SLVERR;
         default:        expected = (resp === RESP_SLVERR) ? RESP_SLVERR : RESP_OKAY;
       endcase
+      guard = is_config_write(write_now) ? "configuration write" : "core write";
       guard = request_perform_cycle.exists(write_now.id) ?
-              $sformatf(" (configuration write performed at edge %0d)", request_perform_cycle[write_now.id]) :
-              " (configuration write)";
+              $sformatf(" (%s performed at edge %0d)", guard, request_perform_cycle[write_now.id]) :
+              $sformatf(" (%s)", guard);
     end
     if (resp !== expected)
       fail($sformatf("write to 0x%03h answered %b, expected %b%s", write_now.address, resp, expected, guard));
@@ -742,6 +791,10 @@
       axi_master_reset();
       return;
     end
+    if (ports_undefined) begin
+      axi_idle_outputs();
+      return;
+    end
 
     // write response
     if (sampled_bvalid === 1'b1 && !(write_busy && aw_done && w_done) && !axi_quiet_window() &&
@@ -839,11 +892,30 @@
     return request.address[11:8] == 4'h1 && request.address[3:2] == 2'd2;
   endfunction
 
-  // Outcome of a configuration write from the flags as the bench knows them
-  // before the edge at which the write is performed.
+  // KDT_CONFIG commits and MBIST starts take effect in the core domain.
+  function automatic bit is_core_write(axi_request_t request);
+    if (request.address[11:2] == ADDR_MBIST_CTRL[11:2])
+      return request.data[0];
+    return request.address[11:8] == 4'h1 && request.address[3:2] == 2'd2;
+  endfunction
+
+  function automatic bit core_pending_at(int edge_index);
+    if (pending_core_fall < 0 || edge_index < pending_core_fall + PENDING_FIRST_EDGE)
+      return 0;
+    return pending_core_rise < 0 || edge_index <= pending_core_rise + PENDING_LAST_EDGE;
+  endfunction
+
+  // Outcome of a configuration or core write from the flags as the bench
+  // knows them before the edge at which the write is performed. A core
+  // write in the pending window of a core reset is refused whatever the
+  // configuration guard says.
   function automatic int guard_predict();
     if (write_now.outcome != OUTCOME_AUTO)
       return write_now.outcome;
+    if (is_core_write(write_now) && core_pending_at(cycle))
+      return OUTCOME_SLVERR;
+    if (!is_config_write(write_now))
+      return OUTCOME_OKAY;
     if (!port_drain_all)
       return OUTCOME_SLVERR;
     if (guard_idle == 1)
@@ -856,7 +928,7 @@
   // A write is performed at the axi_clk_out edge at which bvalid rises.
   function automatic void write_performed();
     request_perform_cycle[write_now.id] = cycle;
-    if (is_config_write(write_now))
+    if (is_config_write(write_now) || is_core_write(write_now))
       write_now.predicted = guard_predict();
     if (write_now.address[11:2] != ADDR_CTRL[11:2] || !write_now.strobe[0])
       return;
@@ -1121,6 +1193,8 @@
     core_assert_cycle = cycle;
     guard_core_fall   = cycle + 1;
     guard_core_rise   = -1;
+    pending_core_fall = cycle + 1;
+    pending_core_rise = -1;
     reopen_check      = 0;
     span_pin_fell(0);
   endfunction
@@ -1130,6 +1204,7 @@
     core_pin_low       = 0;
     core_release_cycle = cycle;
     guard_core_rise    = cycle + 1;
+    pending_core_rise  = cycle + 1;
     span_pin_rose(0);
   endfunction
 
@@ -1225,6 +1300,7 @@
     if (!span_on) begin
       span_on                 = 1;
       span_power_on           = 0;
+      span_scan_exit          = ports_undefined;
       span_fall_edge          = cycle + 1;
       span_core_fall_edge     = -1;
       span_axi_fall_edge      = -1;
@@ -1245,6 +1321,13 @@
     if (!axi && span_core_fall_edge < 0)
       span_core_fall_edge = cycle + 1;
     span_rise_edge = -1;
+
+    // As at power-on, a reset after a scan test has no last edge before it
+    // to judge, and its levels count only once the reset has ended.
+    if (span_scan_exit) begin
+      span_close_edge    = span_fall_edge + 4;
+      span_response_edge = span_fall_edge + 4;
+    end
   endfunction
 
   function automatic void span_pin_rose(bit axi);
@@ -1261,6 +1344,8 @@
   function automatic string span_kind();
     if (span_power_on)
       return "power-on";
+    if (span_scan_exit)
+      return "scan exit";
     if (span_core_fall_edge >= 0 && span_axi_fall_edge >= 0)
       return "joint";
     return (span_axi_fall_edge >= 0) ? "AXI only" : "core only";
@@ -1291,12 +1376,12 @@
 
     if (span_on) begin
       // levels before this edge
-      if (span_axi_fall_edge >= 0 && cycle >= span_axi_fall_edge + 6 &&
+      if (span_axi_fall_edge >= 0 && cycle >= span_axi_fall_edge + 6 && !ports_undefined &&
           {sampled_bvalid, sampled_rvalid} !== 2'b00)
         span_fail($sformatf("bvalid %b rvalid %b before edge +%0d of axi_rst_n, expected low from edge 5",
                             sampled_bvalid, sampled_rvalid, cycle - span_axi_fall_edge));
       if (span_close_edge >= 0 && cycle >= span_close_edge + 2 && (span_open_edge < 0 || cycle <= span_open_edge) &&
-          readys !== 3'b000)
+          !ports_undefined && readys !== 3'b000)
         span_fail($sformatf("awready, wready, arready %b before edge +%0d, expected low from edge +%0d",
                             readys, cycle - span_fall_edge, span_close_edge + 2 - span_fall_edge));
       if (span_open_edge >= 0 && cycle == span_open_edge + 1 && readys !== free)
@@ -1378,14 +1463,14 @@
     last_open_edge     = span_open_edge;
     span_on            = 0;
     response           = "";
-    if (span_axi_fall_edge >= 0 && !span_power_on)
+    if (span_axi_fall_edge >= 0 && !span_power_on && !span_scan_exit)
       response = $sformatf(", B and R last at +%0d of axi_rst_n%s", span_response_edge - span_axi_fall_edge,
                            span_response_handshake ? " (taken)" : span_response_held ? " (held)" : "");
     $display("INFO %s reset at edge %0d: readys last at +%0d%s, back after +%0d of the later pin, first edge +%0d%s%s",
              kind, span_fall_edge, span_close_edge - span_fall_edge, response, span_open_edge - span_rise_edge,
              span_open_edge + 2 - span_rise_edge, span_close_handshake ? ", taken at the last edge" : "",
              span_open_handshake ? ", taken at the first edge" : "");
-    if (span_power_on)
+    if (span_power_on || span_scan_exit)
       return;
 
     span_seen[$sformatf("%s close +%0d", kind, span_close_edge - span_fall_edge)] = 1;
@@ -2063,6 +2148,94 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Joint reset after a scan test (scan_exit)
+  // --------------------------------------------------------------------------
+
+  typedef struct {
+    bit both_pins;
+    int low_cycles;
+    int exit_gap;
+    int reset_gap;
+  } scan_exit_point_t;
+
+  // Each pass is a capture at the functional clock in which axi_rst_n, alone
+  // or with rst_n, pulses low just before scan_mode falls, and then a joint
+  // reset of the minimum length. Nothing at the ports is judged from
+  // scan_mode rising until that reset ends, and the AXI master stays idle.
+  // The points are listed first and run from one loop, to keep the compiled
+  // bench small.
+  task automatic test_scan_exit();
+    scan_exit_point_t points[$];
+    scan_exit_point_t point;
+    string            pins;
+    string            what;
+    int               after_id;
+
+    setup("scan_exit");
+    traffic(200);
+    wait_traffic_done(2000);
+    drain_and_idle("scan_exit");
+    check_counters("scan_exit");
+
+    // corners, then points drawn from the seed
+    points = '{'{0, 16, 1, 4}, '{1, 16, 1, 24}, '{0, 24, 8, 24}, '{1, 24, 8, 4}};
+    for (int i = 0; i < 4; i++) begin
+      point.both_pins  = 1'($urandom_range(0, 1));
+      point.low_cycles = $urandom_range(16, 24);
+      point.exit_gap   = $urandom_range(1, 8);
+      point.reset_gap  = $urandom_range(4, 24);
+      points.push_back(point);
+    end
+
+    foreach (points[i]) begin
+      point = points[i];
+      pins  = "axi_rst_n";
+      if (point.both_pins)
+        pins = "rst_n and axi_rst_n";
+      what = $sformatf("scan exit %0d, %s low %0d cycles, scan_mode falls %0d after, joint reset %0d after", i, pins,
+                       point.low_cycles, point.exit_gap, point.reset_gap);
+      wait_axi_idle();
+      $display("INFO %s, from cycle %0d (%0d ps)", what, cycle, $time);
+
+      // capture with the pins toggling
+      checks_on       = 0;
+      clock_check_on  = 0;
+      ports_undefined = 1;
+      scan_mode       = 1'b1;
+      scan_en         = 1'b0;
+      step(6);
+      axi_rst_n = 1'b0;
+      if (point.both_pins)
+        rst_n = 1'b0;
+      step(point.low_cycles);
+      axi_rst_n = 1'b1;
+      rst_n     = 1'b1;
+      step(point.exit_gap);
+      scan_mode = 1'b0;
+      step(point.reset_gap);
+
+      // Joint reset, judged from its release on. The spacing of axi_clk_out
+      // restarts from its first rise after the release, because the rise
+      // before it lies in the undefined span.
+      joint_reset(0, 0);
+      ports_undefined = 0;
+      checks_on       = 1;
+      axi_rise_known  = 0;
+      clock_check_on  = 1;
+      after_id = read_start(ADDR_LOW_WATER);
+      expect_first_edge(after_id, what);
+      step(RELEASE_LIMIT);
+
+      // configuration and traffic as after power-on
+      setup(what);
+      traffic(200);
+      wait_traffic_done(2000);
+      drain_and_idle(what);
+      check_counters(what);
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
   // Minimum-length resets alone and together (resets)
   // --------------------------------------------------------------------------
 
@@ -2202,10 +2375,9 @@
       end
     end
 
-    // A descriptor commit at each offset from a core reset. A commit taken
-    // at one of the last two edges before the readys close may be lost, and
-    // software writes it again after the reset. Every other commit must
-    // take effect.
+    // A descriptor commit at each offset from a core reset. A commit
+    // performed from core edge 3 of the reset is refused, and software
+    // writes it again after the reset. Every other commit must take effect.
     for (int offset = -5; offset < 8; offset++) begin
       what      = $sformatf("descriptor commit, core reset offset %0d", offset);
       base      = 64'h0000_0E00_0000_0000 + (64'(offset + 8) << 28);
@@ -2238,7 +2410,7 @@
         if (handshake >= 0 && request_accept_cycle[write_id] != handshake)
           fail($sformatf("%s: commit taken at edge %0d, expected %0d", what, request_accept_cycle[write_id],
                          handshake));
-        if (request_accept_cycle[write_id] >= last_close_edge - 2 || request_resp[write_id] !== RESP_OKAY) begin
+        if (request_resp[write_id] !== RESP_OKAY) begin
           $display("INFO %s: commit taken %0d edges before the readys closed, answered %b, written again", what,
                    last_close_edge - request_accept_cycle[write_id], request_resp[write_id]);
           open_guard(what);
@@ -3114,9 +3286,8 @@
     end
 
     // A write in flight as a core reset begins, performed at edges 1 to 6.
-    // A commit taken in the last two cycles before the readys close can be
-    // answered OKAY and still be lost to the reset, as the interface allows,
-    // so such a commit is written again.
+    // RANGE_SHIFT follows STATUS.idle and is taken up to edge 5, while a
+    // commit is refused from edge 3 as a core write in the pending window.
     for (int i = 0; i < 12; i++) begin
       target = 1 + (i % 6);
       what   = $sformatf("%s performed at edge %0d after rst_n falls", i < 6 ? "RANGE_SHIFT" : "KDT_CONFIG", target);
@@ -3140,13 +3311,6 @@
       expect_reg(ADDR_RANGE_SHIFT, model.range_shift, what);
       expect_ingress_back(what);
       wait_span_done();
-      if (i >= 6 && request_resp[id] === RESP_OKAY && request_accept_cycle[id] >= last_close_edge - 2) begin
-        $display("INFO %s: commit taken %0d edges before the readys closed, written again", what,
-                 last_close_edge - request_accept_cycle[id]);
-        open_guard(what);
-        write_reg(ADDR_KDT + 12'h0E8, fields);
-        close_guard();
-      end
       descriptor_probe(4'd14, what);
       push_shift_probe(model.range_shift[4:0], next_shift(1), 4);
       wait_traffic_done(2000);
@@ -3266,6 +3430,499 @@
     check_counters("mbist_guard");
   endtask
 
+  // --------------------------------------------------------------------------
+  // Core writes meeting a core reset (reset_guard_core, reset_guard_joint,
+  // reset_guard_mbist)
+  // --------------------------------------------------------------------------
+
+  function automatic string sweep_write_name(int write_kind, logic [3:0] kid);
+    case (write_kind)
+      SWEEP_KDT:        return $sformatf("KDT_CONFIG(%0d)", kid);
+      SWEEP_SHIFT:      return "RANGE_SHIFT";
+      SWEEP_MBIST_ZERO: return "MBIST_CTRL write of 0";
+      default:          return "MBIST start";
+    endcase
+  endfunction
+
+  function automatic string sweep_plan_name(int plan);
+    case (plan)
+      PLAN_TOGETHER: return "AW and W together";
+      1:             return "AW 1 cycle ahead";
+      2:             return "W 1 cycle ahead";
+      3:             return "AW 2 cycles ahead";
+      4:             return "W 2 cycles ahead";
+      PLAN_AW_ONLY:  return "AW only at the close";
+      default:       return "W only at the close";
+    endcase
+  endfunction
+
+  // Names one point of the sweep, for its coverage.
+  function automatic string sweep_key(int write_kind, bit joint, int axi_offset, bit during_run, string point);
+    string reset;
+    reset = "core reset";
+    if (joint && axi_offset == 0)
+      reset = "joint reset, pins together";
+    else if (joint)
+      reset = $sformatf("joint reset, axi_rst_n %0d cycles %s rst_n", (axi_offset > 0) ? axi_offset : -axi_offset,
+                        (axi_offset > 0) ? "after" : "before");
+    return $sformatf("%s, %s%s%s", reset, (write_kind == SWEEP_KDT) ? "KDT_CONFIG" : sweep_write_name(write_kind, 0),
+                     during_run ? " during a run" : "", (point == "") ? "" : {" ", point});
+  endfunction
+
+  // The reference takes a commit whose response was lost with the AXI
+  // reset, with the shadow base that the commit saw.
+  function automatic void reference_commit(logic [3:0] kid, logic [31:0] fields, logic [63:0] base);
+    logic [63:0] shadow;
+    shadow       = model.shadow;
+    model.shadow = base;
+    model.write(ADDR_KDT + 12'(16 * kid) + 12'h8, fields, 4'hF);
+    model.shadow = shadow;
+  endfunction
+
+  // One write placed so that it is performed at core edge target of a core
+  // or joint reset, or with one channel still waiting as the readys close.
+  // Edges count from rst_n, and axi_rst_n falls axi_offset cycles after it
+  // in a joint reset. P is taken from the later handshake that the bench
+  // saw, and the response, where one is given, and the effect are judged
+  // against it. guard_open sets CTRL.drain_all first, through the
+  // configuration procedure for a configuration write. An MBIST start can
+  // be made during a run. An MBIST_CTRL write of 0 is no core write, so it
+  // gets OKAY wherever it is performed and starts nothing.
+  task automatic guard_sweep_case(string name, int write_kind, bit joint, int axi_offset, bit on_axi_edge,
+                                  int target, int plan, bit guard_open, bit during_run);
+    string       what;
+    string       effect;
+    bit          mbist;
+    int          errors_before;
+    int          probe_errors;
+    logic [3:0]  kid;
+    logic [11:0] address;
+    logic [31:0] data;
+    logic [63:0] base;
+    logic [7:0]  opcode;
+    int          aw_delay;
+    int          w_delay;
+    int          edge0;
+    int          first_edge0;
+    int          close;
+    int          rise;
+    int          planned;
+    int          start;
+    int          id;
+    bit          performed;
+    int          perform;
+    int          position;
+    bit          pending;
+    bit          after;
+    int          axi_close;
+    bit          axi_lost;
+    int          expected;
+    logic [1:0]  resp;
+    bit          answered;
+    bit          run_expected;
+    logic [31:0] status;
+    int          run_start;
+    int          done_cycle;
+    bit          busy_seen;
+
+    errors_before = errors;
+    mbist         = write_kind == SWEEP_MBIST || write_kind == SWEEP_MBIST_ZERO;
+    kid           = 4'($urandom_range(0, 15));
+    what          = $sformatf("%s: %s%s, edge 0 %s an axi_clk_out edge, drain_all %0d, %s", name,
+                              sweep_key(write_kind, joint, axi_offset, during_run, ""),
+                              (write_kind == SWEEP_KDT) ? $sformatf(" of kernel %0d", kid) : "",
+                              on_axi_edge ? "on" : "off", guard_open, (plan >= PLAN_AW_ONLY) ? sweep_plan_name(plan) :
+                              $sformatf("edge %0d, %s", target, sweep_plan_name(plan)));
+
+    // random start state
+    write_reg(ADDR_AGE_LIMIT, $urandom_range(0, 255));
+    write_reg(ADDR_LOW_WATER, $urandom_range(0, 16));
+    ready_percent    = $urandom_range(40, 100);
+    rx_valid_percent = $urandom_range(50, 100);
+    response_percent = $urandom_range(50, 100);
+    traffic(100000);
+    step($urandom_range(50, 300));
+
+    // the write and the configuration guard
+    case (write_kind)
+      SWEEP_KDT: begin
+        base = 64'h0000_C000_0000_0000 + (64'(kid) << 40) + 64'($urandom());
+        do
+          opcode = 8'($urandom());
+        while (opcode == model.desc_opcode[kid]);
+        address = ADDR_KDT + 12'(16 * kid) + 12'h8;
+        data    = {16'd0, opcode, 2'b00, 2'($urandom_range(0, 3)), 1'b0, 3'($urandom_range(0, 7))};
+        write_reg(address - 12'h8, base[31:0]);
+        write_reg(address - 12'h4, base[63:32]);
+      end
+      SWEEP_SHIFT: begin
+        address = ADDR_RANGE_SHIFT;
+        data    = {27'd0, next_shift($urandom_range(1, 27))};
+      end
+      default: begin
+        address = ADDR_MBIST_CTRL;
+        data    = (write_kind == SWEEP_MBIST) ? 32'd1 : 32'd0;
+      end
+    endcase
+    if (!mbist && guard_open)
+      open_guard(what);
+    else if (guard_open)
+      write_reg(ADDR_CTRL, 32'd1);
+
+    // a run in progress, which the reset will end
+    if (during_run) begin
+      mbist_active = 1;
+      write_reg(ADDR_MBIST_CTRL, 32'd1);
+      status    = 32'd0;
+      run_start = cycle;
+      while (status[1] !== 1'b1 && status[2] !== 1'b1 && cycle - run_start < 200)
+        read_reg(ADDR_STATUS, status);
+      if (status[1] !== 1'b1)
+        fail($sformatf("%s: no run in progress before the reset, STATUS 0x%08h", what, status));
+    end
+    wait_axi_idle();
+
+    // handshakes placed against edge 0
+    case (plan)
+      1, PLAN_AW_ONLY: begin aw_delay = 0; w_delay = 1; end
+      2, PLAN_W_ONLY:  begin aw_delay = 1; w_delay = 0; end
+      3:               begin aw_delay = 0; w_delay = 2; end
+      4:               begin aw_delay = 2; w_delay = 0; end
+      default:         begin aw_delay = 0; w_delay = 0; end
+    endcase
+    edge0       = plan_edge0((axi_offset < 0) ? 24 - axi_offset : 24, on_axi_edge);
+    first_edge0 = (joint && axi_offset < 0) ? edge0 + axi_offset : edge0;
+    close       = axi_edge_from(first_edge0 + 3);
+    axi_close   = axi_edge_from(edge0 + axi_offset + 3);
+    if (plan >= PLAN_AW_ONLY) begin
+      planned = -1;
+      start   = close - 2;
+    end
+    else begin
+      planned = edge0 + target - 2;
+      start   = planned - 2 - 2 * ((aw_delay > w_delay) ? aw_delay : w_delay);
+    end
+    config_outcome = OUTCOME_EITHER;
+    id             = write_start(address, data, 4'hF, aw_delay, w_delay, start);
+    config_outcome = OUTCOME_AUTO;
+
+    // Minimum-length reset. The master takes every response as soon as it is
+    // valid, so a response is lost only where a joint reset takes it, and it
+    // keeps running for six edges as a master behind its own synchronizer.
+    response_percent = 100;
+    if (joint)
+      master_reset_edges = 6;
+    step_to_edge0(first_edge0);
+    if (joint) begin
+      joint_reset(axi_offset, 0);
+    end
+    else begin
+      core_reset_assert();
+      step(RESET_CYCLES);
+      core_reset_release();
+    end
+    rise               = pending_core_rise;
+    master_reset_edges = 0;
+    wait_request(id);
+    mbist_active = 0;
+
+    // P from the later handshake
+    performed = request_accept_cycle.exists(id);
+    perform   = performed ? request_accept_cycle[id] + 2 : -1;
+    position  = perform - edge0;
+    answered  = request_resp.exists(id);
+    resp      = answered ? request_resp[id] : 2'bxx;
+
+    // Expected outcome by P. In a joint reset a write performed after the
+    // last handshake edge of axi_rst_n is a transfer lost with the AXI
+    // domain, which matters only where axi_rst_n falls first.
+    pending  = performed && position >= PENDING_FIRST_EDGE && perform <= rise + PENDING_LAST_EDGE;
+    after    = performed && perform > rise + PENDING_LAST_EDGE;
+    axi_lost = joint && performed && perform > axi_close;
+    case (write_kind)
+      SWEEP_KDT:
+        expected = (performed && !pending && !after && !axi_lost && guard_open) ? OUTCOME_OKAY : OUTCOME_SLVERR;
+      SWEEP_SHIFT:
+        expected = (performed && !after && position <= IDLE_FALL_EDGE && guard_open) ? OUTCOME_OKAY
+                                                                                   : OUTCOME_SLVERR;
+      SWEEP_MBIST_ZERO:
+        expected = performed ? OUTCOME_OKAY : OUTCOME_SLVERR;
+      default:
+        expected = (performed && !pending) ? OUTCOME_OKAY : OUTCOME_SLVERR;
+    endcase
+    if (after && perform > rise + IDLE_RISE_EDGE && !mbist)
+      expected = OUTCOME_EITHER;
+    run_expected = write_kind == SWEEP_MBIST && after;
+
+    // The reference must take a commit whose response was lost before the
+    // ingress opens again after the joint reset.
+    if (performed && !answered && write_kind == SWEEP_KDT && expected == OUTCOME_OKAY)
+      reference_commit(kid, data, base);
+    wait_span_done();
+
+    if (planned >= 0 && !performed)
+      fail($sformatf("%s: write lost, later handshake planned for edge %0d", what, planned - edge0));
+    else if (planned >= 0 && request_accept_cycle[id] != planned)
+      fail($sformatf("%s: later handshake at edge %0d, planned for edge %0d", what, request_accept_cycle[id] - edge0,
+                     planned - edge0));
+    if (plan >= PLAN_AW_ONLY && !joint && (!performed || request_accept_cycle[id] != last_open_edge + 2))
+      fail($sformatf("%s: waiting channel not taken at the first edge after the readys opened", what));
+    if (plan >= PLAN_AW_ONLY && joint && (performed || !request_aborted.exists(id)))
+      fail($sformatf("%s: half a write survived the AXI reset", what));
+    if (performed && !joint && !answered)
+      fail($sformatf("%s: no response to a write performed at a core reset alone", what));
+    if (answered && request_perform_cycle.exists(id) && request_perform_cycle[id] != perform)
+      fail($sformatf("%s: bvalid rose at edge %0d, one axi_clk_out cycle after the handshake is edge %0d", what,
+                     request_perform_cycle[id] - edge0, position));
+    if (answered && ((expected == OUTCOME_OKAY && resp !== RESP_OKAY) ||
+                     (expected == OUTCOME_SLVERR && resp !== RESP_SLVERR)))
+      fail($sformatf("%s: performed at core edge %0d of the reset, answered %b, expected %s", what, position, resp,
+                     (expected == OUTCOME_OKAY) ? "OKAY" : "SLVERR"));
+
+    // effect
+    effect = "";
+    case (write_kind)
+      SWEEP_KDT: begin
+        effect = (model.desc_opcode[kid] == opcode) ? "new descriptor" : "old descriptor";
+        expect_ingress_back(what);
+        traffic_left = 0;
+        wait_traffic_done(4000);
+        probe_errors = errors;
+        descriptor_probe(kid, what);
+
+        // Later cases need the table and the reference to agree again.
+        if (errors != probe_errors) begin
+          fail($sformatf("%s: atomics of kernel %0d disagree with the %s", what, kid, effect));
+          open_guard(what);
+          write_descriptor(kid, model.desc_reduction[kid], model.desc_size[kid], model.desc_opcode[kid],
+                           model.desc_base[kid]);
+          close_guard();
+        end
+      end
+      SWEEP_SHIFT: begin
+        expect_reg(ADDR_RANGE_SHIFT, model.range_shift, what);
+        effect = $sformatf("shift %0d", model.range_shift);
+        expect_ingress_back(what);
+        traffic_left = 0;
+        wait_traffic_done(4000);
+        push_shift_probe(model.range_shift[4:0], next_shift(1), 4);
+        wait_traffic_done(2000);
+      end
+      default: begin
+        run_start = cycle;
+        status    = 32'd0;
+        while (cycle - run_start < 100 && status[2:1] === 2'b00)
+          read_reg(ADDR_STATUS, status);
+        if (run_expected) begin
+          mbist_active = 1;
+          if (status[2:1] === 2'b00)
+            fail($sformatf("%s: start performed at edge %0d after rst_n rose gave no run, STATUS 0x%08h", what,
+                           perform - rise, status));
+          else begin
+            busy_seen = status[1] === 1'b1;
+            while (status[2] !== 1'b1 && cycle - perform < 20000)
+              read_reg(ADDR_STATUS, status);
+            done_cycle = cycle;
+            if (!busy_seen)
+              fail($sformatf("%s: STATUS.mbist_busy never seen during the run", what));
+            else if (status[3:1] !== 3'b110)
+              fail($sformatf("%s: run ended with STATUS 0x%08h, expected done and pass", what, status));
+            else if (done_cycle - perform >= 5000)
+              fail($sformatf("%s: MBIST took %0d core cycles, limit 4999", what, done_cycle - perform));
+          end
+          mbist_active = 0;
+          effect = "run";
+        end
+        else begin
+          if (status[2:1] !== 2'b00)
+            fail($sformatf("%s: STATUS 0x%08h after the reset, expected no run", what, status));
+          effect = "no run";
+        end
+        expect_ingress_back(what);
+        read_reg(ADDR_STATUS, status);
+        if (!run_expected && status[2:1] !== 2'b00)
+          fail($sformatf("%s: STATUS 0x%08h once the ingress is back, expected no run", what, status));
+      end
+    endcase
+
+    // back to an idle engine
+    traffic_left     = 0;
+    wait_traffic_done(4000);
+    ready_percent    = 100;
+    rx_valid_percent = 100;
+    response_percent = 100;
+    drain_and_idle(what);
+    check_counters(what);
+
+    $display("INFO %s: %s, answered %s, %s", what,
+             performed ? $sformatf("performed at core edge %0d", position) : "lost with the AXI master",
+             answered ? $sformatf("%b", resp) : "nothing", effect);
+    sweep_cases++;
+    if (errors != errors_before) begin
+      sweep_mismatches++;
+      sweep_failed.push_back(what);
+    end
+    if (plan >= PLAN_AW_ONLY)
+      sweep_seen[sweep_key(write_kind, joint, axi_offset, during_run, sweep_plan_name(plan))] = 1;
+    else if (performed)
+      sweep_seen[sweep_key(write_kind, joint, axi_offset, during_run, $sformatf("at %0d", position))] = 1;
+  endtask
+
+  // Every edge from two before the first pin is seen to the last at which a
+  // write can still be performed, in both phases, with the configuration
+  // guard open. Then the same edges with a run in progress for an MBIST
+  // start, or one early edge with the guard closed for the others, and at
+  // a core or simultaneous joint reset one channel waiting through it.
+  // MBIST starts take drain_all at random, since it does not decide them.
+  function automatic void guard_sweep(int write_kind, bit joint, int axi_offset = 0);
+    sweep_point_t point;
+    bit           mbist;
+    int           lead;
+    int           first;
+    int           last;
+
+    mbist            = write_kind == SWEEP_MBIST;
+    lead             = (joint && axi_offset < 0) ? axi_offset : 0;
+    point.write_kind = write_kind;
+    point.joint      = joint;
+    point.axi_offset = axi_offset;
+    for (int phase = 0; phase < 2; phase++) begin
+      first = lead - 2;
+      if (first[0] == phase)
+        first--;
+      last = lead + 3;
+      if (last[0] == phase)
+        last++;
+      last += 2;
+      point.on_axi_edge = phase == 1;
+
+      // planned edges
+      point.target_random = 0;
+      point.guard_open    = 1;
+      point.guard_random  = mbist;
+      for (int run = 0; run < (mbist ? 2 : 1); run++)
+        for (int target = first; target <= last; target += 2) begin
+          sweep_wanted[sweep_key(write_kind, joint, axi_offset, run, $sformatf("at %0d", target))] = 1;
+          point.target     = target;
+          point.plan       = sweep_plan;
+          point.during_run = run;
+          sweep_points.push_back(point);
+          sweep_plan = (sweep_plan + 1) % PLAN_AW_ONLY;
+        end
+
+      // guard closed
+      if (!mbist) begin
+        point.target        = first;
+        point.target_random = 1;
+        point.plan          = sweep_plan;
+        point.guard_open    = 0;
+        point.guard_random  = 0;
+        point.during_run    = 0;
+        sweep_points.push_back(point);
+      end
+
+      // one channel waiting
+      if (axi_offset == 0)
+        for (int plan = PLAN_AW_ONLY; plan <= PLAN_W_ONLY; plan++) begin
+          sweep_wanted[sweep_key(write_kind, joint, axi_offset, 0, sweep_plan_name(plan))] = 1;
+          point.target        = 0;
+          point.target_random = 0;
+          point.plan          = plan;
+          point.guard_open    = plan == PLAN_AW_ONLY;
+          point.guard_random  = mbist;
+          point.during_run    = 0;
+          sweep_points.push_back(point);
+        end
+    end
+  endfunction
+
+  // MBIST_CTRL writes of 0 at core edges 3 to 6 of a core reset alone, two
+  // in each phase of axi_clk_out.
+  function automatic void guard_sweep_zero();
+    sweep_point_t point;
+    point.write_kind    = SWEEP_MBIST_ZERO;
+    point.joint         = 0;
+    point.axi_offset    = 0;
+    point.target_random = 0;
+    point.guard_open    = 0;
+    point.guard_random  = 1;
+    point.during_run    = 0;
+    for (int target = PENDING_FIRST_EDGE; target < PENDING_FIRST_EDGE + 4; target++) begin
+      sweep_wanted[sweep_key(SWEEP_MBIST_ZERO, 0, 0, 0, $sformatf("at %0d", target))] = 1;
+      point.on_axi_edge = target[0] == 0;
+      point.target      = target;
+      point.plan        = sweep_plan;
+      sweep_points.push_back(point);
+      sweep_plan = (sweep_plan + 1) % PLAN_AW_ONLY;
+    end
+  endfunction
+
+  // Joint resets with axi_rst_n together with rst_n, and 2 and 10 cycles
+  // after and before it.
+  function automatic void guard_sweep_joint(int write_kind);
+    int offsets [5];
+    offsets = '{0, 2, 10, -2, -10};
+    foreach (offsets[i])
+      guard_sweep(write_kind, 1, offsets[i]);
+  endfunction
+
+  function automatic void sweep_begin();
+    sweep_cases      = 0;
+    sweep_mismatches = 0;
+    sweep_plan       = $urandom_range(0, PLAN_AW_ONLY - 1);
+    sweep_seen.delete();
+    sweep_wanted.delete();
+    sweep_failed.delete();
+    sweep_points.delete();
+  endfunction
+
+  // Fails unless every planned edge and both waiting channels were reached.
+  function automatic void sweep_end(string name);
+    foreach (sweep_wanted[key])
+      if (!sweep_seen.exists(key))
+        fail($sformatf("%s: never reached: %s", name, key));
+    $display("%s: %0d cases, %0d mismatches", name, sweep_cases, sweep_mismatches);
+    foreach (sweep_failed[i])
+      $display("INFO mismatch in %s", sweep_failed[i]);
+  endfunction
+
+  // The points are listed first and then run from one loop, because the
+  // compiled simulator copies guard_sweep_case into every place that calls
+  // it. A random edge or drain_all is drawn as its point is run, so the
+  // draws come in the same order as with the cases called in place.
+  task automatic test_reset_guard(string name);
+    sweep_point_t point;
+    int           target;
+    bit           guard_open;
+
+    setup(name);
+    sweep_begin();
+    case (name)
+      "reset_guard_core": begin
+        guard_sweep(SWEEP_KDT, 0);
+        guard_sweep(SWEEP_SHIFT, 0);
+      end
+      "reset_guard_joint": begin
+        guard_sweep_joint(SWEEP_KDT);
+        guard_sweep_joint(SWEEP_SHIFT);
+      end
+      default: begin
+        guard_sweep(SWEEP_MBIST, 0);
+        guard_sweep_joint(SWEEP_MBIST);
+        guard_sweep_zero();
+      end
+    endcase
+
+    foreach (sweep_points[i]) begin
+      point      = sweep_points[i];
+      target     = point.target_random ? point.target + 2 * $urandom_range(0, 2) : point.target;
+      guard_open = point.guard_random ? 1'($urandom()) : point.guard_open;
+      guard_sweep_case(name, point.write_kind, point.joint, point.axi_offset, point.on_axi_edge, target, point.plan,
+                       guard_open, point.during_run);
+    end
+    sweep_end(name);
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -3288,6 +3945,7 @@
     axi_release_cycle   = 0;
     clock_check_on      = 0;
     master_reset_edges  = 0;
+    ports_undefined     = 0;
     axi_rise_count      = 0;
     axi_rise_seen       = 0;
     axi_rise_time       = 0;
@@ -3295,6 +3953,7 @@
     last_axi_edge       = 0;
     span_on             = 0;
     span_power_on       = 0;
+    span_scan_exit      = 0;
     span_fall_edge      = -1;
     span_core_fall_edge = -1;
     span_axi_fall_edge  = -1;
@@ -3332,6 +3991,16 @@
     bvalid_before       = 0;
     mbist_active        = 0;
     config_outcome      = OUTCOME_AUTO;
+    pending_core_fall   = -1;
+    pending_core_rise   = -1;
+    sweep_cases         = 0;
+    sweep_mismatches    = 0;
+    sweep_plan          = 0;
+    sweep_seen.delete();
+    sweep_wanted.delete();
+    sweep_failed.delete();
+    sweep_points.delete();
+    run_tests.delete();
     hold_b              = 0;
     hold_r              = 0;
     record_times        = 0;
@@ -3398,26 +4067,47 @@
     power_on();
     $display("INFO run %s, seed %0d, period %0d ps", test_name, seed, period_ps);
 
+    // A run of several tests restarts the engine between them. Each test
+    // task is called from this one place, to keep the compiled bench small.
     case (test_name)
-      "workload":     test_workload();
-      "hot":          test_hot();
-      "mbist":        begin test_mbist(); restart("mbist"); test_mbist_guard(); end
-      "mbist_fault":  test_mbist_fault();
-      "descriptor":   test_descriptor();
-      "core_reset":   test_core_reset();
-      "axi_reset":    test_axi_reset();
-      "resets":       begin test_resets(); restart("resets"); test_config_after_reset(); end
-      "backpressure": begin test_backpressure(); restart("backpressure"); test_drain_close(); end
-      "aged":         test_aged();
-      "sweep":        test_sweep();
-      "errors":       begin test_errors(); restart("errors"); test_config_refused(); end
-      "drain_close":        test_drain_close();
-      "config_refused":     test_config_refused();
-      "config_after_reset": test_config_after_reset();
-      "mbist_guard":        test_mbist_guard();
-      default:        fail($sformatf("unknown run name %s", test_name));
+      "mbist":             run_tests = '{"mbist", "mbist_guard", "reset_guard_mbist"};
+      "core_reset":        run_tests = '{"core_reset", "reset_guard_core"};
+      "axi_reset":         run_tests = '{"axi_reset", "scan_exit"};
+      "resets":            run_tests = '{"resets", "config_after_reset", "reset_guard_joint"};
+      "backpressure":      run_tests = '{"backpressure", "drain_close"};
+      "errors":            run_tests = '{"errors", "config_refused"};
+      "reset_guard_sweep": run_tests = '{"reset_guard_core", "reset_guard_joint", "reset_guard_mbist"};
+      default:             run_tests = '{test_name};
     endcase
 
+    foreach (run_tests[i]) begin
+      if (i > 0)
+        restart(test_name);
+      case (run_tests[i])
+        "workload":           test_workload();
+        "hot":                test_hot();
+        "mbist":              test_mbist();
+        "mbist_fault":        test_mbist_fault();
+        "descriptor":         test_descriptor();
+        "core_reset":         test_core_reset();
+        "axi_reset":          test_axi_reset();
+        "scan_exit":          test_scan_exit();
+        "resets":             test_resets();
+        "backpressure":       test_backpressure();
+        "aged":               test_aged();
+        "sweep":              test_sweep();
+        "errors":             test_errors();
+        "drain_close":        test_drain_close();
+        "config_refused":     test_config_refused();
+        "config_after_reset": test_config_after_reset();
+        "mbist_guard":        test_mbist_guard();
+        "reset_guard_core",
+        "reset_guard_joint",
+        "reset_guard_mbist":  test_reset_guard(run_tests[i]);
+        default:              fail($sformatf("unknown run name %s", test_name));
+      endcase
+    end
+
     $display("INFO %0d cycles, %0d atomics on lane 0, %0d on lane 1", cycle, lane_atomics[0], lane_atomics[1]);
     finish_bench();
   end
