// ----------------------------------------------------------------------------
// ruo_regs.sv
// Control and status registers
// ----------------------------------------------------------------------------

module ruo_regs
  import ruo_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       write_enable,
  input  logic [11:2]                write_address,
  input  logic [31:0]                write_data,
  input  logic                       write_low_byte,
  output logic                       write_error,
  input  logic [11:2]                read_address,
  output logic [31:0]                read_data,
  output logic                       read_error,

  output logic                       ctrl_drain_all,
  output logic [4:0]                 range_shift,
  output logic [AGE_BITS-1:0]        age_limit,
  output logic [4:0]                 low_water,
  output logic                       mbist_request,
  output logic                       kdt_commit,
  output logic [3:0]                 kdt_commit_index,
  output logic [DESC_W-1:0]          kdt_commit_data,

  input  logic                       engine_idle,
  input  logic                       mbist_busy,
  input  logic                       mbist_done,
  input  logic                       mbist_pass,
  input  logic [BANKS*SRAMS-1:0]     mbist_fail,
  input  logic [31:0]                accepted_count,
  input  logic [31:0]                combined_count,
  input  logic [31:0]                sent_count
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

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

  // descriptor block at 0x100, 16 bytes per kernel
  localparam logic [3:0]  KDT_PAGE         = 4'h1;
  localparam logic [1:0]  KDT_BASE_LO      = 2'd0;
  localparam logic [1:0]  KDT_BASE_HI      = 2'd1;
  localparam logic [1:0]  KDT_CONFIG       = 2'd2;

  localparam logic [AGE_BITS-1:0] AGE_LIMIT_RESET = AGE_BITS'(64);
  localparam logic [4:0]          LOW_WATER_RESET = 5'd4;

  typedef enum logic [3:0] {
    SELECT_NONE,
    SELECT_CTRL,
    SELECT_STATUS,
    SELECT_RANGE_SHIFT,
    SELECT_AGE_LIMIT,
    SELECT_LOW_WATER,
    SELECT_MBIST_CTRL,
    SELECT_MBIST_FAIL,
    SELECT_ACCEPTED,
    SELECT_COMBINED,
    SELECT_SENT,
    SELECT_KDT_BASE_LO,
    SELECT_KDT_BASE_HI,
    SELECT_KDT_CONFIG
  } select_t;

  function automatic select_t decode(input logic [11:2] address);
    logic [11:0] word;
    word = {address, 2'b00};
    if (word[11:8] == KDT_PAGE) begin
      case (word[3:2])
        KDT_BASE_LO: return SELECT_KDT_BASE_LO;
        KDT_BASE_HI: return SELECT_KDT_BASE_HI;
        KDT_CONFIG:  return SELECT_KDT_CONFIG;
        default:     return SELECT_NONE;
      endcase
    end
    case (word)
      ADDR_CTRL:        return SELECT_CTRL;
      ADDR_STATUS:      return SELECT_STATUS;
      ADDR_RANGE_SHIFT: return SELECT_RANGE_SHIFT;
      ADDR_AGE_LIMIT:   return SELECT_AGE_LIMIT;
      ADDR_LOW_WATER:   return SELECT_LOW_WATER;
      ADDR_MBIST_CTRL:  return SELECT_MBIST_CTRL;
      ADDR_MBIST_FAIL:  return SELECT_MBIST_FAIL;
      ADDR_ACCEPTED:    return SELECT_ACCEPTED;
      ADDR_COMBINED:    return SELECT_COMBINED;
      ADDR_SENT:        return SELECT_SENT;
      default:          return SELECT_NONE;
    endcase
  endfunction

  select_t      write_select;
  select_t      read_select;
  logic [63:0]  shadow_base;
  logic [2:0]   kdt_reduction;
  logic [1:0]   kdt_size_log2;
  logic [7:0]   kdt_opcode;

  assign write_select = decode(write_address);
  assign read_select  = decode(read_address);
  assign write_error  = write_select == SELECT_NONE;
  assign read_error   = read_select == SELECT_NONE;

  // --------------------------------------------------------------------------
  // Read/write registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_drain_all <= 1'b0;
      range_shift    <= '0;
      age_limit      <= AGE_LIMIT_RESET;
      low_water      <= LOW_WATER_RESET;
    end else if (write_enable & write_low_byte) begin
      case (write_select)
        SELECT_CTRL:        ctrl_drain_all <= write_data[0];
        SELECT_RANGE_SHIFT: range_shift    <= write_data[4:0];
        SELECT_AGE_LIMIT:   age_limit      <= write_data[AGE_BITS-1:0];
        SELECT_LOW_WATER:   low_water      <= write_data[4:0];
        default:            ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Write-only commands
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_request <= 1'b0;
      kdt_commit    <= 1'b0;
    end else begin
      mbist_request <= write_enable & (write_select == SELECT_MBIST_CTRL) & write_data[0];
      kdt_commit    <= write_enable & (write_select == SELECT_KDT_CONFIG);
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor shadow
  // --------------------------------------------------------------------------

  // One shadow base serves every kernel. A KDT_CONFIG write commits it with
  // its own fields, so no descriptor ever holds half of a new base.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_base <= '0;
    end else if (write_enable) begin
      if (write_select == SELECT_KDT_BASE_LO)
        shadow_base[31:0] <= write_data;
      if (write_select == SELECT_KDT_BASE_HI)
        shadow_base[63:32] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable & (write_select == SELECT_KDT_CONFIG)) begin
      kdt_commit_index <= write_address[7:4];
      kdt_reduction    <= write_data[2:0];
      kdt_size_log2    <= write_data[5:4];
      kdt_opcode       <= write_data[15:8];
    end
  end

  assign kdt_commit_data = {shadow_base, kdt_opcode, kdt_size_log2, kdt_reduction};

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  // Status and counters come straight from core flops. Both clocks share
  // one source, so this is an ordinary single-cycle path.
  always_comb begin
    read_data = '0;
    case (read_select)
      SELECT_CTRL:        read_data[0]            = ctrl_drain_all;
      SELECT_STATUS:      read_data[3:0]          = {mbist_pass, mbist_done, mbist_busy, engine_idle};
      SELECT_RANGE_SHIFT: read_data[4:0]          = range_shift;
      SELECT_AGE_LIMIT:   read_data[AGE_BITS-1:0] = age_limit;
      SELECT_LOW_WATER:   read_data[4:0]          = low_water;
      SELECT_MBIST_FAIL:  read_data               = mbist_fail;
      SELECT_ACCEPTED:    read_data               = accepted_count;
      SELECT_COMBINED:    read_data               = combined_count;
      SELECT_SENT:        read_data               = sent_count;
      default:            ;
    endcase
  end

endmodule
