// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv
// Simulation model of the 128x64 register file
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  localparam int ROWS      = 128;
  localparam int WIDTH     = 64;
  localparam int COUPLINGS = 8;

  localparam int COUPLING_INVERT = 0;
  localparam int COUPLING_ZERO   = 1;
  localparam int COUPLING_ONE    = 2;

  logic [63:0] memory [128];

  // ==========================================================================
  // Fault injection
  // ==========================================================================

  // +sram_fault=FAULT[,FAULT...] selects faults at time 0. A fault is
  // B.S:sa0:ROW:BIT or B.S:sa1:ROW:BIT for a stuck-at cell, and
  // B.S:cfin|cfid0|cfid1:ROW:BIT:VROW:VBIT for a coupling fault, where every
  // write that changes cell (ROW, BIT) inverts cell (VROW, VBIT) or forces it
  // to 0 or 1. B and S are the digits that follow u_bank and u_sram in the
  // instance path, which holds for the RTL and for the netlists.

  string       instance_path = $sformatf("%m");
  bit          faulty;
  logic [63:0] stuck_zero [128];
  logic [63:0] stuck_one [128];
  int          coupling_count;
  int          coupling_kind [COUPLINGS];
  int          aggressor_row [COUPLINGS];
  int          aggressor_bit [COUPLINGS];
  int          victim_row [COUPLINGS];
  int          victim_bit [COUPLINGS];

  function automatic int decimal(string text);
    int value;
    if (text.len() == 0 || text.len() > 6)
      return -1;
    value = 0;
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9")
        return -1;
      value = 10 * value + int'(text[i] - "0");
    end
    return value;
  endfunction

  // number after the last occurrence of prefix that has one, else -1
  function automatic int index_after(string path, string prefix);
    int    found;
    int    last;
    string digits;
    found = -1;
    for (int i = 0; i + prefix.len() < path.len(); i++) begin
      if (path.substr(i, i + prefix.len() - 1) != prefix)
        continue;
      last = i + prefix.len();
      while (last < path.len() && path[last] >= "0" && path[last] <= "9")
        last++;
      if (last > i + prefix.len()) begin
        digits = path.substr(i + prefix.len(), last - 1);
        found  = decimal(digits);
      end
    end
    return found;
  endfunction

  function automatic void split(string text, byte separator, output string fields[$]);
    int first;
    fields.delete();
    first = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == separator) begin
        fields.push_back((i > first) ? text.substr(first, i - 1) : "");
        first = i + 1;
      end
    end
  endfunction

  function automatic logic coupled(int kind, logic value);
    case (kind)
      COUPLING_INVERT: return ~value;
      COUPLING_ZERO:   return 1'b0;
      default:         return 1'b1;
    endcase
  endfunction

  initial begin
    string setting;
    string faults[$];
    string fields[$];
    string place[$];
    int    bank;
    int    sram;
    int    kind;
    int    numbers[4];
    bit    coupling;
    bit    valid;

    faulty         = 1'b0;
    coupling_count = 0;
    for (int row = 0; row < ROWS; row++) begin
      stuck_zero[row] = '0;
      stuck_one[row]  = '0;
    end
    for (int i = 0; i < COUPLINGS; i++) begin
      coupling_kind[i] = COUPLING_INVERT;
      aggressor_row[i] = -1;
      aggressor_bit[i] = 0;
      victim_row[i]    = 0;
      victim_bit[i]    = 0;
    end

    if ($value$plusargs("sram_fault=%s", setting)) begin
      bank = index_after(instance_path, "u_bank");
      sram = index_after(instance_path, "u_sram");
      split(setting, ",", faults);
      foreach (faults[f]) begin
        split(faults[f], ":", fields);
        valid    = fields.size() >= 4;
        coupling = 0;
        kind     = COUPLING_INVERT;
        if (valid) begin
          case (fields[1])
            "sa0", "sa1": valid = fields.size() == 4;
            "cfin":       begin coupling = 1; kind = COUPLING_INVERT; valid = fields.size() == 6; end
            "cfid0":      begin coupling = 1; kind = COUPLING_ZERO;   valid = fields.size() == 6; end
            "cfid1":      begin coupling = 1; kind = COUPLING_ONE;    valid = fields.size() == 6; end
            default:      valid = 0;
          endcase
        end
        if (valid) begin
          split(fields[0], ".", place);
          valid = place.size() == 2 && decimal(place[0]) >= 0 && decimal(place[1]) >= 0;
          for (int n = 0; n < fields.size() - 2; n++) begin
            numbers[n] = decimal(fields[n + 2]);
            if (numbers[n] < 0 || numbers[n] >= ((n % 2 == 0) ? ROWS : WIDTH))
              valid = 0;
          end
        end
        if (!valid) begin
          $error("%s: cannot read +sram_fault entry '%s'", instance_path, faults[f]);
          continue;
        end
        if (decimal(place[0]) != bank || decimal(place[1]) != sram)
          continue;

        if (!coupling) begin
          if (fields[1] == "sa0")
            stuck_zero[numbers[0]][numbers[1]] = 1'b1;
          else
            stuck_one[numbers[0]][numbers[1]] = 1'b1;
        end
        else if (coupling_count == COUPLINGS) begin
          $error("%s: more than %0d coupling faults in one SRAM", instance_path, COUPLINGS);
          continue;
        end
        else begin
          coupling_kind[coupling_count] = kind;
          aggressor_row[coupling_count] = numbers[0];
          aggressor_bit[coupling_count] = numbers[1];
          victim_row[coupling_count]    = numbers[2];
          victim_bit[coupling_count]    = numbers[3];
          coupling_count++;
        end
        faulty = 1'b1;
        $display("INFO sram_fault %s: %s", instance_path, faults[f]);
      end
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  // Both ports use nonblocking assignments, so a read and a write of one
  // address at the same edge return the old word in any event order.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (!faulty)
        rdata_out <= memory[raddr_in];
      else
        rdata_out <= (memory[raddr_in] & ~stuck_zero[raddr_in]) | stuck_one[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin : write_port
    logic [63:0] old_word;
    logic [63:0] new_word;

    if (wen_in) begin
      if (!faulty) begin
        memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
      end
      else begin
        old_word = memory[waddr_in];
        new_word = (wdata_in & wmask_in) | (old_word & ~wmask_in);

        // A victim in the written word itself is changed before the store,
        // so the coupling is not lost to the write of that word.
        for (int i = 0; i < COUPLINGS; i++) begin
          if (i < coupling_count && aggressor_row[i] == int'(waddr_in) &&
              old_word[aggressor_bit[i]] != new_word[aggressor_bit[i]]) begin
            if (victim_row[i] == int'(waddr_in))
              new_word[victim_bit[i]] = coupled(coupling_kind[i], new_word[victim_bit[i]]);
            else
              memory[victim_row[i]][victim_bit[i]] <=
                coupled(coupling_kind[i], memory[victim_row[i]][victim_bit[i]]);
          end
        end
        memory[waddr_in] <= new_word;
      end
    end
  end

endmodule
