// ----------------------------------------------------------------------------
// ruo_hash.sv
// Vertex range to bank and bucket
// ----------------------------------------------------------------------------

module ruo_hash
  import ruo_pkg::*;
(
  input  logic [VID_W-1:0] vertex,
  input  logic [4:0]       range_shift,
  output logic [1:0]       bank,
  output logic [5:0]       bucket
);

  logic [VID_W-1:0] range_value;
  logic [7:0]       hash;

  // shifts of 28 and more give range 0
  assign range_value = vertex >> range_shift;

  assign hash = range_value[7:0] ^ range_value[15:8] ^ range_value[23:16] ^ {4'b0, range_value[27:24]};

  assign bank   = hash[1:0];
  assign bucket = 6'(hash[2 +: BUCKET_BITS]);

endmodule
