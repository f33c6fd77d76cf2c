// ----------------------------------------------------------------------------
// ruo_apply_tb.sv
// Self-checking testbench of the apply engine
// ----------------------------------------------------------------------------

module ruo_apply_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ruo_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  localparam int          RESET_CYCLES = 16;
  localparam int          QUIET_CHECK  = 16;
  localparam int          MAX_RUN      = 64;
  localparam int          MAX_ERRORS   = 20;
  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Code 7 is named here and not taken from ruo_pkg, whose release 1.1
  // lacks it, so that the bench also builds against that RTL.
  localparam logic [2:0]  UINT_MIN_CODE = 3'd7;

  // unsigned corners in ascending order
  localparam logic [31:0] UNSIGNED_CORNERS [6] = '{
    32'h0000_0000, 32'h0000_0001, 32'h7FFF_FFFF, 32'h8000_0000, 32'hFFFF_FFFE, 32'hFFFF_FFFF};

  // ==========================================================================
  // Clock and ports
  // ==========================================================================

  real clock_period_ns = 1.0666;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     scan_en = 1'b0;
  logic                     scan_mode = 1'b0;
  logic [APPLY_CHAINS-1:0]  scan_in = '0;
  logic [APPLY_CHAINS-1:0]  scan_out;
  logic                     drn_valid [BANKS];
  logic [63:0]              drn_data  [BANKS];
  logic                     drn_last  [BANKS];
  logic                     drn_credit[BANKS];
  logic                     mem_valid [LANES];
  logic                     mem_ready [LANES];
  logic [127:0]             mem_data  [LANES];
  logic                     kdt_we = 1'b0;
  logic [3:0]               kdt_index = '0;
  logic [DESC_W-1:0]        kdt_data = '0;
  logic [LANES-1:0]         stat_combined;
  logic [LANES-1:0]         stat_sent;
  logic                     stat_idle;

  ruo_apply dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .drn0_valid    (drn_valid[0]),
    .drn0_data     (drn_data[0]),
    .drn0_last     (drn_last[0]),
    .drn0_credit   (drn_credit[0]),
    .drn1_valid    (drn_valid[1]),
    .drn1_data     (drn_data[1]),
    .drn1_last     (drn_last[1]),
    .drn1_credit   (drn_credit[1]),
    .drn2_valid    (drn_valid[2]),
    .drn2_data     (drn_data[2]),
    .drn2_last     (drn_last[2]),
    .drn2_credit   (drn_credit[2]),
    .drn3_valid    (drn_valid[3]),
    .drn3_data     (drn_data[3]),
    .drn3_last     (drn_last[3]),
    .drn3_credit   (drn_credit[3]),
    .mem0_valid    (mem_valid[0]),
    .mem0_ready    (mem_ready[0]),
    .mem0_data     (mem_data[0]),
    .mem1_valid    (mem_valid[1]),
    .mem1_ready    (mem_ready[1]),
    .mem1_data     (mem_data[1]),
    .kdt_we        (kdt_we),
    .kdt_index     (kdt_index),
    .kdt_data      (kdt_data),
    .stat_combined (stat_combined),
    .stat_sent     (stat_sent),
    .stat_idle     (stat_idle)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    forever #(clock_period_ns * 0.5) clk = ~clk;
  end

  // ==========================================================================
  // Arithmetic reference
  // ==========================================================================

  function automatic logic [31:0] fp_canonical(logic [31:0] x);
    if (x[30:23] == 8'h00)
      return {x[31], 31'b0};
    if (x[30:23] == 8'hFF && x[22:0] != 0)
      return CANONICAL_NAN;
    return x;
  endfunction

  function automatic bit fp_is_nan(logic [31:0] x);
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  // Exact sum of two canonical operands, rounded to nearest even. Sums of
  // normal numbers below the normal range are exact, so flushing them after
  // rounding matches flushing the exact result.
  function automatic logic [31:0] fp_add(logic [31:0] a, logic [31:0] b);
    logic         sign_a, sign_b, sign_r;
    int           exp_a, exp_b, shift, lead, exponent;
    logic [127:0] mant_a, mant_b, magnitude, kept, rest, half;
    logic [23:0]  mantissa;

    if (fp_is_nan(a) || fp_is_nan(b))
      return CANONICAL_NAN;
    if (a[30:0] == 31'h7F80_0000 && b[30:0] == 31'h7F80_0000)
      return a[31] == b[31] ? a : CANONICAL_NAN;
    if (a[30:0] == 31'h7F80_0000)
      return a;
    if (b[30:0] == 31'h7F80_0000)
      return b;
    if (a[30:0] == 0 && b[30:0] == 0)
      return {a[31] & b[31], 31'b0};
    if (a[30:0] == 0)
      return b;
    if (b[30:0] == 0)
      return a;

    // value = mantissa * 2^(exp - 150), with exp >= 1
    sign_a = a[31];
    sign_b = b[31];
    exp_a  = int'(a[30:23]);
    exp_b  = int'(b[30:23]);
    mant_a = {104'b0, 1'b1, a[22:0]};
    mant_b = {104'b0, 1'b1, b[22:0]};
    if (exp_a < exp_b || (exp_a == exp_b && mant_a < mant_b)) begin
      {sign_a, sign_b} = {sign_b, sign_a};
      {exp_a, exp_b}   = {exp_b, exp_a};
      {mant_a, mant_b} = {mant_b, mant_a};
    end
    shift = exp_a - exp_b;
    if (shift > 60)
      return {sign_a, exp_a[7:0], mant_a[22:0]};
    mant_a = mant_a << shift;
    magnitude = sign_a == sign_b ? mant_a + mant_b : mant_a - mant_b;
    if (magnitude == 0)
      return 32'h0000_0000;
    sign_r = sign_a;

    lead = 127;
    while (!magnitude[lead])
      lead--;
    exponent = exp_b + lead - 23;
    if (lead > 23) begin
      kept = magnitude >> (lead - 23);
      rest = magnitude & ((128'd1 << (lead - 23)) - 1);
      half = 128'd1 << (lead - 24);
      if (rest > half || (rest == half && kept[0]))
        kept = kept + 1;
      if (kept[24]) begin
        kept = kept >> 1;
        exponent++;
      end
    end else begin
      kept = magnitude << (23 - lead);
    end
    mantissa = kept[23:0];
    if (exponent >= 255)
      return {sign_r, 31'h7F80_0000};
    if (exponent <= 0)
      return {sign_r, 31'b0};
    return {sign_r, exponent[7:0], mantissa[22:0]};
  endfunction

  // Unsigned key in numeric order, -0 below +0 (operands are canonical).
  function automatic logic [31:0] fp_order(logic [31:0] x);
    return x[31] ? ~x : {1'b1, x[30:0]};
  endfunction

  function automatic logic [31:0] fp_min(logic [31:0] a, logic [31:0] b);
    if (fp_is_nan(a) && fp_is_nan(b))
      return CANONICAL_NAN;
    if (fp_is_nan(a))
      return b;
    if (fp_is_nan(b))
      return a;
    return fp_order(a) <= fp_order(b) ? a : b;
  endfunction

  function automatic logic [31:0] fp_max(logic [31:0] a, logic [31:0] b);
    if (fp_is_nan(a) && fp_is_nan(b))
      return CANONICAL_NAN;
    if (fp_is_nan(a))
      return b;
    if (fp_is_nan(b))
      return a;
    return fp_order(a) >= fp_order(b) ? a : b;
  endfunction

  // Running reduction of one window entry. For FP32 add, the allocation
  // goes to partial sum 0 and later hits alternate between sum 1 and sum 0.
  typedef struct {
    logic [31:0] accumulator;
    logic [31:0] partial;
    int          count;
  } reduction_t;

  function automatic reduction_t reduce_step(reduction_t state, logic [2:0] kind, logic [31:0] operand);
    reduction_t  next = state;
    logic [31:0] x = kind inside {RED_FP_ADD, RED_FP_MIN, RED_FP_MAX} ? fp_canonical(operand) : operand;
    if (state.count == 0) begin
      next.accumulator = x;
    end else begin
      case (kind)
        RED_INT_MIN:   next.accumulator = $signed(x) < $signed(state.accumulator) ? x : state.accumulator;
        RED_INT_MAX:   next.accumulator = $signed(x) > $signed(state.accumulator) ? x : state.accumulator;
        RED_INT_OR:    next.accumulator = state.accumulator | x;
        UINT_MIN_CODE: next.accumulator = x < state.accumulator ? x : state.accumulator;
        RED_FP_ADD: begin
          if (state.count == 1)
            next.partial = x;
          else if (state.count % 2 == 1)
            next.partial = fp_add(state.partial, x);
          else
            next.accumulator = fp_add(state.accumulator, x);
        end
        RED_FP_MIN:    next.accumulator = fp_min(state.accumulator, x);
        RED_FP_MAX:    next.accumulator = fp_max(state.accumulator, x);
        default:       next.accumulator = state.accumulator + x;
      endcase
    end
    next.count = state.count + 1;
    return next;
  endfunction

  function automatic logic [31:0] reduce_result(reduction_t state, logic [2:0] kind);
    if (kind == RED_FP_ADD && state.count > 1)
      return fp_add(state.accumulator, state.partial);
    return state.accumulator;
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    logic [63:0] key;
    logic [27:0] vid;
    logic [3:0]  kid;
    logic [31:0] operand;
    int          bank;
    bit          last;
    bit          joined;
    longint      pop_cycle;
  } update_t;

  typedef struct {
    int  ids[$];
    int  popped;
    int  starts[$];
    int  last_bucket;
  } key_state_t;

  typedef struct {
    bit          valid;
    logic [63:0] key;
    logic [2:0]  kind;
    reduction_t  state;
    longint      order;
    longint      last_hit;
  } entry_t;

  string        test_name = "random";
  int           seed = 1;
  int           errors = 0;
  longint       cycle = 0;
  longint       watchdog_cycles = 80000;
  int           reset_left = RESET_CYCLES;
  event         tick;
  int unsigned  random_state = 32'h1234_5678;

  // descriptors
  logic [DESC_W-1:0] descriptor[KERNELS];
  int                epoch = 0;
  int                kernel_pool[$];

  // updates and keys
  update_t      updates[$];
  key_state_t   keys[logic [63:0]];
  int           bank_queue[BANKS][$];
  int           bank_buckets[BANKS];
  int           sent_queue[BANKS][$];

  // bank side
  int           bank_credits[BANKS];
  longint       credit_returns[BANKS][$];
  int           bank_delay = 1;
  int           send_percent = 100;
  longint       last_send[BANKS];
  longint       sent_cycle[int];

  // lane side
  int           lane_bank[LANES];
  bit           lane_mid_bucket[LANES];
  int           lane_expected_bank[LANES];
  longint       lane_first_pop[LANES];
  longint       lane_last_pop[LANES];
  int           lane_pops[LANES];
  bit           lane_switched[LANES];
  int           lane_combined[LANES];
  int           lane_sent[LANES];
  int           lane_atomics[LANES];
  int           lane_popped_total[LANES];

  // egress
  int           ready_percent = 100;
  bit           held_valid[LANES];
  logic [127:0] held_data[LANES];

  // window model
  entry_t       window[LANES][WINDOW];
  longint       window_order = 0;
  bit           model_exact = 1'b1;
  bit           model_ambiguous[LANES];
  logic [95:0]  predicted[LANES][$];
  logic [95:0]  observed[LANES][$];
  longint       flushed_at[LANES][logic [63:0]];

  // idle
  int           busy_cycles = 0;
  int           quiet_cycles = 0;
  longint       release_cycle = 0;
  longint       first_send_after_reset = -1;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_bench();
  endtask

  task automatic finish_bench();
    $display("%s: %0d updates, atomics %0d + %0d, combined %0d + %0d, %0d errors", test_name,
             updates.size(), lane_atomics[0], lane_atomics[1], lane_combined[0], lane_combined[1], errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  function automatic logic [2:0] kind_of(logic [3:0] kid);
    return descriptor[kid][2:0];
  endfunction

  function automatic logic [63:0] make_key(logic [3:0] kid, logic [27:0] vid);
    return {epoch[27:0], kid, 4'b0, vid};
  endfunction

  // ==========================================================================
  // Traffic generation
  // ==========================================================================

  // Vertex IDs carry their bank in bits 1:0, so a key is drained by one bank
  // only and its updates reach the window in that bank's order.
  function automatic logic [27:0] make_vid(int bank, int number);
    return {number[25:0], bank[1:0]};
  endfunction

  // One bucket of a bank. A key whose bucket has at most WINDOW keys, and
  // which none of the bank's recent buckets held, must not be split.
  function automatic void add_bucket(int bank, logic [3:0] kids[$], logic [27:0] vids[$],
                                     logic [31:0] operands[$]);
    logic [63:0] bucket_keys[$];
    int          first_id = updates.size();
    int          bucket = bank_buckets[bank];

    bank_buckets[bank]++;
    foreach (vids[i]) begin
      logic [63:0] key = make_key(kids[i], vids[i]);
      if (!(key inside {bucket_keys}))
        bucket_keys.push_back(key);
    end

    foreach (vids[i]) begin
      update_t     entry;
      logic [63:0] key = make_key(kids[i], vids[i]);
      bit          known = keys.exists(key);
      entry.key       = key;
      entry.vid       = vids[i];
      entry.kid       = kids[i];
      entry.operand   = operands[i];
      entry.bank      = bank;
      entry.last      = i == vids.size() - 1;
      entry.pop_cycle = -1;
      entry.joined    = 1'b0;
      if (!known) begin
        keys[key].popped = 0;
        keys[key].last_bucket = -100;
        keys[key].starts.push_back(0);
      end
      if (known && keys[key].ids.size() != 0) begin
        int previous = keys[key].ids[keys[key].ids.size() - 1];
        bit recent = keys[key].last_bucket < bucket && keys[key].last_bucket >= bucket - WINDOW;
        if (previous >= first_id && bucket_keys.size() <= WINDOW && !recent)
          entry.joined = 1'b1;
      end
      keys[key].ids.push_back(updates.size());
      bank_queue[bank].push_back(updates.size());
      updates.push_back(entry);
    end

    // a key's last bucket is set once the whole bucket is in
    foreach (bucket_keys[i])
      keys[bucket_keys[i]].last_bucket = bucket;
  endfunction

  function automatic logic [31:0] random_operand(logic [2:0] kind);
    case (random_below(8))
      0:       return corner_operand();
      1:       return random32() & 32'h0000_00FF;
      default: begin
        logic [31:0] bits = random32();
        if (kind inside {RED_FP_ADD, RED_FP_MIN, RED_FP_MAX})
          bits[30:23] = 8'd100 + 8'(random_below(56));
        return bits;
      end
    endcase
  endfunction

  function automatic logic [31:0] corner_operand();
    logic [31:0] corners[24] = '{
      32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807F_FFFF, 32'h7F80_0000, 32'hFF80_0000,
      32'h7FC0_0000, 32'h7F80_0001, 32'hFFC0_0001, 32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h0080_0000,
      32'h8080_0000, 32'h3F80_0000, 32'h3380_0000, 32'h3380_0001, 32'h3F80_0001, 32'h0080_0001,
      32'hBF80_0000, 32'h7FFF_FFFF, 32'h8000_0001, 32'hFFFF_FFFF, 32'h4B80_0001, 32'hB380_0000};
    return corners[random_below(24)];
  endfunction

  // Random bucket: a few keys of the bank, repeated. A negative base gives
  // the bucket keys of its own.
  function automatic void add_random_bucket(int bank, int length, int key_span, int key_base);
    logic [3:0]  kids[$];
    logic [27:0] vids[$];
    logic [31:0] operands[$];
    if (key_base < 0)
      key_base = 1000 * (bank_buckets[bank] + 1);
    for (int i = 0; i < length; i++) begin
      int         kernel = kernel_pool[random_below(kernel_pool.size())];
      int         number = key_base + random_below(key_span);
      kids.push_back(kernel[3:0]);
      vids.push_back(make_vid(bank, number));
      operands.push_back(random_operand(kind_of(kernel[3:0])));
    end
    add_bucket(bank, kids, vids, operands);
  endfunction

  // Random bank and length, drawn one after the other so that every
  // simulator makes the same traffic from one seed.
  function automatic void add_any_bucket(int span_min, int span_range, int key_base);
    int bank = random_below(BANKS);
    int length = 1 + random_below(SLOTS);
    int span = span_min + random_below(span_range);
    add_random_bucket(bank, length, span, key_base);
  endfunction

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  task automatic write_descriptor(int kernel, logic [2:0] kind, int size_log2);
    logic [63:0]       base;
    logic [7:0]        opcode;
    logic [DESC_W-1:0] value;

    // bits 63:56 name the kernel, so an address shows its descriptor
    base[31:0]  = random32();
    base[47:32] = 16'(random32());
    base[55:48] = 8'h00;
    base[63:56] = 8'(kernel + 1 + 16 * epoch);
    base[2:0]   = 3'b000;
    opcode      = 8'(random32());
    value = {base, opcode, 2'(size_log2), kind};
    @(tick);
    kdt_we    <= 1'b1;
    kdt_index <= kernel[3:0];
    kdt_data  <= value;
    descriptor[kernel] = value;
    @(tick);
    kdt_we    <= 1'b0;
    kdt_index <= 4'(random32());
    kdt_data  <= '0;
  endtask

  task automatic write_all_descriptors();
    epoch++;
    kernel_pool.delete();
    for (int kernel = 0; kernel < KERNELS; kernel++) begin
      write_descriptor(kernel, 3'(kernel % 8), random_below(4));
      kernel_pool.push_back(kernel);
    end
  endtask

  // ==========================================================================
  // Bank side, lane observation, egress and checks
  // ==========================================================================

  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end

    if (reset_left > 0) begin
      rst_n <= 1'b0;
      for (int bank = 0; bank < BANKS; bank++)
        drn_valid[bank] <= 1'b0;
      for (int lane = 0; lane < LANES; lane++)
        mem_ready[lane] <= 1'b0;
      reset_left--;
      reset_model();
    end else begin
      if (rst_n == 1'b0)
        release_cycle = cycle;
      rst_n <= 1'b1;
      check_outputs();
      take_credits();
      take_egress();
      check_idle();
      send_updates();
    end
    -> tick;
  end

  task automatic reset_model();
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_credits[bank] = LANE_CREDITS;
      credit_returns[bank].delete();
      sent_queue[bank].delete();
      bank_queue[bank].delete();
      last_send[bank] = -100;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_bank[lane] = 2 * lane;
      lane_mid_bucket[lane] = 1'b0;
      lane_expected_bank[lane] = -1;
      held_valid[lane] = 1'b0;
      for (int e = 0; e < WINDOW; e++)
        window[lane][e].valid = 1'b0;
    end
    // Updates already accepted are lost with the reset: their keys are closed.
    foreach (keys[key]) begin
      keys[key].starts.delete();
      keys[key].starts.push_back(keys[key].ids.size());
      keys[key].popped = keys[key].ids.size();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_combined[lane] = 0;
      lane_sent[lane] = 0;
      lane_atomics[lane] = 0;
      lane_popped_total[lane] = 0;
      lane_pops[lane] = 0;
      model_ambiguous[lane] = 1'b0;
      predicted[lane].delete();
      observed[lane].delete();
    end
    busy_cycles = 0;
    quiet_cycles = 0;
  endtask

  task automatic check_outputs();
    if ($isunknown({drn_credit[0], drn_credit[1], drn_credit[2], drn_credit[3],
                    mem_valid[0], mem_valid[1], stat_combined, stat_sent, stat_idle}))
      fail("control output unknown after reset");
    for (int lane = 0; lane < LANES; lane++)
      if (mem_valid[lane] && $isunknown(mem_data[lane]))
        fail($sformatf("mem%0d_data unknown while valid", lane));
  endtask

  // --------------------------------------------------------------------------
  // Credits show which update each lane popped, and when
  // --------------------------------------------------------------------------

  task automatic take_credits();
    for (int lane = 0; lane < LANES; lane++) begin
      int credited = 0;
      for (int side = 0; side < 2; side++) begin
        int bank = 2 * lane + side;
        if (!drn_credit[bank])
          continue;
        credited++;
        credit_returns[bank].push_back(cycle);
        if (sent_queue[bank].size() == 0) begin
          fail($sformatf("drn%0d_credit with no update outstanding", bank));
          continue;
        end
        lane_pop(lane, bank, sent_queue[bank].pop_front());
      end
      if (credited > 1)
        fail($sformatf("lane %0d returned two credits in one cycle", lane));
    end
  endtask

  task automatic lane_pop(int lane, int bank, int id);
    logic [63:0] key = updates[id].key;
    longint      pop_cycle = cycle - 1;

    // whole buckets, alternating between the two banks
    if (lane_mid_bucket[lane] && bank != lane_bank[lane])
      fail($sformatf("lane %0d took bank %0d inside a bucket of bank %0d", lane, bank, lane_bank[lane]));
    if (!lane_mid_bucket[lane] && lane_expected_bank[lane] >= 0 && bank != lane_expected_bank[lane])
      fail($sformatf("lane %0d stayed with bank %0d although bank %0d had an update buffered",
                     lane, bank, lane_expected_bank[lane]));
    if (lane_pops[lane] != 0 && bank != lane_bank[lane])
      lane_switched[lane] = 1'b1;
    lane_bank[lane] = bank;
    lane_mid_bucket[lane] = !updates[id].last;
    lane_expected_bank[lane] = -1;
    if (updates[id].last) begin
      int other = bank ^ 1;
      if (sent_queue[other].size() != 0 && last_sent_cycle(other) <= pop_cycle - 2)
        lane_expected_bank[lane] = other;
    end

    // pop-per-cycle figures
    if (lane_pops[lane] == 0)
      lane_first_pop[lane] = pop_cycle;
    lane_last_pop[lane] = pop_cycle;
    lane_pops[lane]++;
    lane_popped_total[lane]++;

    updates[id].pop_cycle = pop_cycle;
    if (keys[key].ids[keys[key].popped] != id)
      fail($sformatf("key %h popped out of bank order", key));
    keys[key].popped++;
    model_pop(lane, id);
  endtask

  function automatic longint last_sent_cycle(int bank);
    return sent_cycle[sent_queue[bank][0]];
  endfunction

  // --------------------------------------------------------------------------
  // Bank side: never send without a credit
  // --------------------------------------------------------------------------

  task automatic send_updates();
    for (int bank = 0; bank < BANKS; bank++) begin
      while (credit_returns[bank].size() != 0 && credit_returns[bank][0] + bank_delay <= cycle) begin
        void'(credit_returns[bank].pop_front());
        bank_credits[bank]++;
      end
      if (bank_credits[bank] > LANE_CREDITS)
        fail($sformatf("bank %0d holds %0d credits", bank, bank_credits[bank]));

      drn_valid[bank] <= 1'b0;
      drn_last[bank]  <= 1'(random32());
      drn_data[bank]  <= {2{random32()}};
      if (bank_queue[bank].size() != 0 && bank_credits[bank] > 0 && chance(send_percent)) begin
        int id = bank_queue[bank].pop_front();
        drn_valid[bank] <= 1'b1;
        drn_last[bank]  <= updates[id].last;
        drn_data[bank]  <= {updates[id].kid, updates[id].operand, updates[id].vid};
        bank_credits[bank]--;
        sent_queue[bank].push_back(id);
        sent_cycle[id] = cycle;
        last_send[bank] = cycle;
        if (first_send_after_reset < 0)
          first_send_after_reset = cycle;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Egress: every atomic ends a run of its key's updates
  // --------------------------------------------------------------------------

  task automatic take_egress();
    for (int lane = 0; lane < LANES; lane++) begin
      bit ready = chance(ready_percent);

      if (held_valid[lane] && (!mem_valid[lane] || mem_data[lane] !== held_data[lane]))
        fail($sformatf("mem%0d valid or data changed while not ready", lane));
      held_valid[lane] = mem_valid[lane] && !ready;
      held_data[lane]  = mem_data[lane];
      mem_ready[lane] <= ready;

      if (stat_combined[lane])
        lane_combined[lane]++;
      if (stat_sent[lane])
        lane_sent[lane]++;
      if (mem_valid[lane] && ready)
        check_atomic(lane, mem_data[lane]);
    end
  endtask

  task automatic check_atomic(int lane, logic [127:0] word);
    logic [63:0]  address = word[63:0];
    logic [31:0]  value = word[95:64];
    logic [7:0]   opcode = word[103:96];
    int           kernel = -1;
    logic [63:0]  offset;
    logic [27:0]  vid;
    logic [63:0]  key;
    int           next_starts[$];
    int           first_position;
    string        tried = "";

    lane_atomics[lane]++;
    observed[lane].push_back({key_of_word(word), value});
    if (word[127:104] != 0)
      fail($sformatf("mem%0d_data[127:104] = %h, expected 0", lane, word[127:104]));

    for (int k = 0; k < KERNELS; k++)
      if (address[63:56] == descriptor[k][76:69])
        kernel = k;
    if (kernel < 0) begin
      fail($sformatf("mem%0d atomic to %h matches no descriptor base", lane, address));
      return;
    end
    offset = address - descriptor[kernel][76:13];
    vid = 28'(offset >> descriptor[kernel][4:3]);
    key = make_key(kernel[3:0], vid);
    if ((64'(vid) << descriptor[kernel][4:3]) != offset || !keys.exists(key)) begin
      fail($sformatf("mem%0d atomic to %h is no vertex of kernel %0d that was sent", lane, address, kernel));
      return;
    end
    if (opcode != descriptor[kernel][12:5])
      fail($sformatf("mem%0d atomic of kernel %0d has opcode %h, expected %h", lane, kernel, opcode,
                     descriptor[kernel][12:5]));
    if (updates[keys[key].ids[0]].bank / 2 != lane)
      fail($sformatf("key of bank %0d sent on lane %0d", updates[keys[key].ids[0]].bank, lane));

    // every run that starts at a candidate position and reduces to the value
    foreach (keys[key].starts[s]) begin
      int         start = keys[key].starts[s];
      reduction_t state = '{default: 0};
      for (int position = start; position < keys[key].popped && position - start < MAX_RUN; position++) begin
        int id = keys[key].ids[position];
        state = reduce_step(state, kind_of(kernel[3:0]), updates[id].operand);
        if (position + 1 < keys[key].ids.size() && updates[keys[key].ids[position + 1]].joined)
          continue;
        if (reduce_result(state, kind_of(kernel[3:0])) == value && !((position + 1) inside {next_starts}))
          next_starts.push_back(position + 1);
        if (position - start < 4)
          tried = {tried, $sformatf(" %h", reduce_result(state, kind_of(kernel[3:0])))};
      end
    end
    if (next_starts.size() == 0) begin
      first_position = keys[key].starts.size() ? keys[key].starts[0] : -1;
      fail($sformatf("mem%0d: kernel %0d vertex %h value %h is no reduction of a run from update %0d of %0d (popped %0d), runs give%s",
                     lane, kernel, vid, value, first_position, keys[key].ids.size(), keys[key].popped, tried));
      keys[key].starts.delete();
      keys[key].starts.push_back(keys[key].popped);
    end else begin
      keys[key].starts = next_starts;
    end
  endtask

  function automatic logic [63:0] key_of_word(logic [127:0] word);
    for (int k = 0; k < KERNELS; k++)
      if (word[63:56] == descriptor[k][76:69])
        return make_key(4'(k), 28'((word[63:0] - descriptor[k][76:13]) >> descriptor[k][4:3]));
    return '1;
  endfunction

  // --------------------------------------------------------------------------
  // Sequential window model
  // --------------------------------------------------------------------------

  // A hit popped one cycle before a miss is surely in flight, three or more
  // cycles before surely written back. Two cycles depends on the stage that
  // picks the victim, so the model then stops predicting.
  task automatic model_pop(int lane, int id);
    logic [63:0] key = updates[id].key;
    logic [2:0]  kind = kind_of(updates[id].kid);
    longint      now = updates[id].pop_cycle;
    int          slot = -1;

    // A key flushed at a recent bucket end may still wait in the window, and
    // whether its next update joins it depends on the flush timing.
    if (flushed_at[lane].exists(key) && now - flushed_at[lane][key] <= 2 * WINDOW + 4)
      model_ambiguous[lane] = 1'b1;

    for (int e = 0; e < WINDOW; e++)
      if (window[lane][e].valid && window[lane][e].key == key)
        slot = e;

    if (slot >= 0) begin
      window[lane][slot].state = reduce_step(window[lane][slot].state, kind, updates[id].operand);
      window[lane][slot].last_hit = now;
    end else begin
      for (int e = 0; e < WINDOW; e++)
        if (!window[lane][e].valid && slot < 0)
          slot = e;
      if (slot < 0) begin
        longint oldest = -1;
        for (int e = 0; e < WINDOW; e++) begin
          longint distance = now - window[lane][e].last_hit;
          if (distance <= 1)
            continue;
          if (oldest < 0 || window[lane][e].order < oldest) begin
            oldest = window[lane][e].order;
            slot = e;
          end
        end
        if (slot < 0) begin
          model_ambiguous[lane] = 1'b1;
          slot = 0;
        end else if (now - window[lane][slot].last_hit == 2) begin
          model_ambiguous[lane] = 1'b1;
        end
        model_emit(lane, slot);
      end
      window[lane][slot].valid    = 1'b1;
      window[lane][slot].key      = key;
      window[lane][slot].kind     = kind;
      window[lane][slot].state    = reduce_step('{default: 0}, kind, updates[id].operand);
      window[lane][slot].order    = window_order++;
      window[lane][slot].last_hit = -100;
    end

    if (updates[id].last)
      for (int e = 0; e < WINDOW; e++)
        if (window[lane][e].valid) begin
          flushed_at[lane][window[lane][e].key] = now;
          model_emit(lane, e);
        end
  endtask

  task automatic model_emit(int lane, int slot);
    predicted[lane].push_back({window[lane][slot].key,
                               reduce_result(window[lane][slot].state, window[lane][slot].kind)});
    window[lane][slot].valid = 1'b0;
  endtask

  task automatic compare_model();
    for (int lane = 0; lane < LANES; lane++) begin
      int matched = 0;
      if (!model_exact || model_ambiguous[lane]) begin
        $display("lane %0d: window model not exact for this traffic, runs checked only", lane);
        predicted[lane].delete();
        observed[lane].delete();
        model_ambiguous[lane] = 1'b0;
        continue;
      end
      if (predicted[lane].size() != observed[lane].size())
        fail($sformatf("lane %0d: %0d atomics, the window model gives %0d", lane,
                       observed[lane].size(), predicted[lane].size()));
      foreach (predicted[lane][i]) begin
        int found[$] = observed[lane].find_first_index(item) with (item == predicted[lane][i]);
        if (found.size() == 0) begin
          fail($sformatf("lane %0d: predicted atomic key %h value %h not seen", lane,
                         predicted[lane][i][95:32], predicted[lane][i][31:0]));
        end else begin
          observed[lane].delete(found[0]);
          matched++;
        end
      end
      $display("lane %0d: %0d atomics match the window model", lane, matched);
      predicted[lane].delete();
      observed[lane].delete();
    end
  endtask

  // --------------------------------------------------------------------------
  // stat_idle
  // --------------------------------------------------------------------------

  function automatic bit work_inside();
    for (int bank = 0; bank < BANKS; bank++)
      if (sent_queue[bank].size() != 0 || last_send[bank] >= cycle - 1)
        return 1'b1;
    return mem_valid[0] || mem_valid[1];
  endfunction

  function automatic int open_keys();
    int count = 0;
    foreach (keys[key])
      if (!(keys[key].ids.size() inside {keys[key].starts}) && keys[key].popped == keys[key].ids.size())
        count++;
    return count;
  endfunction

  task automatic check_idle();
    if (work_inside()) begin
      busy_cycles++;
      quiet_cycles = 0;
    end else begin
      busy_cycles = 0;
      quiet_cycles++;
    end
    if (busy_cycles >= 3 && stat_idle)
      fail("stat_idle high while the engine holds updates");
    if (quiet_cycles == QUIET_CHECK && all_sent() && ready_percent == 100) begin
      int open = open_keys();
      if (open != 0)
        fail($sformatf("%0d keys still have updates in the engine, but nothing moves", open));
      if (!stat_idle)
        fail("stat_idle low with the engine empty");
    end
  endtask

  function automatic bit all_sent();
    for (int bank = 0; bank < BANKS; bank++)
      if (bank_queue[bank].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic apply_reset(int length);
    reset_left = length;
    while (reset_left > 0)
      @(tick);
  endtask

  task automatic clear_lane_figures();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pops[lane] = 0;
      lane_switched[lane] = 1'b0;
    end
  endtask

  // Wait until every update has been sent and every atomic has left.
  task automatic wait_idle(int limit = 20000);
    int waited = 0;
    while (waited < limit && !(all_sent() && !work_inside() && open_keys() == 0 && stat_idle)) begin
      @(tick);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("engine not idle after %0d cycles (%0d keys open)", limit, open_keys()));
    wait_cycles(4);
  endtask

  task automatic check_totals();
    int missing = 0;
    foreach (keys[key])
      if (!(keys[key].ids.size() inside {keys[key].starts})) begin
        if (missing < 5)
          $display("key %h: %0d updates, %0d popped, runs end at %p", key, keys[key].ids.size(),
                   keys[key].popped, keys[key].starts);
        missing++;
      end
    if (missing != 0)
      fail($sformatf("%0d keys whose atomics do not cover every update", missing));
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_sent[lane] != lane_atomics[lane])
        fail($sformatf("lane %0d: stat_sent counted %0d, %0d atomics seen", lane, lane_sent[lane],
                       lane_atomics[lane]));
      if (lane_combined[lane] != lane_popped_total[lane] - lane_atomics[lane])
        fail($sformatf("lane %0d: stat_combined counted %0d, expected %0d popped less %0d atomics", lane,
                       lane_combined[lane], lane_popped_total[lane], lane_atomics[lane]));
    end
  endtask

  // Every pop of a lane in consecutive cycles, across a bank switch.
  task automatic check_pop_rate(int minimum);
    for (int lane = 0; lane < LANES; lane++) begin
      longint span = lane_last_pop[lane] - lane_first_pop[lane] + 1;
      $display("lane %0d: %0d pops in %0d cycles, bank switch %0d", lane, lane_pops[lane], span,
               lane_switched[lane]);
      if (lane_pops[lane] < minimum || span != lane_pops[lane] || !lane_switched[lane])
        fail($sformatf("lane %0d: %0d pops in %0d cycles, expected at least %0d in consecutive cycles across a bank switch",
                       lane, lane_pops[lane], span, minimum));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_random();
    for (int phase = 0; phase < 4; phase++) begin
      ready_percent = phase == 0 ? 100 : 40 + random_below(61);
      send_percent  = 50 + random_below(51);
      model_exact   = ready_percent == 100;
      for (int bucket = 0; bucket < 24; bucket++)
        add_any_bucket(2, 14, phase % 2 ? 0 : -1);
      wait_idle();
      compare_model();
    end
  endtask

  // Window-full sequences: (K1..K8, K1, K9), (K1..K8, K9, K1) and (K, K),
  // in the middle of a bucket and at its end. In the middle, K9 is repeated
  // once so that the next miss comes three cycles after the hit on K1, when
  // the victim no longer depends on the stage that picks it.
  task automatic run_window();
    int number = 1000;
    for (int pass = 0; pass < 2; pass++) begin
      logic [3:0] kernel = pass == 0 ? 4'd0 : 4'd4;
      for (int shape = 0; shape < 6; shape++) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          logic [3:0]  kids[$];
          logic [27:0] vids[$];
          logic [31:0] operands[$];
          int          order[$];
          case (shape)
            0: order = '{1, 2, 3, 4, 5, 6, 7, 8, 1, 9, 9, 10, 11};
            1: order = '{12, 13, 1, 2, 3, 4, 5, 6, 7, 8, 1, 9};
            2: order = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 1, 10, 11};
            3: order = '{12, 13, 1, 2, 3, 4, 5, 6, 7, 8, 9, 1};
            4: order = '{1, 2, 3, 3, 4, 5};
            default: order = '{1, 2, 4, 5, 3, 3};
          endcase
          foreach (order[i]) begin
            kids.push_back(kernel);
            vids.push_back(make_vid(bank, number + order[i]));
            operands.push_back(random_operand(kind_of(kernel)));
          end
          add_bucket(bank, kids, vids, operands);
        end
        number += 100;
      end
    end
    wait_idle();
    compare_model();

    // A bucket of 15 keys leaves the window full of flush-pending entries
    // with the last allocated entry the oldest. The next bucket's first key
    // takes that entry as its victim, and must then stay in the window until
    // its own bucket ends.
    for (int pass = 0; pass < 2; pass++) begin
      logic [3:0] kernel = pass == 0 ? 4'd0 : 4'd4;
      for (int side = 0; side < 2; side++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int          bank = 2 * lane + side;
          logic [3:0]  kids[$];
          logic [27:0] vids[$];
          logic [31:0] operands[$];
          for (int i = 1; i <= 15; i++) begin
            kids.push_back(kernel);
            vids.push_back(make_vid(bank, number + i));
            operands.push_back(random_operand(kind_of(kernel)));
          end
          add_bucket(bank, kids, vids, operands);
          kids.delete();
          vids.delete();
          operands.delete();
          for (int i = 0; i < 15; i++) begin
            kids.push_back(kernel);
            vids.push_back(make_vid(bank, number + (i == 0 || i == 14 ? 16 : 17)));
            operands.push_back(random_operand(kind_of(kernel)));
          end
          add_bucket(bank, kids, vids, operands);
        end
        wait_idle();
        compare_model();
        number += 100;
      end
    end

    // Drain A, B, A on lane 0: bank 0 sends bucket A of 8 keys, bank 1 a
    // bucket B of one update, then bank 0 bucket A again with the same keys,
    // last first. A second-drain update that hits an entry still
    // flush-pending joins it, so a run of its key spans both drains.
    begin
      logic [3:0]  kids[$];
      logic [27:0] vids[$];
      logic [31:0] operands[$];
      int          atomics_before = lane_atomics[0];
      int          combined_before = lane_combined[0];
      for (int i = 1; i <= 8; i++) begin
        kids.push_back(4'd0);
        vids.push_back(make_vid(0, number + i));
        operands.push_back(random_operand(kind_of(4'd0)));
      end
      add_bucket(0, kids, vids, operands);
      add_bucket(1, '{4'd0}, '{make_vid(1, number + 9)}, '{random_operand(kind_of(4'd0))});
      kids.delete();
      vids.delete();
      operands.delete();
      for (int i = 8; i >= 1; i--) begin
        kids.push_back(4'd0);
        vids.push_back(make_vid(0, number + i));
        operands.push_back(random_operand(kind_of(4'd0)));
      end
      add_bucket(0, kids, vids, operands);
      wait_idle();
      compare_model();
      $display("drains A, B, A: 17 updates, %0d atomics, %0d combined", lane_atomics[0] - atomics_before,
               lane_combined[0] - combined_before);
      number += 100;
    end
  endtask

  // One FP32-add vertex per bucket: sixteen updates, one pop per cycle.
  task automatic run_hot();
    clear_lane_figures();
    for (int bucket = 0; bucket < 6; bucket++)
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [3:0]  kids[$];
        logic [27:0] vids[$];
        logic [31:0] operands[$];
        for (int i = 0; i < SLOTS; i++) begin
          kids.push_back(4'd4);
          vids.push_back(make_vid(bank, 7 + (bucket % 2)));
          operands.push_back({1'b0, 8'd120, 23'(random32())});
        end
        add_bucket(bank, kids, vids, operands);
      end
    wait_idle();
    check_pop_rate(6 * 2 * SLOTS);
    compare_model();
  endtask

  // Full buckets in both banks of a lane, with the banks at the 8-cycle loop
  // limit: each lane must still pop in every cycle.
  task automatic run_credit_loop();
    bank_delay = 6;
    clear_lane_figures();
    for (int bucket = 0; bucket < 4; bucket++)
      for (int bank = 0; bank < BANKS; bank++)
        add_random_bucket(bank, SLOTS, 6, 100 * bucket);
    wait_idle();
    check_pop_rate(4 * 2 * SLOTS);
    compare_model();
    bank_delay = 1;
  endtask

  task automatic run_backpressure();
    model_exact = 1'b0;
    for (int phase = 0; phase < 3; phase++) begin
      ready_percent = 20 + 20 * phase;
      for (int bucket = 0; bucket < 24; bucket++)
        add_any_bucket(4, 20, 0);
      wait_cycles(300);
      ready_percent = 100;
      wait_idle();
    end
  endtask

  // Descriptors are rewritten only while the engine is idle.
  task automatic run_descriptor();
    for (int round = 0; round < 3; round++) begin
      for (int bucket = 0; bucket < 16; bucket++)
        add_any_bucket(3, 8, -1);
      wait_idle();
      compare_model();
      check_totals();
      epoch++;
      kernel_pool.delete();
      for (int kernel = 0; kernel < KERNELS; kernel++) begin
        logic [2:0] kind = 3'(random_below(8));
        write_descriptor(kernel, kind, random_below(4));
        kernel_pool.push_back(kernel);
      end
    end
  endtask

  // FP32 add pairs whose sums need the rarer paths of the adder: an infinity
  // against a large finite of the other sign, results below the normal
  // range, and cancellations that leave every possible count of leading
  // zeros.
  function automatic void add_sum_cases(ref logic [31:0] first[$], ref logic [31:0] second[$]);
    logic [31:0] infinite[4]  = '{32'h7F80_0000, 32'hFF80_0000, 32'h7F80_0000, 32'hFF80_0000};
    logic [31:0] finite[4]    = '{32'hFF7F_FFFF, 32'h7F7F_FFFF, 32'hF000_0000, 32'h7E00_0001};
    logic [31:0] near_zero[8] = '{32'h00C0_0000, 32'h8080_0000, 32'h0080_0001, 32'h8080_0000,
                                  32'h80C0_0000, 32'h0080_0000, 32'h0100_0000, 32'h80FF_FFFF};
    foreach (infinite[i]) begin
      first.push_back(infinite[i]);
      second.push_back(finite[i]);
    end
    for (int i = 0; i < 8; i += 2) begin
      first.push_back(near_zero[i]);
      second.push_back(near_zero[i + 1]);
    end
    for (int position = 0; position < 23; position++) begin
      first.push_back(32'h3F80_0000 | (32'd1 << position));
      second.push_back(32'hBF80_0000);
    end
    for (int position = 0; position < 23; position += 5) begin
      first.push_back(32'h4080_0000);
      second.push_back(32'hC080_0000 | (32'd1 << position));
    end
    first.push_back(32'h4000_0000);
    second.push_back(32'hBFFF_FFFF);
    first.push_back(32'h4000_0000);
    second.push_back(32'hBFFF_FFFD);
    first.push_back(32'h4040_0000);
    second.push_back(32'hBF80_0000);
  endfunction

  // Each pair is summed once in egress (P0 + P1), once in the ALU into P0
  // and once into P1. Negative zero fills the other positions, since it is
  // the identity of the sum.
  task automatic run_sum_cases();
    logic [31:0] first[$];
    logic [31:0] second[$];
    int          number = 70000;
    add_sum_cases(first, second);
    for (int placement = 0; placement < 3; placement++) begin
      int keys_per_bucket = placement == 0 ? 8 : placement == 1 ? 5 : 4;
      for (int bank = 0; bank < BANKS; bank++) begin
        int case_index = 0;
        while (case_index < first.size()) begin
          logic [3:0]  kids[$];
          logic [27:0] vids[$];
          logic [31:0] operands[$];
          for (int k = 0; k < keys_per_bucket && case_index < first.size(); k++) begin
            logic [31:0] run[$];
            case (placement)
              0:       run = '{first[case_index], second[case_index]};
              1:       run = '{first[case_index], 32'h8000_0000, second[case_index]};
              default: run = '{32'h8000_0000, first[case_index], 32'h8000_0000, second[case_index]};
            endcase
            foreach (run[i]) begin
              kids.push_back(4'd4);
              vids.push_back(make_vid(bank, number));
              operands.push_back(run[i]);
            end
            number++;
            case_index++;
          end
          add_bucket(bank, kids, vids, operands);
        end
      end
    end
    wait_idle();
    compare_model();
  endtask

  // FP32 min and max of two values whose orders agree above bit b and are
  // clear at bit b, so only the lower bits decide. Each pair goes in both
  // orders and with both signs.
  task automatic run_extreme_cases();
    int number = 80000;
    for (int bank = 0; bank < BANKS; bank++)
      for (int b = 1; b < 23; b++) begin
        logic [3:0]  kids[$];
        logic [27:0] vids[$];
        logic [31:0] operands[$];
        for (int sign = 0; sign < 2; sign++) begin
          logic [31:0] base  = sign ? (32'hC000_0000 | (32'd1 << b)) : (32'h4000_0000 & ~(32'd1 << b));
          logic [31:0] above = base | ((32'd1 << b) - 1);
          for (int kind = 0; kind < 2; kind++)
            for (int order = 0; order < 2; order++) begin
              kids.push_back(kind ? 4'd6 : 4'd5);
              kids.push_back(kind ? 4'd6 : 4'd5);
              vids.push_back(make_vid(bank, number));
              vids.push_back(make_vid(bank, number));
              operands.push_back(order ? above : base);
              operands.push_back(order ? base : above);
              number++;
            end
        end
        add_bucket(bank, kids, vids, operands);
      end
    wait_idle();
    compare_model();
  endtask

  // Every reduction with the corner operands.
  task automatic run_corners();
    for (int kernel = 0; kernel < 8; kernel++)
      for (int bucket = 0; bucket < 4; bucket++)
        for (int bank = 0; bank < BANKS; bank++) begin
          logic [3:0]  kids[$];
          logic [27:0] vids[$];
          logic [31:0] operands[$];
          int          length = 2 + random_below(SLOTS - 1);
          for (int i = 0; i < length; i++) begin
            kids.push_back(4'(kernel));
            vids.push_back(make_vid(bank, 10 * kernel + 1000 * bucket + random_below(3)));
            operands.push_back(corner_operand());
          end
          add_bucket(bank, kids, vids, operands);
        end
    wait_idle();
    compare_model();
    run_sum_cases();
    run_extreme_cases();
  endtask

  // --------------------------------------------------------------------------
  // Unsigned minimum (code 7)
  // --------------------------------------------------------------------------

  function automatic logic [31:0] unsigned_operand();
    case (random_below(4))
      0, 1:    return UNSIGNED_CORNERS[random_below(6)];
      2:       return UNSIGNED_CORNERS[random_below(6)] ^ (32'd1 << random_below(32));
      default: return random32();
    endcase
  endfunction

  // One bucket of a single kernel, key k being vertex number + k of the bank.
  function automatic void add_order_bucket(int bank, logic [3:0] kernel, int number, int order[$],
                                           logic [31:0] operands[$]);
    logic [3:0]  kids[$];
    logic [27:0] vids[$];
    foreach (order[i]) begin
      kids.push_back(kernel);
      vids.push_back(make_vid(bank, number + order[i]));
    end
    add_bucket(bank, kids, vids, operands);
  endfunction

  // Kernels 7 and 15 have code 7 and kernels 1 and 9 the signed minimum.
  // Each corner pair goes to a kernel of both kinds, because the signed and
  // unsigned orders of the corners differ.
  task automatic run_unsigned_min();
    logic [31:0] falling[SLOTS] = '{
      32'hFFFF_FFFF, 32'hFFFF_FFFE, 32'hC000_0000, 32'h8000_0001, 32'h8000_0000, 32'h7FFF_FFFF,
      32'h7FFF_FFFE, 32'h4000_0000, 32'h0001_0000, 32'h0000_0100, 32'h0000_0010, 32'h0000_0008,
      32'h0000_0003, 32'h0000_0002, 32'h0000_0001, 32'h0000_0000};
    int number = 90000;

    for (int kernel = 0; kernel < KERNELS; kernel++)
      if ((kind_of(4'(kernel)) == UINT_MIN_CODE) != (kernel % 8 == 7))
        fail($sformatf("kernel %0d has reduction %0d", kernel, kind_of(4'(kernel))));

    // the reference against the sorted corners
    for (int i = 0; i < 6; i++)
      for (int j = 0; j < 6; j++) begin
        reduction_t state = reduce_step('{default: 0}, UINT_MIN_CODE, UNSIGNED_CORNERS[i]);
        state = reduce_step(state, UINT_MIN_CODE, UNSIGNED_CORNERS[j]);
        if (reduce_result(state, UINT_MIN_CODE) != UNSIGNED_CORNERS[i < j ? i : j])
          fail($sformatf("reference gives %h as the unsigned minimum of %h and %h",
                         reduce_result(state, UINT_MIN_CODE), UNSIGNED_CORNERS[i], UNSIGNED_CORNERS[j]));
      end

    // Every ordered pair of corners, four pairs to a bucket. The hit comes
    // in the pop after its allocation in the first placement, and eight
    // pops after it in the second.
    for (int placement = 0; placement < 2; placement++) begin
      logic [3:0] unsigned_kernel = placement == 0 ? 4'd7 : 4'd15;
      logic [3:0] signed_kernel   = placement == 0 ? 4'd1 : 4'd9;
      for (int bank = 0; bank < BANKS; bank++)
        for (int pair = 0; pair < 36; pair += 4) begin
          logic [3:0]  kids[$];
          logic [27:0] vids[$];
          logic [31:0] operands[$];
          for (int round = 0; round < 2; round++)
            for (int p = pair; p < pair + 4; p++)
              for (int kind = 0; kind < 2; kind++)
                for (int step = 0; step < 2; step++)
                  if (placement == 0 ? round == 0 : step == round) begin
                    kids.push_back(kind ? signed_kernel : unsigned_kernel);
                    vids.push_back(make_vid(bank, number + p));
                    operands.push_back(UNSIGNED_CORNERS[step ? p % 6 : p / 6]);
                  end
          add_bucket(bank, kids, vids, operands);
        end
      number += 100;
    end
    wait_idle();
    compare_model();

    // Pairs for every comparator bit b, in both orders: values that differ
    // in bit b alone, and 2^b against 2^b - 1 under the same upper bits.
    for (int bank = 0; bank < BANKS; bank++)
      for (int b = 0; b < 32; b += 2) begin
        int          order[$];
        logic [31:0] operands[$];
        for (int bit_index = b; bit_index < b + 2; bit_index++) begin
          logic [31:0] single = 32'd1 << bit_index;
          logic [31:0] other  = bit_index % 2 ? 32'h5555_5555 : 32'hAAAA_AAAA;
          logic [31:0] upper  = 32'hA5A5_A5A5 & ~((single << 1) - 1);
          logic [31:0] low[2];
          logic [31:0] high[2];
          low[0]  = other & ~single;
          high[0] = other | single;
          low[1]  = upper | (single - 1);
          high[1] = upper | single;
          for (int family = 0; family < 2; family++)
            for (int swap = 0; swap < 2; swap++) begin
              order.push_back(order.size() / 2);
              order.push_back(order.size() / 2);
              operands.push_back(swap ? high[family] : low[family]);
              operands.push_back(swap ? low[family] : high[family]);
            end
        end
        add_order_bucket(bank, bank % 2 ? 4'd15 : 4'd7, number, order, operands);
        number += 10;
      end
    wait_idle();
    compare_model();

    // Chains of sixteen hits on one key, one pop a cycle: a new minimum at
    // every hit, none after the first, a new one at every second hit with a
    // higher operand between, and two keys in turn.
    for (int bank = 0; bank < BANKS; bank++)
      for (int shape = 0; shape < 5; shape++) begin
        int          order[$];
        logic [31:0] operands[$];
        for (int i = 0; i < SLOTS; i++) begin
          order.push_back(shape == 3 ? i % 2 : 0);
          case (shape)
            0:       operands.push_back(falling[i]);
            1:       operands.push_back(falling[SLOTS - 1 - i]);
            2:       operands.push_back(falling[i ^ 1]);
            default: operands.push_back(unsigned_operand());
          endcase
        end
        add_order_bucket(bank, shape % 2 ? 4'd15 : 4'd7, number, order, operands);
        number += 10;
      end
    wait_idle();
    compare_model();

    // Misses on a full window: (K1..K8, K1, K9) with K1 busy at the miss,
    // (K1..K8, K9, K1), and keys of two updates evicted with their minimum.
    // Then flushes at the bucket end right after a hit that lowers the
    // value, on the youngest entry and on the oldest.
    for (int bank = 0; bank < BANKS; bank++)
      for (int shape = 0; shape < 6; shape++) begin
        int          order[$];
        logic [31:0] operands[$];
        case (shape)
          0: order = '{1, 2, 3, 4, 5, 6, 7, 8, 1, 9, 9, 10, 11};
          1: order = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 1, 10, 11};
          2: order = '{1, 2, 3, 4, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12};
          3: order = '{1, 2, 3, 4, 5, 6, 7, 8, 1, 2, 3, 4, 9, 10, 11, 12};
          4: order = '{1, 2, 3, 3};
          default: order = '{1, 2, 3, 4, 5, 6, 7, 8, 1};
        endcase
        foreach (order[i])
          operands.push_back(unsigned_operand());
        if (shape == 4) begin
          operands[2] = 32'hFFFF_FFFF;
          operands[3] = 32'h0000_0000;
        end
        if (shape == 5) begin
          operands[0] = 32'hFFFF_FFFE;
          operands[8] = 32'h7FFF_FFFF;
        end
        add_order_bucket(bank, bank % 2 ? 4'd15 : 4'd7, number, order, operands);
        number += 20;
      end
    wait_idle();
    compare_model();

    // A bucket of 15 keys leaves the window full of flush-pending entries,
    // and the next bucket's first key takes one of them as its victim.
    for (int side = 0; side < 2; side++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int          bank = 2 * lane + side;
        int          order[$];
        logic [31:0] operands[$];
        for (int i = 1; i <= 15; i++) begin
          order.push_back(i);
          operands.push_back(unsigned_operand());
        end
        add_order_bucket(bank, 4'd7, number, order, operands);
        order.delete();
        operands.delete();
        for (int i = 0; i < 15; i++) begin
          order.push_back(i == 0 || i == 14 ? 16 : 17);
          operands.push_back(unsigned_operand());
        end
        add_order_bucket(bank, 4'd7, number, order, operands);
      end
      wait_idle();
      compare_model();
      number += 100;
    end

    // Drains A, B, A on each lane, the second A's keys last first and half
    // of them lower. A hit on an entry still flush-pending continues its
    // key's run across the bucket end.
    for (int lane = 0; lane < LANES; lane++) begin
      int          bank = 2 * lane;
      int          order[$];
      logic [31:0] first[$];
      logic [31:0] second[$];
      int          atomics_before = lane_atomics[lane];
      int          combined_before = lane_combined[lane];
      for (int i = 1; i <= 8; i++) begin
        order.push_back(i);
        first.push_back(UNSIGNED_CORNERS[1 + i % 4]);
        second.push_back(UNSIGNED_CORNERS[1 + (i % 4) + (i % 2 ? 1 : -1)]);
      end
      add_order_bucket(bank, 4'd15, number, order, first);
      add_order_bucket(bank + 1, 4'd15, number, '{9}, '{unsigned_operand()});
      order.reverse();
      second.reverse();
      add_order_bucket(bank, 4'd15, number, order, second);
      wait_idle();
      compare_model();
      $display("lane %0d drains A, B, A: 17 updates, %0d atomics, %0d combined", lane,
               lane_atomics[lane] - atomics_before, lane_combined[lane] - combined_before);
      number += 100;
    end

    // random buckets of the two kernels, egress ready 30% and 90% of cycles
    kernel_pool = '{7, 15};
    model_exact = 1'b0;
    for (int phase = 0; phase < 2; phase++) begin
      ready_percent = 30 + 60 * phase;
      for (int bucket = 0; bucket < 24; bucket++)
        add_any_bucket(2, 10, phase ? 0 : -1);
      wait_cycles(200);
      ready_percent = 100;
      wait_idle();
    end
    model_exact = 1'b1;
    kernel_pool.delete();
    for (int kernel = 0; kernel < KERNELS; kernel++)
      kernel_pool.push_back(kernel);
  endtask

  task automatic run_reset();
    for (int trial = 0; trial < 3; trial++) begin
      model_exact = 1'b0;
      ready_percent = 60;
      for (int bucket = 0; bucket < 24; bucket++)
        add_any_bucket(4, 10, 0);
      wait_cycles(40 + random_below(100));

      // reset mid-traffic, then a drain update in the first cycle after it
      apply_reset(RESET_CYCLES);
      first_send_after_reset = -1;
      ready_percent = 100;
      add_random_bucket(trial, 1 + random_below(SLOTS), 3, 50000);
      @(tick);
      if (first_send_after_reset != release_cycle)
        fail("bench did not send in the first cycle after reset");
      for (int bucket = 0; bucket < 8; bucket++)
        add_any_bucket(4, 1, 60000 + 10 * bucket);
      wait_idle();
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    $display("ruo_apply_tb: test %s, seed %0d, clock period %0.4f ns", test_name, seed, clock_period_ns);

    for (int bank = 0; bank < BANKS; bank++) begin
      drn_valid[bank] = 1'b0;
      drn_last[bank]  = 1'b0;
      drn_data[bank]  = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      mem_ready[lane] = 1'b0;
      model_ambiguous[lane] = 1'b0;
      lane_combined[lane] = 0;
      lane_sent[lane] = 0;
      lane_atomics[lane] = 0;
      lane_popped_total[lane] = 0;
      lane_pops[lane] = 0;
    end
    apply_reset(RESET_CYCLES);
    write_all_descriptors();
    wait_cycles(4);

    case (test_name)
      "random":       run_random();
      "window":       run_window();
      "hot":          run_hot();
      "credit_loop":  run_credit_loop();
      "backpressure": run_backpressure();
      "descriptor":   run_descriptor();
      "corners":      run_corners();
      "unsigned_min": run_unsigned_min();
      "reset":        run_reset();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    check_totals();
    finish_bench();
  end

endmodule
