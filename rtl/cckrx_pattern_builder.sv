// Pattern builder. After reset it writes zeros into every word of the five
// pattern banks. A rebuild then reads the channel's four tap words once per
// post-cursor lag, forms that lag's composite post-cursor with one pipelined
// 16-bit multiplier, and finally computes the three-chip ISI pattern of each
// of the 64 codewords, merging it into the channel's slot by read-modify-write.
module cckrx_pattern_builder
  import cckrx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  sweep_done,

  input  logic                  rebuild_valid,
  input  logic [3:0]            rebuild_chan,

  output logic                  tap_valid,
  input  logic                  tap_ready,
  output logic [3:0]            tap_chan,
  output logic [1:0]            tap_chain,
  input  logic                  tap_rvalid,
  input  logic [TAP_WORD_W-1:0] tap_rdata,

  output logic                  pat_valid,
  input  logic                  pat_ready_in,
  output logic [2:0]            pat_bank,
  output logic [5:0]            pat_addr,
  output logic                  pat_we,
  output logic [255:0]          pat_wdata,
  input  logic                  pat_rvalid,
  input  logic [255:0]          pat_rdata,

  output logic [N_CHAN-1:0]     pat_ready
);

  localparam int BANKS = 5;
  localparam int SUM_W = 37;
  localparam int POST_W = 19;
  localparam int PAT_SUM_W = 22;
  localparam int ENTRY_W = 14;

  typedef enum logic [3:0] {
    SWEEP,
    IDLE,
    TAP_REQUEST,
    TAP_WAIT,
    PRODUCT,
    DRAIN,
    ROUND,
    PAT_READ,
    PAT_WAIT,
    PAT_SUM,
    PAT_STORE,
    PAT_WRITE
  } state_t;

  state_t                   state_q;
  state_t                   state_d;
  logic [3:0]               chan_q;
  logic [2:0]               bank_q;
  logic [1:0]               slot_q;
  logic [2:0]               lag_q;
  logic [1:0]               chain_q;
  logic [2:0]               upper_q;
  logic [2:0]               lower_q;
  logic [1:0]               product_q;
  logic [5:0]               codeword_q;
  logic [1:0]               chip_q;
  logic [2:0]               term_q;
  logic [2:0]               post_index_q;
  logic [255:0]             word_q;

  // ---------------------------------------------------------------------------
  // rebuild queue
  // ---------------------------------------------------------------------------
  logic [N_CHAN-1:0]        pending_q;
  logic [3:0]               pick;
  logic                     take;
  logic                     finish;
  logic                     tap_accept;
  logic                     pat_accept;

  assign tap_accept = tap_valid && tap_ready;
  assign pat_accept = pat_valid && pat_ready_in;
  assign take = state_q == IDLE && |pending_q;
  assign finish = state_q == PAT_WRITE && pat_accept && codeword_q == 6'd63;

  always_comb begin
    pick = '0;
    for (int c = N_CHAN - 1; c >= 0; c--) begin
      if (pending_q[c]) begin
        pick = 4'(c);
      end
    end
  end

  // A request that arrives during the channel's own rebuild keeps it not ready
  // and runs it again, because the taps may have changed under the reads.
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CHAN; c++) begin
      if (!rst_n) begin
        pending_q[c] <= 1'b0;
        pat_ready[c] <= 1'b0;
      end else if (rebuild_valid && rebuild_chan == 4'(c)) begin
        pending_q[c] <= 1'b1;
        pat_ready[c] <= 1'b0;
      end else begin
        if (take && pick == 4'(c)) begin
          pending_q[c] <= 1'b0;
        end
        if (finish && chan_q == 4'(c)) begin
          pat_ready[c] <= !pending_q[c];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // composite post-cursors
  // ---------------------------------------------------------------------------
  // Lag d sums h[i] * conj(h[i - d]) over i = d..7 and the four chains, as four
  // real products a pair: I*I and Q*Q to the real part, Q*I and -I*Q to the
  // imaginary part. The accumulators start at 2^17, so that bits 36:18 are the
  // rounded post-cursor when the lag is done.
  logic [31:0]              upper_tap;
  logic [31:0]              lower_tap;
  logic signed [15:0]       upper_part;
  logic signed [16:0]       operand_a;
  logic [15:0]              operand_b;
  logic                     issue;

  logic                     op_go_q;
  logic                     op_imag_q;
  logic signed [16:0]       op_a_q;
  logic [15:0]              op_b_q;
  logic                     part_go_q;
  logic                     part_imag_q;
  logic signed [24:0]       part_high_q;
  logic signed [24:0]       part_low_q;
  logic                     prod_go_q;
  logic                     prod_imag_q;
  logic signed [32:0]       prod_q;
  logic signed [SUM_W-1:0]  sum_re_q;
  logic signed [SUM_W-1:0]  sum_im_q;
  logic signed [POST_W-1:0] post_re_q [7];
  logic signed [POST_W-1:0] post_im_q [7];

  assign issue = state_q == PRODUCT;
  assign upper_tap = word_q[32*upper_q +: 32];
  assign lower_tap = word_q[32*lower_q +: 32];
  assign upper_part = (product_q == 2'd1 || product_q == 2'd2) ? upper_tap[31:16] : upper_tap[15:0];
  assign operand_a = product_q == 2'd3 ? -17'(upper_part) : 17'(upper_part);
  assign operand_b = product_q[0] ? lower_tap[31:16] : lower_tap[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_go_q <= 1'b0;
      part_go_q <= 1'b0;
      prod_go_q <= 1'b0;
    end else begin
      op_go_q <= issue;
      part_go_q <= op_go_q;
      prod_go_q <= part_go_q;
    end
  end

  // operands, then the two halves of the product, then their sum
  always_ff @(posedge clk) begin
    if (issue) begin
      op_a_q <= operand_a;
      op_b_q <= operand_b;
      op_imag_q <= product_q[1];
    end
    if (op_go_q) begin
      part_high_q <= op_a_q * $signed(op_b_q[15:8]);
      part_low_q <= op_a_q * $signed({1'b0, op_b_q[7:0]});
      part_imag_q <= op_imag_q;
    end
    if (part_go_q) begin
      prod_q <= (33'(part_high_q) <<< 8) + 33'(part_low_q);
      prod_imag_q <= part_imag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == ROUND || state_q == SWEEP) begin
      sum_re_q <= SUM_W'(1) <<< 17;
      sum_im_q <= SUM_W'(1) <<< 17;
    end else if (prod_go_q && !prod_imag_q) begin
      sum_re_q <= sum_re_q + SUM_W'(prod_q);
    end else if (prod_go_q) begin
      sum_im_q <= sum_im_q + SUM_W'(prod_q);
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == ROUND) begin
      post_re_q[lag_q - 3'd1] <= POST_W'(sum_re_q >>> 18);
      post_im_q[lag_q - 3'd1] <= POST_W'(sum_im_q >>> 18);
    end
  end

  // ---------------------------------------------------------------------------
  // patterns
  // ---------------------------------------------------------------------------
  // P_t = sum of p_i * c[8 + t - i] over i = t+1..7, with p_i the chip of the
  // codeword {phi4, phi3, phi2} for phi1 = 0, a power of j. One term a cycle.
  logic [1:0]               phase;
  logic signed [POST_W-1:0] post_re;
  logic signed [POST_W-1:0] post_im;
  logic signed [PAT_SUM_W-1:0] term_re;
  logic signed [PAT_SUM_W-1:0] term_im;
  logic                     negate_re;
  logic                     negate_im;
  logic signed [PAT_SUM_W-1:0] pat_re_q;
  logic signed [PAT_SUM_W-1:0] pat_im_q;

  always_comb begin
    case (term_q)
      3'd1: phase = codeword_q[3:2] + codeword_q[5:4];
      3'd2: phase = codeword_q[1:0] + codeword_q[5:4];
      3'd3: phase = codeword_q[5:4] + 2'd2;
      3'd4: phase = codeword_q[1:0] + codeword_q[3:2];
      3'd5: phase = codeword_q[3:2];
      3'd6: phase = codeword_q[1:0] + 2'd2;
      default: phase = 2'd0;
    endcase
  end

  always_comb begin
    post_re = '0;
    post_im = '0;
    for (int d = 0; d < 7; d++) begin
      if (post_index_q == 3'(d)) begin
        post_re = post_re_q[d];
        post_im = post_im_q[d];
      end
    end
  end

  // multiply by j^phase, negations as inverted operands with a carry in
  assign negate_re = phase[1] ^ phase[0];
  assign negate_im = phase[1];
  assign term_re = PAT_SUM_W'(phase[0] ? post_im : post_re) ^ {PAT_SUM_W{negate_re}};
  assign term_im = PAT_SUM_W'(phase[0] ? post_re : post_im) ^ {PAT_SUM_W{negate_im}};

  always_ff @(posedge clk) begin
    if (state_q == PAT_SUM) begin
      pat_re_q <= pat_re_q + term_re + PAT_SUM_W'(negate_re);
      pat_im_q <= pat_im_q + term_im + PAT_SUM_W'(negate_im);
    end else begin
      pat_re_q <= '0;
      pat_im_q <= '0;
    end
  end

  function automatic logic [ENTRY_W-1:0] saturate(input logic signed [PAT_SUM_W-1:0] value);
    if (value > PAT_SUM_W'(8191)) begin
      return 14'h1FFF;
    end
    if (value < -PAT_SUM_W'(8192)) begin
      return 14'h2000;
    end
    return value[ENTRY_W-1:0];
  endfunction

  // ---------------------------------------------------------------------------
  // word register
  // ---------------------------------------------------------------------------
  // It holds the tap word during the products and the pattern word during the
  // read-modify-write. Its reset value is the zero word of the sweep.
  // The store goes through a shifted mask, since some simulators misread a
  // write through a select whose base is a variable.
  logic [8:0]               store_at;
  logic [255:0]             store_mask;
  logic [255:0]             store_entry;

  assign store_at = 9'(PAT_W) * 9'(slot_q) + 9'd28 * 9'(chip_q);
  assign store_mask = 256'(28'hFFF_FFFF) << store_at;
  assign store_entry = 256'({saturate(pat_im_q), saturate(pat_re_q)}) << store_at;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_q <= '0;
    end else if (state_q == TAP_WAIT && tap_rvalid) begin
      word_q <= tap_rdata;
    end else if (state_q == PAT_WAIT && pat_rvalid) begin
      word_q <= pat_rdata;
    end else if (state_q == PAT_STORE) begin
      word_q <= (word_q & ~store_mask) | store_entry;
    end
  end

  assign pat_wdata = {4'b0, word_q[251:0]};
  assign pat_bank = bank_q;
  assign pat_addr = codeword_q;
  assign tap_chan = chan_q;
  assign tap_chain = chain_q;

  // ---------------------------------------------------------------------------
  // control
  // ---------------------------------------------------------------------------
  logic                     pipe_empty;
  logic                     last_product;

  assign pipe_empty = !op_go_q && !part_go_q && !prod_go_q;
  assign last_product = product_q == 2'd3 && upper_q == 3'd7;

  always_comb begin
    state_d = state_q;
    case (state_q)
      SWEEP: begin
        if (pat_accept && bank_q == 3'(BANKS - 1) && codeword_q == 6'd63) begin
          state_d = IDLE;
        end
      end

      IDLE: begin
        if (take) begin
          state_d = TAP_REQUEST;
        end
      end

      TAP_REQUEST: begin
        if (tap_accept) begin
          state_d = TAP_WAIT;
        end
      end

      TAP_WAIT: begin
        if (tap_rvalid) begin
          state_d = PRODUCT;
        end
      end

      PRODUCT: begin
        if (last_product) begin
          state_d = chain_q == 2'd3 ? DRAIN : TAP_REQUEST;
        end
      end

      DRAIN: begin
        if (pipe_empty) begin
          state_d = ROUND;
        end
      end

      ROUND: begin
        state_d = lag_q == 3'd7 ? PAT_READ : TAP_REQUEST;
      end

      PAT_READ: begin
        if (pat_accept) begin
          state_d = PAT_WAIT;
        end
      end

      PAT_WAIT: begin
        if (pat_rvalid) begin
          state_d = PAT_SUM;
        end
      end

      PAT_SUM: begin
        if (post_index_q == 3'(chip_q)) begin
          state_d = PAT_STORE;
        end
      end

      PAT_STORE: begin
        state_d = chip_q == 2'd2 ? PAT_WRITE : PAT_SUM;
      end

      PAT_WRITE: begin
        if (pat_accept) begin
          state_d = codeword_q == 6'd63 ? IDLE : PAT_READ;
        end
      end

      default: begin
        state_d = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= SWEEP;
      sweep_done <= 1'b0;
      tap_valid <= 1'b0;
      pat_valid <= 1'b0;
      pat_we <= 1'b0;
      bank_q <= '0;
      codeword_q <= '0;
    end else begin
      state_q <= state_d;
      if (state_q == SWEEP && state_d == IDLE) begin
        sweep_done <= 1'b1;
      end
      tap_valid <= state_d == TAP_REQUEST;
      pat_valid <= state_d == SWEEP || state_d == PAT_READ || state_d == PAT_WRITE;
      pat_we <= state_d == SWEEP || state_d == PAT_WRITE;

      // sweep address
      if (state_q == SWEEP && pat_accept) begin
        codeword_q <= codeword_q + 6'd1;
        if (codeword_q == 6'd63) begin
          bank_q <= bank_q + 3'd1;
        end
      end

      if (take) begin
        bank_q <= bank_of(pick);
      end
      if (state_q == PAT_WRITE && pat_accept) begin
        codeword_q <= codeword_q + 6'd1;
      end
    end
  end

  // loop counters
  always_ff @(posedge clk) begin
    if (take) begin
      chan_q <= pick;
      slot_q <= slot_of(pick);
      lag_q <= 3'd1;
      chain_q <= '0;
    end

    if (state_q == TAP_WAIT) begin
      upper_q <= lag_q;
      lower_q <= '0;
      product_q <= '0;
    end else if (issue) begin
      product_q <= product_q + 2'd1;
      if (product_q == 2'd3) begin
        upper_q <= upper_q + 3'd1;
        lower_q <= lower_q + 3'd1;
      end
      if (last_product) begin
        chain_q <= chain_q + 2'd1;
      end
    end

    if (state_q == ROUND) begin
      lag_q <= lag_q + 3'd1;
    end

    // chip t starts at i = t + 1, which is post-cursor 7
    if (state_q == PAT_WAIT) begin
      chip_q <= '0;
      term_q <= 3'd1;
      post_index_q <= 3'd6;
    end else if (state_q == PAT_SUM) begin
      term_q <= term_q + 3'd1;
      post_index_q <= post_index_q - 3'd1;
    end else if (state_q == PAT_STORE) begin
      chip_q <= chip_q + 2'd1;
      term_q <= 3'(chip_q) + 3'd2;
      post_index_q <= 3'd6;
    end
  end

  function automatic logic [2:0] bank_of(input logic [3:0] chan);
    return 3'(chan / 4'd3);
  endfunction

  function automatic logic [1:0] slot_of(input logic [3:0] chan);
    return 2'(chan % 4'd3);
  endfunction

endmodule
