// CRC-16 (x^16 + x^12 + x^5 + 1) advanced by one or two header bits
module cckrx_crc16 (
  input  logic [15:0] crc,
  input  logic [1:0]  bits,
  input  logic        two,
  output logic [15:0] crc_next
);

  logic [15:0] after_first;
  logic [15:0] after_second;

  assign after_first = {crc[14:0], 1'b0} ^ ((bits[0] ^ crc[15]) ? 16'h1021 : 16'h0000);
  assign after_second = {after_first[14:0], 1'b0} ^ ((bits[1] ^ after_first[15]) ? 16'h1021 : 16'h0000);
  assign crc_next = two ? after_second : after_first;

endmodule
