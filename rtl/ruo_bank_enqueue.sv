// ----------------------------------------------------------------------------
// ruo_bank_enqueue.sv
// Input FIFO and paired SRAM writes
// ----------------------------------------------------------------------------

module ruo_bank_enqueue
  import ruo_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // top
  input  logic [1:0]                        enq_valid,
  input  logic [2*UPD_W-1:0]                enq_data,
  input  logic [11:0]                       enq_bucket,
  output logic [1:0]                        enq_credit,

  // pointers
  output logic [BUCKET_BITS-1:0]            bucket0,
  output logic [BUCKET_BITS-1:0]            bucket1,
  output logic                              accept0,
  output logic                              accept1,
  input  logic [SLOT_BITS-1:0]              tail0,
  input  logic [SLOT_BITS-1:0]              tail1,
  input  logic                              full0,
  input  logic                              almost_full0,
  input  logic                              full1,

  // SRAM write ports
  output logic [SRAMS-1:0]                  write_en,
  output logic [SRAMS-1:0][ROW_BITS-1:0]    write_row,
  output logic [SRAMS-1:0][UPD_W-1:0]       write_data,

  output logic                              idle
);

  localparam int ENTRY_W    = BUCKET_BITS + UPD_W;
  localparam int DEPTH_BITS = 4;
  localparam int HALF_BITS  = DEPTH_BITS - 1;
  localparam int SRAM_BITS  = SLOT_BITS - 1;

  logic [ENTRY_W-1:0]      entry [ENQ_DEPTH];
  logic [DEPTH_BITS-1:0]   write_pointer;
  logic [DEPTH_BITS-1:0]   read_pointer;
  logic [DEPTH_BITS:0]     fill;

  logic [ENTRY_W-1:0]      incoming0;
  logic [ENTRY_W-1:0]      incoming1;
  logic [DEPTH_BITS-1:0]   write_position1;
  logic [1:0]              push_count;
  logic [1:0]              pop_count;

  logic [HALF_BITS-1:0]    even_index;
  logic [HALF_BITS-1:0]    odd_index;
  logic [UPD_W-1:0]        even_head;
  logic [UPD_W-1:0]        odd_head;
  logic [UPD_W-1:0]        head0;
  logic [UPD_W-1:0]        head1;

  logic [BUCKET_BITS-1:0]  ahead_bucket [4];

  logic                    same_bucket;
  logic [SLOT_BITS-1:0]    slot0;
  logic [SLOT_BITS-1:0]    slot1;
  logic                    second_full;

  logic                    write0_valid;
  logic [SRAM_BITS-1:0]    write0_sram;
  logic [ROW_BITS-1:0]     write0_row;
  logic [UPD_W-1:0]        write0_data;
  logic                    write1_valid;
  logic [SRAM_BITS-1:0]    write1_sram;
  logic [ROW_BITS-1:0]     write1_row;
  logic [UPD_W-1:0]        write1_data;

  // --------------------------------------------------------------------------
  // Input FIFO
  // --------------------------------------------------------------------------

  // The ports write the FIFO directly. Slot 0 is older than slot 1, so slot 1
  // follows slot 0 when both are valid.
  assign incoming0       = {enq_bucket[BUCKET_BITS-1:0], enq_data[UPD_W-1:0]};
  assign incoming1       = {enq_bucket[6 +: BUCKET_BITS], enq_data[UPD_W +: UPD_W]};
  assign write_position1 = write_pointer + DEPTH_BITS'(enq_valid[0]);

  for (genvar e = 0; e < ENQ_DEPTH; e++) begin : g_entry
    logic               first_load;
    logic               second_load;
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;

    assign first_load  = enq_valid[0] && (write_pointer == DEPTH_BITS'(e));
    assign second_load = enq_valid[1] && (write_position1 == DEPTH_BITS'(e));

    ruo_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_load || second_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= first_load ? incoming0 : incoming1;
    end

    assign entry[e] = stored;
  end

  assign push_count = 2'(enq_valid[0]) + 2'(enq_valid[1]);
  assign pop_count  = 2'(accept0) + 2'(accept1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      write_pointer <= write_pointer + DEPTH_BITS'(push_count);
      read_pointer  <= read_pointer + DEPTH_BITS'(pop_count);
      fill          <= fill + (DEPTH_BITS + 1)'(push_count) - (DEPTH_BITS + 1)'(pop_count);
    end
  end

  // Even and odd entries are read through separate 8:1 muxes and swapped by
  // the read pointer parity, which is cheaper than two 16:1 muxes.
  assign even_index = HALF_BITS'((read_pointer + 1'b1) >> 1);
  assign odd_index  = HALF_BITS'(read_pointer >> 1);
  assign even_head  = entry[{even_index, 1'b0}][UPD_W-1:0];
  assign odd_head   = entry[{odd_index, 1'b1}][UPD_W-1:0];
  assign head0      = read_pointer[0] ? odd_head : even_head;
  assign head1      = read_pointer[0] ? even_head : odd_head;

  // --------------------------------------------------------------------------
  // Head buckets
  // --------------------------------------------------------------------------

  // The buckets of the two head entries are kept in registers of their own,
  // so the tail lookup starts from a flop and not from the FIFO read mux.
  // They are loaded with the entries at the next read pointer, which lie at
  // most three places ahead of the current one or arrive at the ports now.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (fill > (DEPTH_BITS + 1)'(k))
        ahead_bucket[k] = entry[read_pointer + DEPTH_BITS'(k)][UPD_W +: BUCKET_BITS];
      else if ((fill == (DEPTH_BITS + 1)'(k)) && enq_valid[0])
        ahead_bucket[k] = incoming0[UPD_W +: BUCKET_BITS];
      else
        ahead_bucket[k] = incoming1[UPD_W +: BUCKET_BITS];
    end
  end

  always_ff @(posedge clk) begin
    bucket0 <= ahead_bucket[pop_count];
    bucket1 <= ahead_bucket[pop_count + 1'b1];
  end

  // --------------------------------------------------------------------------
  // Tail and SRAM select
  // --------------------------------------------------------------------------

  assign same_bucket = bucket0 == bucket1;
  assign slot0       = tail0;
  assign slot1       = same_bucket ? tail0 + 1'b1 : tail1;
  assign second_full = same_bucket ? almost_full0 : full1;

  // A full bucket at the head blocks everything behind it.
  assign accept0 = (fill != '0) && !full0;
  assign accept1 = accept0 && (fill > (DEPTH_BITS + 1)'(1)) && !second_full && (slot0[SRAM_BITS-1:0] != slot1[SRAM_BITS-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write0_valid <= 1'b0;
      write1_valid <= 1'b0;
      enq_credit   <= '0;
    end else begin
      write0_valid <= accept0;
      write1_valid <= accept1;
      enq_credit   <= {accept1, accept0};
    end
  end

  always_ff @(posedge clk) begin
    write0_sram <= slot0[SRAM_BITS-1:0];
    write0_row  <= {bucket0, slot0[SLOT_BITS-1]};
    write0_data <= head0;
    write1_sram <= slot1[SRAM_BITS-1:0];
    write1_row  <= {bucket1, slot1[SLOT_BITS-1]};
    write1_data <= head1;
  end

  // --------------------------------------------------------------------------
  // SRAM write ports
  // --------------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < SRAMS; s++) begin
      if (write1_valid && (write1_sram == SRAM_BITS'(s))) begin
        write_en[s]   = 1'b1;
        write_row[s]  = write1_row;
        write_data[s] = write1_data;
      end else begin
        write_en[s]   = write0_valid && (write0_sram == SRAM_BITS'(s));
        write_row[s]  = write0_row;
        write_data[s] = write0_data;
      end
    end
  end

  assign idle = (fill == '0) && !write0_valid && !write1_valid && (enq_credit == '0);

endmodule
