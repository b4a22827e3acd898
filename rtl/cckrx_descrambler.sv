// Self-synchronizing descrambler, x^7 + x^4 + 1, up to eight bits a symbol
module cckrx_descrambler (
  input  logic [6:0] history,
  input  logic [7:0] bits,
  input  logic [3:0] nbits,
  output logic [7:0] data,
  output logic [6:0] history_next
);

  // received bits in time order, oldest at bit 0, so history[6] is the last
  // bit before the symbol
  logic [14:0] stream;

  assign stream = {bits, history};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      data[i] = stream[7 + i] ^ stream[3 + i] ^ stream[i];
    end
  end

  assign history_next = 7'(stream >> nbits);

endmodule
