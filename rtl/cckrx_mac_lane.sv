// One matched-filter lane: 32 complex multiply-accumulates of one job, one a
// cycle, chain 0 taps 0 to 7 first. A TAPS job reads the tap word of each chain
// in the lane's slot, every eight cycles, straight into the tap register, while
// SEARCH and LOCKED jobs use a built-in unit tap at position 5 of one chain. The
// result leaves 38 cycles after the start, so lanes that start in different
// slots never finish together.
module cckrx_mac_lane
  import cckrx_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic [2:0]            slot,
  input  logic                  start,
  input  logic [3:0]            job_chan,
  input  logic [IDX_W-1:0]      job_chip,
  input  logic [2:0]            job_residue,
  input  logic [JOB_W-1:0]      job_samples,
  input  logic [1:0]            job_mode,
  input  logic [1:0]            job_chain,
  input  logic [3:0]            job_set,
  output logic                  busy,
  output logic [3:0]            cur_set,
  output logic                  tap_rd,
  output logic [5:0]            tap_addr,
  input  logic [TAP_WORD_W-1:0] tap_rdata,
  output logic                  res_valid,
  output logic [3:0]            res_chan,
  output logic [IDX_W-1:0]      res_chip,
  output logic [31:0]           res_data
);

  localparam int SAMPLE_W = 2 * SMP_W;
  localparam int TAP_PAIR_W = 2 * TAP_W;
  // A product term reaches 2^23 (both imaginary products at full negative
  // scale), so 32 of them need 30 bits.
  localparam int ACC_W = TAP_W + SMP_W + 6;
  localparam logic [TAP_PAIR_W-1:0] UNIT_TAP = {16'd0, 16'd16384};
  localparam int DIGITS = SMP_W / 2;
  localparam int ROWS = 2 * DIGITS + 1;

  // Radix-4 Booth digits of a sample, {negative, one, two} each
  function automatic logic [DIGITS*3-1:0] booth_digits(input logic [SMP_W-1:0] sample);
    logic [SMP_W:0] bits;
    logic [2:0]     window;
    bits = {sample, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      window = bits[2*digit +: 3];
      booth_digits[3*digit + 2] = window[2];
      booth_digits[3*digit + 1] = window[1] ^ window[0];
      booth_digits[3*digit] = (window == 3'b100) | (window == 3'b011);
    end
  endfunction

  // The ones that complete the inverted rows, in a row of their own
  function automatic logic [SMP_W:0] booth_ones(
    input logic [SMP_W-1:0] first,
    input logic [SMP_W-1:0] second,
    input logic             subtract
  );
    booth_ones = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      booth_ones = booth_ones
                 + ((SMP_W + 1)'(first[2*digit + 1]) << (2 * digit))
                 + ((SMP_W + 1)'(second[2*digit + 1] ^ subtract) << (2 * digit));
    end
  endfunction

  // One partial-product row: a multiple of the tap, inverted when negative.
  // Its sign bit is flipped instead of extended and SIGN_FIX pays for it.
  function automatic logic [ACC_W-1:0] booth_row(
    input logic signed [TAP_W-1:0] tap,
    input logic [2:0]              digit,
    input logic                    subtract,
    input int                      position
  );
    logic [TAP_W:0] multiple;
    if (digit[1]) begin
      multiple = {tap[TAP_W-1], tap};
    end else if (digit[0]) begin
      multiple = {tap, 1'b0};
    end else begin
      multiple = '0;
    end
    if (digit[2] ^ subtract) begin
      multiple = ~multiple;
    end
    return ACC_W'({~multiple[TAP_W], multiple[TAP_W-1:0]}) << (2 * position);
  endfunction

  // minus 2^16 for each of the eight rows, at the row's position
  localparam int SIGN_FIX_VALUE = -2 * ((4 ** DIGITS - 1) / 3) * (2 ** TAP_W);
  localparam logic [ACC_W-1:0] SIGN_FIX = ACC_W'(SIGN_FIX_VALUE);

  // Nine rows to sum and carry through four levels of full adders
  function automatic logic [2*ACC_W-1:0] compress(input logic [ROWS-1:0][ACC_W-1:0] rows);
    logic [5:0][ACC_W-1:0] level1;
    logic [3:0][ACC_W-1:0] level2;
    logic [2:0][ACC_W-1:0] level3;
    for (int group = 0; group < 3; group++) begin
      {level1[2*group + 1], level1[2*group]} =
        add3(rows[3*group], rows[3*group + 1], rows[3*group + 2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level2[2*group + 1], level2[2*group]} =
        add3(level1[3*group], level1[3*group + 1], level1[3*group + 2]);
    end
    {level3[1], level3[0]} = add3(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    return add3(level3[0], level3[1], level3[2]);
  endfunction

  function automatic logic [2*ACC_W-1:0] add3(
    input logic [ACC_W-1:0] a,
    input logic [ACC_W-1:0] b,
    input logic [ACC_W-1:0] c
  );
    logic [ACC_W-1:0] carry;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  // Job entry of chain step[4:3], tap step[2:0]: tap 0 is entry 0 (the newest
  // sample) and tap i holds x[n - i], kept in entry 1 + (n - i) mod 7.
  function automatic logic [4:0] sample_entry(input logic [4:0] step, input logic [2:0] residue);
    logic [3:0] back;
    if (step[2:0] == 3'd0) begin
      return {step[4:3], 3'd0};
    end
    back = 4'(residue) + 4'd7 - 4'(step[2:0]);
    if (back >= 4'd7) begin
      back = back - 4'd7;
    end
    return {step[4:3], 3'(back + 4'd1)};
  endfunction

  // ---------------------------------------------------------------------------
  // job registers
  // ---------------------------------------------------------------------------
  logic                 job_clk;
  logic [JOB_W-1:0]     samples_q;
  logic [3:0]           chan_q;
  logic [IDX_W-1:0]     chip_q;
  logic [1:0]           chain_q;
  logic [3:0]           set_q;
  logic [2:0]           residue_q;
  logic                 taps_q;
  logic                 active_q;
  logic [4:0]           step_q;

  cckrx_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_mode),
    .gclk        (job_clk)
  );

  always_ff @(posedge job_clk) begin
    samples_q <= job_samples;
    chan_q <= job_chan;
    chip_q <= job_chip;
    chain_q <= job_chain;
    set_q <= job_set;
    residue_q <= job_residue;
    taps_q <= job_mode == JOB_TAPS;
  end

  // step counts the products of the job, 0 to 31
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      step_q <= '0;
    end else if (start) begin
      active_q <= 1'b1;
      step_q <= '0;
    end else if (active_q) begin
      active_q <= step_q != 5'd31;
      step_q <= step_q + 5'd1;
    end
  end

  // The lane is free again in the cycle of its last product, which is its
  // slot, 32 cycles after the start.
  assign busy = active_q & (step_q != 5'd31);
  assign cur_set = set_q;

  // ---------------------------------------------------------------------------
  // tap reads
  // ---------------------------------------------------------------------------
  logic                  read_d1_q;
  logic                  read_d2_q;
  logic                  tap_clk;
  logic [TAP_WORD_W-1:0] tap_q;

  // chain 0 at the start, chains 1 to 3 eight, 16 and 24 cycles later
  assign tap_rd = (start & (job_mode == JOB_TAPS))
                | (active_q & taps_q & (step_q[2:0] == 3'd7) & (step_q[4:3] != 2'd3));
  assign tap_addr = start ? {job_set, 2'd0} : {set_q, step_q[4:3] + 2'd1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_d1_q <= 1'b0;
      read_d2_q <= 1'b0;
    end else begin
      read_d1_q <= tap_rd;
      read_d2_q <= read_d1_q;
    end
  end

  // The tap port registers the request, so the word is on tap_rdata two
  // cycles after it. Nothing stands between the memory and this register.
  cckrx_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (read_d2_q),
    .test_enable (scan_mode),
    .gclk        (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_q <= tap_rdata;
  end

  // ---------------------------------------------------------------------------
  // operands
  // ---------------------------------------------------------------------------
  // The sample is picked two cycles ahead of its tap, so the last sample of a
  // job is read in the cycle that the next job overwrites samples_q.
  logic                  valid1_q;
  logic                  valid2_q;
  logic [4:0]            step1_q;
  logic [4:0]            step2_q;
  logic                  taps1_q;
  logic                  taps2_q;
  logic                  unit1_q;
  logic                  unit2_q;
  logic [SAMPLE_W-1:0]   sample1_q;
  logic [SAMPLE_W-1:0]   sample2_q;
  logic                  valid3_q;
  logic                  first3_q;
  logic                  last3_q;
  logic [TAP_PAIR_W-1:0] tap3_q;
  logic [DIGITS*3-1:0]   digits_i3_q;
  logic [DIGITS*3-1:0]   digits_q3_q;
  logic [SMP_W:0]        ones_re3_q;
  logic [SMP_W:0]        ones_im3_q;
  logic [TAP_PAIR_W-1:0] tap_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1_q <= 1'b0;
      valid2_q <= 1'b0;
      valid3_q <= 1'b0;
    end else begin
      valid1_q <= active_q;
      valid2_q <= valid1_q;
      valid3_q <= valid2_q;
    end
  end

  always_ff @(posedge clk) begin
    step1_q <= step_q;
    taps1_q <= taps_q;
    unit1_q <= (step_q[2:0] == 3'd5) & (step_q[4:3] == chain_q);
    sample1_q <= samples_q[sample_entry(step_q, residue_q)*SAMPLE_W +: SAMPLE_W];
    step2_q <= step1_q;
    taps2_q <= taps1_q;
    unit2_q <= unit1_q;
    sample2_q <= sample1_q;
    first3_q <= step2_q == 5'd0;
    last3_q <= step2_q == 5'd31;
    tap3_q <= tap_pick;
    digits_i3_q <= booth_digits(sample2_q[SMP_W-1:0]);
    digits_q3_q <= booth_digits(sample2_q[SAMPLE_W-1:SMP_W]);
    ones_re3_q <= booth_ones(sample2_q[SMP_W-1:0], sample2_q[SAMPLE_W-1:SMP_W], 1'b1);
    ones_im3_q <= booth_ones(sample2_q[SMP_W-1:0], sample2_q[SAMPLE_W-1:SMP_W], 1'b0);
  end

  always_comb begin
    if (taps2_q) begin
      tap_pick = tap_q[step2_q[2:0]*TAP_PAIR_W +: TAP_PAIR_W];
    end else if (unit2_q) begin
      tap_pick = UNIT_TAP;
    end else begin
      tap_pick = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // products in carry-save form
  // ---------------------------------------------------------------------------
  // re = tap_i * sample_i - tap_q * sample_q and im = tap_i * sample_q +
  // tap_q * sample_i go to the accumulator as sum and carry, so this stage has
  // no carry chain. The subtracted product inverts its digits' signs.
  logic                     valid4_q;
  logic                     first4_q;
  logic                     last4_q;
  logic [ACC_W-1:0]         sum_re4_q;
  logic [ACC_W-1:0]         carry_re4_q;
  logic [ACC_W-1:0]         sum_im4_q;
  logic [ACC_W-1:0]         carry_im4_q;
  logic signed [TAP_W-1:0]  tap_i;
  logic signed [TAP_W-1:0]  tap_q_part;
  logic [ROWS-1:0][ACC_W-1:0] rows_re;
  logic [ROWS-1:0][ACC_W-1:0] rows_im;

  assign tap_i = tap3_q[TAP_W-1:0];
  assign tap_q_part = tap3_q[TAP_PAIR_W-1:TAP_W];

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows_re[digit] = booth_row(tap_i, digits_i3_q[3*digit +: 3], 1'b0, digit);
      rows_re[DIGITS + digit] = booth_row(tap_q_part, digits_q3_q[3*digit +: 3], 1'b1, digit);
      rows_im[digit] = booth_row(tap_i, digits_q3_q[3*digit +: 3], 1'b0, digit);
      rows_im[DIGITS + digit] = booth_row(tap_q_part, digits_i3_q[3*digit +: 3], 1'b0, digit);
    end
    // SIGN_FIX has no bits below 2^16, so the ones need no adder
    rows_re[ROWS-1] = SIGN_FIX | ACC_W'(ones_re3_q);
    rows_im[ROWS-1] = SIGN_FIX | ACC_W'(ones_im3_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4_q <= 1'b0;
    end else begin
      valid4_q <= valid3_q;
    end
  end

  always_ff @(posedge clk) begin
    first4_q <= first3_q;
    last4_q <= last3_q;
    {carry_re4_q, sum_re4_q} <= compress(rows_re);
    {carry_im4_q, sum_im4_q} <= compress(rows_im);
  end

  // ---------------------------------------------------------------------------
  // accumulate
  // ---------------------------------------------------------------------------
  // The accumulator is split at bit 14 and the low half's carry (0 to 2) joins
  // the high half one cycle later, which keeps the adders to 15 bits. The sum
  // is {acc_high, acc_low} plus the pending carry at bit 14. It starts at the
  // rounding constant, so the last stage only shifts and saturates.
  localparam int SHIFT = 10;
  localparam int LOW_W = 14;
  localparam int HIGH_W = ACC_W - LOW_W;
  localparam logic [LOW_W-1:0] ROUNDING = LOW_W'(1 << (SHIFT - 1));

  logic                     done5_q;
  logic                     acc_clk;
  logic [LOW_W-1:0]         acc_low_re_q;
  logic [LOW_W-1:0]         acc_low_im_q;
  logic [HIGH_W-1:0]        acc_high_re_q;
  logic [HIGH_W-1:0]        acc_high_im_q;
  logic [1:0]               acc_carry_re_q;
  logic [1:0]               acc_carry_im_q;
  logic [LOW_W+1:0]         low_re;
  logic [LOW_W+1:0]         low_im;
  logic [LOW_W-1:0]         base_low_re;
  logic [LOW_W-1:0]         base_low_im;
  logic [HIGH_W-1:0]        base_high_re;
  logic [HIGH_W-1:0]        base_high_im;
  logic [1:0]               base_carry_re;
  logic [1:0]               base_carry_im;

  assign base_low_re = first4_q ? ROUNDING : acc_low_re_q;
  assign base_low_im = first4_q ? ROUNDING : acc_low_im_q;
  assign base_high_re = first4_q ? '0 : acc_high_re_q;
  assign base_high_im = first4_q ? '0 : acc_high_im_q;
  assign base_carry_re = first4_q ? '0 : acc_carry_re_q;
  assign base_carry_im = first4_q ? '0 : acc_carry_im_q;

  assign low_re = (LOW_W+2)'(base_low_re) + (LOW_W+2)'(sum_re4_q[LOW_W-1:0])
                + (LOW_W+2)'(carry_re4_q[LOW_W-1:0]);
  assign low_im = (LOW_W+2)'(base_low_im) + (LOW_W+2)'(sum_im4_q[LOW_W-1:0])
                + (LOW_W+2)'(carry_im4_q[LOW_W-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done5_q <= 1'b0;
    end else begin
      done5_q <= valid4_q & last4_q;
    end
  end

  cckrx_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (valid4_q),
    .test_enable (scan_mode),
    .gclk        (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_low_re_q <= low_re[LOW_W-1:0];
    acc_low_im_q <= low_im[LOW_W-1:0];
    acc_carry_re_q <= low_re[LOW_W+1:LOW_W];
    acc_carry_im_q <= low_im[LOW_W+1:LOW_W];
    acc_high_re_q <= base_high_re + sum_re4_q[ACC_W-1:LOW_W] + carry_re4_q[ACC_W-1:LOW_W]
                   + HIGH_W'(base_carry_re);
    acc_high_im_q <= base_high_im + sum_im4_q[ACC_W-1:LOW_W] + carry_im4_q[ACC_W-1:LOW_W]
                   + HIGH_W'(base_carry_im);
  end

  // ---------------------------------------------------------------------------
  // shift and saturate
  // ---------------------------------------------------------------------------
  // The result is bits 25 to 10 of the sum and fits 16 bits when bits 29 to
  // 25 agree.
  localparam int SIGN_LOW = SHIFT + CHIP_W - 1 - LOW_W;

  function automatic logic [CHIP_W-1:0] round_chip(
    input logic [HIGH_W-1:0]      high,
    input logic [1:0]             carry,
    input logic [LOW_W-SHIFT-1:0] low_top
  );
    logic [HIGH_W-1:0]          top;
    logic [HIGH_W-SIGN_LOW-1:0] sign_bits;
    top = high + HIGH_W'(carry);
    sign_bits = top[HIGH_W-1:SIGN_LOW];
    if (sign_bits != '0 && sign_bits != '1) begin
      return top[HIGH_W-1] ? 16'h8000 : 16'h7fff;
    end
    return {top[SIGN_LOW:0], low_top};
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= done5_q;
    end
  end

  // res_data counts only with res_valid, so it needs no enable
  always_ff @(posedge clk) begin
    res_data <= {round_chip(acc_high_im_q, acc_carry_im_q, acc_low_im_q[LOW_W-1:SHIFT]),
                 round_chip(acc_high_re_q, acc_carry_re_q, acc_low_re_q[LOW_W-1:SHIFT])};
  end

  // The next job may load chan_q in this same cycle, so the result's channel
  // and chip are copied at the last product.
  always_ff @(posedge clk) begin
    if (active_q && step_q == 5'd31) begin
      res_chan <= chan_q;
      res_chip <= chip_q;
    end
  end

  // ---------------------------------------------------------------------------
  // checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n && start) begin
      assert (slot == 3'(LANE) && !busy)
        else $error("lane %0d started outside its slot or while busy", LANE);
    end
  end

endmodule
