// ----------------------------------------------------------------------------
// ruo_bank_bist.sv
// March C- controller for the bank SRAMs
// ----------------------------------------------------------------------------

module ruo_bank_bist
  import ruo_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start,
  input  logic                start_request,

  output logic                test_ren,
  output logic                test_wen,
  output logic [ROW_BITS-1:0] test_addr,
  output logic                test_even,
  output logic                test_odd,
  output logic                compare_en,
  output logic                compare_even,
  output logic                compare_odd,
  output logic                done
);

  localparam logic [ROW_BITS-1:0] LAST_ROW = '1;

  // March C- elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] ELEMENT_W0        = 3'd0;
  localparam logic [2:0] ELEMENT_R0W1_UP   = 3'd1;
  localparam logic [2:0] ELEMENT_R1W0_UP   = 3'd2;
  localparam logic [2:0] ELEMENT_R0W1_DOWN = 3'd3;
  localparam logic [2:0] ELEMENT_R1W0_DOWN = 3'd4;
  localparam logic [2:0] ELEMENT_R0        = 3'd5;

  logic                running;
  logic                checkerboard;
  logic [2:0]          element;
  logic                second_op;
  logic [ROW_BITS-1:0] address;

  logic                single_op;
  logic                is_read;
  logic                value;
  logic                descending;
  logic                group_end;
  logic                element_end;
  logic                turn_around;
  logic                run_end;
  logic                even_bit;

  logic                test_last;
  logic                compare_last;

  // --------------------------------------------------------------------------
  // Current operation
  // --------------------------------------------------------------------------

  assign single_op   = (element == ELEMENT_W0) || (element == ELEMENT_R0);
  assign is_read     = single_op ? (element == ELEMENT_R0) : !second_op;
  assign descending  = (element == ELEMENT_R0W1_DOWN) || (element == ELEMENT_R1W0_DOWN);
  assign group_end   = single_op || second_op;
  assign element_end = group_end && (address == (descending ? '0 : LAST_ROW));
  assign run_end     = element_end && (element == ELEMENT_R0) && checkerboard;

  // Elements 3 and 5 start on the row where the previous one ended.
  assign turn_around = (element == ELEMENT_R1W0_UP) || (element == ELEMENT_R1W0_DOWN);

  // r1 in elements 2 and 4, w1 in elements 1 and 3
  always_comb begin
    if (is_read)
      value = (element == ELEMENT_R1W0_UP) || (element == ELEMENT_R1W0_DOWN);
    else
      value = (element == ELEMENT_R0W1_UP) || (element == ELEMENT_R0W1_DOWN);
  end

  // Checkerboard background 0 is 0x5555 on even rows and 0xAAAA on odd rows.
  assign even_bit = checkerboard ? (value ^ !address[0]) : value;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      checkerboard <= 1'b0;
      element      <= ELEMENT_W0;
      second_op    <= 1'b0;
      address      <= '0;
    end else if (start) begin
      running      <= 1'b1;
      checkerboard <= 1'b0;
      element      <= ELEMENT_W0;
      second_op    <= 1'b0;
      address      <= '0;
    end else if (running) begin
      second_op <= !group_end;

      if (group_end && !(element_end && turn_around)) begin
        if (descending)
          address <= address - 1'b1;
        else
          address <= address + 1'b1;
      end

      if (element_end) begin
        if (element != ELEMENT_R0) begin
          element <= element + 1'b1;
        end else begin
          element      <= ELEMENT_W0;
          checkerboard <= 1'b1;
          running      <= !checkerboard;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Operation and compare registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_ren     <= 1'b0;
      test_wen     <= 1'b0;
      test_last    <= 1'b0;
      compare_en   <= 1'b0;
      compare_last <= 1'b0;
      done         <= 1'b0;
    end else begin
      test_ren     <= running && !start && is_read;
      test_wen     <= running && !start && !is_read;
      test_last    <= running && !start && run_end;
      compare_en   <= test_ren;
      compare_last <= test_last;

      // Cleared straight from the port pulse, so done is low in the cycle
      // after bist_start and never shows the previous result.
      if (start_request)
        done <= 1'b0;
      else if (compare_last)
        done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    test_addr    <= address;
    test_even    <= even_bit;
    test_odd     <= checkerboard ? !even_bit : even_bit;
    compare_even <= test_even;
    compare_odd  <= test_odd;
  end

endmodule
