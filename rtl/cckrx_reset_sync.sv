// Reset synchronizer: assertion and release both take three clock edges
module cckrx_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [2:0] stage_q;

  // No asynchronous clear: assertion is synchronous too, so ready and valid
  // outputs never drop between a neighbour's clock edges.
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[1:0], rst_in_n};
  end

  // scan shift holds every domain out of reset
  assign rst_out_n = stage_q[2] | scan_mode;

endmodule
