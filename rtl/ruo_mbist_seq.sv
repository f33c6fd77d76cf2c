// ----------------------------------------------------------------------------
// ruo_mbist_seq.sv
// Memory BIST sequencer for all banks
// ----------------------------------------------------------------------------

module ruo_mbist_seq
  import ruo_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  input  logic                        engine_idle,
  input  logic [BANKS-1:0]            bist_done,
  input  logic [BANKS-1:0][SRAMS-1:0] bist_fail,
  output logic                        busy,
  output logic                        done,
  output logic                        pass,
  output logic [BANKS*SRAMS-1:0]      fail_bits,
  output logic                        force_drain,
  output logic                        bist_sel,
  output logic                        bist_start,
  output logic                        bist_clear
);

  localparam int QUIET_CYCLES  = 16;
  localparam int SELECT_CYCLES = 2;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_SELECT,
    STATE_WAIT_START,
    STATE_RUN,
    STATE_DESELECT,
    STATE_CLEAR,
    STATE_RELEASE
  } state_t;

  state_t                      state;
  logic [4:0]                  wait_count;
  logic [BANKS-1:0]            done_seen;
  logic [BANKS-1:0][SRAMS-1:0] fail_seen;

  // --------------------------------------------------------------------------
  // Bank inputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= '0;
      fail_seen <= '0;
    end else begin
      done_seen <= bist_done;
      fail_seen <= bist_fail;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      wait_count  <= '0;
      busy        <= 1'b0;
      done        <= 1'b0;
      pass        <= 1'b0;
      fail_bits   <= '0;
      force_drain <= 1'b0;
      bist_sel    <= 1'b0;
      bist_start  <= 1'b0;
      bist_clear  <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      bist_clear <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state       <= STATE_DRAIN;
            wait_count  <= '0;
            busy        <= 1'b1;
            done        <= 1'b0;
            force_drain <= 1'b1;
          end
        end

        // A beat taken in the cycle of the start shows in engine_idle one
        // cycle later, so the count restarts here rather than trusting the
        // status bit, which may still be set from before the start.
        STATE_DRAIN: begin
          if (!engine_idle) begin
            wait_count <= '0;
          end else if (wait_count == 5'(QUIET_CYCLES - 1)) begin
            state      <= STATE_SELECT;
            wait_count <= '0;
            bist_sel   <= 1'b1;
          end else begin
            wait_count <= wait_count + 5'd1;
          end
        end

        STATE_SELECT: begin
          if (wait_count == 5'(SELECT_CYCLES - 1)) begin
            state      <= STATE_WAIT_START;
            bist_start <= 1'b1;
          end else begin
            wait_count <= wait_count + 5'd1;
          end
        end

        // A bank drops bist_done some cycles after bist_start, so wait for
        // every copy to fall before looking for the end of the run.
        STATE_WAIT_START: begin
          if (done_seen == '0)
            state <= STATE_RUN;
        end

        STATE_RUN: begin
          if (&done_seen) begin
            state     <= STATE_DESELECT;
            fail_bits <= fail_seen;
            bist_sel  <= 1'b0;
          end
        end

        STATE_DESELECT: begin
          state      <= STATE_CLEAR;
          bist_clear <= 1'b1;
        end

        STATE_CLEAR: begin
          state <= STATE_RELEASE;
        end

        STATE_RELEASE: begin
          state       <= STATE_IDLE;
          force_drain <= 1'b0;
          busy        <= 1'b0;
          done        <= 1'b1;
          pass        <= fail_bits == '0;
        end
      endcase
    end
  end

endmodule
