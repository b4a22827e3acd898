// ISI canceller of the decision engine. It reads the previous codeword's
// pattern from the channel's bank of the pattern table, rotates it by the
// previous absolute quadrant and subtracts it from chips 0 to 2. The
// subtraction shares its adder with the first fast Walsh butterfly, so the
// results are chips 0 and 1 (and 2 and 3) folded for each value of phi2,
// handed to the correlator one phi2 a cycle. The pattern builder reaches
// the memories through the same port whenever the decoder is not reading
// the bank it wants.
module cckrx_isi_cancel
  import cckrx_pkg::*;
#(
  parameter int FOLD_W = 18
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // channel of the running block, steady while it runs
  input  logic [3:0]              chan,

  // codeword loop: cycle 1 address, cycle 2 data, cycle 3 fold
  input  logic                    read,
  input  logic [5:0]              codeword,
  input  logic                    capture,
  input  logic                    cancel,
  input  logic                    compute,
  input  logic [1:0]              quadrant,
  input  logic [31:0]             chips [4],
  output logic signed [FOLD_W-1:0] fold01_re,
  output logic signed [FOLD_W-1:0] fold01_im,
  output logic signed [FOLD_W-1:0] fold23_re,
  output logic signed [FOLD_W-1:0] fold23_im,

  // pattern memories
  output logic [4:0]              pat_ram_ce,
  output logic [4:0]              pat_ram_we,
  output logic [5:0]              pat_ram_addr [5],
  output logic [255:0]            pat_ram_wdata [5],
  input  logic [255:0]            pat_ram_rdata [5],

  // pattern builder
  input  logic                    bld_valid,
  output logic                    bld_ready,
  input  logic [2:0]              bld_bank,
  input  logic [5:0]              bld_addr,
  input  logic                    bld_we,
  input  logic [255:0]            bld_wdata,
  output logic                    bld_rvalid,
  output logic [255:0]            bld_rdata
);

  localparam int P_W = 14;

  // ---------------------------------------------------------------------------
  // bank (channel / 3) and slot (channel modulo 3), one-hot
  // ---------------------------------------------------------------------------
  logic [4:0] bank_q;
  logic [2:0] slot_q;

  always_ff @(posedge clk) begin
    bank_q <= 5'b00001 << (chan / 4'd3);
    slot_q <= 3'b001 << (chan % 4'd3);
  end

  // ---------------------------------------------------------------------------
  // memory ports, decoding reads first
  // ---------------------------------------------------------------------------
  logic [4:0] decode_read;
  logic [4:0] builder_access;
  logic       conflict;

  assign decode_read = {5{read}} & bank_q;
  assign conflict = bld_bank < 3'd5 && decode_read[bld_bank];
  assign bld_ready = !conflict;

  always_comb begin
    for (int b = 0; b < 5; b++) begin
      builder_access[b] = bld_valid & !conflict & (bld_bank == 3'(b));
      pat_ram_ce[b] = decode_read[b] | builder_access[b];
      pat_ram_we[b] = builder_access[b] & bld_we;
      pat_ram_addr[b] = decode_read[b] ? codeword : bld_addr;
      pat_ram_wdata[b] = bld_wdata;
    end
  end

  // builder read data, two cycles after acceptance
  logic       builder_read_1;
  logic [2:0] builder_bank_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      builder_read_1 <= 1'b0;
      bld_rvalid <= 1'b0;
    end else begin
      builder_read_1 <= bld_valid & bld_ready & !bld_we;
      bld_rvalid <= builder_read_1;
    end
  end

  always_ff @(posedge clk) begin
    builder_bank_1 <= bld_bank;
    if (builder_read_1) begin
      bld_rdata <= pat_ram_rdata[builder_bank_1];
    end
  end

  // ---------------------------------------------------------------------------
  // cycle 2: slot select beside each bank, then the bank mux
  // ---------------------------------------------------------------------------
  logic [PAT_W-1:0] slot_data [5];
  logic [PAT_W-1:0] pattern;
  logic [PAT_W-1:0] pattern_q;

  always_comb begin
    pattern = '0;
    for (int b = 0; b < 5; b++) begin
      slot_data[b] = '0;
      for (int s = 0; s < 3; s++) begin
        slot_data[b] = slot_data[b] | ({PAT_W{slot_q[s]}} & pat_ram_rdata[b][PAT_W*s +: PAT_W]);
      end
      pattern = pattern | ({PAT_W{bank_q[b]}} & slot_data[b]);
    end
  end

  // Without taps in use or a finished pattern the register is cleared, and
  // the same adders pass the chips through.
  always_ff @(posedge clk) begin
    if (capture) begin
      pattern_q <= cancel ? pattern : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // cycle 3: rotate, subtract and fold
  // ---------------------------------------------------------------------------
  // Each term is x * j^k in ones' complement with its carry beside it, so
  // the negations ride in the adder. Subtracting the ISI is adding it
  // turned by two more quarters.
  function automatic logic [FOLD_W:0] turn_re(input logic signed [FOLD_W-1:0] re,
                                              input logic signed [FOLD_W-1:0] im,
                                              input logic [1:0] k);
    case (k)
      2'd0: return {1'b0, re};
      2'd1: return {1'b1, ~im};
      2'd2: return {1'b1, ~re};
      default: return {1'b0, im};
    endcase
  endfunction

  function automatic logic [FOLD_W:0] turn_im(input logic signed [FOLD_W-1:0] re,
                                              input logic signed [FOLD_W-1:0] im,
                                              input logic [1:0] k);
    case (k)
      2'd0: return {1'b0, im};
      2'd1: return {1'b0, re};
      2'd2: return {1'b1, ~im};
      default: return {1'b1, ~re};
    endcase
  endfunction

  logic signed [FOLD_W-1:0] chip_re [4];
  logic signed [FOLD_W-1:0] chip_im [4];
  logic signed [FOLD_W-1:0] isi_re [3];
  logic signed [FOLD_W-1:0] isi_im [3];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      chip_re[t] = FOLD_W'(signed'(chips[t][15:0]));
      chip_im[t] = FOLD_W'(signed'(chips[t][31:16]));
    end
    for (int t = 0; t < 3; t++) begin
      isi_re[t] = FOLD_W'(signed'(pattern_q[2*P_W*t +: P_W]));
      isi_im[t] = FOLD_W'(signed'(pattern_q[2*P_W*t + P_W +: P_W]));
    end
  end

  // fold01(p2) = r0 j^-p2 + r1 - isi0 j^(q-p2) - isi1 j^q
  // fold23(p2) = r2 j^-p2 - r3 - isi2 j^(q-p2)
  logic [FOLD_W:0] term_re [7];
  logic [FOLD_W:0] term_im [7];
  logic signed [FOLD_W-1:0] sum01_re [4];
  logic signed [FOLD_W-1:0] sum01_im [4];
  logic signed [FOLD_W-1:0] sum23_re [4];
  logic signed [FOLD_W-1:0] sum23_im [4];

  always_comb begin
    for (int p2 = 0; p2 < 4; p2++) begin
      term_re[0] = turn_re(chip_re[0], chip_im[0], 2'(4 - p2));
      term_im[0] = turn_im(chip_re[0], chip_im[0], 2'(4 - p2));
      term_re[1] = turn_re(chip_re[1], chip_im[1], 2'd0);
      term_im[1] = turn_im(chip_re[1], chip_im[1], 2'd0);
      term_re[2] = turn_re(isi_re[0], isi_im[0], quadrant - 2'(p2) + 2'd2);
      term_im[2] = turn_im(isi_re[0], isi_im[0], quadrant - 2'(p2) + 2'd2);
      term_re[3] = turn_re(isi_re[1], isi_im[1], quadrant + 2'd2);
      term_im[3] = turn_im(isi_re[1], isi_im[1], quadrant + 2'd2);
      term_re[4] = turn_re(chip_re[2], chip_im[2], 2'(4 - p2));
      term_im[4] = turn_im(chip_re[2], chip_im[2], 2'(4 - p2));
      term_re[5] = turn_re(chip_re[3], chip_im[3], 2'd2);
      term_im[5] = turn_im(chip_re[3], chip_im[3], 2'd2);
      term_re[6] = turn_re(isi_re[2], isi_im[2], quadrant - 2'(p2) + 2'd2);
      term_im[6] = turn_im(isi_re[2], isi_im[2], quadrant - 2'(p2) + 2'd2);

      sum01_re[p2] = term_re[0][FOLD_W-1:0] + term_re[1][FOLD_W-1:0] + term_re[2][FOLD_W-1:0]
                   + term_re[3][FOLD_W-1:0] + FOLD_W'(term_re[0][FOLD_W]) + FOLD_W'(term_re[1][FOLD_W])
                   + FOLD_W'(term_re[2][FOLD_W]) + FOLD_W'(term_re[3][FOLD_W]);
      sum01_im[p2] = term_im[0][FOLD_W-1:0] + term_im[1][FOLD_W-1:0] + term_im[2][FOLD_W-1:0]
                   + term_im[3][FOLD_W-1:0] + FOLD_W'(term_im[0][FOLD_W]) + FOLD_W'(term_im[1][FOLD_W])
                   + FOLD_W'(term_im[2][FOLD_W]) + FOLD_W'(term_im[3][FOLD_W]);
      sum23_re[p2] = term_re[4][FOLD_W-1:0] + term_re[5][FOLD_W-1:0] + term_re[6][FOLD_W-1:0]
                   + FOLD_W'(term_re[4][FOLD_W]) + FOLD_W'(term_re[5][FOLD_W]) + FOLD_W'(term_re[6][FOLD_W]);
      sum23_im[p2] = term_im[4][FOLD_W-1:0] + term_im[5][FOLD_W-1:0] + term_im[6][FOLD_W-1:0]
                   + FOLD_W'(term_im[4][FOLD_W]) + FOLD_W'(term_im[5][FOLD_W]) + FOLD_W'(term_im[6][FOLD_W]);
    end
  end

  // The folds of phi2 = 0 to 3 leave one a cycle, in the four cycles after
  // the fold, so the correlator needs no select for them.
  logic signed [FOLD_W-1:0] fold01_re_q [4];
  logic signed [FOLD_W-1:0] fold01_im_q [4];
  logic signed [FOLD_W-1:0] fold23_re_q [4];
  logic signed [FOLD_W-1:0] fold23_im_q [4];
  logic [2:0]               advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= '0;
    end else begin
      advance <= {advance[1:0], compute};
    end
  end

  always_ff @(posedge clk) begin
    if (compute) begin
      fold01_re_q <= sum01_re;
      fold01_im_q <= sum01_im;
      fold23_re_q <= sum23_re;
      fold23_im_q <= sum23_im;
    end else if (advance != '0) begin
      for (int p2 = 0; p2 < 3; p2++) begin
        fold01_re_q[p2] <= fold01_re_q[p2 + 1];
        fold01_im_q[p2] <= fold01_im_q[p2 + 1];
        fold23_re_q[p2] <= fold23_re_q[p2 + 1];
        fold23_im_q[p2] <= fold23_im_q[p2 + 1];
      end
    end
  end

  assign fold01_re = fold01_re_q[0];
  assign fold01_im = fold01_im_q[0];
  assign fold23_re = fold23_re_q[0];
  assign fold23_im = fold23_im_q[0];

endmodule
