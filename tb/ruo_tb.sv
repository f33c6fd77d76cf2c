// ----------------------------------------------------------------------------
// ruo_tb.sv
// Self-checking testbench of ruo_top
// ----------------------------------------------------------------------------

module ruo_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import ruo_ref_pkg::*;

  // ==========================================================================
  // Bench constants
  // ==========================================================================

  localparam int RESET_CYCLES  = 16;
  localparam int QUIET_DELAY   = 8;
  localparam int WAKE_DELAY    = 11;
  localparam int RELEASE_LIMIT = 40;
  localparam int IDLE_LIMIT    = 20000;
  localparam int AXI_LIMIT     = 400;
  localparam int ERROR_PRINTS  = 40;
  localparam int AGE_TICK      = 16;
  localparam int AGED_SPREAD   = 300;   // 256 one-update buckets need 128 cycles of both lanes

  localparam int TRAFFIC_RANDOM    = 0;
  localparam int TRAFFIC_HOT       = 1;
  localparam int TRAFFIC_SWEEP     = 2;
  localparam int TRAFFIC_LOW_HALF  = 3;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         axi_rst_n;

  logic         rx_valid;
  wire          rx_ready;
  logic [127:0] rx_data;

  wire          mem0_valid;
  logic         mem0_ready;
  wire  [127:0] mem0_data;
  wire          mem1_valid;
  logic         mem1_ready;
  wire  [127:0] mem1_data;

  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire          axi_clk_out;

  logic         scan_en;
  logic         scan_mode;
  logic [65:0]  scan_in;
  wire  [65:0]  scan_out;

  ruo_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .mem0_valid    (mem0_valid),
    .mem0_ready    (mem0_ready),
    .mem0_data     (mem0_data),
    .mem1_valid    (mem1_valid),
    .mem1_ready    (mem1_ready),
    .mem1_data     (mem1_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .axi_clk_out   (axi_clk_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================

  string        test_name;
  int           seed;
  int           beats_override;
  real          period_ns;
  int           period_ps;
  int           high_ps;
  int           low_ps;
  int           sample_lead_ps;
  int           drive_lag_ps;
  int           test_lag_ps;
  int           watchdog_cycles;

  function automatic void read_options();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("beats=%d", beats_override))
      beats_override = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0666;
    period_ps       = int'(period_ns * 1000.0);
    high_ps         = period_ps / 2;
    low_ps          = period_ps - high_ps;
    sample_lead_ps  = period_ps / 10;
    drive_lag_ps    = period_ps / 5;
    test_lag_ps     = (3 * period_ps) / 10;
    watchdog_cycles = 250000;
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  ruo_model     model;

  int           cycle;
  int           errors;
  bit           checks_on;
  bit           finished;

  // reset pins as the bench drives them
  bit           core_pin_low;
  bit           axi_pin_low;
  int           core_assert_cycle;
  int           core_release_cycle;
  int           axi_assert_cycle;
  int           axi_release_cycle;
  bit           clock_check_on;
  int           master_reset_edges;

  // samples taken just before each core edge
  logic         sampled_rx_ready;
  logic         sampled_mem_valid [2];
  logic [127:0] sampled_mem_data [2];
  logic         sampled_mem_ready [2];
  logic         sampled_awready;
  logic         sampled_wready;
  logic         sampled_bvalid;
  logic [1:0]   sampled_bresp;
  logic         sampled_arready;
  logic         sampled_rvalid;
  logic [31:0]  sampled_rdata;
  logic [1:0]   sampled_rresp;
  logic         previous_mem_valid [2];
  logic [127:0] previous_mem_data [2];
  logic         previous_mem_ready [2];
  bit           previous_bvalid_waiting;
  logic [1:0]   previous_bresp;
  bit           previous_rvalid_waiting;
  logic [33:0]  previous_read;

  // axi_clk_out edges
  int           axi_rise_count;
  int           axi_rise_seen;
  longint       axi_rise_time;
  bit           axi_rise_known;
  int           last_axi_edge;

  // reset span at the AXI ports, counted in core edges
  bit           span_on;
  bit           span_power_on;
  int           span_fall_edge;
  int           span_core_fall_edge;
  int           span_axi_fall_edge;
  int           span_core_rise_edge;
  int           span_axi_rise_edge;
  int           span_rise_edge;
  int           span_close_edge;
  int           span_response_edge;
  int           span_open_edge;
  bit           span_b_waiting;
  bit           span_r_waiting;
  bit           span_response_held;
  bit           span_close_handshake;
  bit           span_response_handshake;
  bit           span_open_handshake;
  int           last_close_edge;
  int           last_response_edge;
  int           last_open_edge;
  bit           span_seen[string];

  // slave channels as seen at the ports: a transfer taken, its response not yet
  bit           slave_aw_taken;
  bit           slave_w_taken;
  bit           slave_ar_taken;

  // ingress
  logic [127:0] beat_queue[$];
  bit           beat_pending;
  int           rx_valid_percent;
  int           traffic_mode;
  int           traffic_left;
  int           sweep_hash;
  int           fp_add_percent;
  bit           kernel_allowed[16];
  logic [31:0]  recent_keys[$];
  logic [27:0]  hot_vid[256];
  int           accept_count;
  int           last_accept_cycle;
  int           watch_from;
  int           watch_first_accept;
  int           release_accepts;

  // throughput window
  bit           measuring;
  int           measure_first;
  int           measure_last;
  int           measure_updates;
  int           measure_stalls;
  int           measure_first_stall;

  // accept and first atomic cycle of each key while record_times is set
  bit           record_times;
  int           accept_time[logic [63:0]];
  int           atomic_time[logic [63:0]];

  // egress
  int           ready_percent;
  int           stall_left [2];
  int           atomic_count;
  int           last_atomic_cycle;
  int           lane_atomics [2];

  // ==========================================================================
  // Error reporting and verdict
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR cycle %0d (%0d ps) %s: %s", cycle, $time, test_name, message);
    else if (errors == ERROR_PRINTS + 1)
      $display("ERROR further errors not printed");
  endfunction

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endfunction

  // ==========================================================================
  // Clock and cycle phases
  // ==========================================================================

  // Outputs are sampled just before each rising edge and inputs change just
  // after it, so the order of events inside the edge never matters.
  initial begin
    read_options();
    clk = 1'b0;
    forever begin
      #(low_ps - sample_lead_ps);
      sample_phase();
      #(sample_lead_ps);
      clk = 1'b1;
      cycle++;
      #(drive_lag_ps);
      drive_phase();
      #(high_ps - drive_lag_ps);
      clk = 1'b0;
      if (cycle >= watchdog_cycles) begin
        fail($sformatf("watchdog: run still busy after %0d cycles", cycle));
        finish_bench();
      end
    end
  end

  always @(posedge axi_clk_out) begin
    if (clock_check_on && axi_rise_known && ($time - axi_rise_time) < longint'(2 * period_ps - 2))
      fail($sformatf("axi_clk_out rose %0d ps after its previous rising edge", $time - axi_rise_time));
    axi_rise_time  = $time;
    axi_rise_known = 1;
    axi_rise_count++;
  end

  function automatic bit core_quiet_window();
    if (core_pin_low)
      return (cycle - core_assert_cycle) >= QUIET_DELAY;
    return (cycle - core_release_cycle) < WAKE_DELAY;
  endfunction

  function automatic bit axi_quiet_window();
    if (axi_pin_low)
      return (cycle - axi_assert_cycle) >= QUIET_DELAY;
    return (cycle - axi_release_cycle) < WAKE_DELAY;
  endfunction

  function automatic void sample_phase();
    logic [127:0] word;
    string        message;

    sampled_rx_ready     = rx_ready;
    sampled_mem_valid[0] = mem0_valid;
    sampled_mem_valid[1] = mem1_valid;
    sampled_mem_data[0]  = mem0_data;
    sampled_mem_data[1]  = mem1_data;
    sampled_mem_ready[0] = mem0_ready;
    sampled_mem_ready[1] = mem1_ready;
    sampled_awready      = s_axi_awready;
    sampled_wready       = s_axi_wready;
    sampled_bvalid       = s_axi_bvalid;
    sampled_bresp        = s_axi_bresp;
    sampled_arready      = s_axi_arready;
    sampled_rvalid       = s_axi_rvalid;
    sampled_rdata        = s_axi_rdata;
    sampled_rresp        = s_axi_rresp;

    // pre-reset updates are dropped once the core reset has taken hold
    if (core_pin_low && cycle - core_assert_cycle == QUIET_DELAY) begin
      model.discard_all();
      accept_count = 0;
      atomic_count = 0;
    end

    if (!checks_on)
      return;

    // control outputs known
    if ($isunknown({rx_ready, mem0_valid, mem1_valid, axi_clk_out}))
      fail($sformatf("unknown control output: rx_ready %b mem0_valid %b mem1_valid %b axi_clk_out %b",
                     rx_ready, mem0_valid, mem1_valid, axi_clk_out));
    if (!axi_pin_low && !axi_quiet_window() &&
        $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail($sformatf("unknown AXI output: awready %b wready %b bvalid %b arready %b rvalid %b",
                     s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));

    // reset windows
    if (core_quiet_window()) begin
      if (rx_ready !== 1'b0)
        fail("rx_ready not low during core reset");
      if (mem0_valid !== 1'b0 || mem1_valid !== 1'b0)
        fail("mem0_valid or mem1_valid not low during core reset");
    end
    if (core_quiet_window() || axi_quiet_window()) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail($sformatf("AXI ready high during a reset: awready %b wready %b arready %b",
                       s_axi_awready, s_axi_wready, s_axi_arready));
    end

    // ingress
    if (rx_valid && sampled_rx_ready === 1'b1) begin
      beat_pending      = 0;
      last_accept_cycle = cycle;
      accept_count += 2;
      release_accepts++;
      if (watch_from >= 0 && cycle >= watch_from && watch_first_accept < 0)
        watch_first_accept = cycle;
      message = model.accept(rx_data[63:0]);
      if (message != "")
        fail(message);
      message = model.accept(rx_data[127:64]);
      if (message != "")
        fail(message);
      if (record_times) begin
        accept_time[model.address_of(rx_data[27:0], rx_data[63:60])]    = cycle;
        accept_time[model.address_of(rx_data[91:64], rx_data[127:124])] = cycle;
      end
      if (measuring) begin
        if (measure_first < 0)
          measure_first = cycle;
        measure_last = cycle;
        measure_updates += 2;
      end
    end
    else if (rx_valid && measuring && measure_first >= 0) begin
      if (measure_stalls == 0)
        measure_first_stall = cycle - measure_first;
      measure_stalls++;
    end

    // egress lanes
    for (int lane = 0; lane < 2; lane++) begin
      if (previous_mem_valid[lane] === 1'b1 && previous_mem_ready[lane] === 1'b0 && !core_pin_low &&
          !core_quiet_window()) begin
        if (sampled_mem_valid[lane] !== 1'b1)
          fail($sformatf("mem%0d_valid dropped while mem%0d_ready was low", lane, lane));
        else if (sampled_mem_data[lane] !== previous_mem_data[lane])
          fail($sformatf("mem%0d_data changed while stalled: 0x%032h -> 0x%032h", lane,
                         previous_mem_data[lane], sampled_mem_data[lane]));
      end
      if (sampled_mem_valid[lane] === 1'b1 && $isunknown(sampled_mem_data[lane]))
        fail($sformatf("mem%0d_data unknown while valid", lane));
      if (sampled_mem_valid[lane] === 1'b1 && sampled_mem_ready[lane] === 1'b1) begin
        word              = sampled_mem_data[lane];
        last_atomic_cycle = cycle;
        if (record_times && !atomic_time.exists(word[63:0]))
          atomic_time[word[63:0]] = cycle;
        atomic_count++;
        lane_atomics[lane]++;
        message = model.atomic(lane, word);
        if (message != "")
          fail(message);
      end
      previous_mem_valid[lane] = sampled_mem_valid[lane];
      previous_mem_data[lane]  = sampled_mem_data[lane];
      previous_mem_ready[lane] = sampled_mem_ready[lane];
    end
  endfunction

  function automatic void drive_phase();
    bit axi_edge;

    axi_edge      = axi_rise_count != axi_rise_seen;
    axi_rise_seen = axi_rise_count;
    span_edge(axi_edge);
    if (axi_edge)
      axi_master_edge();

    drive_ingress();
    drive_egress_ready();
  endfunction

  // ==========================================================================
  // Ingress driver and traffic generator
  // ==========================================================================

  // FP operands mostly share a narrow exponent range so that sums round and
  // cancel, with a tenth of raw patterns for NaN, infinity and subnormals.
  function automatic logic [31:0] random_operand(logic [2:0] reduction);
    logic [31:0] value;
    int          choice;
    value  = $urandom();
    choice = $urandom_range(0, 9);
    if (reduction inside {OP_FADD, OP_FMIN, OP_FMAX}) begin
      if (choice >= 4)
        value[30:23] = 8'(100 + $urandom_range(0, 50));
      else if (choice >= 1)
        value[30:23] = 8'(126 + $urandom_range(0, 2));
    end
    else if (choice < 2) begin
      value = 32'($urandom_range(0, 16)) - 32'd8;
    end
    return value;
  endfunction

  function automatic logic [3:0] random_kernel();
    logic [3:0] kid;
    bit         want_fp_add;
    want_fp_add = $urandom_range(0, 99) < fp_add_percent;
    for (int tries = 0; tries < 64; tries++) begin
      kid = 4'($urandom_range(0, 15));
      if (kernel_allowed[kid] && ((model.desc_reduction[kid] == OP_FADD) == want_fp_add))
        return kid;
    end
    for (int k = 0; k < 16; k++)
      if (kernel_allowed[k])
        return 4'(k);
    return 4'd0;
  endfunction

  function automatic logic [63:0] next_update();
    logic [27:0] vid;
    logic [3:0]  kid;
    logic [31:0] key;
    logic [7:0]  hash;

    case (traffic_mode)
      TRAFFIC_HOT: begin
        hash = 8'($urandom_range(0, 255));
        vid  = hot_vid[hash];
        kid  = 4'd2;
      end
      TRAFFIC_SWEEP: begin
        hash       = 8'(sweep_hash);
        sweep_hash = sweep_hash + 1;
        vid        = vid_for_hash(28'($urandom()), model.range_shift[4:0], hash);
        kid        = random_kernel();
      end
      TRAFFIC_LOW_HALF: begin
        hash = 8'($urandom_range(0, 127));
        vid  = vid_for_hash(28'($urandom()), model.range_shift[4:0], hash);
        kid  = random_kernel();
      end
      default: begin
        if (recent_keys.size() != 0 && $urandom_range(0, 99) < 25) begin
          key = recent_keys[$urandom_range(0, recent_keys.size() - 1)];
          vid = key[27:0];
          kid = key[31:28];
        end
        else begin
          vid = 28'($urandom());
          kid = random_kernel();
        end
      end
    endcase

    if (!kernel_allowed[kid])
      kid = random_kernel();
    recent_keys.push_back({kid, vid});
    if (recent_keys.size() > 64)
      void'(recent_keys.pop_front());
    return pack_update(vid, random_operand(model.desc_reduction[kid]), kid);
  endfunction

  function automatic void drive_ingress();
    if (beat_pending)
      return;
    if (beat_queue.size() != 0) begin
      rx_valid     = 1'b1;
      rx_data      = beat_queue.pop_front();
      beat_pending = 1;
    end
    else if (traffic_left > 0 && $urandom_range(0, 99) < rx_valid_percent) begin
      rx_valid     = 1'b1;
      rx_data      = {next_update(), next_update()};
      beat_pending = 1;
      traffic_left--;
    end
    else begin
      rx_valid = 1'b0;
      rx_data  = {$urandom(), $urandom(), $urandom(), $urandom()};
    end
  endfunction

  function automatic void drive_egress_ready();
    logic ready [2];
    for (int lane = 0; lane < 2; lane++) begin
      if (ready_percent >= 100) begin
        ready[lane] = 1'b1;
      end
      else if (stall_left[lane] > 0) begin
        stall_left[lane]--;
        ready[lane] = 1'b0;
      end
      else if ($urandom_range(0, 199) == 0) begin
        stall_left[lane] = $urandom_range(1, 40);
        ready[lane]      = 1'b0;
      end
      else begin
        ready[lane] = $urandom_range(0, 99) < ready_percent;
      end
    end
    mem0_ready = ready[0];
    mem1_ready = ready[1];
  endfunction

  // ==========================================================================
  // AXI4-Lite master on axi_clk_out
  // ==========================================================================

  typedef struct {
    int          id;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          aw_delay;
    int          w_delay;
    int          not_before;
  } axi_request_t;

  axi_request_t write_queue[$];
  axi_request_t read_queue[$];
  int           next_request_id;
  int           response_percent;
  bit           hold_b;
  bit           hold_r;

  bit           write_busy;
  axi_request_t write_now;
  bit           aw_done;
  bit           w_done;
  int           aw_wait;
  int           w_wait;

  bit           read_busy;
  axi_request_t read_now;
  bit           ar_done;

  bit           request_done[int];
  bit           request_aborted[int];
  logic [31:0]  request_data[int];
  int           request_accept_cycle[int];
  int           request_end_cycle[int];

  function automatic void axi_idle_outputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
  endfunction

  // A master in reset forgets what it had queued as well.
  function automatic void axi_abort();
    if (write_busy) begin
      request_done[write_now.id]    = 1;
      request_aborted[write_now.id] = 1;
    end
    if (read_busy) begin
      request_done[read_now.id]    = 1;
      request_aborted[read_now.id] = 1;
    end
    foreach (write_queue[i]) begin
      request_done[write_queue[i].id]    = 1;
      request_aborted[write_queue[i].id] = 1;
    end
    foreach (read_queue[i]) begin
      request_done[read_queue[i].id]    = 1;
      request_aborted[read_queue[i].id] = 1;
    end
    write_queue.delete();
    read_queue.delete();
    write_busy          = 0;
    read_busy           = 0;
    previous_bvalid_waiting = 0;
    previous_rvalid_waiting = 0;
    axi_idle_outputs();
  endfunction

  function automatic void finish_write(logic [1:0] resp);
    logic [1:0] expected;
    expected = model.mapped(write_now.address) ? RESP_OKAY : RESP_SLVERR;
    if (resp !== expected)
      fail($sformatf("write to 0x%03h answered %b, expected %b", write_now.address, resp, expected));
    if (resp === RESP_OKAY)
      model.write(write_now.address, write_now.data, write_now.strobe);
    request_end_cycle[write_now.id] = cycle;
    request_done[write_now.id]      = 1;
    write_busy = 0;
  endfunction

  function automatic void finish_read(logic [31:0] data, logic [1:0] resp);
    logic [1:0]  expected_resp;
    logic [31:0] expected_data;
    expected_resp = model.mapped(read_now.address) ? RESP_OKAY : RESP_SLVERR;
    if (resp !== expected_resp)
      fail($sformatf("read of 0x%03h answered %b, expected %b", read_now.address, resp, expected_resp));
    if (model.read_expect(read_now.address, expected_data) && data !== expected_data)
      fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", read_now.address, data, expected_data));
    if ($isunknown(data))
      fail($sformatf("read of 0x%03h returned unknown bits 0x%08h", read_now.address, data));
    request_data[read_now.id]      = data;
    request_end_cycle[read_now.id] = cycle;
    request_done[read_now.id]      = 1;
    read_busy = 0;
  endfunction

  // Handshakes of the edge just passed are judged on the pre-edge samples.
  function automatic void axi_master_edge();
    if (axi_pin_low && cycle - axi_assert_cycle > master_reset_edges) begin
      axi_master_reset();
      return;
    end

    // write response
    if (sampled_bvalid === 1'b1 && !(write_busy && aw_done && w_done) && !axi_quiet_window() &&
        !core_quiet_window())
      fail("bvalid without a write whose address and data were both accepted");
    if (previous_bvalid_waiting && (sampled_bvalid !== 1'b1 || sampled_bresp !== previous_bresp))
      fail("bvalid or bresp changed before bready");
    previous_bvalid_waiting = sampled_bvalid === 1'b1 && s_axi_bready !== 1'b1;
    previous_bresp          = sampled_bresp;
    if (write_busy && aw_done && w_done && sampled_bvalid === 1'b1 && s_axi_bready)
      finish_write(sampled_bresp);

    // write address and data
    if (write_busy) begin
      if (s_axi_awvalid && sampled_awready === 1'b1) begin
        aw_done       = 1;
        s_axi_awvalid = 1'b0;
      end
      if (s_axi_wvalid && sampled_wready === 1'b1) begin
        w_done       = 1;
        s_axi_wvalid = 1'b0;
      end
      if (aw_done && w_done && !request_accept_cycle.exists(write_now.id))
        request_accept_cycle[write_now.id] = cycle;
    end

    // read data
    if (sampled_rvalid === 1'b1 && !(read_busy && ar_done) && !axi_quiet_window() && !core_quiet_window())
      fail("rvalid without an accepted read address");
    if (previous_rvalid_waiting && (sampled_rvalid !== 1'b1 || {sampled_rresp, sampled_rdata} !== previous_read))
      fail("rvalid, rresp or rdata changed before rready");
    previous_rvalid_waiting = sampled_rvalid === 1'b1 && s_axi_rready !== 1'b1;
    previous_read              = {sampled_rresp, sampled_rdata};
    if (read_busy && ar_done && sampled_rvalid === 1'b1 && s_axi_rready)
      finish_read(sampled_rdata, sampled_rresp);

    // read address
    if (read_busy && s_axi_arvalid && sampled_arready === 1'b1) begin
      ar_done       = 1;
      s_axi_arvalid = 1'b0;
      request_accept_cycle[read_now.id] = cycle;
    end

    // next write
    if (!write_busy && write_queue.size() != 0 && cycle >= write_queue[0].not_before) begin
      write_now  = write_queue.pop_front();
      write_busy = 1;
      aw_done    = 0;
      w_done     = 0;
      aw_wait    = write_now.aw_delay;
      w_wait     = write_now.w_delay;
    end
    if (write_busy) begin
      if (!aw_done && !s_axi_awvalid) begin
        if (aw_wait == 0) begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr  = write_now.address;
        end
        else begin
          aw_wait--;
        end
      end
      if (!w_done && !s_axi_wvalid) begin
        if (w_wait == 0) begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata  = write_now.data;
          s_axi_wstrb  = write_now.strobe;
        end
        else begin
          w_wait--;
        end
      end
    end

    // next read
    if (!read_busy && read_queue.size() != 0 && cycle >= read_queue[0].not_before) begin
      read_now      = read_queue.pop_front();
      read_busy     = 1;
      ar_done       = 0;
      s_axi_arvalid = 1'b1;
      s_axi_araddr  = read_now.address;
    end

    s_axi_bready = ($urandom_range(0, 99) < response_percent) && !hold_b;
    s_axi_rready = ($urandom_range(0, 99) < response_percent) && !hold_r;
  endfunction

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(test_lag_ps);
    end
  endtask

  // not_before holds the request back until that core edge, so that its
  // valids first meet the slave at the next axi_clk_out edge after it.
  function automatic int write_start(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                     int aw_delay = 0, int w_delay = 0, int not_before = 0);
    axi_request_t request;
    request.id         = ++next_request_id;
    request.address    = address;
    request.data       = data;
    request.strobe     = strobe;
    request.aw_delay   = aw_delay;
    request.w_delay    = w_delay;
    request.not_before = not_before;
    write_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int read_start(logic [11:0] address, int not_before = 0);
    axi_request_t request;
    request.id         = ++next_request_id;
    request.address    = address;
    request.data       = 32'd0;
    request.strobe     = 4'h0;
    request.aw_delay   = 0;
    request.w_delay    = 0;
    request.not_before = not_before;
    read_queue.push_back(request);
    return request.id;
  endfunction

  task automatic wait_request(int id, int limit = AXI_LIMIT);
    int waited;
    waited = 0;
    while (!request_done.exists(id)) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("AXI request %0d not answered within %0d cycles", id, limit));
        finish_bench();
      end
    end
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    int id;
    id = write_start(address, data, strobe);
    wait_request(id);
    if (request_aborted.exists(id))
      fail($sformatf("write to 0x%03h aborted", address));
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    int id;
    id = read_start(address);
    wait_request(id);
    if (request_aborted.exists(id))
      fail($sformatf("read of 0x%03h aborted", address));
    data = request_data[id];
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== expected)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic write_descriptor(int kid, logic [2:0] reduction, logic [1:0] size, logic [7:0] opcode,
                                  logic [63:0] base);
    logic [11:0] address;
    address = ADDR_KDT + 12'(16 * kid);
    write_reg(address, base[31:0]);
    write_reg(address + 12'h4, base[63:32]);
    write_reg(address + 12'h8, {16'd0, opcode, 2'b00, size, 1'b0, reduction});
  endtask

  // Kernel k has its own 1 TiB window of addresses, except kernel 15 whose
  // base sits near the top of the space so that its addresses wrap.
  task automatic program_kernels();
    logic [2:0] reductions [16];
    logic [63:0] base;
    reductions = '{OP_ADD, OP_MIN, OP_FADD, OP_MAX, OP_OR, OP_FMIN, OP_FMAX, OP_FADD,
                   OP_ADD, OP_UMIN, OP_FADD, OP_OR, OP_FMIN, OP_FMAX, OP_FADD, OP_ADD};
    for (int k = 0; k < 16; k++) begin
      base = (k == 15) ? 64'hFFFF_FFFF_F800_0000 + 64'($urandom_range(0, 255) * 4)
                       : (64'(k + 1) << 40) + 64'($urandom());
      write_descriptor(k, reductions[k], 2'(k % 4), 8'h40 + 8'(k * 3), base);
    end
  endtask

  function automatic void traffic(int beats, int mode = TRAFFIC_RANDOM);
    traffic_mode = mode;
    traffic_left = beats;
  endfunction

  task automatic wait_traffic_done(int limit);
    int waited;
    waited = 0;
    while (traffic_left > 0 || beat_queue.size() != 0 || beat_pending) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("ingress still offering traffic after %0d cycles (rx_ready stuck low?)", limit));
        finish_bench();
      end
    end
    step(2);
  endtask

  function automatic void allow_kernels(logic [15:0] mask);
    for (int k = 0; k < 16; k++)
      kernel_allowed[k] = mask[k];
  endfunction

  function automatic void push_beat(logic [63:0] update0, logic [63:0] update1);
    beat_queue.push_back({update1, update0});
  endfunction

  // Polls STATUS until idle, then every accepted update must be covered.
  task automatic wait_idle(string what);
    logic [31:0] status;
    int          start;
    string       messages[$];
    int          missing;
    start = cycle;
    status = 32'd0;
    while (status[0] !== 1'b1) begin
      read_reg(ADDR_STATUS, status);
      if (cycle - start > IDLE_LIMIT) begin
        fail($sformatf("%s: STATUS.idle not set within %0d cycles (%0d updates outstanding)", what,
                       IDLE_LIMIT, model.unaccounted()));
        finish_bench();
      end
    end
    missing = model.account_all(messages);
    if (missing != 0) begin
      fail($sformatf("%s: STATUS.idle set while %0d keys still have updates outstanding", what, missing));
      foreach (messages[i])
        fail(messages[i]);
    end
  endtask

  task automatic drain_and_idle(string what);
    step(4);
    write_reg(ADDR_CTRL, 32'd1);
    wait_idle(what);
    write_reg(ADDR_CTRL, 32'd0);
  endtask

  task automatic check_counters(string what);
    logic [31:0] accepted;
    logic [31:0] combined;
    logic [31:0] sent;
    read_reg(ADDR_ACCEPTED, accepted);
    read_reg(ADDR_COMBINED, combined);
    read_reg(ADDR_SENT, sent);
    if (accepted !== 32'(accept_count))
      fail($sformatf("%s: ACCEPTED reads %0d, %0d updates were accepted", what, accepted, accept_count));
    if (sent !== 32'(atomic_count))
      fail($sformatf("%s: SENT reads %0d, %0d atomics were sent", what, sent, atomic_count));
    if (combined !== 32'(accept_count - atomic_count))
      fail($sformatf("%s: COMBINED reads %0d, expected %0d (accepted less sent)", what, combined,
                     accept_count - atomic_count));
  endtask

  task automatic check_defaults(string what);
    expect_reg(ADDR_CTRL, 32'd0, what);
    expect_reg(ADDR_RANGE_SHIFT, 32'd0, what);
    expect_reg(ADDR_AGE_LIMIT, 32'd64, what);
    expect_reg(ADDR_LOW_WATER, 32'd4, what);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void core_reset_assert();
    rst_n             = 1'b0;
    core_pin_low      = 1;
    core_assert_cycle = cycle;
    span_pin_fell(0);
  endfunction

  function automatic void core_reset_release();
    rst_n              = 1'b1;
    core_pin_low       = 0;
    core_release_cycle = cycle;
    span_pin_rose(0);
  endfunction

  // The AXI master is reset with the pin, or master_reset_edges core edges
  // later, as a master behind its own reset synchronizer would be.
  function automatic void axi_reset_assert();
    axi_rst_n        = 1'b0;
    axi_pin_low      = 1;
    axi_assert_cycle = cycle;
    span_pin_fell(1);
    if (master_reset_edges == 0)
      axi_master_reset();
  endfunction

  function automatic void axi_reset_release();
    axi_rst_n         = 1'b1;
    axi_pin_low       = 0;
    axi_release_cycle = cycle;
    span_pin_rose(1);
  endfunction

  function automatic void axi_master_reset();
    model.reset_axi();
    axi_abort();
  endfunction

  // Joint reset in which axi_rst_n falls assert_gap cycles after rst_n and
  // rises release_gap cycles after it (before it where negative). Each pin
  // stays low for at least RESET_CYCLES.
  task automatic joint_reset(int assert_gap, int release_gap);
    int core_fall;
    int axi_fall;
    int core_rise;
    int axi_rise;

    core_fall = (assert_gap < 0) ? -assert_gap : 0;
    axi_fall  = (assert_gap > 0) ? assert_gap : 0;
    core_rise = core_fall + RESET_CYCLES;
    if (axi_fall + RESET_CYCLES - release_gap > core_rise)
      core_rise = axi_fall + RESET_CYCLES - release_gap;
    axi_rise = core_rise + release_gap;

    for (int t = 0; t <= core_rise || t <= axi_rise; t++) begin
      if (t > 0)
        step();
      if (t == core_fall)
        core_reset_assert();
      if (t == axi_fall)
        axi_reset_assert();
      if (t == core_rise)
        core_reset_release();
      if (t == axi_rise)
        axi_reset_release();
    end
  endtask

  // Offers traffic across the release and expects a beat to be taken soon.
  task automatic expect_ingress_back(string what);
    int start;
    start = cycle;
    release_accepts = 0;
    if (beat_queue.size() == 0 && !beat_pending)
      push_beat(pack_update(28'h12345, 32'd7, 4'd0), pack_update(28'h54321, 32'd9, 4'd8));
    while (release_accepts == 0) begin
      step();
      if (cycle - start > RELEASE_LIMIT) begin
        fail($sformatf("%s: no beat accepted within %0d cycles of the reset release", what, RELEASE_LIMIT));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Reset timing at the AXI4-Lite ports
  // ==========================================================================

  // A span runs from the first reset pin falling to the first axi_clk_out
  // edge at which the readys allow a handshake again. Edge 0 is the first
  // rising edge of clk that sees a pin at its new level, and the bench drives
  // the pins itself a fraction of a cycle after an edge, so edge 0 is always
  // the next one.
  function automatic void span_pin_fell(bit axi);
    if (!span_on) begin
      span_on                 = 1;
      span_power_on           = 0;
      span_fall_edge          = cycle + 1;
      span_core_fall_edge     = -1;
      span_axi_fall_edge      = -1;
      span_core_rise_edge     = -1;
      span_axi_rise_edge      = -1;
      span_close_edge         = -1;
      span_response_edge      = -1;
      span_open_edge          = -1;
      span_b_waiting          = 0;
      span_r_waiting          = 0;
      span_response_held      = 0;
      span_close_handshake    = 0;
      span_response_handshake = 0;
      span_open_handshake     = 0;
    end
    if (axi && span_axi_fall_edge < 0)
      span_axi_fall_edge = cycle + 1;
    if (!axi && span_core_fall_edge < 0)
      span_core_fall_edge = cycle + 1;
    span_rise_edge = -1;
  endfunction

  function automatic void span_pin_rose(bit axi);
    if (!span_on)
      return;
    if (axi)
      span_axi_rise_edge = cycle + 1;
    else
      span_core_rise_edge = cycle + 1;
    if (!core_pin_low && !axi_pin_low)
      span_rise_edge = cycle + 1;
  endfunction

  function automatic string span_kind();
    if (span_power_on)
      return "power-on";
    if (span_core_fall_edge >= 0 && span_axi_fall_edge >= 0)
      return "joint";
    return (span_axi_fall_edge >= 0) ? "AXI only" : "core only";
  endfunction

  function automatic void span_fail(string message);
    fail($sformatf("%s reset from edge %0d: %s", span_kind(), span_fall_edge, message));
  endfunction

  function automatic string order(int core_edge, int axi_edge);
    if (core_edge == axi_edge)
      return "together";
    return (core_edge < axi_edge) ? "core first" : "AXI first";
  endfunction

  // Called after every core edge with the samples taken just before it.
  function automatic void span_edge(bit axi_edge);
    logic [2:0] readys;
    logic [2:0] free;
    bit         handshake;

    readys    = {sampled_awready, sampled_wready, sampled_arready};
    free      = {!slave_aw_taken, !slave_w_taken, !slave_ar_taken};
    handshake = (s_axi_awvalid && sampled_awready === 1'b1) || (s_axi_wvalid && sampled_wready === 1'b1) ||
                (s_axi_arvalid && sampled_arready === 1'b1);
    if (axi_edge)
      last_axi_edge = cycle;

    if (span_on) begin
      // levels before this edge
      if (span_axi_fall_edge >= 0 && cycle >= span_axi_fall_edge + 6 &&
          {sampled_bvalid, sampled_rvalid} !== 2'b00)
        span_fail($sformatf("bvalid %b rvalid %b before edge +%0d of axi_rst_n, expected low from edge 5",
                            sampled_bvalid, sampled_rvalid, cycle - span_axi_fall_edge));
      if (span_close_edge >= 0 && cycle >= span_close_edge + 2 && (span_open_edge < 0 || cycle <= span_open_edge) &&
          readys !== 3'b000)
        span_fail($sformatf("awready, wready, arready %b before edge +%0d, expected low from edge +%0d",
                            readys, cycle - span_fall_edge, span_close_edge + 2 - span_fall_edge));
      if (span_open_edge >= 0 && cycle == span_open_edge + 1 && readys !== free)
        span_fail($sformatf("awready, wready, arready %b after the edge +%0d of the later pin, expected %b",
                            readys, span_open_edge - span_rise_edge, free));

      if (axi_edge) begin
        // last edge with a handshake possible
        if (span_close_edge < 0 && cycle >= span_fall_edge + 3) begin
          span_close_edge      = cycle;
          span_close_handshake = handshake;
          if (readys !== free)
            span_fail($sformatf("awready, wready, arready %b at the last edge +%0d before the reset, expected %b",
                                readys, cycle - span_fall_edge, free));
        end

        // last B or R edge before an AXI reset, responses held until then
        if (span_axi_fall_edge >= 0 && span_response_edge < 0 && cycle >= span_axi_fall_edge) begin
          if (span_b_waiting && sampled_bvalid !== 1'b1)
            span_fail($sformatf("bvalid dropped at edge +%0d of axi_rst_n, before the last B edge",
                                cycle - span_axi_fall_edge));
          if (span_r_waiting && sampled_rvalid !== 1'b1)
            span_fail($sformatf("rvalid dropped at edge +%0d of axi_rst_n, before the last R edge",
                                cycle - span_axi_fall_edge));
          span_b_waiting = sampled_bvalid === 1'b1 && !s_axi_bready;
          span_r_waiting = sampled_rvalid === 1'b1 && !s_axi_rready;
          if (cycle >= span_axi_fall_edge + 4) begin
            span_response_edge      = cycle;
            span_response_held      = sampled_bvalid === 1'b1 || sampled_rvalid === 1'b1;
            span_response_handshake = (sampled_bvalid === 1'b1 && s_axi_bready) ||
                                      (sampled_rvalid === 1'b1 && s_axi_rready);
          end
        end

        // readys back and the first handshake after the reset
        if (span_rise_edge >= 0 && span_open_edge < 0 && cycle >= span_rise_edge + 13) begin
          span_open_edge = cycle;
        end
        else if (span_open_edge >= 0 && cycle == span_open_edge + 2) begin
          span_open_handshake = handshake;
          if (readys !== free)
            span_fail($sformatf("awready, wready, arready %b at the first edge +%0d after the reset, expected %b",
                                readys, cycle - span_rise_edge, free));
          span_finish();
        end
      end
    end

    // The slave holds its channels busy from a handshake to its response,
    // and forgets them as its own reset takes hold at edge 5.
    if (axi_edge) begin
      if (sampled_bvalid === 1'b1 && s_axi_bready) begin
        slave_aw_taken = 0;
        slave_w_taken  = 0;
      end
      if (sampled_rvalid === 1'b1 && s_axi_rready)
        slave_ar_taken = 0;
      if (s_axi_awvalid && sampled_awready === 1'b1)
        slave_aw_taken = 1;
      if (s_axi_wvalid && sampled_wready === 1'b1)
        slave_w_taken = 1;
      if (s_axi_arvalid && sampled_arready === 1'b1)
        slave_ar_taken = 1;
      if (span_on && span_axi_fall_edge >= 0 && cycle >= span_axi_fall_edge + 5) begin
        slave_aw_taken = 0;
        slave_w_taken  = 0;
        slave_ar_taken = 0;
      end
    end
  endfunction

  function automatic void span_finish();
    string kind;
    string response;

    kind               = span_kind();
    last_close_edge    = span_close_edge;
    last_response_edge = span_response_edge;
    last_open_edge     = span_open_edge;
    span_on            = 0;
    response           = "";
    if (span_axi_fall_edge >= 0 && !span_power_on)
      response = $sformatf(", B and R last at +%0d of axi_rst_n%s", span_response_edge - span_axi_fall_edge,
                           span_response_handshake ? " (taken)" : span_response_held ? " (held)" : "");
    $display("INFO %s reset at edge %0d: readys last at +%0d%s, back after +%0d of the later pin, first edge +%0d%s%s",
             kind, span_fall_edge, span_close_edge - span_fall_edge, response, span_open_edge - span_rise_edge,
             span_open_edge + 2 - span_rise_edge, span_close_handshake ? ", taken at the last edge" : "",
             span_open_handshake ? ", taken at the first edge" : "");
    if (span_power_on)
      return;

    span_seen[$sformatf("%s close +%0d", kind, span_close_edge - span_fall_edge)] = 1;
    span_seen[$sformatf("%s open +%0d", kind, span_open_edge - span_rise_edge)]   = 1;
    if (span_close_handshake)
      span_seen[{kind, " handshake at the last edge"}] = 1;
    if (span_open_handshake)
      span_seen[{kind, " handshake at the first edge"}] = 1;
    if (span_response_held)
      span_seen[{kind, " response at the last edge"}] = 1;
    if (span_response_handshake)
      span_seen[{kind, " response taken at the last edge"}] = 1;
    if (kind == "joint") begin
      span_seen[{"joint asserted ", order(span_core_fall_edge, span_axi_fall_edge)}] = 1;
      span_seen[{"joint released ", order(span_core_rise_edge, span_axi_rise_edge)}] = 1;
    end
  endfunction

  // Every case that a run must have measured, or the run fails.
  function automatic void expect_spans(string cases[$]);
    foreach (cases[i])
      if (!span_seen.exists(cases[i]))
        fail($sformatf("reset timing never measured for: %s", cases[i]));
  endfunction

  // First rising edge of axi_clk_out at or after core edge edge_index. The
  // divider phase only moves as a joint reset ends.
  function automatic int axi_edge_from(int edge_index);
    return (((edge_index - last_axi_edge) & 1) != 0) ? edge_index + 1 : edge_index;
  endfunction

  // Edge 0 for a pin driven at least lead edges from now, on or off an edge
  // of axi_clk_out. The pin is then driven after edge 0 - 1.
  function automatic int plan_edge0(int lead, bit on_axi_edge);
    int edge0;
    edge0 = cycle + lead;
    if ((axi_edge_from(edge0) == edge0) != on_axi_edge)
      edge0++;
    return edge0;
  endfunction

  task automatic step_to_edge0(int edge0);
    if (edge0 - 1 < cycle)
      fail($sformatf("reset planned for edge %0d at cycle %0d", edge0, cycle));
    step(edge0 - 1 - cycle);
  endtask

  task automatic wait_axi_idle();
    int waited;
    waited = 0;
    while (write_busy || read_busy || write_queue.size() != 0 || read_queue.size() != 0) begin
      step();
      waited++;
      if (waited > AXI_LIMIT) begin
        fail($sformatf("AXI master still busy after %0d cycles", AXI_LIMIT));
        finish_bench();
      end
    end
  endtask

  task automatic wait_span_done();
    int waited;
    waited = 0;
    while (span_on) begin
      step();
      waited++;
      if (waited > RELEASE_LIMIT) begin
        fail($sformatf("readys not back within %0d cycles of the last reset release", RELEASE_LIMIT));
        finish_bench();
      end
    end
  endtask

  // A request offered from the first cycle after a reset ends must be taken
  // at the first axi_clk_out edge after the readys are back.
  task automatic expect_first_edge(int id, string what);
    wait_request(id, 80);
    wait_span_done();
    if (request_aborted.exists(id) || !request_accept_cycle.exists(id))
      fail($sformatf("%s: request %0d offered after the reset was not taken", what, id));
    else if (request_accept_cycle[id] != last_open_edge + 2)
      fail($sformatf("%s: request offered after the reset taken at edge %0d, expected %0d", what,
                     request_accept_cycle[id], last_open_edge + 2));
  endtask

  task automatic expect_last_edge(int id, string what);
    wait_span_done();
    if (!request_accept_cycle.exists(id))
      fail($sformatf("%s: request offered at the last edge before the reset was not taken", what));
    else if (request_accept_cycle[id] != last_close_edge)
      fail($sformatf("%s: request offered at the last edge before the reset taken at edge %0d, expected %0d",
                     what, request_accept_cycle[id], last_close_edge));
  endtask

  // ==========================================================================
  // Common start
  // ==========================================================================

  // The readys were never open before power-on, so the span starts closed
  // and only the levels from edge 5 and the release are judged.
  task automatic power_on();
    rst_n          = 1'b0;
    axi_rst_n      = 1'b0;
    core_pin_low   = 1;
    axi_pin_low    = 1;
    core_assert_cycle = 0;
    axi_assert_cycle  = 0;
    span_pin_fell(0);
    span_pin_fell(1);
    span_power_on      = 1;
    span_close_edge    = span_fall_edge + 4;
    span_response_edge = span_fall_edge + 4;
    step(2 * RESET_CYCLES);
    core_reset_release();
    axi_reset_release();
    step(4);
    clock_check_on = 1;
    step(RELEASE_LIMIT);
    checks_on = 1;
  endtask

  task automatic setup(string what);
    logic [31:0] data;
    check_defaults(what);
    read_reg(ADDR_STATUS, data);
    if (data[3:0] !== 4'b0001)
      fail($sformatf("%s: STATUS reads 0x%08h after reset, expected idle only", what, data));
    read_reg(ADDR_MBIST_FAIL, data);
    check_counters(what);
    program_kernels();
  endtask

  task automatic report_rate(string figure);
    real rate;
    int  span;
    span = measure_last - measure_first + 1;
    rate = (measure_first < 0) ? 0.0 : real'(measure_updates) / real'(span);
    $display("FIGURE %s %0.3f", figure, rate);
    $display("INFO %s: %0d updates in %0d cycles, %0d stall cycles", figure, measure_updates, span,
             measure_stalls);
    if (rate < 2.0)
      fail($sformatf("%s %0.5f is below 2.000", figure, rate));
    if (measure_stalls != 0)
      fail($sformatf("rx_ready was low in %0d cycles of the measured window, first %0d cycles into it",
                     measure_stalls, measure_first_stall));
  endtask

  task automatic measure_traffic(int beats, int mode, string figure);
    measuring           = 1;
    measure_first       = -1;
    measure_last        = -1;
    measure_updates     = 0;
    measure_stalls      = 0;
    measure_first_stall = -1;
    traffic(beats, mode);
    wait_traffic_done(4 * beats + 2000);
    measuring = 0;
    report_rate(figure);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sustained rate with mixed kernels (workload)
  // --------------------------------------------------------------------------

  task automatic test_workload();
    setup("workload");
    measure_traffic((beats_override > 0) ? beats_override : 40000, TRAFFIC_RANDOM, "updates_per_cycle");
    drain_and_idle("workload");
    $display("INFO last atomic %0d cycles after the last accepted beat", last_atomic_cycle - measure_last);
    check_counters("workload");
  endtask

  // --------------------------------------------------------------------------
  // One FP32-add vertex per bucket (hot)
  // --------------------------------------------------------------------------

  task automatic test_hot();
    setup("hot");
    for (int h = 0; h < 256; h++)
      hot_vid[h] = vid_for_hash(28'($urandom()), 5'd0, 8'(h));
    measure_traffic((beats_override > 0) ? beats_override : 20000, TRAFFIC_HOT, "updates_per_cycle");
    drain_and_idle("hot");
    check_counters("hot");
  endtask

  // --------------------------------------------------------------------------
  // Every bucket in turn with a long age limit (sweep)
  // --------------------------------------------------------------------------

  task automatic test_sweep();
    setup("sweep");
    write_reg(ADDR_AGE_LIMIT, 32'd255);
    sweep_hash = 0;
    measure_traffic((beats_override > 0) ? beats_override : 20000, TRAFFIC_SWEEP, "sweep_updates_per_cycle");
    drain_and_idle("sweep");
    check_counters("sweep");
  endtask

  // --------------------------------------------------------------------------
  // MBIST with queued updates and offered traffic (mbist)
  // --------------------------------------------------------------------------

  task automatic test_mbist();
    int          id;
    int          start;
    int          done_cycle;
    int          busy_seen_cycle;
    logic [31:0] status;
    logic [31:0] fail_bits;

    setup("mbist");
    write_reg(ADDR_AGE_LIMIT, 32'd0);
    write_reg(ADDR_LOW_WATER, 32'd0);
    traffic(200);
    wait_traffic_done(2000);
    step(20);
    if (atomic_count != 0)
      fail($sformatf("%0d atomics sent with ageing, low water and drain all disabled", atomic_count));
    read_reg(ADDR_STATUS, status);
    if (status[0] !== 1'b0)
      fail("STATUS.idle set while buckets hold updates");

    // start while traffic is offered
    traffic(100000);
    step(10);
    id = write_start(ADDR_MBIST_CTRL, 32'd1);
    wait_request(id);
    start              = request_accept_cycle[id];
    watch_from         = start + QUIET_DELAY;
    watch_first_accept = -1;

    done_cycle      = -1;
    busy_seen_cycle = -1;
    while (done_cycle < 0) begin
      id = read_start(ADDR_STATUS);
      wait_request(id);
      status = request_data[id];
      if (status[1] === 1'b1) begin
        // a second start while busy must be ignored
        if (busy_seen_cycle < 0)
          write_reg(ADDR_MBIST_CTRL, 32'd1);
        busy_seen_cycle = request_accept_cycle[id];
      end
      if (status[2] === 1'b1) begin
        done_cycle = request_end_cycle[id];
        if (status[1] !== 1'b0)
          fail("STATUS shows busy and done together");
        if (status[3] !== 1'b1)
          fail($sformatf("MBIST done without pass, STATUS 0x%08h", status));
      end
      if (cycle - start > 20000) begin
        fail("MBIST not done within 20000 cycles");
        finish_bench();
      end
    end
    $display("FIGURE mbist_cycles %0d", done_cycle - start);
    if (done_cycle - start >= 5000)
      fail($sformatf("MBIST took %0d core cycles, limit 4999", done_cycle - start));
    if (busy_seen_cycle < 0)
      fail("STATUS.mbist_busy never seen during the run");

    // ingress closed while busy
    watch_from = -1;
    if (watch_first_accept >= 0 && watch_first_accept < busy_seen_cycle)
      fail($sformatf("beat accepted %0d cycles after the MBIST start while STATUS still showed busy",
                     watch_first_accept - start));

    read_reg(ADDR_MBIST_FAIL, fail_bits);
    if (fail_bits !== 32'd0)
      fail($sformatf("MBIST_FAIL reads 0x%08h", fail_bits));
    expect_reg(ADDR_MBIST_CTRL, 32'd0, "mbist");

    step(300);
    traffic_left = 0;
    wait_traffic_done(2000);
    drain_and_idle("mbist");
    check_counters("mbist");
  endtask

  // --------------------------------------------------------------------------
  // MBIST on SRAMs with injected faults (mbist_fault)
  // --------------------------------------------------------------------------

  // The faults are named by +sram_fault and must lie in rows 64 to 127, which
  // hold buckets 32 to 63 of a bank. Traffic goes to buckets 0 to 31 alone, so
  // no update is ever stored in a faulty word.
  task automatic test_mbist_fault();
    string       faults;
    logic [31:0] expected;
    logic [31:0] status;
    logic [31:0] fail_bits;
    int          id;
    int          start;
    int          done_cycle;
    bit          busy_seen;

    if (!$value$plusargs("sram_fault=%s", faults) || faults == "")
      fail("no +sram_fault given, so no SRAM is faulty");
    if (!$value$plusargs("expect_mbist_fail=%h", expected))
      expected = 32'd0;
    if (expected == 32'd0)
      fail("+expect_mbist_fail names no failing SRAM");

    setup("mbist_fault");
    write_reg(ADDR_AGE_LIMIT, 32'd0);
    write_reg(ADDR_LOW_WATER, 32'd0);
    traffic(200, TRAFFIC_LOW_HALF);
    wait_traffic_done(2000);
    step(20);

    // run with updates in storage
    id = write_start(ADDR_MBIST_CTRL, 32'd1);
    wait_request(id);
    start      = request_accept_cycle[id];
    done_cycle = -1;
    busy_seen  = 0;
    while (done_cycle < 0) begin
      id = read_start(ADDR_STATUS);
      wait_request(id);
      status = request_data[id];
      if (status[1] === 1'b1)
        busy_seen = 1;
      if (status[2] === 1'b1)
        done_cycle = request_end_cycle[id];
      if (cycle - start > 20000) begin
        fail("MBIST not done within 20000 cycles");
        finish_bench();
      end
    end
    $display("INFO mbist_fault: done %0d cycles after the start", done_cycle - start);
    if (done_cycle - start >= 5000)
      fail($sformatf("MBIST took %0d core cycles, limit 4999", done_cycle - start));
    if (!busy_seen)
      fail("STATUS.mbist_busy never seen during the run");
    if (status[3:1] !== 3'b010)
      fail($sformatf("STATUS reads 0x%08h at the end of a failing run, expected done without busy or pass",
                     status));

    // exactly the faulty SRAMs
    read_reg(ADDR_MBIST_FAIL, fail_bits);
    $display("INFO mbist_fault: MBIST_FAIL 0x%08h, expected 0x%08h", fail_bits, expected);
    for (int b = 0; b < 32; b++)
      if (fail_bits[b] !== expected[b])
        fail($sformatf("MBIST_FAIL bit %0d (u_bank%0d.u_sram%0d) is %b, expected %b", b, b / 8, b % 8,
                       fail_bits[b], expected[b]));

    // traffic after the run
    write_reg(ADDR_AGE_LIMIT, 32'd64);
    write_reg(ADDR_LOW_WATER, 32'd4);
    traffic(4000, TRAFFIC_LOW_HALF);
    wait_traffic_done(20000);
    drain_and_idle("mbist_fault");
    check_counters("mbist_fault");

    // result kept through traffic
    read_reg(ADDR_STATUS, status);
    if (status[3:1] !== 3'b010)
      fail($sformatf("STATUS reads 0x%08h after traffic, expected the failed run still shown", status));
    expect_reg(ADDR_MBIST_FAIL, expected, "after traffic");
  endtask

  // --------------------------------------------------------------------------
  // Descriptor rewrites around traffic (descriptor)
  // --------------------------------------------------------------------------

  task automatic test_descriptor();
    setup("descriptor");
    write_reg(ADDR_RANGE_SHIFT, 32'd5);

    // kernel 7 written word by word while other kernels run
    allow_kernels(16'hFF7F);
    traffic(1500);
    step(200);
    write_reg(ADDR_KDT + 12'h070, 32'h1357_9BDF);
    step(40);
    write_reg(ADDR_KDT + 12'h074, 32'h0000_0B80);
    step(40);
    write_reg(ADDR_KDT + 12'h078, {16'd0, 8'hE7, 2'b00, 2'd1, 1'b0, OP_FMAX});
    expect_reg(ADDR_KDT + 12'h070, 32'd0, "descriptor");
    expect_reg(ADDR_KDT + 12'h078, 32'd0, "descriptor");
    wait_traffic_done(8000);
    step(20);
    allow_kernels(16'hFFFF);
    traffic(800);
    wait_traffic_done(4000);

    // kernel 2 from FP32 add to int32 OR, kernel 0 from add to max in place
    drain_and_idle("descriptor");
    write_descriptor(2, OP_OR, 2'd3, 8'hC2, 64'h0000_2200_0000_0008);
    write_descriptor(0, OP_MAX, 2'd2, 8'hC0, model.desc_base[0]);
    write_reg(ADDR_RANGE_SHIFT, 32'd0);
    traffic(1500);
    wait_traffic_done(8000);
    drain_and_idle("descriptor");
    check_counters("descriptor");
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone in mid-traffic (core_reset)
  // --------------------------------------------------------------------------

  task automatic wait_accept(int id, string what);
    int waited;
    waited = 0;
    while (!request_accept_cycle.exists(id)) begin
      step();
      waited++;
      if (waited > AXI_LIMIT) begin
        fail($sformatf("%s: request %0d not taken within %0d cycles", what, id, AXI_LIMIT));
        finish_bench();
      end
    end
  endtask

  // Minimum-length core reset with edge 0 on or off an axi_clk_out edge. The
  // slave meets one request at the last edge before the readys close, and
  // its response is held back until the reset ends. A second request is
  // offered from the next edge and waits through the reset, and a third
  // comes in the first cycle after the release.
  task automatic core_phase_probe(bit on_axi_edge);
    int    edge0;
    int    last_id;
    int    waiting_id;
    int    after_id;
    string what;

    what = $sformatf("core reset, edge 0 %s an axi_clk_out edge", on_axi_edge ? "on" : "off");
    wait_axi_idle();
    edge0 = plan_edge0(6, on_axi_edge);
    if (on_axi_edge) begin
      last_id    = read_start(ADDR_LOW_WATER, edge0 + 1);
      waiting_id = write_start(ADDR_AGE_LIMIT, 32'd25, 4'hF, 0, 0, edge0 + 3);
      hold_r     = 1;
    end
    else begin
      last_id    = write_start(ADDR_AGE_LIMIT, 32'd35, 4'hF, 0, 0, edge0 + 1);
      waiting_id = read_start(ADDR_LOW_WATER, edge0 + 3);
      hold_b     = 1;
    end
    step_to_edge0(edge0);
    core_reset_assert();
    step(RESET_CYCLES);
    core_reset_release();
    after_id = on_axi_edge ? read_start(ADDR_RANGE_SHIFT) : write_start(ADDR_CTRL, 32'd0);
    hold_b   = 0;
    hold_r   = 0;

    expect_ingress_back(what);
    wait_request(last_id, 80);
    if (request_aborted.exists(last_id))
      fail($sformatf("%s: request taken before the readys closed was lost", what));
    expect_last_edge(last_id, what);
    expect_first_edge(waiting_id, what);
    expect_first_edge(after_id, what);
  endtask

  task automatic test_core_reset();
    int read_id;
    int write_id;
    int after_id;
    logic [31:0] data;

    setup("core_reset");
    write_reg(ADDR_RANGE_SHIFT, 32'd3);
    write_reg(ADDR_AGE_LIMIT, 32'd20);
    write_reg(ADDR_LOW_WATER, 32'd6);
    ready_percent = 70;
    traffic(100000);
    step(600);

    // reset right after a read address is taken
    read_id = read_start(ADDR_LOW_WATER);
    while (!request_accept_cycle.exists(read_id)) begin
      step();
      if (request_done.exists(read_id))
        break;
    end
    core_reset_assert();
    $display("INFO core reset from cycle %0d", cycle);
    step(QUIET_DELAY);
    write_id = write_start(ADDR_AGE_LIMIT, 32'd30);
    step(RESET_CYCLES + 4 - QUIET_DELAY);
    if (!request_done.exists(read_id))
      wait_request(read_id);
    if (request_aborted.exists(read_id) || request_data[read_id] !== 32'd6)
      fail("read in flight across the core reset did not return LOW_WATER");
    if (request_done.exists(write_id))
      fail("write accepted while the core domain was in reset");

    // first cycle after release
    core_reset_release();
    after_id = read_start(ADDR_RANGE_SHIFT);
    expect_ingress_back("core_reset");
    expect_first_edge(write_id, "core_reset write offered during the reset");
    expect_first_edge(after_id, "core_reset");
    step(500);
    traffic_left = 0;
    wait_traffic_done(4000);
    ready_percent = 100;
    drain_and_idle("core_reset");
    check_counters("core_reset");
    expect_reg(ADDR_RANGE_SHIFT, 32'd3, "core_reset");
    expect_reg(ADDR_AGE_LIMIT, 32'd30, "core_reset");
    read_reg(ADDR_STATUS, data);
    if (data[3:0] !== 4'b0001)
      fail($sformatf("STATUS reads 0x%08h after the core reset and a drain, expected idle only", data));

    // minimum-length resets in both phases, descriptors kept through them
    traffic(100000);
    step(200);
    core_phase_probe(1);
    step(200);
    core_phase_probe(0);
    step(200);
    traffic_left = 0;
    wait_traffic_done(4000);
    drain_and_idle("core_reset");
    check_counters("core_reset");
    expect_spans('{"core only close +3", "core only close +4", "core only open +13", "core only open +14",
                   "core only handshake at the last edge", "core only handshake at the first edge"});
  endtask

  // --------------------------------------------------------------------------
  // AXI reset alone in mid-traffic and mid-transfer (axi_reset)
  // --------------------------------------------------------------------------

  // Minimum-length AXI reset with edge 0 on or off an axi_clk_out edge. The
  // master keeps running for six core edges after the pin falls, as a master
  // behind its own reset synchronizer would. One request is placed so that
  // its response is taken at the last B or R edge, four edges after its
  // handshake, and another so that the slave takes it at the last edge
  // before the readys close and loses it.
  task automatic axi_phase_probe(bit on_axi_edge);
    int    edge0;
    int    response_id;
    int    lost_id;
    int    read_id;
    int    write_id;
    string what;

    what = $sformatf("AXI reset, edge 0 %s an axi_clk_out edge", on_axi_edge ? "on" : "off");
    wait_axi_idle();
    edge0 = plan_edge0(6, on_axi_edge);
    if (on_axi_edge) begin
      response_id = write_start(ADDR_LOW_WATER, 32'd11, 4'hF, 0, 0, edge0 - 2);
      lost_id     = read_start(ADDR_AGE_LIMIT, edge0 + 1);
    end
    else begin
      response_id = read_start(ADDR_AGE_LIMIT, edge0 - 1);
      lost_id     = write_start(ADDR_LOW_WATER, 32'd12, 4'hF, 0, 0, edge0 + 1);
    end
    master_reset_edges = 6;
    step_to_edge0(edge0);
    axi_reset_assert();
    step(RESET_CYCLES);
    axi_reset_release();
    master_reset_edges = 0;
    read_id  = read_start(ADDR_AGE_LIMIT);
    write_id = write_start(ADDR_LOW_WATER, 32'd13);

    expect_first_edge(read_id, what);
    expect_first_edge(write_id, what);
    if (request_aborted.exists(response_id) || !request_end_cycle.exists(response_id))
      fail($sformatf("%s: response due at the last B or R edge was lost", what));
    else if (request_end_cycle[response_id] != last_response_edge)
      fail($sformatf("%s: response taken at edge %0d, expected at the last B or R edge %0d", what,
                     request_end_cycle[response_id], last_response_edge));
    expect_last_edge(lost_id, what);
    if (!request_aborted.exists(lost_id))
      fail($sformatf("%s: request taken at the last edge before the readys closed was answered", what));
  endtask

  task automatic test_axi_reset();
    int write_id;
    int read_id;
    int held_id;
    int after_id;
    int accepts_before;

    setup("axi_reset");
    write_reg(ADDR_AGE_LIMIT, 32'd40);
    write_reg(ADDR_LOW_WATER, 32'd6);
    write_reg(ADDR_CTRL, 32'd0);
    write_reg(ADDR_KDT + 12'h090, 32'hDEAD_BEEF);
    ready_percent = 80;
    traffic(100000);
    step(400);

    // address taken, data held back, a read response held
    hold_r   = 1;
    held_id  = read_start(ADDR_AGE_LIMIT);
    write_id = write_start(ADDR_LOW_WATER, 32'd9, 4'hF, 0, 60);
    while (!aw_done || !write_busy) begin
      step();
      if (request_done.exists(write_id))
        break;
    end
    step(4);
    axi_reset_assert();
    hold_r = 0;
    accepts_before = accept_count;
    step(RESET_CYCLES + 4);
    if (accept_count == accepts_before)
      fail("ingress stopped during an AXI reset alone");
    if (!request_aborted.exists(write_id))
      fail("write not aborted by the AXI reset");
    if (!request_aborted.exists(held_id))
      fail("read not aborted by the AXI reset");

    // first cycle after release
    axi_reset_release();
    read_id  = read_start(ADDR_LOW_WATER);
    after_id = write_start(ADDR_CTRL, 32'd0);
    expect_first_edge(read_id, "axi_reset");
    expect_first_edge(after_id, "axi_reset");
    check_defaults("axi_reset");

    // minimum-length resets in both phases
    step(200);
    axi_phase_probe(1);
    step(200);
    axi_phase_probe(0);
    step(300);
    traffic_left = 0;
    wait_traffic_done(4000);
    ready_percent = 100;
    drain_and_idle("axi_reset");
    check_counters("axi_reset");

    // shadow cleared, only the high word rewritten
    write_reg(ADDR_KDT + 12'h094, 32'h0000_0033);
    write_reg(ADDR_KDT + 12'h098, {16'd0, 8'h99, 2'b00, 2'd2, 1'b0, OP_ADD});
    allow_kernels(16'h0200);
    traffic(200);
    wait_traffic_done(2000);
    allow_kernels(16'hFFFF);
    traffic(200);
    wait_traffic_done(2000);
    drain_and_idle("axi_reset");
    check_counters("axi_reset");
    expect_spans('{"AXI only close +3", "AXI only close +4", "AXI only open +13", "AXI only open +14",
                   "AXI only response at the last edge", "AXI only response taken at the last edge",
                   "AXI only handshake at the last edge", "AXI only handshake at the first edge"});
  endtask

  // --------------------------------------------------------------------------
  // Minimum-length resets alone and together (resets)
  // --------------------------------------------------------------------------

  // Kinds are core alone (0), AXI alone (1), both at once (2), AXI four
  // cycles after core (3), and core three cycles after AXI and released five
  // cycles after it (4).
  task automatic pulse_resets(int kind);
    case (kind)
      0: begin
        core_reset_assert();
        step(RESET_CYCLES);
        core_reset_release();
      end
      1: begin
        axi_reset_assert();
        step(RESET_CYCLES);
        axi_reset_release();
      end
      2:       joint_reset(0, 0);
      3:       joint_reset(4, 4);
      default: joint_reset(-3, -5);
    endcase
  endtask

  // Sends vertices whose lane differs between the two shifts, so a stale
  // core copy of RANGE_SHIFT shows as atomics on the wrong lane.
  task automatic lane_probe(logic [4:0] shift, logic [4:0] other, string what);
    logic [27:0] vid;
    for (int i = 0; i < 24; i++) begin
      do
        vid = 28'($urandom());
      while (lane_of(vid, shift) == lane_of(vid, other));
      push_beat(pack_update(vid, $urandom(), 4'(i % 16)), pack_update(vid ^ 28'h100, $urandom(), 4'd0));
    end
    wait_traffic_done(2000);
    drain_and_idle(what);
  endtask

  // Updates of one kernel only, so an atomic under an old descriptor shows
  // as an unknown address or a wrong opcode.
  task automatic descriptor_probe(logic [3:0] kid, string what);
    for (int i = 0; i < 8; i++)
      push_beat(pack_update(28'($urandom()), $urandom(), kid), pack_update(28'($urandom()), $urandom(), kid));
    wait_traffic_done(2000);
    drain_and_idle(what);
  endtask

  // A response is held at the slave across the fall, and a read and a write
  // are offered in the first cycle after the release.
  task automatic joint_probe(int assert_gap, int release_gap, bit on_axi_edge, bit hold_write);
    int    held_id;
    int    read_id;
    int    write_id;
    int    edge0;
    string what;

    what = $sformatf("joint reset, axi_rst_n %0d cycles after rst_n, released %0d after it", assert_gap,
                     release_gap);
    wait_axi_idle();
    if (hold_write) begin
      hold_b  = 1;
      held_id = write_start(ADDR_LOW_WATER, 32'd5);
    end
    else begin
      hold_r  = 1;
      held_id = read_start(ADDR_LOW_WATER);
    end
    wait_accept(held_id, what);
    edge0 = plan_edge0(6, on_axi_edge);
    step_to_edge0(edge0);
    joint_reset(assert_gap, release_gap);
    read_id  = read_start(ADDR_AGE_LIMIT);
    write_id = write_start(ADDR_CTRL, 32'd0);
    hold_b   = 0;
    hold_r   = 0;

    expect_ingress_back(what);
    if (!request_aborted.exists(held_id))
      fail($sformatf("%s: request in flight at the reset was answered", what));
    expect_first_edge(read_id, what);
    expect_first_edge(write_id, what);
  endtask

  task automatic test_resets();
    int          write_id;
    int          after_id;
    int          handshake;
    logic [4:0]  shift;
    logic [4:0]  expected;
    logic [63:0] base;
    logic [7:0]  opcode;
    logic [2:0]  reduction;
    logic [31:0] fields;
    string       what;
    int          gaps [12][2];

    setup("resets");

    // A reset at each offset from the handshake of a RANGE_SHIFT write. At
    // negative offsets the write is placed so that its handshake falls that
    // many cycles after the pin, so the internal reset lands in every cycle
    // of its way into the core domain.
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = -5; offset < 8; offset++) begin
        what      = $sformatf("reset kind %0d offset %0d", kind, offset);
        shift     = 5'($urandom_range(1, 27));
        handshake = -1;
        if (offset < 0) begin
          handshake = axi_edge_from(cycle + 8);
          write_id  = write_start(ADDR_RANGE_SHIFT, {27'd0, shift}, 4'hF, 0, 0, handshake - 2);
          step(handshake + offset - cycle);
        end
        else begin
          write_id = write_start(ADDR_RANGE_SHIFT, {27'd0, shift});
          while (!request_accept_cycle.exists(write_id) && !request_done.exists(write_id))
            step();
          step(offset);
        end
        pulse_resets(kind);
        after_id = read_start(ADDR_LOW_WATER);
        if (kind == 0) begin
          wait_request(write_id, 80);
          if (request_aborted.exists(write_id))
            fail($sformatf("%s: write aborted by a core reset", what));
          else if (handshake >= 0 && request_accept_cycle[write_id] != handshake)
            fail($sformatf("%s: write taken at edge %0d, expected %0d", what, request_accept_cycle[write_id],
                           handshake));
        end
        expect_ingress_back(what);
        expect_first_edge(after_id, what);
        drain_and_idle(what);
        expected = model.range_shift[4:0];
        expect_reg(ADDR_RANGE_SHIFT, {27'd0, expected}, what);
        lane_probe(expected, (expected == shift) ? 5'd0 : shift, what);
        check_counters(what);
      end
    end

    // A descriptor commit at each offset from a core reset. A commit taken
    // at one of the last two edges before the readys close may be lost, and
    // software writes it again after the reset. Every other commit must
    // take effect.
    for (int offset = -5; offset < 8; offset++) begin
      what      = $sformatf("descriptor commit, core reset offset %0d", offset);
      base      = 64'h0000_0E00_0000_0000 + (64'(offset + 8) << 28);
      opcode    = 8'hB0 + 8'(offset + 8);
      reduction = (offset % 2 == 0) ? OP_ADD : OP_OR;
      fields    = {16'd0, opcode, 2'b00, 2'd2, 1'b0, reduction};
      write_reg(ADDR_KDT + 12'h0D0, base[31:0]);
      write_reg(ADDR_KDT + 12'h0D4, base[63:32]);
      handshake = -1;
      if (offset < 0) begin
        handshake = axi_edge_from(cycle + 8);
        write_id  = write_start(ADDR_KDT + 12'h0D8, fields, 4'hF, 0, 0, handshake - 2);
        step(handshake + offset - cycle);
      end
      else begin
        write_id = write_start(ADDR_KDT + 12'h0D8, fields);
        wait_accept(write_id, what);
        step(offset);
      end
      pulse_resets(0);
      after_id = read_start(ADDR_LOW_WATER);
      wait_request(write_id, 80);
      expect_ingress_back(what);
      expect_first_edge(after_id, what);
      if (request_aborted.exists(write_id) || !request_accept_cycle.exists(write_id)) begin
        fail($sformatf("%s: commit aborted by a core reset", what));
      end
      else begin
        if (handshake >= 0 && request_accept_cycle[write_id] != handshake)
          fail($sformatf("%s: commit taken at edge %0d, expected %0d", what, request_accept_cycle[write_id],
                         handshake));
        if (request_accept_cycle[write_id] >= last_close_edge - 2) begin
          $display("INFO %s: commit taken %0d edges before the readys closed, written again", what,
                   last_close_edge - request_accept_cycle[write_id]);
          write_descriptor(13, reduction, 2'd2, opcode, base);
        end
      end
      descriptor_probe(4'd13, what);
      check_counters(what);
    end

    // joint resets in traffic, in every order of fall and rise and in both
    // phases of axi_clk_out at each pin
    gaps = '{'{0, 0}, '{0, 0}, '{4, 4}, '{3, -5}, '{-4, -4}, '{-5, 3},
             '{2, 1}, '{-1, -2}, '{0, 5}, '{0, -3}, '{4, 0}, '{-3, 0}};
    write_reg(ADDR_RANGE_SHIFT, 32'd0);
    ready_percent = 70;
    traffic(100000);
    foreach (gaps[i]) begin
      step(100);
      joint_probe(gaps[i][0], gaps[i][1], i % 2 == 0, (i / 2) % 2 == 1);
    end
    step(100);
    traffic_left = 0;
    wait_traffic_done(4000);
    ready_percent = 100;
    drain_and_idle("joint resets");
    check_counters("joint resets");

    // random start states
    for (int kind = 0; kind < 5; kind++) begin
      what = $sformatf("random start, reset kind %0d", kind);
      if (kind == 0)
        write_reg(ADDR_RANGE_SHIFT, $urandom_range(0, 31));
      else
        write_reg(ADDR_RANGE_SHIFT, 32'd0);
      write_reg(ADDR_AGE_LIMIT, $urandom_range(1, 255));
      write_reg(ADDR_LOW_WATER, $urandom_range(0, 16));
      write_reg(ADDR_CTRL, $urandom_range(0, 1));
      ready_percent    = $urandom_range(30, 100);
      rx_valid_percent = $urandom_range(50, 100);
      traffic(100000);
      step($urandom_range(0, 400));
      void'(read_start(ADDR_AGE_LIMIT));
      step($urandom_range(0, 3));
      pulse_resets(kind);
      after_id = read_start(ADDR_LOW_WATER);
      expect_ingress_back(what);
      expect_first_edge(after_id, what);
      step(200);
      traffic_left         = 0;
      rx_valid_percent = 100;
      wait_traffic_done(4000);
      ready_percent = 100;
      drain_and_idle(what);
      check_counters(what);
    end

    expect_spans('{"core only close +3", "core only close +4", "core only open +13", "core only open +14",
                   "AXI only close +3", "AXI only close +4", "AXI only open +13", "AXI only open +14",
                   "joint close +3", "joint close +4", "joint open +13", "joint open +14",
                   "joint asserted together", "joint asserted core first", "joint asserted AXI first",
                   "joint released together", "joint released core first", "joint released AXI first",
                   "joint response at the last edge", "core only handshake at the last edge",
                   "core only handshake at the first edge", "AXI only handshake at the first edge",
                   "joint handshake at the first edge"});
  endtask

  // --------------------------------------------------------------------------
  // Random egress and ingress gaps (backpressure)
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    logic [31:0] status;

    setup("backpressure");
    write_reg(ADDR_AGE_LIMIT, 32'd8);
    ready_percent    = 45;
    rx_valid_percent = 80;
    response_percent = 60;
    traffic((beats_override > 0) ? beats_override : 6000);
    wait_traffic_done(100000);
    rx_valid_percent = 100;
    drain_and_idle("backpressure");
    check_counters("backpressure");
    ready_percent    = 100;
    response_percent = 100;

    // Atomics held in egress keep STATUS.idle low once the banks are empty.
    ready_percent = 0;
    write_reg(ADDR_CTRL, 32'd1);
    push_beat(pack_update(vid_for_hash(28'h0314159, model.range_shift[4:0], 8'h40), 32'd1, 4'd0),
              pack_update(vid_for_hash(28'h0271828, model.range_shift[4:0], 8'h42), 32'd2, 4'd0));
    push_beat(pack_update(vid_for_hash(28'h0161803, model.range_shift[4:0], 8'h81), 32'd3, 4'd0),
              pack_update(vid_for_hash(28'h0141421, model.range_shift[4:0], 8'h83), 32'd4, 4'd0));
    wait_traffic_done(200);
    step(200);
    read_reg(ADDR_STATUS, status);
    if (status[0] !== 1'b0)
      fail("STATUS.idle set while egress holds atomics");
    ready_percent = 100;
    wait_idle("held egress");
    write_reg(ADDR_CTRL, 32'd0);
    check_counters("held egress");
  endtask

  // --------------------------------------------------------------------------
  // Full, aged, low-water and drain-all buckets (aged)
  // --------------------------------------------------------------------------

  task automatic send_to_bucket(logic [7:0] hash, int count, logic [3:0] kid, int keys);
    logic [27:0] vids [8];
    logic [63:0] updates [$];
    for (int k = 0; k < keys; k++)
      vids[k] = vid_for_hash(28'($urandom()), 5'd0, hash);
    for (int i = 0; i < count; i++)
      updates.push_back(pack_update(vids[i % keys], random_operand(model.desc_reduction[kid]), kid));
    while (updates.size() >= 2) begin
      logic [63:0] first;
      first = updates.pop_front();
      push_beat(first, updates.pop_front());
    end
    if (updates.size() == 1)
      push_beat(updates.pop_front(), pack_update(vid_for_hash(28'($urandom()), 5'd0, hash ^ 8'h80),
                                                 32'd1, 4'd0));
  endtask

  task automatic expect_no_atomics(int cycles, string what);
    int atomics_before;
    atomics_before = atomic_count;
    step(cycles);
    if (atomic_count != atomics_before)
      fail($sformatf("%s: %0d atomics sent while no bucket was eligible", what, atomic_count - atomics_before));
  endtask

  task automatic expect_atomics_by(int deadline, int minimum, string what);
    while (atomic_count < minimum && cycle < deadline)
      step();
    if (atomic_count < minimum)
      fail($sformatf("%s: %0d of %0d expected atomics by cycle %0d", what, atomic_count, minimum, deadline));
  endtask

  task automatic test_aged();
    int          sent_at;
    int          base_atomics;
    int          full_latency;
    logic [27:0] vid;
    logic [31:0] status;
    logic [27:0] window_vids [10];
    int          window_order [15];
    logic [63:0] updates [$];

    setup("aged");
    window_order = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 8, 0, 1, 9, 9, 0};
    write_reg(ADDR_AGE_LIMIT, 32'd0);
    write_reg(ADDR_LOW_WATER, 32'd0);

    // full bucket after its 16th update, ten FP32-add keys that force evictions
    for (int k = 0; k < 10; k++)
      window_vids[k] = vid_for_hash(28'($urandom()) ^ 28'(k << 20), 5'd0, 8'h21);
    foreach (window_order[i])
      updates.push_back(pack_update(window_vids[window_order[i]], random_operand(OP_FADD), 4'd2));
    while (updates.size() >= 2) begin
      logic [63:0] first;
      first = updates.pop_front();
      push_beat(first, updates.pop_front());
    end
    push_beat(updates.pop_front(), pack_update(vid_for_hash(28'h0FEDCBA, 5'd0, 8'h90), 32'd6, 4'd0));
    wait_traffic_done(200);
    expect_no_atomics(400, "bucket of 15");
    read_reg(ADDR_STATUS, status);
    if (status[0] !== 1'b0)
      fail("STATUS.idle set while buckets hold updates");
    base_atomics = atomic_count;
    push_beat(pack_update(window_vids[8], random_operand(OP_FADD), 4'd2),
              pack_update(vid_for_hash(28'h0FEDCBA, 5'd0, 8'h91), 32'd8, 4'd0));
    wait_traffic_done(200);
    expect_atomics_by(cycle + 80, base_atomics + 10, "full bucket");

    // age limit of 3 ticks
    step(100);
    write_reg(ADDR_AGE_LIMIT, 32'd3);
    step(100);
    base_atomics = atomic_count;
    push_beat(pack_update(vid_for_hash(28'h0123456, 5'd0, 8'h55), 32'd11, 4'd8),
              pack_update(vid_for_hash(28'h0123456, 5'd0, 8'h55), 32'd12, 4'd8));
    wait_traffic_done(200);
    sent_at = last_accept_cycle;
    while (atomic_count == base_atomics && cycle < sent_at + 3 * 16 + 80)
      step();
    if (atomic_count == base_atomics)
      fail("aged bucket not drained within its limit");
    else if (last_atomic_cycle < sent_at + 2 * 16)
      fail($sformatf("bucket drained %0d cycles after its update, before an age of 3 ticks",
                     last_atomic_cycle - sent_at));
    step(100);
    drain_and_idle("aged");

    // A limit of 6 ticks in every bucket, one update each. No bucket can
    // reach it within 5 ticks of its update, while one whose age counts
    // wrong drains long before its neighbours.
    write_reg(ADDR_AGE_LIMIT, 32'd6);
    base_atomics = atomic_count;
    send_every_bucket(4'd8);
    expect_atomics_by(cycle + AGED_SPREAD, base_atomics + 256, "aged buckets");
    expect_latency(5 * AGE_TICK, "aged bucket");
    drain_and_idle("aged");

    // low water of 5 updates
    write_reg(ADDR_AGE_LIMIT, 32'd0);
    write_reg(ADDR_LOW_WATER, 32'd5);
    base_atomics = atomic_count;
    push_beat(pack_update(vid_for_hash(28'h0777777, 5'd0, 8'h3C), 32'd1, 4'd0),
              pack_update(vid_for_hash(28'h0777777, 5'd0, 8'h3C), 32'd2, 4'd0));
    push_beat(pack_update(vid_for_hash(28'h0777777, 5'd0, 8'h3C), 32'd3, 4'd0),
              pack_update(vid_for_hash(28'h0777777, 5'd0, 8'h3C), 32'd4, 4'd0));
    wait_traffic_done(200);
    expect_no_atomics(300, "bucket of 4 under low water 5");
    push_beat(pack_update(vid_for_hash(28'h0777777, 5'd0, 8'h3C), 32'd5, 4'd0),
              pack_update(vid_for_hash(28'h0555555, 5'd0, 8'hC3), 32'd6, 4'd0));
    wait_traffic_done(200);
    expect_atomics_by(cycle + 80, base_atomics + 1, "bucket at low water");

    // drain all
    write_reg(ADDR_LOW_WATER, 32'd0);
    for (int i = 0; i < 12; i++)
      send_to_bucket(8'(i * 21 + 5), $urandom_range(1, 9), 4'($urandom_range(0, 14)), $urandom_range(1, 4));
    wait_traffic_done(400);
    expect_no_atomics(300, "partly filled buckets");
    drain_and_idle("aged");

    // ages saturate at 255 ticks instead of wrapping, in every bucket
    write_reg(ADDR_AGE_LIMIT, 32'd0);
    base_atomics = atomic_count;
    send_every_bucket(4'd0);
    record_times = 0;
    expect_no_atomics(260 * 16, "buckets with ageing disabled");
    write_reg(ADDR_AGE_LIMIT, 32'd250);
    expect_atomics_by(cycle + AGED_SPREAD, base_atomics + 256, "buckets older than 255 ticks");
    drain_and_idle("aged");

    // A full bucket of paired updates drains at the same latency in every
    // bucket, because the two updates of a beat are written together.
    full_latency = -1;
    for (int h = 0; h < 256; h++) begin
      vid = vid_for_hash(28'($urandom()), 5'd0, 8'(h));
      base_atomics = atomic_count;
      for (int i = 0; i < 8; i++)
        push_beat(pack_update(vid, 32'(2 * i), 4'd0), pack_update(vid, 32'(2 * i + 1), 4'd0));
      wait_traffic_done(200);
      sent_at = last_accept_cycle;
      expect_atomics_by(sent_at + 200, base_atomics + 1, $sformatf("full bucket 0x%02h", h));
      if (full_latency < 0)
        full_latency = last_atomic_cycle - sent_at;
      else if (last_atomic_cycle - sent_at != full_latency)
        fail($sformatf("full bucket 0x%02h drained %0d cycles after its last beat, bucket 0x00 took %0d", h,
                       last_atomic_cycle - sent_at, full_latency));
    end
    $display("INFO full bucket of paired updates drained %0d cycles after its last beat", full_latency);
    drain_and_idle("aged");
    check_counters("aged");
  endtask

  // One update to every bucket, with the times of each recorded.
  task automatic send_every_bucket(logic [3:0] kid);
    accept_time.delete();
    atomic_time.delete();
    record_times = 1;
    for (int h = 0; h < 256; h += 2)
      push_beat(pack_update(vid_for_hash(28'($urandom()), 5'd0, 8'(h)), 32'(h), kid),
                pack_update(vid_for_hash(28'($urandom()), 5'd0, 8'(h + 1)), 32'(h + 1), kid));
    wait_traffic_done(400);
  endtask

  task automatic expect_latency(int minimum, string what);
    int longest;
    longest = 0;
    foreach (accept_time[address]) begin
      if (!atomic_time.exists(address))
        fail($sformatf("%s 0x%016h: no atomic", what, address));
      else if (atomic_time[address] - accept_time[address] < minimum)
        fail($sformatf("%s 0x%016h drained %0d cycles after its update, expected %0d or more", what, address,
                       atomic_time[address] - accept_time[address], minimum));
      else if (atomic_time[address] - accept_time[address] > longest)
        longest = atomic_time[address] - accept_time[address];
    end
    $display("INFO %s: %0d keys, longest %0d cycles from update to atomic", what, accept_time.size(), longest);
    record_times = 0;
  endtask

  // --------------------------------------------------------------------------
  // AXI error paths and FP special values (errors)
  // --------------------------------------------------------------------------

  typedef struct {
    logic [3:0]  kid;
    int          count;
    logic [31:0] operand [4];
    logic [31:0] expected;
  } value_case_t;

  task automatic test_errors();
    logic [11:0]  unmapped [8];
    int           ids [$];
    logic [31:0]  data;
    value_case_t  cases [$];
    value_case_t  one;
    logic [27:0]  vid;
    logic [63:0]  address;
    key_track     key;
    key_track     scratch;
    logic [63:0]  addresses [$];
    logic [63:0]  updates [$];
    logic [31:0]  low;
    logic [31:0]  high;
    logic [31:0]  unsigned_corners [6];

    setup("errors");
    unsigned_corners = '{32'h0000_0000, 32'h0000_0001, 32'h7FFF_FFFF, 32'h8000_0000, 32'hFFFF_FFFE,
                         32'hFFFF_FFFF};

    // unmapped addresses
    unmapped = '{12'h014, 12'h018, 12'h028, 12'h03C, 12'h0FC, 12'h10C, 12'h1FC, 12'hFFC};
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFF_FFFF);
      read_reg(unmapped[i], data);
    end
    check_defaults("unmapped writes");

    // read-only and write-only registers
    write_reg(ADDR_ACCEPTED, 32'h1234_5678);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    check_counters("writes to counters");
    expect_reg(ADDR_KDT + 12'h0F4, 32'd0, "descriptor read");

    // strobes
    write_reg(ADDR_AGE_LIMIT, 32'h0000_00AB, 4'b0001);
    expect_reg(ADDR_AGE_LIMIT, 32'h0000_00AB, "strobe 0001");
    write_reg(ADDR_AGE_LIMIT, 32'h0000_0012, 4'b1110);
    expect_reg(ADDR_AGE_LIMIT, 32'h0000_00AB, "strobe 1110");
    write_reg(ADDR_AGE_LIMIT, 32'h0000_0034, 4'b0000);
    expect_reg(ADDR_AGE_LIMIT, 32'h0000_00AB, "strobe 0000");
    write_reg(ADDR_RANGE_SHIFT, 32'hFFFF_FFE7);
    expect_reg(ADDR_RANGE_SHIFT, 32'h0000_0007, "field width");
    write_reg(ADDR_RANGE_SHIFT, 32'd0);

    // address before data, data before address
    ids.push_back(write_start(ADDR_LOW_WATER, 32'd7, 4'hF, 0, 5));
    ids.push_back(write_start(ADDR_AGE_LIMIT, 32'd99, 4'hF, 5, 0));
    ids.push_back(write_start(ADDR_CTRL, 32'd0, 4'hF, 2, 2));
    foreach (ids[i])
      wait_request(ids[i]);
    expect_reg(ADDR_LOW_WATER, 32'd7, "W after AW");
    expect_reg(ADDR_AGE_LIMIT, 32'd99, "AW after W");

    // back to back on both channels, slow responses
    ids.delete();
    response_percent = 40;
    for (int i = 0; i < 6; i++) begin
      ids.push_back(write_start(ADDR_LOW_WATER, 32'(i)));
      ids.push_back(read_start(ADDR_AGE_LIMIT));
      ids.push_back(read_start(12'h040));
    end
    foreach (ids[i])
      wait_request(ids[i]);
    response_percent = 100;
    expect_reg(ADDR_LOW_WATER, 32'd5, "back to back");

    // special values through the engine, one atomic per key
    write_reg(ADDR_AGE_LIMIT, 32'd0);
    write_reg(ADDR_LOW_WATER, 32'd0);
    write_descriptor(5, OP_FMIN, 2'd2, 8'h55, 64'h0000_0600_0000_0000);
    write_descriptor(6, OP_FMAX, 2'd2, 8'h66, 64'h0000_0700_0000_0000);
    write_descriptor(2, OP_FADD, 2'd2, 8'h22, 64'h0000_0300_0000_0000);
    cases.push_back('{5,  2, '{32'h7FC0_0000, 32'h4040_0000, 0, 0}, 32'h4040_0000});
    cases.push_back('{5,  2, '{32'h4040_0000, 32'h7F80_0001, 0, 0}, 32'h4040_0000});
    cases.push_back('{5,  2, '{32'h7F80_0001, 32'hFFC0_0001, 0, 0}, FP_QNAN});
    cases.push_back('{5,  2, '{32'h0000_0000, 32'h8000_0000, 0, 0}, 32'h8000_0000});
    cases.push_back('{6,  2, '{32'h8000_0000, 32'h0000_0000, 0, 0}, 32'h0000_0000});
    cases.push_back('{5,  2, '{32'h0000_0001, 32'h8000_0000, 0, 0}, 32'h8000_0000});
    cases.push_back('{6,  2, '{32'h8040_0000, 32'h0000_0000, 0, 0}, 32'h0000_0000});
    cases.push_back('{6,  2, '{32'h807F_FFFF, 32'h8000_0000, 0, 0}, 32'h8000_0000});
    cases.push_back('{6,  2, '{32'hFF80_0000, 32'h7FC0_0000, 0, 0}, 32'hFF80_0000});
    cases.push_back('{5,  1, '{32'h0040_0000, 0, 0, 0},             32'h0000_0000});
    cases.push_back('{5,  3, '{32'h3F80_0000, 32'hBF80_0000, 32'h7FC0_0000, 0}, 32'hBF80_0000});
    cases.push_back('{2,  2, '{32'h0000_0000, 32'h8000_0000, 0, 0}, 32'h0000_0000});
    cases.push_back('{2,  2, '{32'h8000_0000, 32'h8000_0000, 0, 0}, 32'h8000_0000});
    cases.push_back('{2,  2, '{32'h0040_0000, 32'h0040_0000, 0, 0}, 32'h0000_0000});
    cases.push_back('{2,  2, '{32'h7F7F_FFFF, 32'h7F7F_FFFF, 0, 0}, 32'h7F80_0000});
    cases.push_back('{2,  2, '{32'h7F80_0000, 32'hFF80_0000, 0, 0}, FP_QNAN});
    cases.push_back('{2,  2, '{32'h00C0_0000, 32'h8080_0000, 0, 0}, 32'h0000_0000});
    cases.push_back('{2,  2, '{32'h80C0_0000, 32'h0080_0000, 0, 0}, 32'h8000_0000});
    cases.push_back('{2,  2, '{32'h3F80_0000, 32'h3380_0000, 0, 0}, 32'h3F80_0000});
    cases.push_back('{2,  2, '{32'h3F80_0001, 32'h3380_0000, 0, 0}, 32'h3F80_0002});
    cases.push_back('{2,  4, '{32'h3F80_0000, 32'h4B80_0000, 32'h3F80_0000, 32'hCB80_0000}, 32'h4000_0000});
    cases.push_back('{2,  3, '{32'h3F80_0000, 32'h4B80_0000, 32'h3F80_0000, 0}, 32'h4B80_0001});
    cases.push_back('{2,  2, '{32'h7FA0_0000, 32'h3F80_0000, 0, 0}, FP_QNAN});
    cases.push_back('{2,  2, '{32'h7F7F_FFFF, 32'h7300_0000, 0, 0}, 32'h7F80_0000});
    cases.push_back('{2,  1, '{32'h8000_0001, 0, 0, 0},             32'h8000_0000});
    cases.push_back('{1,  2, '{32'h8000_0000, 32'h7FFF_FFFF, 0, 0}, 32'h8000_0000});
    cases.push_back('{3,  2, '{32'h8000_0000, 32'hFFFF_FFFF, 0, 0}, 32'hFFFF_FFFF});
    cases.push_back('{0,  2, '{32'hFFFF_FFFF, 32'h0000_0002, 0, 0}, 32'h0000_0001});
    cases.push_back('{4,  2, '{32'h0F0F_0000, 32'h0000_F0F0, 0, 0}, 32'h0F0F_F0F0});
    cases.push_back('{9,  2, '{32'h8000_0000, 32'h7FFF_FFFF, 0, 0}, 32'h7FFF_FFFF});
    cases.push_back('{9,  3, '{32'hFFFF_FFFF, 32'h0000_0001, 32'hFFFF_FFFE, 0}, 32'h0000_0001});

    // unsigned minimum of every ordered pair of its corner values
    foreach (unsigned_corners[i])
      foreach (unsigned_corners[j])
        cases.push_back('{9, 2, '{unsigned_corners[i], unsigned_corners[j], 0, 0},
                          unsigned_corners[i] < unsigned_corners[j] ? unsigned_corners[i] : unsigned_corners[j]});

    // pairs that differ in one bit, for every comparator bit of min and max
    for (int b = 0; b < 30; b++) begin
      low  = {b[0], 31'h4000_0000};
      high = low | (32'd1 << b);
      cases.push_back('{5, 2, '{low, high, 0, 0}, fp_min(low, high)});
      cases.push_back('{6, 2, '{high, low, 0, 0}, fp_max(high, low)});
    end
    for (int b = 0; b < 31; b++) begin
      low  = {b[0], 31'd0};
      high = low | (32'd1 << b);
      cases.push_back('{1, 2, '{high, low, 0, 0}, $signed(low) < $signed(high) ? low : high});
      cases.push_back('{3, 2, '{low, high, 0, 0}, $signed(low) > $signed(high) ? low : high});
    end
    for (int b = 0; b < 32; b++) begin
      low  = 32'h5555_5555 & ~(32'd1 << b);
      high = low | (32'd1 << b);
      cases.push_back('{9, 2, '{b[0] ? low : high, b[0] ? high : low, 0, 0}, low});
    end

    foreach (cases[c]) begin
      one = cases[c];
      vid = vid_for_hash(28'($urandom()), 5'd0, 8'(c * 7));
      addresses.push_back(model.address_of(vid, one.kid));
      for (int i = 0; i < one.count; i++)
        updates.push_back(pack_update(vid, one.operand[i], one.kid));
    end
    if (updates.size() % 2 == 1)
      updates.push_back(pack_update(28'h0000123, 32'd1, 4'd0));
    while (updates.size() != 0) begin
      logic [63:0] first;
      first = updates.pop_front();
      push_beat(first, updates.pop_front());
    end
    wait_traffic_done(1000);
    expect_no_atomics(100, "special values before drain");
    write_reg(ADDR_CTRL, 32'd1);
    wait_idle_keep("special values");
    foreach (cases[c]) begin
      address = addresses[c];
      if (!model.keys.exists(address)) begin
        fail($sformatf("case %0d: no history for 0x%016h", c, address));
        continue;
      end
      key = model.keys[address];
      if (key.atomics != 1)
        fail($sformatf("case %0d (%s): %0d atomics for one bucket's updates, expected one", c,
                       reduction_name(model.desc_reduction[cases[c].kid]), key.atomics));
      else if (key.last_value !== cases[c].expected)
        fail($sformatf("case %0d (%s): atomic value 0x%08h, expected 0x%08h", c,
                       reduction_name(model.desc_reduction[cases[c].kid]), key.last_value, cases[c].expected));

      // the reference itself against the table
      scratch = new(address, 28'd0, cases[c].kid);
      for (int i = 0; i < cases[c].count; i++) begin
        scratch.operand.push_back(cases[c].operand[i]);
        scratch.reduction.push_back(model.desc_reduction[cases[c].kid]);
      end
      if (scratch.run_value(0, cases[c].count) !== cases[c].expected)
        fail($sformatf("case %0d: reference gives 0x%08h, expected 0x%08h", c,
                       scratch.run_value(0, cases[c].count), cases[c].expected));
    end
    wait_idle("special values");
    write_reg(ADDR_CTRL, 32'd0);
    near_equal_extremes();
    check_counters("errors");
  endtask

  // FP32 min and max of two values whose orders agree above bit b and are
  // clear at bit b, so only the lower bits decide. Each pair goes in both
  // orders, with both signs, to both lanes.
  task automatic near_equal_extremes();
    logic [31:0]  first [$];
    logic [31:0]  second [$];
    logic [3:0]   kernels [$];
    logic [31:0]  expected [$];
    logic [63:0]  addresses [$];
    logic [63:0]  updates [$];
    logic [31:0]  base;
    logic [31:0]  above;
    logic [27:0]  vid;
    logic [3:0]   kid;
    int           index;
    key_track     key;

    for (int b = 1; b < 23; b++)
      for (int sign = 0; sign < 2; sign++) begin
        base  = sign ? (32'hC000_0000 | (32'd1 << b)) : (32'h4000_0000 & ~(32'd1 << b));
        above = base | ((32'd1 << b) - 1);
        for (int kind = 0; kind < 2; kind++)
          for (int order = 0; order < 2; order++) begin
            kernels.push_back(kind ? 4'd6 : 4'd5);
            first.push_back(order ? above : base);
            second.push_back(order ? base : above);
            expected.push_back(kind ? fp_max(base, above) : fp_min(base, above));
          end
      end

    index = 0;
    foreach (first[c])
      for (int lane = 0; lane < 2; lane++) begin
        vid = vid_for_hash(28'h0100000 | 28'(index << 8), 5'd0, {6'(index), 1'(lane), 1'(c)});
        addresses.push_back(model.address_of(vid, kernels[c]));
        updates.push_back(pack_update(vid, first[c], kernels[c]));
        updates.push_back(pack_update(vid, second[c], kernels[c]));
        index++;
      end
    while (updates.size() != 0) begin
      logic [63:0] update0;
      update0 = updates.pop_front();
      push_beat(update0, updates.pop_front());
    end
    wait_traffic_done(2000);
    write_reg(ADDR_CTRL, 32'd1);
    wait_idle_keep("near-equal extremes");

    index = 0;
    foreach (first[c])
      for (int lane = 0; lane < 2; lane++) begin
        kid = kernels[c];
        key = model.keys.exists(addresses[index]) ? model.keys[addresses[index]] : null;
        if (key == null)
          fail($sformatf("near-equal case %0d lane %0d: no history", c, lane));
        else if (key.atomics != 1 || key.last_value !== expected[c])
          fail($sformatf("near-equal case %0d lane %0d (%s of %08h, %08h): %0d atomics, value 0x%08h, expected 0x%08h",
                         c, lane, reduction_name(model.desc_reduction[kid]), first[c], second[c], key.atomics,
                         key.last_value, expected[c]));
        index++;
      end
    wait_idle("near-equal extremes");
    write_reg(ADDR_CTRL, 32'd0);
  endtask

  // Waits for STATUS.idle but leaves the histories in place for inspection.
  task automatic wait_idle_keep(string what);
    logic [31:0] status;
    int          start;
    start  = cycle;
    status = 32'd0;
    while (status[0] !== 1'b1) begin
      read_reg(ADDR_STATUS, status);
      if (cycle - start > IDLE_LIMIT) begin
        fail($sformatf("%s: STATUS.idle not set within %0d cycles", what, IDLE_LIMIT));
        finish_bench();
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // Every bench variable is set here, because netlist runs may start them
  // at random values.
  initial begin
    read_options();
    void'($urandom(seed));
    model               = new();
    cycle               = 0;
    errors              = 0;
    checks_on           = 0;
    finished            = 0;
    core_pin_low        = 0;
    axi_pin_low         = 0;
    core_assert_cycle   = 0;
    core_release_cycle  = 0;
    axi_assert_cycle    = 0;
    axi_release_cycle   = 0;
    clock_check_on      = 0;
    master_reset_edges  = 0;
    axi_rise_count      = 0;
    axi_rise_seen       = 0;
    axi_rise_time       = 0;
    axi_rise_known      = 0;
    last_axi_edge       = 0;
    span_on             = 0;
    span_power_on       = 0;
    span_fall_edge      = -1;
    span_core_fall_edge = -1;
    span_axi_fall_edge  = -1;
    span_core_rise_edge = -1;
    span_axi_rise_edge  = -1;
    span_rise_edge      = -1;
    span_close_edge     = -1;
    span_response_edge  = -1;
    span_open_edge      = -1;
    span_b_waiting      = 0;
    span_r_waiting      = 0;
    span_response_held  = 0;
    span_close_handshake    = 0;
    span_response_handshake = 0;
    span_open_handshake     = 0;
    last_close_edge     = -1;
    last_response_edge  = -1;
    last_open_edge      = -1;
    span_seen.delete();
    slave_aw_taken      = 0;
    slave_w_taken       = 0;
    slave_ar_taken      = 0;
    hold_b              = 0;
    hold_r              = 0;
    record_times        = 0;
    accept_time.delete();
    atomic_time.delete();
    beat_pending        = 0;
    traffic_mode            = TRAFFIC_RANDOM;
    traffic_left            = 0;
    sweep_hash           = 0;
    accept_count        = 0;
    release_accepts     = 0;
    measuring           = 0;
    measure_last        = -1;
    measure_updates     = 0;
    measure_stalls      = 0;
    measure_first_stall = -1;
    atomic_count        = 0;
    next_request_id     = 0;
    write_busy          = 0;
    read_busy           = 0;
    aw_done             = 0;
    w_done              = 0;
    ar_done             = 0;
    aw_wait             = 0;
    w_wait              = 0;
    previous_bvalid_waiting = 0;
    previous_rvalid_waiting = 0;
    previous_bresp          = 2'b00;
    previous_read              = '0;
    for (int lane = 0; lane < 2; lane++) begin
      stall_left[lane]     = 0;
      lane_atomics[lane]   = 0;
      previous_mem_valid[lane] = 1'b0;
      previous_mem_ready[lane] = 1'b1;
      previous_mem_data[lane]  = '0;
    end
    foreach (hot_vid[h])
      hot_vid[h] = 28'(h);
    watch_from          = -1;
    watch_first_accept  = -1;
    measure_first       = -1;
    last_atomic_cycle   = -1;
    last_accept_cycle   = -1;
    ready_percent       = 100;
    rx_valid_percent    = 100;
    response_percent    = 100;
    fp_add_percent      = 30;
    allow_kernels(16'hFFFF);

    // pins
    rx_valid            = 1'b0;
    rx_data             = '0;
    mem0_ready          = 1'b1;
    mem1_ready          = 1'b1;
    s_axi_awaddr        = '0;
    s_axi_wdata         = '0;
    s_axi_wstrb         = '0;
    s_axi_araddr        = '0;
    axi_idle_outputs();
    scan_en             = 1'b0;
    scan_mode           = 1'b0;
    scan_in             = '0;

    power_on();
    $display("INFO run %s, seed %0d, period %0d ps", test_name, seed, period_ps);

    case (test_name)
      "workload":     test_workload();
      "hot":          test_hot();
      "mbist":        test_mbist();
      "mbist_fault":  test_mbist_fault();
      "descriptor":   test_descriptor();
      "core_reset":   test_core_reset();
      "axi_reset":    test_axi_reset();
      "resets":       test_resets();
      "backpressure": test_backpressure();
      "aged":         test_aged();
      "sweep":        test_sweep();
      "errors":       test_errors();
      default:        fail($sformatf("unknown run name %s", test_name));
    endcase

    $display("INFO %0d cycles, %0d atomics on lane 0, %0d on lane 1", cycle, lane_atomics[0], lane_atomics[1]);
    finish_bench();
  end

endmodule
