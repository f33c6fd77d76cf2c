// ----------------------------------------------------------------------------
// ruo_pkg.sv
// Shared sizes and field positions
// ----------------------------------------------------------------------------

package ruo_pkg;

  // update fields
  localparam int VID_W     = 28;
  localparam int OPND_W    = 32;
  localparam int KID_W     = 4;
  localparam int UPD_W     = 64;
  localparam int VID_LSB   = 0;
  localparam int OPND_LSB  = 28;
  localparam int KID_LSB   = 60;

  // bank storage
  localparam int BANKS        = 4;
  localparam int BUCKETS      = 64;
  localparam int BUCKET_BITS  = 6;
  localparam int SLOTS        = 16;
  localparam int SLOT_BITS    = 4;
  localparam int SRAMS        = 8;
  localparam int ROW_BITS     = 7;
  localparam int ENQ_DEPTH    = 16;
  localparam int LANE_CREDITS = 8;
  localparam int AGE_BITS     = 8;
  localparam int AGE_TICK     = 16;

  // apply engine
  localparam int LANES        = 2;
  localparam int WINDOW       = 8;
  localparam int KERNELS      = 16;
  localparam int DESC_W       = 77;

  // descriptor fields
  localparam int DESC_RED_LSB  = 0;
  localparam int DESC_SIZE_LSB = 3;
  localparam int DESC_OPC_LSB  = 5;
  localparam int DESC_BASE_LSB = 13;

  // reductions
  localparam logic [2:0] RED_INT_ADD  = 3'd0;
  localparam logic [2:0] RED_INT_MIN  = 3'd1;
  localparam logic [2:0] RED_INT_MAX  = 3'd2;
  localparam logic [2:0] RED_INT_OR   = 3'd3;
  localparam logic [2:0] RED_FP_ADD   = 3'd4;
  localparam logic [2:0] RED_FP_MIN   = 3'd5;
  localparam logic [2:0] RED_FP_MAX   = 3'd6;
  localparam logic [2:0] RED_UINT_MIN = 3'd7;

  // scan chains
  localparam int BANK_CHAINS  = 10;
  localparam int APPLY_CHAINS = 18;
  localparam int TOP_CHAINS   = 8;
  localparam int SCAN_CHAINS  = BANKS * BANK_CHAINS + APPLY_CHAINS + TOP_CHAINS;

endpackage
