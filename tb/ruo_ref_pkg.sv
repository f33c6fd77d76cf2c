// ----------------------------------------------------------------------------
// ruo_ref_pkg.sv
// Reference arithmetic and scoreboard for the top testbench
// ----------------------------------------------------------------------------

package ruo_ref_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [31:0] FP_QNAN  = 32'h7FC0_0000;

  localparam logic [2:0]  OP_ADD   = 3'd0;
  localparam logic [2:0]  OP_MIN   = 3'd1;
  localparam logic [2:0]  OP_MAX   = 3'd2;
  localparam logic [2:0]  OP_OR    = 3'd3;
  localparam logic [2:0]  OP_FADD  = 3'd4;
  localparam logic [2:0]  OP_FMIN  = 3'd5;
  localparam logic [2:0]  OP_FMAX  = 3'd6;
  localparam logic [2:0]  OP_UMIN  = 3'd7;

  localparam logic [11:0] ADDR_CTRL        = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_RANGE_SHIFT = 12'h008;
  localparam logic [11:0] ADDR_AGE_LIMIT   = 12'h00C;
  localparam logic [11:0] ADDR_LOW_WATER   = 12'h010;
  localparam logic [11:0] ADDR_MBIST_CTRL  = 12'h020;
  localparam logic [11:0] ADDR_MBIST_FAIL  = 12'h024;
  localparam logic [11:0] ADDR_ACCEPTED    = 12'h030;
  localparam logic [11:0] ADDR_COMBINED    = 12'h034;
  localparam logic [11:0] ADDR_SENT        = 12'h038;
  localparam logic [11:0] ADDR_KDT         = 12'h100;

  localparam logic [1:0]  RESP_OKAY   = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // ==========================================================================
  // Update format and hash
  // ==========================================================================

  function automatic logic [63:0] pack_update(logic [27:0] vid, logic [31:0] operand, logic [3:0] kid);
    return {kid, operand, vid};
  endfunction

  function automatic logic [7:0] bucket_hash(logic [27:0] vid, logic [4:0] shift);
    logic [27:0] range;
    range = (shift <= 5'd27) ? (vid >> shift) : 28'd0;
    return range[7:0] ^ range[15:8] ^ range[23:16] ^ {4'b0, range[27:24]};
  endfunction

  function automatic bit lane_of(logic [27:0] vid, logic [4:0] shift);
    logic [7:0] hash;
    hash = bucket_hash(vid, shift);
    return hash[1];
  endfunction

  // Flips low vertex bits so that the vertex lands in the given hash bucket.
  function automatic logic [27:0] vid_for_hash(logic [27:0] seed_vid, logic [4:0] shift, logic [7:0] hash);
    logic [7:0] now;
    logic [27:0] fix;
    now = bucket_hash(seed_vid, shift);
    fix = (shift <= 5'd27) ? ({20'd0, now ^ hash} << shift) : 28'd0;
    return seed_vid ^ fix;
  endfunction

  // ==========================================================================
  // FP32 arithmetic
  // ==========================================================================

  function automatic bit fp_is_nan(logic [31:0] x);
    return (x[30:23] == 8'hFF) && (x[22:0] != 0);
  endfunction

  function automatic bit fp_is_inf(logic [31:0] x);
    return (x[30:23] == 8'hFF) && (x[22:0] == 0);
  endfunction

  function automatic bit fp_is_zero(logic [31:0] x);
    return x[30:0] == 0;
  endfunction

  function automatic logic [31:0] fp_canon(logic [31:0] x);
    if (fp_is_nan(x))
      return FP_QNAN;
    if (x[30:23] == 8'h00)
      return {x[31], 31'd0};
    return x;
  endfunction

  // Exact sum in a 320-bit field, so every alignment up to 253 places keeps
  // all bits and rounding needs no sticky logic.
  function automatic logic [31:0] fp_add(logic [31:0] a_in, logic [31:0] b_in);
    logic [31:0]  a;
    logic [31:0]  b;
    logic [31:0]  swap;
    logic [319:0] wide_a;
    logic [319:0] wide_b;
    logic [319:0] sum;
    logic [319:0] rest;
    logic [319:0] half;
    logic [319:0] mant;
    int           msb;
    int           shift;
    int           exponent;

    a = fp_canon(a_in);
    b = fp_canon(b_in);

    // specials
    if (fp_is_nan(a) || fp_is_nan(b))
      return FP_QNAN;
    if (fp_is_inf(a) && fp_is_inf(b))
      return (a[31] == b[31]) ? a : FP_QNAN;
    if (fp_is_inf(a))
      return a;
    if (fp_is_inf(b))
      return b;
    if (fp_is_zero(a) && fp_is_zero(b))
      return {a[31] & b[31], 31'd0};
    if (fp_is_zero(a))
      return b;
    if (fp_is_zero(b))
      return a;

    // align the smaller magnitude
    if (b[30:0] > a[30:0]) begin
      swap = a;
      a    = b;
      b    = swap;
    end
    wide_a = 320'({1'b1, a[22:0]}) << 280;
    wide_b = (320'({1'b1, b[22:0]}) << 280) >> (int'(a[30:23]) - int'(b[30:23]));
    sum    = (a[31] == b[31]) ? wide_a + wide_b : wide_a - wide_b;
    if (sum == 0)
      return 32'd0;

    // normalize
    msb = 304;
    while (!sum[msb])
      msb--;
    exponent = int'(a[30:23]) + msb - 303;
    shift    = msb - 23;

    // round to nearest even
    mant = sum >> shift;
    rest = sum & ((320'd1 << shift) - 320'd1);
    half = 320'd1 << (shift - 1);
    if (rest > half || (rest == half && mant[0]))
      mant = mant + 320'd1;
    if (mant[24]) begin
      mant     = mant >> 1;
      exponent = exponent + 1;
    end

    if (exponent >= 255)
      return {a[31], 8'hFF, 23'd0};
    if (exponent <= 0)
      return {a[31], 31'd0};
    return {a[31], exponent[7:0], mant[22:0]};
  endfunction

  // Total order on canonical values with -0 below +0.
  function automatic logic [31:0] fp_order(logic [31:0] x);
    return x[31] ? ~x : {1'b1, x[30:0]};
  endfunction

  function automatic logic [31:0] fp_min(logic [31:0] a_in, logic [31:0] b_in);
    logic [31:0] a;
    logic [31:0] b;
    a = fp_canon(a_in);
    b = fp_canon(b_in);
    if (fp_is_nan(a) && fp_is_nan(b))
      return FP_QNAN;
    if (fp_is_nan(a))
      return b;
    if (fp_is_nan(b))
      return a;
    return (fp_order(a) <= fp_order(b)) ? a : b;
  endfunction

  function automatic logic [31:0] fp_max(logic [31:0] a_in, logic [31:0] b_in);
    logic [31:0] a;
    logic [31:0] b;
    a = fp_canon(a_in);
    b = fp_canon(b_in);
    if (fp_is_nan(a) && fp_is_nan(b))
      return FP_QNAN;
    if (fp_is_nan(a))
      return b;
    if (fp_is_nan(b))
      return a;
    return (fp_order(a) >= fp_order(b)) ? a : b;
  endfunction

  // ==========================================================================
  // Reductions
  // ==========================================================================

  // First operand of a run as the window stores it.
  function automatic logic [31:0] reduce_first(logic [2:0] reduction, logic [31:0] x);
    if (reduction inside {OP_FADD, OP_FMIN, OP_FMAX})
      return fp_canon(x);
    return x;
  endfunction

  // One step of every reduction except FP32 add, which keeps two partial sums.
  function automatic logic [31:0] reduce_step(logic [2:0] reduction, logic [31:0] acc, logic [31:0] x);
    case (reduction)
      OP_MIN:  return ($signed(x) < $signed(acc)) ? x : acc;
      OP_MAX:  return ($signed(x) > $signed(acc)) ? x : acc;
      OP_OR:   return acc | x;
      OP_UMIN: return (x < acc) ? x : acc;
      OP_FMIN: return fp_min(acc, x);
      OP_FMAX: return fp_max(acc, x);
      default: return acc + x;
    endcase
  endfunction

  function automatic string reduction_name(logic [2:0] reduction);
    case (reduction)
      OP_ADD:  return "int32 add";
      OP_MIN:  return "int32 min";
      OP_MAX:  return "int32 max";
      OP_OR:   return "int32 or";
      OP_FADD: return "fp32 add";
      OP_FMIN: return "fp32 min";
      OP_FMAX: return "fp32 max";
      OP_UMIN: return "uint32 min";
      default: return "unknown";
    endcase
  endfunction

  // ==========================================================================
  // Per-key update history
  // ==========================================================================

  // The cut list holds every count of leading updates that the atomics seen
  // so far can have consumed. More than one count stays open where min, max
  // or OR give the same value for runs of different lengths.
  class key_track;
    logic [63:0] address;
    logic [27:0] vid;
    logic [3:0]  kid;
    logic [31:0] operand[$];
    logic [2:0]  reduction[$];
    logic [7:0]  opcode[$];
    int          generation[$];
    bit          lane[$];
    int          cut[$];
    int          atomics;
    logic [31:0] last_value;

    function new(logic [63:0] address, logic [27:0] vid, logic [3:0] kid);
      this.address    = address;
      this.vid        = vid;
      this.kid        = kid;
      this.atomics    = 0;
      this.last_value = 32'd0;
      cut.push_back(0);
    endfunction

    function int pending();
      return operand.size() - cut[0];
    endfunction

    function void trim();
      int count;
      if (cut.size() != 1 || cut[0] == 0)
        return;
      count = cut[0];
      repeat (count) begin
        void'(operand.pop_front());
        void'(reduction.pop_front());
        void'(opcode.pop_front());
        void'(generation.pop_front());
        void'(lane.pop_front());
      end
      cut[0] = 0;
    endfunction

    // Values of the runs that start at index start, one per length from 1 to
    // count, built in one pass.
    function void run_values(int start, int count, ref logic [31:0] values[$]);
      logic [31:0] acc;
      logic [31:0] partial;
      bit          partial_used;
      values.delete();
      if (count <= 0)
        return;
      acc          = reduce_first(reduction[start], operand[start]);
      partial      = 32'd0;
      partial_used = 0;
      values.push_back(acc);
      for (int i = 1; i < count; i++) begin
        if (reduction[start] == OP_FADD) begin
          if (i % 2 == 1) begin
            partial      = partial_used ? fp_add(partial, operand[start + i]) : fp_canon(operand[start + i]);
            partial_used = 1;
          end
          else begin
            acc = fp_add(acc, operand[start + i]);
          end
          values.push_back(fp_add(acc, partial));
        end
        else begin
          acc = reduce_step(reduction[start], acc, operand[start + i]);
          values.push_back(acc);
        end
      end
    endfunction

    // Value of the run of count updates that starts at index start.
    function logic [31:0] run_value(int start, int count);
      logic [31:0] values[$];
      run_values(start, count, values);
      return values[count - 1];
    endfunction

    function string describe();
      return $sformatf("key (vid 0x%07h, kid %0d) at 0x%016h", vid, kid, address);
    endfunction
  endclass

  // ==========================================================================
  // Register image and scoreboard
  // ==========================================================================

  class ruo_model;
    logic [31:0] ctrl;
    logic [31:0] range_shift;
    logic [31:0] age_limit;
    logic [31:0] low_water;
    logic [63:0] shadow;

    logic [2:0]  desc_reduction[16];
    logic [1:0]  desc_size[16];
    logic [7:0]  desc_opcode[16];
    logic [63:0] desc_base[16];
    int          desc_generation[16];
    bit          desc_valid[16];
    int          generation_count;

    key_track    keys[logic [63:0]];
    int unsigned accepted;
    int unsigned sent;

    function new();
      generation_count = 0;
      foreach (desc_valid[k])
        desc_valid[k] = 0;
      reset_axi();
      accepted = 0;
      sent     = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function void reset_axi();
      ctrl        = 32'd0;
      range_shift = 32'd0;
      age_limit   = 32'd64;
      low_water   = 32'd4;
      shadow      = 64'd0;
    endfunction

    function bit mapped(logic [11:0] address);
      if (address inside {ADDR_CTRL, ADDR_STATUS, ADDR_RANGE_SHIFT, ADDR_AGE_LIMIT, ADDR_LOW_WATER,
                          ADDR_MBIST_CTRL, ADDR_MBIST_FAIL, ADDR_ACCEPTED, ADDR_COMBINED, ADDR_SENT})
        return 1;
      if (address[11:8] == 4'h1 && address[3:2] != 2'd3 && address[1:0] == 2'd0)
        return 1;
      return 0;
    endfunction

    static function logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe, logic [31:0] mask);
      logic [31:0] value;
      value = old;
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          value[8*b +: 8] = data[8*b +: 8];
      return value & mask;
    endfunction

    function void write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
      int k;
      case (address)
        ADDR_CTRL:        ctrl        = merge(ctrl, data, strobe, 32'h1);
        ADDR_RANGE_SHIFT: range_shift = merge(range_shift, data, strobe, 32'h1F);
        ADDR_AGE_LIMIT:   age_limit   = merge(age_limit, data, strobe, 32'hFF);
        ADDR_LOW_WATER:   low_water   = merge(low_water, data, strobe, 32'h1F);
        default: begin
          if (address[11:8] == 4'h1 && address[1:0] == 2'd0) begin
            k = int'(address[7:4]);
            case (address[3:2])
              2'd0: shadow[31:0]  = data;
              2'd1: shadow[63:32] = data;
              2'd2: begin
                generation_count++;
                desc_reduction[k]  = data[2:0];
                desc_size[k]       = data[5:4];
                desc_opcode[k]     = data[15:8];
                desc_base[k]       = shadow;
                desc_generation[k] = generation_count;
                desc_valid[k]      = 1;
              end
              default: ;
            endcase
          end
        end
      endcase
    endfunction

    // Expected read data where the image predicts it.
    function bit read_expect(logic [11:0] address, output logic [31:0] data);
      data = 32'd0;
      case (address)
        ADDR_CTRL:        data = ctrl;
        ADDR_RANGE_SHIFT: data = range_shift;
        ADDR_AGE_LIMIT:   data = age_limit;
        ADDR_LOW_WATER:   data = low_water;
        ADDR_MBIST_CTRL:  data = 32'd0;
        ADDR_STATUS, ADDR_MBIST_FAIL, ADDR_ACCEPTED, ADDR_COMBINED, ADDR_SENT:
          return 0;
        default:          data = 32'd0;
      endcase
      return 1;
    endfunction

    function logic [63:0] address_of(logic [27:0] vid, logic [3:0] kid);
      return desc_base[kid] + ({36'd0, vid} << desc_size[kid]);
    endfunction

    // ------------------------------------------------------------------------
    // Traffic
    // ------------------------------------------------------------------------

    function string accept(logic [63:0] update);
      logic [27:0] vid;
      logic [31:0] operand;
      logic [3:0]  kid;
      logic [63:0] address;
      key_track    key;

      vid     = update[27:0];
      operand = update[59:28];
      kid     = update[63:60];
      accepted++;
      if (!desc_valid[kid])
        return $sformatf("testbench sent kernel %0d before programming it", kid);

      address = address_of(vid, kid);
      if (keys.exists(address)) begin
        key = keys[address];
        if (key.operand.size() != 0 && (key.vid != vid || key.kid != kid))
          return $sformatf("testbench setup maps two keys to 0x%016h", address);
        key.vid = vid;
        key.kid = kid;
      end
      else begin
        key = new(address, vid, kid);
        keys[address] = key;
      end
      key.operand.push_back(operand);
      key.reduction.push_back(desc_reduction[kid]);
      key.opcode.push_back(desc_opcode[kid]);
      key.generation.push_back(desc_generation[kid]);
      key.lane.push_back(lane_of(vid, range_shift[4:0]));
      return "";
    endfunction

    // Consumes one atomic. Every open cut is extended by each run whose value,
    // opcode, lane and descriptor agree with the atomic.
    function string atomic(int lane, logic [127:0] word);
      logic [63:0] address;
      logic [31:0] value;
      logic [7:0]  opcode;
      key_track    key;
      bit          reached[int];
      int          start;
      int          index;
      string       hint;

      address = word[63:0];
      value   = word[95:64];
      opcode  = word[103:96];
      sent++;
      if (word[127:104] != 0)
        return $sformatf("lane %0d atomic 0x%032h has nonzero bits above 103", lane, word);
      if (!keys.exists(address))
        return $sformatf("lane %0d atomic to 0x%016h (value 0x%08h, opcode 0x%02h) matches no accepted update",
                         lane, address, value, opcode);

      // A run has no length limit: a flush-pending entry that is hit when its
      // bucket is drained again carries on across the bucket end.
      key = keys[address];
      foreach (key.cut[c]) begin
        logic [31:0] values[$];
        int          length;
        start  = key.cut[c];
        length = 0;
        if (start >= key.operand.size() || key.opcode[start] != opcode || key.lane[start] != lane[0])
          continue;
        for (index = start; index < key.operand.size(); index++) begin
          if (key.generation[index] != key.generation[start] || key.lane[index] != lane[0])
            break;
          length++;
        end
        key.run_values(start, length, values);
        foreach (values[i])
          if (values[i] == value)
            reached[start + i + 1] = 1;
      end

      if (reached.size() == 0) begin
        start = key.cut[0];
        hint  = "";
        if (start < key.operand.size()) begin
          hint = $sformatf(" (next update operand 0x%08h, %s, opcode 0x%02h, lane %0d; run values",
                           key.operand[start], reduction_name(key.reduction[start]), key.opcode[start],
                           key.lane[start]);
          for (int count = 1; count <= 4 && start + count <= key.operand.size(); count++)
            hint = {hint, $sformatf(" 0x%08h", key.run_value(start, count))};
          hint = {hint, ")"};
        end
        return $sformatf("lane %0d atomic value 0x%08h opcode 0x%02h for %s fits no run of its %0d pending updates%s",
                         lane, value, opcode, key.describe(), key.pending(), hint);
      end

      key.cut.delete();
      foreach (reached[position])
        key.cut.push_back(position);
      key.trim();
      key.atomics++;
      key.last_value = value;
      return "";
    endfunction

    // Every update must be covered by the atomics seen.
    function int account_all(ref string messages[$]);
      int missing;
      missing = 0;
      foreach (keys[address]) begin
        key_track key;
        bit complete;
        key = keys[address];
        complete = 0;
        foreach (key.cut[c])
          if (key.cut[c] == key.operand.size())
            complete = 1;
        if (!complete) begin
          missing++;
          if (messages.size() < 8)
            messages.push_back($sformatf("%s: %0d updates not covered by its %0d atomics",
                                         key.describe(), key.pending(), key.atomics));
        end
      end
      keys.delete();
      return missing;
    endfunction

    function int unaccounted();
      int total;
      total = 0;
      foreach (keys[address])
        total += keys[address].pending();
      return total;
    endfunction

    function void discard_all();
      keys.delete();
      accepted = 0;
      sent     = 0;
    endfunction
  endclass

endpackage
