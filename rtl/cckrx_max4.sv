// Largest of four metrics with its payload, lowest index on ties
module cckrx_max4 #(
  parameter int MW = 20,
  parameter int PW = 40
) (
  input  logic [MW-1:0] metric [4],
  input  logic [PW-1:0] payload [4],
  output logic [MW-1:0] best_metric,
  output logic [PW-1:0] best_payload,
  output logic [1:0]    best_index
);

  // All six compares run side by side, so the depth is one compare and a
  // one-hot select rather than two compares in a row.
  logic ge01;
  logic ge02;
  logic ge03;
  logic ge12;
  logic ge13;
  logic ge23;
  logic [3:0] win;

  assign ge01 = metric[0] >= metric[1];
  assign ge02 = metric[0] >= metric[2];
  assign ge03 = metric[0] >= metric[3];
  assign ge12 = metric[1] >= metric[2];
  assign ge13 = metric[1] >= metric[3];
  assign ge23 = metric[2] >= metric[3];

  assign win[0] = ge01 & ge02 & ge03;
  assign win[1] = !ge01 & ge12 & ge13;
  assign win[2] = !ge02 & !ge12 & ge23;
  assign win[3] = !ge03 & !ge13 & !ge23;

  always_comb begin
    best_metric = '0;
    best_payload = '0;
    for (int i = 0; i < 4; i++) begin
      best_metric = best_metric | ({MW{win[i]}} & metric[i]);
      best_payload = best_payload | ({PW{win[i]}} & payload[i]);
    end
  end

  assign best_index = {win[2] | win[3], win[1] | win[3]};

endmodule
