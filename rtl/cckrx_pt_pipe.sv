// Two register stages of the 6 GHz receive bus
module cckrx_pt_pipe
  import cckrx_pkg::*;
(
  input  logic            clk,
  input  logic [PT_W-1:0] pt_in,
  output logic [PT_W-1:0] pt_out
);

  logic [PT_W-1:0] stage1_q;
  logic [PT_W-1:0] stage2_q;

  // The bus carries its own qualifiers, so the stages have no reset.
  always_ff @(posedge clk) begin
    stage1_q <= pt_in;
    stage2_q <= stage1_q;
  end

  assign pt_out = stage2_q;

endmodule
