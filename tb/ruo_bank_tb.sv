// ----------------------------------------------------------------------------
// ruo_bank_tb.sv
// Self-checking testbench of one bucket bank
// ----------------------------------------------------------------------------

module ruo_bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ruo_pkg::*;

  // ==========================================================================
  // Limits
  // ==========================================================================

  // Enqueue path (input register, FIFO, select, write) plus registered
  // eligibility, then six cycles from the grant to the port.
  localparam int FILL_TO_FIRST      = 11;
  // Input register and eligibility, then six cycles from the grant.
  localparam int DRAIN_ALL_TO_FIRST = 10;
  // Credit back from zero to the next update of the bucket being drained,
  // which keeps the pop-to-pop loop at 8 cycles.
  localparam int CREDIT_TO_NEXT     = 6;
  // The same when a new bucket must be granted first.
  localparam int CREDIT_TO_GRANTED  = 8;
  // grant to the first update at drn_*
  localparam int GRANT_TO_PORT      = 6;
  // An update whose credit came back this long before a run started has
  // been written, so the run's count snapshot holds it.
  localparam int SNAPSHOT_MARGIN    = 12;
  // Time in a bank: T*A + B*S/r + k + 7 for an update with k updates ahead
  // of it in the input FIFO, plus B*S/r + 3 for each full bucket that holds
  // the FIFO head on the way.
  localparam int SATURATED_AGE      = (1 << AGE_BITS) - 1;
  localparam int BANK_WAIT_MARGIN   = 7;
  localparam int BLOCK_MARGIN       = 3;
  // bist_done rises this many cycles after the cycle of bist_start
  localparam int BIST_CYCLES        = 2564;
  localparam int IDLE_LAG           = 6;
  localparam int RESET_CYCLES       = 16;
  localparam int MAX_ERRORS         = 20;

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================

  real clock_period_ns = 1.0666;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    scan_en = 1'b0;
  logic                    scan_mode = 1'b0;
  logic [BANK_CHAINS-1:0]  scan_in = '0;
  logic [BANK_CHAINS-1:0]  scan_out;
  logic [1:0]              enq_valid = '0;
  logic [127:0]            enq_data = '0;
  logic [11:0]             enq_bucket = '0;
  logic [1:0]              enq_credit;
  logic                    drn_valid;
  logic [63:0]             drn_data;
  logic                    drn_last;
  logic                    drn_credit = 1'b0;
  logic [7:0]              cfg_age_limit = '0;
  logic [4:0]              cfg_low_water = '0;
  logic                    cfg_drain_all = 1'b0;
  logic                    bist_sel = 1'b0;
  logic                    bist_start = 1'b0;
  logic                    bist_clear = 1'b0;
  logic                    bist_done;
  logic [7:0]              bist_fail;
  logic                    stat_idle;

  ruo_bank dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .enq_valid     (enq_valid),
    .enq_data      (enq_data),
    .enq_bucket    (enq_bucket),
    .enq_credit    (enq_credit),
    .drn_valid     (drn_valid),
    .drn_data      (drn_data),
    .drn_last      (drn_last),
    .drn_credit    (drn_credit),
    .cfg_age_limit (cfg_age_limit),
    .cfg_low_water (cfg_low_water),
    .cfg_drain_all (cfg_drain_all),
    .bist_sel      (bist_sel),
    .bist_start    (bist_start),
    .bist_clear    (bist_clear),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .stat_idle     (stat_idle)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    forever #(clock_period_ns * 0.5) clk = ~clk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    logic [63:0] data;
    int          bucket;
    longint      issue_cycle;
    longint      credit_cycle;
    bit          credit_clean;
    int          ahead_in_bucket;
    int          drained_before;
    int          wait_limit;
  } update_t;

  typedef struct {
    logic [1:0] valid;
    int         bucket0;
    int         bucket1;
  } beat_t;

  string    test_name = "random";
  int       seed = 1;
  int       errors = 0;
  longint   cycle = 0;
  longint   watchdog_cycles = 60000;
  int       reset_left = RESET_CYCLES;
  event     tick;
  int unsigned random_state = 32'h1234_5678;

  // reference
  update_t  updates[int];
  int       bucket_queue[BUCKETS][$];
  int       credit_order[$];
  int       pending[BUCKETS];
  int       pending_total = 0;
  int       planned_count[BUCKETS];
  int       next_serial = 0;
  int       drained_total = 0;
  int       issued_total = 0;

  // top side
  beat_t    beat_queue[$];
  int       enq_outstanding = 0;
  int       issue_percent = 100;

  // lane side
  int       lane_buffer[$];
  int       drn_outstanding = 0;
  int       pop_policy = 0;
  int       pop_percent = 100;
  int       pop_hold = 0;
  bit       pop_previous = 1'b0;
  bit       pause_after_last = 1'b0;

  // current run
  bit       in_run = 1'b0;
  int       run_bucket = 0;
  int       run_count = 0;
  longint   run_first = 0;
  longint   run_oldest_issue = 0;
  int       run_required = 0;
  longint   previous_first[BUCKETS];
  int       run_lengths[$];
  int       run_order[$];

  // latency watch
  longint   credit_deadline = -1;
  longint   credit_started = 0;
  int       credit_latency_max = 0;
  longint   grant_earliest = -1;
  int       grant_limit = GRANT_TO_PORT;
  int       grant_latency_max = 0;
  int       grant_samples = 0;
  int       bounds_held = 0;
  longint   release_cycle = 0;
  longint   last_issue_cycle = 0;
  longint   drain_all_changed = -100;
  longint   config_changed = -100;
  longint   busy_cycles = 0;
  longint   quiet_cycles = 0;
  bit       idle_checks = 1'b1;

  // time in the bank
  bit       wait_watch = 1'b0;
  int       lane_divisor = 1;
  int       bucket_drained[BUCKETS];
  longint   wait_deadline = 0;
  int       case_worst_wait = 0;
  int       case_worst_limit = 0;
  int       case_worst_bucket = 0;
  int       case_least_margin = 0;
  int       waits_over_limit = 0;
  int       waits_measured = 0;
  int       tagged_serial = -1;
  int       tagged_wait = -1;
  int       run_worst_wait = 0;
  int       run_worst_limit = 0;
  string    run_worst_case = "";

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
    $display("%s: %0d updates issued, %0d drained, %0d runs, %0d errors",
             test_name, issued_total, drained_total, run_lengths.size(), errors);
    if (credit_latency_max != 0)
      $display("longest wait from a credit, with none held, to the next update: %0d cycles",
               credit_latency_max);
    if (grant_samples != 0)
      $display("grant to port: worst %0d cycles over %0d grants, limit %0d",
               grant_latency_max, grant_samples, grant_limit);
    if (run_worst_limit != 0) begin
      $display("time in the bank: worst %0d cycles in case %s, limit of that update %0d",
               run_worst_wait, run_worst_case, run_worst_limit);
      $display("FIGURE bank_wait_cycles %0d", run_worst_wait);
    end
    if (bounds_held != 0 || errors != 0)
      $display("%0d passed, %0d failed", bounds_held, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  task automatic clear_reference();
    updates.delete();
    for (int b = 0; b < BUCKETS; b++) begin
      bucket_queue[b].delete();
      pending[b] = 0;
      planned_count[b] = 0;
      bucket_drained[b] = 0;
      previous_first[b] = -1000;
    end
    credit_order.delete();
    pending_total = 0;
  endtask

  function automatic int max_pending();
    int result = 0;
    for (int b = 0; b < BUCKETS; b++)
      if (pending[b] > result)
        result = pending[b];
    return result;
  endfunction

  // Updates at the front of a bucket that are known to be written by cycle.
  function automatic int written_by(int bucket, longint at_cycle);
    int count = 0;
    for (int i = 0; i < bucket_queue[bucket].size(); i++) begin
      update_t entry = updates[bucket_queue[bucket][i]];
      if (!entry.credit_clean || entry.credit_cycle < 0 || entry.credit_cycle > at_cycle - SNAPSHOT_MARGIN)
        break;
      count++;
    end
    return count;
  endfunction

  function automatic bit eligible_known(longint at_cycle);
    for (int b = 0; b < BUCKETS; b++) begin
      int written = written_by(b, at_cycle);
      if (written >= SLOTS)
        return 1'b1;
      if (cfg_drain_all && at_cycle - drain_all_changed > SNAPSHOT_MARGIN && written > 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit bank_holds_work();
    return pending_total != 0 || drn_outstanding != 0;
  endfunction

  function automatic bit engine_busy();
    return bank_holds_work() || enq_outstanding != 0 || beat_queue.size() != 0;
  endfunction

  // ==========================================================================
  // Top side, lane side and checks
  // ==========================================================================

  // Everything is sampled and driven at the falling edge, so the bench sees
  // settled outputs and the inputs are stable at the rising edge.
  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end

    if (reset_left > 0) begin
      if (rst_n === 1'b0)
        check_reset_outputs();
      rst_n      <= 1'b0;
      enq_valid  <= '0;
      drn_credit <= 1'b0;
      reset_left--;
      reset_model();
    end else begin
      if (rst_n == 1'b0)
        release_cycle = cycle;
      rst_n <= 1'b1;
      check_outputs();
      take_enq_credits();
      take_drained();
      drive_lane();
      check_idle();
      issue_beat();
    end
    -> tick;
  end

  task automatic reset_model();
    clear_reference();
    beat_queue.delete();
    lane_buffer.delete();
    enq_outstanding = 0;
    drn_outstanding = 0;
    pop_previous    = 1'b0;
    pop_hold        = 0;
    in_run          = 1'b0;
    credit_deadline = -1;
    grant_earliest  = -1;
    busy_cycles     = 0;
    quiet_cycles    = 0;
  endtask

  task automatic check_outputs();
    if ($isunknown({drn_valid, enq_credit, stat_idle, bist_done, bist_fail}))
      fail("control output unknown after reset");
    if (drn_valid && $isunknown({drn_data, drn_last}))
      fail("drn_data or drn_last unknown while drn_valid");
  endtask

  // One reset edge clears every pipeline, so nothing is offered or
  // returned from the second cycle of a reset on.
  task automatic check_reset_outputs();
    if (drn_valid !== 1'b0 || drn_last !== 1'b0 || enq_credit !== 2'b00)
      fail($sformatf("in reset: drn_valid = %b, drn_last = %b, enq_credit = %b, expected 0",
                     drn_valid, drn_last, enq_credit));
  endtask

  // Credits come back in issue order, one bit per update.
  task automatic take_enq_credits();
    int credits_back = int'(enq_credit[0]) + int'(enq_credit[1]);
    int largest = max_pending();
    for (int i = 0; i < credits_back; i++) begin
      if (credit_order.size() == 0) begin
        fail("enq_credit returned with no update outstanding");
      end else begin
        int serial = credit_order.pop_front();
        if (updates.exists(serial)) begin
          updates[serial].credit_cycle = cycle;
          updates[serial].credit_clean = largest < SLOTS;
        end
      end
    end
    enq_outstanding -= credits_back;
    if (enq_outstanding < 0) begin
      fail("more enq_credit pulses than updates issued");
      enq_outstanding = 0;
    end
  endtask

  task automatic take_drained();
    int serial;
    int bucket;

    if (credit_deadline >= 0 && drn_valid) begin
      if (cycle - credit_started > credit_latency_max)
        credit_latency_max = int'(cycle - credit_started);
      bounds_held++;
      if (grant_earliest >= 0)
        check_grant(int'(cycle - grant_earliest));
      credit_deadline = -1;
      grant_earliest  = -1;
    end
    if (credit_deadline >= 0 && cycle >= credit_deadline) begin
      fail($sformatf("bank out of lane credits got one in cycle %0d, no update at drn by cycle %0d",
                     credit_started, credit_deadline));
      credit_deadline = -1;
      grant_earliest  = -1;
    end
    if (!drn_valid)
      return;

    if (drn_outstanding >= LANE_CREDITS)
      fail($sformatf("drn_valid with all %0d lane credits in use", LANE_CREDITS));
    drn_outstanding++;
    lane_buffer.push_back(int'(drn_last));

    serial = int'(drn_data[59:28]);
    if (!updates.exists(serial) || updates[serial].data !== drn_data) begin
      fail($sformatf("drained update %h was never enqueued, or was discarded", drn_data));
    end else begin
      bucket = updates[serial].bucket;
      if (!in_run) begin
        in_run           = 1'b1;
        run_bucket       = bucket;
        run_count        = 0;
        run_first        = cycle;
        run_oldest_issue = updates[serial].issue_cycle;
        run_required     = written_by(bucket, cycle);
        if (run_required > SLOTS)
          run_required = SLOTS;
      end
      if (bucket != run_bucket) begin
        fail($sformatf("update %h of bucket %0d inside the run of bucket %0d", drn_data, bucket, run_bucket));
      end else if (bucket_queue[bucket].size() == 0 || bucket_queue[bucket][0] != serial) begin
        fail($sformatf("bucket %0d: update %h out of order, expected %h", bucket, drn_data,
                       updates[bucket_queue[bucket][0]].data));
      end else begin
        void'(bucket_queue[bucket].pop_front());
        bucket_drained[bucket]++;
        if (wait_watch)
          record_wait(serial, bucket);
        if (updates[serial].issue_cycle >= run_first)
          fail($sformatf("bucket %0d: update issued in cycle %0d joined the run that began in cycle %0d",
                         bucket, updates[serial].issue_cycle, run_first));
        updates.delete(serial);
        pending[bucket]--;
        pending_total--;
        drained_total++;
        run_count++;
      end
    end

    if (drn_last) begin
      check_run_end();
      in_run = 1'b0;
    end
  endtask

  task automatic record_wait(int serial, int bucket);
    int waited = int'(cycle - updates[serial].issue_cycle);
    int limit = updates[serial].wait_limit;
    waits_measured++;
    if (serial == tagged_serial)
      tagged_wait = waited;
    if (waited > case_worst_wait) begin
      case_worst_wait   = waited;
      case_worst_limit  = limit;
      case_worst_bucket = bucket;
    end
    if (limit - waited < case_least_margin)
      case_least_margin = limit - waited;
    if (waited > limit)
      waits_over_limit++;
  endtask

  // With every credit at the lane, the next grant cannot come before the
  // cycle after the drn_credit pulse. The wait from that cycle to the first
  // update is therefore an upper bound on the grant-to-port latency, and it
  // is measured at the ports alone.
  task automatic check_grant(int latency);
    grant_samples++;
    if (latency > grant_latency_max)
      grant_latency_max = latency;
    if (latency > grant_limit)
      fail($sformatf("first update of a new grant at drn %0d cycles after the credit was usable, limit %0d",
                     latency, grant_limit));
    else
      bounds_held++;
  endtask

  // A pop in one cycle returns its credit in the next, as the lane's
  // registered drn_credit does.
  task automatic drive_lane();
    bit pop = 1'b0;

    drn_credit <= pop_previous;
    if (pop_previous) begin
      if (drn_outstanding == LANE_CREDITS && credit_deadline < 0) begin
        credit_started = cycle;
        if (in_run)
          credit_deadline = cycle + CREDIT_TO_NEXT;
        else if (!bist_sel && eligible_known(cycle)) begin
          credit_deadline = cycle + CREDIT_TO_GRANTED;
          grant_earliest  = cycle + 1;
        end
      end
      drn_outstanding--;
    end

    // only updates that arrived in an earlier cycle can be popped
    if (pop_hold > 0) begin
      pop_hold--;
    end else if (lane_buffer.size() > (drn_valid ? 1 : 0)) begin
      case (pop_policy)
        0:       pop = 1'b1;
        1:       pop = chance(pop_percent);
        3:       pop = cycle % 4 == 0;
        default: begin
          pop = chance(pop_percent);
          if (chance(3))
            pop_hold = random_below(40);
        end
      endcase
    end
    pop_previous = pop;
    if (pop) begin
      int last_flag = lane_buffer.pop_front();
      if (last_flag == 1 && pause_after_last)
        pop_hold = SLOTS;
    end
  endtask

  task automatic check_idle();
    if (!idle_checks || bist_sel)
      return;
    if (bank_holds_work()) begin
      busy_cycles++;
      quiet_cycles = 0;
    end else begin
      busy_cycles = 0;
      quiet_cycles++;
    end
    if (busy_cycles >= 3 && stat_idle)
      fail("stat_idle high while the bank holds updates or lane credits");
    if (quiet_cycles >= IDLE_LAG && cycle - config_changed > IDLE_LAG && !stat_idle)
      fail("stat_idle low although the bank has been empty for several cycles");
  endtask

  task automatic issue_beat();
    beat_t        beat;
    int           needed;
    logic [127:0] data;
    logic [11:0]  buckets;
    logic [31:0]  noise;

    enq_valid <= '0;
    if (beat_queue.size() == 0 || !chance(issue_percent))
      return;
    beat = beat_queue[0];
    needed = int'(beat.valid[0]) + int'(beat.valid[1]);
    if (enq_outstanding + needed > ENQ_DEPTH)
      return;

    void'(beat_queue.pop_front());
    for (int slot = 0; slot < 2; slot++) begin
      if (beat.valid[slot]) begin
        int      bucket = slot ? beat.bucket1 : beat.bucket0;
        update_t entry;
        // the serial goes in the operand field
        noise                 = random32();
        entry.data            = {noise[31:28], next_serial[31:0], noise[21:0], bucket[5:0]};
        entry.bucket          = bucket;
        entry.issue_cycle     = cycle;
        entry.credit_cycle    = -1;
        entry.credit_clean    = 1'b0;
        entry.ahead_in_bucket = bucket_queue[bucket].size();
        entry.drained_before  = bucket_drained[bucket];
        entry.wait_limit      = wait_watch ? limit_at_acceptance(entry) : 0;
        if (wait_watch && cycle + 2 * entry.wait_limit > wait_deadline)
          wait_deadline = cycle + 2 * entry.wait_limit;
        updates[next_serial] = entry;
        bucket_queue[bucket].push_back(next_serial);
        credit_order.push_back(next_serial);
        pending[bucket]++;
        pending_total++;
        issued_total++;
        next_serial++;
        data[64*slot +: 64]  = entry.data;
        buckets[6*slot +: 6] = bucket[5:0];
      end else begin
        data[64*slot +: 32]      = random32();
        data[64*slot + 32 +: 32] = random32();
        buckets[6*slot +: 6] = random32();
      end
    end
    last_issue_cycle = cycle;
    enq_valid  <= beat.valid;
    enq_data   <= data;
    enq_bucket <= buckets;
    enq_outstanding += needed;
  endtask

  // ==========================================================================
  // Run checks
  // ==========================================================================

  task automatic check_run_end();
    bit     recent_change = run_first - config_changed < 20 || run_first - drain_all_changed < 20;
    longint start;

    run_lengths.push_back(run_count);
    run_order.push_back(run_bucket);
    if (run_count > SLOTS)
      fail($sformatf("bucket %0d: run of %0d updates", run_bucket, run_count));
    if (run_count < run_required)
      fail($sformatf("bucket %0d: run of %0d updates, but %0d were written before its grant",
                     run_bucket, run_count, run_required));

    if (!recent_change && !cfg_drain_all && run_count < SLOTS) begin
      if (cfg_age_limit == 0 && cfg_low_water == 0)
        fail($sformatf("bucket %0d: partial run of %0d with ageing, low water and drain_all off",
                       run_bucket, run_count));
      if (cfg_age_limit == 0 && cfg_low_water != 0 && run_count < cfg_low_water)
        fail($sformatf("bucket %0d: run of %0d below the low-water mark %0d",
                       run_bucket, run_count, cfg_low_water));
      if (cfg_age_limit != 0 && cfg_low_water == 0 && run_oldest_issue > config_changed) begin
        start = previous_first[run_bucket] - 6;
        if (run_oldest_issue > start)
          start = run_oldest_issue;
        if (run_first - start < AGE_TICK * (cfg_age_limit - 1))
          fail($sformatf("bucket %0d: aged run after %0d cycles, limit %0d ticks",
                         run_bucket, run_first - start, cfg_age_limit));
      end
    end
    previous_first[run_bucket] = run_first;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  // The reset ends at a falling edge at which the bench may already issue,
  // so an update can arrive in the first cycle after it.
  task automatic apply_reset(int length);
    reset_left = length;
    while (reset_left > 0)
      @(tick);
  endtask

  task automatic set_config(int age_limit, int low_water, bit drain_all);
    @(tick);
    cfg_age_limit <= age_limit;
    cfg_low_water <= low_water;
    if (cfg_drain_all != drain_all)
      drain_all_changed = cycle;
    cfg_drain_all <= drain_all;
    config_changed = cycle;
  endtask

  function automatic void add_beat(logic [1:0] valid, int bucket0, int bucket1);
    beat_t beat;
    beat.valid   = valid;
    beat.bucket0 = bucket0;
    beat.bucket1 = bucket1;
    if (valid[0])
      planned_count[bucket0]++;
    if (valid[1])
      planned_count[bucket1]++;
    beat_queue.push_back(beat);
  endfunction

  // Any mix of beats to random buckets.
  function automatic void add_random_beats(int count, int bucket_span);
    for (int i = 0; i < count; i++) begin
      int kind = random_below(4);
      int first = random_below(bucket_span);
      int second = random_below(bucket_span);
      logic [1:0] valid = kind == 0 ? 2'b01 : kind == 1 ? 2'b10 : 2'b11;
      add_beat(valid, first, second);
    end
  endfunction

  // Whole buckets, two updates per beat.
  function automatic void add_full_bucket(int bucket);
    for (int i = 0; i < SLOTS / 2; i++)
      add_beat(2'b11, bucket, bucket);
  endfunction

  // Full buckets that hold nothing yet, so none of them blocks the FIFO.
  function automatic void add_full_buckets(int count);
    int chosen[$];
    while (chosen.size() < count) begin
      int bucket = random_below(BUCKETS);
      if (pending[bucket] == 0 && !(bucket inside {chosen})) begin
        chosen.push_back(bucket);
        add_full_bucket(bucket);
      end
    end
  endfunction

  // Pairs whose tail slots fall in one SRAM.
  function automatic void add_conflict_beats(int count);
    for (int i = 0; i < count; i++) begin
      int first = random_below(BUCKETS);
      int second = random_below(BUCKETS);
      if (chance(70)) begin
        for (int tries = 0; tries < 200; tries++) begin
          second = random_below(BUCKETS);
          if (second != first && planned_count[second] % SRAMS == (planned_count[first] + 0) % SRAMS)
            break;
        end
      end
      add_beat(2'b11, first, second);
    end
  endfunction

  task automatic wait_enqueued(int limit = 5000);
    int waited = 0;
    while ((beat_queue.size() != 0 || enq_outstanding != 0) && waited < limit) begin
      @(tick);
      waited++;
    end
    if (waited >= limit)
      fail("input FIFO credits did not come back");
  endtask

  task automatic wait_drained(int limit);
    int waited = 0;
    while (engine_busy() && waited < limit) begin
      @(tick);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d updates still queued after %0d cycles", pending_total, limit));
  endtask

  task automatic drain_everything();
    set_config(cfg_age_limit, cfg_low_water, 1'b1);
    wait_drained(8000);
    wait_cycles(IDLE_LAG + 4);
    if (!stat_idle)
      fail("stat_idle low after every update drained");
    set_config(cfg_age_limit, cfg_low_water, 1'b0);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_random();
    for (int phase = 0; phase < 6; phase++) begin
      int age_limit = random_below(4) == 0 ? 0 : 1 + random_below(6);
      int low_water = random_below(3) == 0 ? 0 : random_below(12);
      set_config(age_limit, low_water, 1'b0);
      pop_policy = random_below(3);
      pop_percent = 40 + random_below(61);
      issue_percent = 30 + random_below(71);
      pause_after_last = chance(50);
      add_random_beats(300, chance(50) ? BUCKETS : 8);
      wait_enqueued();
      if (chance(50))
        drain_everything();
    end
    pop_policy = 0;
    drain_everything();
  endtask

  task automatic run_latency();
    int     bucket;
    longint filled;
    longint first;

    // fill one bucket on an idle bank
    for (int trial = 0; trial < 8; trial++) begin
      bucket = random_below(BUCKETS);
      add_full_bucket(bucket);
      while (beat_queue.size() != 0)
        @(tick);
      filled = cycle;
      while (!drn_valid && cycle - filled < 100)
        @(tick);
      first = cycle;
      $display("bucket %0d: last update at the port in cycle %0d, first drained in cycle %0d (%0d cycles)",
               bucket, filled, first, first - filled);
      if (first - filled > FILL_TO_FIRST)
        fail($sformatf("filled bucket reached drn after %0d cycles, limit %0d",
                       first - filled, FILL_TO_FIRST));
      else
        bounds_held++;
      wait_drained(400);
      wait_cycles(random_below(20));
    end

    // drain_all on a few partial buckets
    for (int trial = 0; trial < 4; trial++) begin
      add_random_beats(6, BUCKETS);
      wait_enqueued();
      wait_cycles(20);
      set_config(0, 0, 1'b1);
      filled = cycle;
      while (!drn_valid && cycle - filled < 100)
        @(tick);
      first = cycle;
      $display("drain_all set in cycle %0d, first drained in cycle %0d (%0d cycles)",
               filled, first, first - filled);
      if (first - filled > DRAIN_ALL_TO_FIRST)
        fail($sformatf("drain_all reached drn after %0d cycles, limit %0d",
                       first - filled, DRAIN_ALL_TO_FIRST));
      else
        bounds_held++;
      wait_drained(400);
      set_config(0, 0, 1'b0);
      wait_cycles(10);
    end

    // credits withheld, then one at a time
    pop_policy = 1;
    pop_percent = 0;
    add_full_buckets(4);
    wait_enqueued();
    wait_cycles(60);
    if (drn_outstanding != LANE_CREDITS)
      fail($sformatf("%0d updates at the lane, expected all %0d credits used", drn_outstanding, LANE_CREDITS));
    for (int i = 0; i < 40; i++) begin
      pop_percent = 100;
      @(tick);
      pop_percent = 0;
      wait_cycles(12);
    end
    pop_policy = 0;
    drain_everything();
  endtask

  task automatic run_credits();
    pop_policy = 2;
    pop_percent = 50;
    pause_after_last = 1'b1;
    set_config(0, 0, 1'b0);
    for (int i = 0; i < 24; i++)
      add_full_bucket(random_below(BUCKETS));
    add_random_beats(200, BUCKETS);
    wait_enqueued(20000);
    pop_percent = 20;
    set_config(0, 0, 1'b1);
    wait_drained(20000);
    pop_policy = 0;
    drain_everything();
  endtask

  task automatic run_full_rate();
    int first_cycle = -1;
    int count = 0;
    pop_policy = 0;
    set_config(0, 0, 1'b0);
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      add_full_buckets(8);
      count = 0;
      first_cycle = -1;
      while (count < 8 * SLOTS) begin
        @(tick);
        if (drn_valid) begin
          if (first_cycle < 0)
            first_cycle = int'(cycle);
          count++;
        end
        if (first_cycle >= 0 && cycle - first_cycle > 8 * SLOTS + 50)
          break;
      end
      $display("8 full buckets: %0d updates in %0d cycles", count, int'(cycle - first_cycle + 1));
      if (count != 8 * SLOTS || cycle - first_cycle + 1 != 8 * SLOTS)
        fail($sformatf("8 full buckets drained in %0d cycles, expected %0d with no bubble",
                       int'(cycle - first_cycle + 1), 8 * SLOTS));
      wait_drained(500);
      wait_cycles(random_below(30));
    end
    drain_everything();
  endtask

  // A bucket at 15 receives a beat with both updates for it. The pair's
  // slots (4 and 5 with the head at 5, 15 and 0 with it at 0) fall in
  // different SRAMs, so both writes could issue together and the second
  // would overwrite the oldest update. The bucket must take the older one
  // alone, drain 16 in order, and keep the younger one for a later grant.
  task automatic check_pair_into_fifteen(int bucket, int head);
    int runs_before;

    set_config(0, 0, 1'b0);
    if (pending[bucket] != 0)
      fail($sformatf("bucket %0d not empty before the pair case", bucket));

    // move the head
    if (head != 0) begin
      for (int i = 0; i < head; i++)
        add_beat(2'b01, bucket, 0);
      wait_enqueued();
      wait_cycles(SNAPSHOT_MARGIN);
      set_config(0, 0, 1'b1);
      wait_drained(200);
      set_config(0, 0, 1'b0);
    end

    // fill to 15
    for (int i = 0; i < (SLOTS - 1) / 2; i++)
      add_beat(2'b11, bucket, bucket);
    add_beat(2'b01, bucket, 0);
    wait_enqueued();
    wait_cycles(SNAPSHOT_MARGIN);
    runs_before = run_order.size();

    add_beat(2'b11, bucket, bucket);
    wait_enqueued(400);
    wait_cycles(40);
    $display("pair into bucket %0d at 15, head %0d: %0d runs, %0d updates left in the bucket",
             bucket, head, run_order.size() - runs_before, pending[bucket]);
    if (run_order.size() != runs_before + 1 || run_lengths[runs_before] != SLOTS
        || pending[bucket] != 1)
      fail($sformatf("pair into bucket %0d at 15, head %0d: expected one run of %0d and 1 update left",
                     bucket, head, SLOTS));
    else
      bounds_held++;
    drain_everything();
  endtask

  task automatic run_conflict();
    pop_policy = 0;
    check_pair_into_fifteen(40, 5);
    check_pair_into_fifteen(12, 0);

    pop_policy = 1;
    pop_percent = 90;
    set_config(2, 0, 1'b0);
    add_conflict_beats(1200);
    wait_enqueued(20000);
    drain_everything();
  endtask

  task automatic run_age();
    pop_policy = 0;
    for (int phase = 0; phase < 3; phase++) begin
      set_config(phase + 1, 0, 1'b0);
      for (int i = 0; i < 60; i++) begin
        add_random_beats(1, BUCKETS);
        wait_enqueued();
        wait_cycles(random_below(12));
      end
      wait_drained(16 * (phase + 3) + 400);
    end
    set_config(0, 0, 1'b0);
    drain_everything();
  endtask

  task automatic run_low_water();
    int counts[BUCKETS];
    pop_policy = 1;
    pop_percent = 80;
    set_config(0, 5, 1'b0);
    for (int b = 0; b < BUCKETS; b++) begin
      counts[b] = random_below(10);
      for (int i = 0; i < counts[b]; i++)
        add_beat(2'b01, b, 0);
    end
    wait_enqueued(8000);
    wait_cycles(500);
    for (int b = 0; b < BUCKETS; b++) begin
      if (pending[b] >= 5)
        fail($sformatf("bucket %0d holds %0d updates, at or above the low-water mark", b, pending[b]));
      if (counts[b] < 5 && pending[b] != counts[b])
        fail($sformatf("bucket %0d never reached the low-water mark but was drained", b));
    end
    for (int b = 0; b < 16; b++)
      for (int i = 0; i < 3; i++)
        add_beat(2'b10, 0, b);
    wait_enqueued(8000);
    wait_cycles(300);
    for (int b = 0; b < BUCKETS; b++)
      if (pending[b] >= 5)
        fail($sformatf("bucket %0d holds %0d updates after the low-water drain", b, pending[b]));
    drain_everything();
  endtask

  task automatic run_bist_once(bit expect_queued);
    longint started;
    set_config(0, 0, 1'b0);
    idle_checks = 1'b0;
    @(tick);
    bist_sel <= 1'b1;
    wait_cycles(2);
    bist_start <= 1'b1;
    started = cycle;
    @(tick);
    bist_start <= 1'b0;
    wait_cycles(2);
    if (bist_done)
      fail("bist_done not cleared by bist_start");
    while (!bist_done && cycle - started < 2 * BIST_CYCLES) begin
      @(tick);
      if (drn_valid)
        fail("drn_valid during BIST");
    end
    $display("BIST: done %0d cycles after bist_start, bist_fail = %b", int'(cycle - started), bist_fail);
    if (!bist_done || cycle - started != BIST_CYCLES)
      fail($sformatf("bist_done rose %0d cycles after bist_start, expected %0d", int'(cycle - started),
                     BIST_CYCLES));
    if (bist_fail !== '0)
      fail($sformatf("bist_fail = %b on fault-free SRAMs", bist_fail));
    wait_cycles(3);
    bist_sel <= 1'b0;
    @(tick);
    bist_clear <= 1'b1;
    @(tick);
    bist_clear <= 1'b0;
    // queued updates are discarded by the clear
    if (expect_queued && pending_total == 0)
      fail("nothing was queued before BIST");
    clear_reference();
    wait_cycles(IDLE_LAG + 2);
    if (!stat_idle)
      fail("stat_idle low after bist_clear");
    idle_checks = 1'b1;
    set_config(0, 0, 1'b1);
    wait_cycles(200);
    set_config(0, 0, 1'b0);
    if (!bist_done)
      fail("bist_done did not hold until the next bist_start");
  endtask

  task automatic run_bist();
    pop_policy = 0;
    if (bist_done !== 1'b0 || bist_fail !== '0)
      fail($sformatf("after reset bist_done = %b, bist_fail = %b", bist_done, bist_fail));

    // partial buckets, then BIST and clear
    set_config(0, 0, 1'b0);
    add_random_beats(40, BUCKETS);
    wait_enqueued();
    wait_cycles(20);
    run_bist_once(1'b1);

    // traffic after the clear
    set_config(3, 4, 1'b0);
    add_random_beats(200, 16);
    wait_enqueued();
    drain_everything();

    // BIST after traffic, then traffic again
    run_bist_once(1'b0);
    set_config(2, 0, 1'b0);
    for (int i = 0; i < 6; i++)
      add_full_bucket(random_below(BUCKETS));
    add_random_beats(100, BUCKETS);
    wait_enqueued();
    drain_everything();
  endtask

  task automatic run_reset();
    for (int trial = 0; trial < 4; trial++) begin
      pop_policy = 1;
      pop_percent = 70;
      set_config(trial, trial == 1 ? 3 : 0, 1'b0);
      for (int i = 0; i < 4; i++)
        add_full_bucket(random_below(BUCKETS));
      add_random_beats(200, BUCKETS);
      wait_cycles(100 + random_below(200));

      // reset mid-traffic, then enqueue in the first cycle after it
      apply_reset(RESET_CYCLES);
      add_beat(2'b11, 5, 5);
      add_beat(2'b01, 9, 0);
      @(tick);
      if (last_issue_cycle != release_cycle)
        fail("bench did not enqueue in the first cycle after reset");
      for (int i = 0; i < 3; i++)
        add_full_bucket(random_below(BUCKETS));
      wait_enqueued();
      drain_everything();
    end

    // reset while the last update of a full bucket is two cycles from drn
    pop_policy = 0;
    set_config(0, 0, 1'b0);
    add_full_bucket(random_below(BUCKETS));
    while (!(in_run && run_count == SLOTS - 2) && cycle < watchdog_cycles)
      @(tick);
    apply_reset(RESET_CYCLES);
    add_full_bucket(random_below(BUCKETS));
    wait_enqueued();
    wait_drained(400);
  endtask

  // Each rule in turn on every bucket: full, drain_all, ageing to the
  // largest limit, and a full bucket granted ahead of the other classes.
  task automatic run_buckets();
    pop_policy = 0;
    set_config(0, 0, 1'b0);
    for (int b = 0; b < BUCKETS; b++)
      add_full_bucket(b);
    wait_enqueued(8000);
    wait_drained(2000);

    // The bucket is the only one queued, so its own last read is the only
    // chance for a wrong second grant.
    for (int b = 0; b < BUCKETS; b++) begin
      add_beat(2'b11, b, b);
      add_beat(2'b11, b, b);
      wait_enqueued();
      wait_cycles(SNAPSHOT_MARGIN);
      set_config(0, 0, 1'b1);
      wait_drained(100);
      set_config(0, 0, 1'b0);
    end

    set_config(255, 0, 1'b0);
    wait_cycles(2);
    for (int b = 0; b < BUCKETS / 2; b++)
      add_beat(2'b11, b, b + BUCKETS / 2);
    wait_enqueued();
    wait_drained(AGE_TICK * 257 + 200);
    set_config(0, 0, 1'b0);

    // A full bucket goes ahead of drain-all buckets that come first in the
    // rotation. The lane holds its credits until all of them are eligible,
    // so the grant after the held bucket decides.
    for (int b = 0; b < BUCKETS; b++) begin
      int held = (b + BUCKETS - 8) % BUCKETS;
      int next_run;
      pop_policy = 1;
      pop_percent = 0;
      add_full_bucket(held);
      wait_enqueued();
      for (int i = 1; i <= 4; i++)
        add_beat(2'b11, (held + i) % BUCKETS, (held + i) % BUCKETS);
      add_full_bucket(b);
      wait_enqueued();
      set_config(0, 0, 1'b1);
      wait_cycles(SNAPSHOT_MARGIN);
      next_run = run_order.size() + 1;
      pop_percent = 100;
      wait_drained(400);
      set_config(0, 0, 1'b0);
      if (run_order.size() <= next_run || run_order[next_run - 1] != held || run_order[next_run] != b)
        fail($sformatf("after bucket %0d, full bucket %0d was not the next one drained", held, b));
    end
    pop_policy = 0;
  endtask

  // ==========================================================================
  // Time in the bank
  // ==========================================================================

  localparam int TAGGED_BUCKET = 9;
  localparam int HOT_FIRST     = 10;
  localparam int HOT_SECOND    = 20;

  // An update can stop at the FIFO head only while at least a bucket's worth
  // of older updates of its bucket has not reached drn_*.
  function automatic bit may_block(update_t entry);
    return entry.ahead_in_bucket - (bucket_drained[entry.bucket] - entry.drained_before) >= SLOTS;
  endfunction

  // Updates whose credit is still on its way count as ahead, which loosens
  // the limit by at most two cycles.
  function automatic int limit_at_acceptance(update_t entry);
    int rotation = BUCKETS * SLOTS * lane_divisor;
    int ahead = credit_order.size();
    int blocks = int'(may_block(entry));
    foreach (credit_order[i])
      if (updates.exists(credit_order[i]) && may_block(updates[credit_order[i]]))
        blocks++;
    return AGE_TICK * SATURATED_AGE + rotation + ahead + BANK_WAIT_MARGIN
           + blocks * (rotation + BLOCK_MARGIN);
  endfunction

  // One tagged update into a bucket that then only ages, one update into
  // every other cold bucket, then hot traffic in batches of 16 for as long as
  // the input FIFO credits allow, until the tagged update is past its limit.
  task automatic run_wait_case(int hot_count, int divisor, int age_limit, int low_water);
    string  name = $sformatf("%0d hot, r = 1/%0d, age limit %0d, low water %0d",
                             hot_count, divisor, age_limit, low_water);
    int     hot[2] = '{HOT_FIRST, HOT_SECOND};
    int     cold[$];
    int     hot_index = 0;
    int     tagged_limit;
    longint traffic_end;

    apply_reset(RESET_CYCLES);
    set_config(age_limit, low_water, 1'b0);
    pop_policy        = divisor == 4 ? 3 : 0;
    pause_after_last  = divisor == 2;
    issue_percent     = 100;
    lane_divisor      = divisor;
    wait_watch        = 1'b1;
    wait_deadline     = 0;
    case_worst_wait   = 0;
    case_least_margin = 1 << 30;
    waits_over_limit  = 0;
    waits_measured    = 0;
    tagged_wait       = -1;

    // tagged update on an empty FIFO
    tagged_serial = next_serial;
    add_beat(2'b01, TAGGED_BUCKET, 0);
    while (beat_queue.size() != 0)
      @(tick);
    tagged_limit = updates[tagged_serial].wait_limit;

    // Traffic runs past the tagged update's limit, so a starved update
    // fails on the limit rather than draining once the traffic stops.
    traffic_end = last_issue_cycle + tagged_limit + 256;

    // cold buckets
    for (int b = 0; b < BUCKETS; b++)
      if (b != TAGGED_BUCKET && b != HOT_FIRST && !(hot_count == 2 && b == HOT_SECOND))
        cold.push_back(b);
    for (int i = 0; i + 1 < cold.size(); i += 2)
      add_beat(2'b11, cold[i], cold[i + 1]);
    if (cold.size() % 2 != 0)
      add_beat(2'b01, cold[cold.size() - 1], 0);

    // hot traffic
    while (cycle < traffic_end) begin
      if (beat_queue.size() < SLOTS / 2) begin
        for (int i = 0; i < SLOTS / 2; i++)
          add_beat(2'b11, hot[hot_index], hot[hot_index]);
        hot_index = (hot_index + 1) % hot_count;
      end
      @(tick);
    end
    beat_queue.delete();

    // anything left after twice its own limit is lost
    while (engine_busy() && cycle < wait_deadline)
      @(tick);
    wait_watch = 1'b0;

    $display("case %s: worst %0d cycles (bucket %0d, limit %0d), least margin %0d, tagged update %0d (limit %0d), %0d updates",
             name, case_worst_wait, case_worst_bucket, case_worst_limit, case_least_margin, tagged_wait,
             tagged_limit, waits_measured);
    if (waits_over_limit != 0 || pending_total != 0)
      fail($sformatf("case %s: %0d updates over their limit, by up to %0d cycles, %0d not drained within twice their limit",
                     name, waits_over_limit, -case_least_margin, pending_total));
    else
      bounds_held++;
    if (run_worst_limit == 0 || case_worst_wait > run_worst_wait) begin
      run_worst_wait  = case_worst_wait;
      run_worst_limit = case_worst_limit;
      run_worst_case  = name;
    end
  endtask

  task automatic run_age_bound();
    watchdog_cycles = 1000000;
    for (int config_index = 0; config_index < 4; config_index++)
      for (int hot_count = 2; hot_count >= 1; hot_count--)
        for (int divisor = 1; divisor <= 4; divisor *= 2)
          run_wait_case(hot_count, divisor, config_index % 2 ? 255 : 64, config_index < 2 ? 4 : 0);
    apply_reset(RESET_CYCLES);
    pop_policy       = 0;
    pause_after_last = 1'b0;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("grant_limit=%d", grant_limit));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    $display("ruo_bank_tb: test %s, seed %0d, clock period %0.4f ns", test_name, seed, clock_period_ns);

    clear_reference();
    apply_reset(RESET_CYCLES);
    wait_cycles(4);

    case (test_name)
      "random":    run_random();
      "latency":   run_latency();
      "credits":   run_credits();
      "full_rate": run_full_rate();
      "conflict":  run_conflict();
      "age":       run_age();
      "low_water": run_low_water();
      "bist":      run_bist();
      "reset":     run_reset();
      "buckets":   run_buckets();
      "age_bound": run_age_bound();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    if (pending_total != 0)
      fail($sformatf("%0d updates never drained", pending_total));
    finish_bench();
  end

endmodule
