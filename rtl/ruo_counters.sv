// ----------------------------------------------------------------------------
// ruo_counters.sv
// Accepted, combined and sent update counters
// ----------------------------------------------------------------------------

module ruo_counters
  import ruo_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              accepted,
  input  logic [LANES-1:0]  stat_combined,
  input  logic [LANES-1:0]  stat_sent,
  output logic [31:0]       accepted_count,
  output logic [31:0]       combined_count,
  output logic [31:0]       sent_count
);

  logic             accepted_seen;
  logic [LANES-1:0] combined_seen;
  logic [LANES-1:0] sent_seen;

  // input flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_seen <= 1'b0;
      combined_seen <= '0;
      sent_seen     <= '0;
    end else begin
      accepted_seen <= accepted;
      combined_seen <= stat_combined;
      sent_seen     <= stat_sent;
    end
  end

  ruo_event_counter u_accepted (
    .clk   (clk),
    .rst_n (rst_n),
    .step  ({accepted_seen, 1'b0}),
    .count (accepted_count)
  );

  ruo_event_counter u_combined (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (2'(combined_seen[0]) + 2'(combined_seen[1])),
    .count (combined_count)
  );

  ruo_event_counter u_sent (
    .clk   (clk),
    .rst_n (rst_n),
    .step  (2'(sent_seen[0]) + 2'(sent_seen[1])),
    .count (sent_count)
  );

endmodule
