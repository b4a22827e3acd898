// Fast Walsh correlator of the decision engine. Each cycle one value of
// phi2 gets its four first-stage butterflies (chips 0 and 1, 2 and 3 from
// the canceller, 4 and 5, 6 and 7 from here), and the 16 correlations of
// that phi2 follow from them with fixed quarter turns. The metrics go
// through the largest of four twice, and the best codeword so far is kept
// in a one-cycle compare-and-select. The winner of each slice also gets its
// angle, which after the fourth slice gives the absolute quadrant for the
// next codeword's ISI and the differential phase phi1 for the output bits.
module cckrx_walsh
  import cckrx_pkg::*;
#(
  parameter int FOLD_W = 18
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // state carried from the previous symbol at the start of a CCK run
  input  logic                     preset,
  input  logic [5:0]               preset_codeword,
  input  logic [1:0]               preset_quadrant,
  input  logic [3:0]               preset_angle,
  input  logic                     rate_5m5,

  // one codeword, in the cycle the canceller folds chips 0 to 3
  input  logic                     start,
  input  logic [31:0]              chips [4],
  input  logic                     odd,
  input  logic [3:0]               angle_shift,
  input  logic signed [FOLD_W-1:0] fold01_re,
  input  logic signed [FOLD_W-1:0] fold01_im,
  input  logic signed [FOLD_W-1:0] fold23_re,
  input  logic signed [FOLD_W-1:0] fold23_im,

  // decision
  output logic                     decision_valid,
  output logic [5:0]               codeword,
  output logic [1:0]               quadrant,
  output logic                     sym_valid,
  output logic [7:0]               sym_bits,
  output logic [3:0]               sym_angle,
  output logic                     busy
);

  localparam int TERM_W = FOLD_W + 1;
  localparam int C_W = FOLD_W + 2;
  localparam int M_W = C_W;
  localparam int PAY_W = 2 * C_W;

  function automatic logic [TERM_W:0] turn_re(input logic signed [TERM_W-1:0] re,
                                              input logic signed [TERM_W-1:0] im,
                                              input logic [1:0] k);
    case (k)
      2'd0: return {1'b0, re};
      2'd1: return {1'b1, ~im};
      2'd2: return {1'b1, ~re};
      default: return {1'b0, im};
    endcase
  endfunction

  function automatic logic [TERM_W:0] turn_im(input logic signed [TERM_W-1:0] re,
                                              input logic signed [TERM_W-1:0] im,
                                              input logic [1:0] k);
    case (k)
      2'd0: return {1'b0, im};
      2'd1: return {1'b0, re};
      2'd2: return {1'b1, ~im};
      default: return {1'b1, ~re};
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // butterflies of chips 4 to 7, once per codeword
  // ---------------------------------------------------------------------------
  // fold45(p2) = r4 j^-p2 + r5 and fold67(p2) = r7 - r6 j^-p2. Like the
  // canceller's folds they leave one phi2 a cycle.
  logic signed [TERM_W-1:0] chip_re [4];
  logic signed [TERM_W-1:0] chip_im [4];
  logic [TERM_W:0]          turned_re [2];
  logic [TERM_W:0]          turned_im [2];
  logic signed [TERM_W-1:0] sum45_re [4];
  logic signed [TERM_W-1:0] sum45_im [4];
  logic signed [TERM_W-1:0] sum67_re [4];
  logic signed [TERM_W-1:0] sum67_im [4];
  logic signed [TERM_W-1:0] fold45_re [4];
  logic signed [TERM_W-1:0] fold45_im [4];
  logic signed [TERM_W-1:0] fold67_re [4];
  logic signed [TERM_W-1:0] fold67_im [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      chip_re[t] = TERM_W'(signed'(chips[t][15:0]));
      chip_im[t] = TERM_W'(signed'(chips[t][31:16]));
    end
    for (int p2 = 0; p2 < 4; p2++) begin
      turned_re[0] = turn_re(chip_re[0], chip_im[0], 2'(4 - p2));
      turned_im[0] = turn_im(chip_re[0], chip_im[0], 2'(4 - p2));
      turned_re[1] = turn_re(chip_re[2], chip_im[2], 2'(6 - p2));
      turned_im[1] = turn_im(chip_re[2], chip_im[2], 2'(6 - p2));
      sum45_re[p2] = turned_re[0][TERM_W-1:0] + chip_re[1] + TERM_W'(turned_re[0][TERM_W]);
      sum45_im[p2] = turned_im[0][TERM_W-1:0] + chip_im[1] + TERM_W'(turned_im[0][TERM_W]);
      sum67_re[p2] = turned_re[1][TERM_W-1:0] + chip_re[3] + TERM_W'(turned_re[1][TERM_W]);
      sum67_im[p2] = turned_im[1][TERM_W-1:0] + chip_im[3] + TERM_W'(turned_im[1][TERM_W]);
    end
  end

  logic [2:0] advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= '0;
    end else begin
      advance <= {advance[1:0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fold45_re <= sum45_re;
      fold45_im <= sum45_im;
      fold67_re <= sum67_re;
      fold67_im <= sum67_im;
    end else if (advance != '0) begin
      for (int p2 = 0; p2 < 3; p2++) begin
        fold45_re[p2] <= fold45_re[p2 + 1];
        fold45_im[p2] <= fold45_im[p2 + 1];
        fold67_re[p2] <= fold67_re[p2 + 1];
        fold67_im[p2] <= fold67_im[p2 + 1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // slices: C(p3, p4) = f01 j^-(p3+p4) + f23 j^-p4 + f45 j^-p3 + f67
  // ---------------------------------------------------------------------------
  logic [3:0] slice_run;
  logic [1:0] slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_run <= '0;
    end else begin
      slice_run <= {slice_run[2:0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slice <= 2'd0;
    end else if (slice_run[2:0] != '0) begin
      slice <= slice + 2'd1;
    end
  end

  logic signed [TERM_W-1:0] f01_re;
  logic signed [TERM_W-1:0] f01_im;
  logic signed [TERM_W-1:0] f23_re;
  logic signed [TERM_W-1:0] f23_im;
  logic [TERM_W:0]          slice_term_re [3];
  logic [TERM_W:0]          slice_term_im [3];
  logic signed [C_W-1:0]    corr_re [16];
  logic signed [C_W-1:0]    corr_im [16];

  assign f01_re = TERM_W'(fold01_re);
  assign f01_im = TERM_W'(fold01_im);
  assign f23_re = TERM_W'(fold23_re);
  assign f23_im = TERM_W'(fold23_im);

  // position i = 4 * p4 + p3, so positions run in codeword order
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      slice_term_re[0] = turn_re(f01_re, f01_im, 2'(8 - (i % 4) - (i / 4)));
      slice_term_im[0] = turn_im(f01_re, f01_im, 2'(8 - (i % 4) - (i / 4)));
      slice_term_re[1] = turn_re(f23_re, f23_im, 2'(4 - (i / 4)));
      slice_term_im[1] = turn_im(f23_re, f23_im, 2'(4 - (i / 4)));
      slice_term_re[2] = turn_re(fold45_re[0], fold45_im[0], 2'(4 - (i % 4)));
      slice_term_im[2] = turn_im(fold45_re[0], fold45_im[0], 2'(4 - (i % 4)));
      corr_re[i] = C_W'(fold67_re[0]);
      corr_im[i] = C_W'(fold67_im[0]);
      for (int t = 0; t < 3; t++) begin
        corr_re[i] = corr_re[i] + C_W'(signed'(slice_term_re[t][TERM_W-1:0])) + C_W'(slice_term_re[t][TERM_W]);
        corr_im[i] = corr_im[i] + C_W'(signed'(slice_term_im[t][TERM_W-1:0])) + C_W'(slice_term_im[t][TERM_W]);
      end
    end
  end

  logic signed [C_W-1:0] corr_re_q [16];
  logic signed [C_W-1:0] corr_im_q [16];
  logic                  corr_valid;
  logic [1:0]            corr_slice;

  always_ff @(posedge clk) begin
    corr_re_q <= corr_re;
    corr_im_q <= corr_im;
    corr_slice <= slice;
  end

  // ---------------------------------------------------------------------------
  // metrics, with the rate mask as the top bit
  // ---------------------------------------------------------------------------
  // At 5.5 Mb/s only phi3 = 0, phi2 = 1 or 3 and phi4 = 0 or 2 are sent,
  // so every other codeword is marked and loses to any sent one. The slice
  // number is phi2.
  logic [C_W-1:0] metric [16];
  logic [M_W-1:0] metric_q [16];
  logic [PAY_W-1:0] payload_q [16];
  logic           metric_valid;
  logic [1:0]     metric_slice;

  for (genvar i = 0; i < 16; i++) begin : g_metric
    cckrx_metric #(.W(C_W)) u_metric (
      .re     (corr_re_q[i]),
      .im     (corr_im_q[i]),
      .metric (metric[i])
    );

    // the metric is below 2^(C_W - 1), which frees its top bit for the mask
    always_ff @(posedge clk) begin
      metric_q[i] <= {!rate_5m5 || (corr_slice[0] == 1'b1 && i % 4 == 0 && (i / 4) % 2 == 0), metric[i][C_W-2:0]};
      payload_q[i] <= {corr_re_q[i], corr_im_q[i]};
    end
  end

  always_ff @(posedge clk) begin
    metric_slice <= corr_slice;
  end

  // ---------------------------------------------------------------------------
  // largest of four in each group of equal phi4
  // ---------------------------------------------------------------------------
  logic [M_W-1:0]     group_metric [4];
  logic [PAY_W-1:0]   group_payload [4];
  logic [1:0]         group_index [4];
  logic [M_W-1:0]     group_metric_q [4];
  logic [PAY_W+1:0]   group_payload_q [4];
  logic               group_valid;
  logic [1:0]         group_slice;

  for (genvar g = 0; g < 4; g++) begin : g_group
    cckrx_max4 #(.MW(M_W), .PW(PAY_W)) u_max (
      .metric       (metric_q[4*g +: 4]),
      .payload      (payload_q[4*g +: 4]),
      .best_metric  (group_metric[g]),
      .best_payload (group_payload[g]),
      .best_index   (group_index[g])
    );

    always_ff @(posedge clk) begin
      group_metric_q[g] <= group_metric[g];
      group_payload_q[g] <= {group_index[g], group_payload[g]};
    end
  end

  always_ff @(posedge clk) begin
    group_slice <= metric_slice;
  end

  // ---------------------------------------------------------------------------
  // largest of the slice
  // ---------------------------------------------------------------------------
  logic [M_W-1:0]   slice_metric;
  logic [PAY_W+1:0] slice_payload;
  logic [1:0]       slice_group;
  logic [M_W-1:0]   slice_metric_q;
  logic [3:0]       slice_index_q;
  logic signed [C_W-1:0] slice_re_q;
  logic signed [C_W-1:0] slice_im_q;
  logic             slice_valid;
  logic [1:0]       slice_number;

  cckrx_max4 #(.MW(M_W), .PW(PAY_W + 2)) u_slice_max (
    .metric       (group_metric_q),
    .payload      (group_payload_q),
    .best_metric  (slice_metric),
    .best_payload (slice_payload),
    .best_index   (slice_group)
  );

  always_ff @(posedge clk) begin
    slice_metric_q <= slice_metric;
    slice_index_q <= {slice_group, slice_payload[PAY_W +: 2]};
    slice_re_q <= slice_payload[C_W +: C_W];
    slice_im_q <= slice_payload[0 +: C_W];
    slice_number <= group_slice;
  end

  // ---------------------------------------------------------------------------
  // best so far: the one-cycle loop
  // ---------------------------------------------------------------------------
  // Slices are values of phi2, so codewords of one slice interleave with
  // those of the others. Ties go to the lower codeword by comparing the
  // metric with the inverted codeword below it.
  logic [M_W-1:0] best_metric;
  logic [5:0]     best_index;
  logic [5:0]     slice_codeword;
  logic           take;
  logic [5:0]     chosen;

  assign slice_codeword = {slice_index_q, slice_number};
  assign take = slice_number == 2'd0 || {slice_metric_q, ~slice_codeword} > {best_metric, ~best_index};
  assign chosen = take ? slice_codeword : best_index;

  always_ff @(posedge clk) begin
    if (slice_valid) begin
      best_index <= chosen;
      if (take) begin
        best_metric <= slice_metric_q;
      end
    end
  end

  // The decided codeword has its own register, so that a preset does not
  // reach into the loop.
  always_ff @(posedge clk) begin
    if (preset) begin
      codeword <= preset_codeword;
    end else if (slice_valid && slice_number == 2'd3) begin
      codeword <= chosen;
    end
  end

  // ---------------------------------------------------------------------------
  // angle of each slice winner, kept with the best
  // ---------------------------------------------------------------------------
  logic [3:0] winner_angle;
  logic       take_1;
  logic       take_2;
  logic       angle_valid_1;
  logic       angle_valid_2;
  logic       angle_last_1;
  logic       angle_last_2;
  logic [3:0] best_angle;
  logic [3:0] final_angle;

  cckrx_angle16 #(.W(C_W)) u_angle (
    .clk   (clk),
    .re    (slice_re_q),
    .im    (slice_im_q),
    .angle (winner_angle)
  );

  always_ff @(posedge clk) begin
    take_1 <= take;
    take_2 <= take_1;
    angle_last_1 <= slice_number == 2'd3;
    angle_last_2 <= angle_last_1;
  end

  assign final_angle = take_2 ? winner_angle : best_angle;

  always_ff @(posedge clk) begin
    if (angle_valid_2) begin
      best_angle <= final_angle;
    end
  end

  // The next codeword's cycle 3, which rotates the pattern by this
  // quadrant, comes two cycles after the last slice's angle.
  always_ff @(posedge clk) begin
    if (preset) begin
      quadrant <= preset_quadrant;
    end else if (angle_valid_2 && angle_last_2) begin
      quadrant <= 2'((final_angle + 4'd2) >> 2);
    end
  end

  // ---------------------------------------------------------------------------
  // differential phase and bits
  // ---------------------------------------------------------------------------
  logic       odd_q;
  logic [3:0] angle_shift_q;
  logic       odd_tail;
  logic [3:0] angle_shift_tail;
  logic       tail_valid;
  logic [3:0] previous_angle;
  logic [3:0] difference;
  logic [1:0] phi1;
  logic [1:0] dibit;

  always_ff @(posedge clk) begin
    if (start) begin
      odd_q <= odd;
      angle_shift_q <= angle_shift;
    end
    if (angle_valid_2 && angle_last_2) begin
      odd_tail <= odd_q;
      angle_shift_tail <= angle_shift_q;
    end
  end

  assign difference = best_angle - (previous_angle + angle_shift_tail);
  assign phi1 = 2'((difference + 4'd2) >> 2) + {odd_tail, 1'b0};

  // DQPSK steps 0, 1, 2, 3 quarter turns are the dibits (d0, d1) 00, 01,
  // 11, 10, with d0 in bit 0
  always_comb begin
    case (phi1)
      2'd0: dibit = 2'b00;
      2'd1: dibit = 2'b10;
      2'd2: dibit = 2'b11;
      default: dibit = 2'b01;
    endcase
  end

  // (d2, d3), (d4, d5) and (d6, d7) are phi2, phi3 and phi4, first bit
  // high. At 5.5 Mb/s d2 and d3 are the high bits of phi2 and phi4.
  always_ff @(posedge clk) begin
    if (preset) begin
      previous_angle <= preset_angle;
    end else if (tail_valid) begin
      previous_angle <= best_angle;
    end
    if (tail_valid) begin
      sym_angle <= best_angle;
      if (rate_5m5) begin
        sym_bits <= {4'b0000, codeword[5], codeword[1], dibit};
      end else begin
        sym_bits <= {codeword[4], codeword[5], codeword[2], codeword[3], codeword[0], codeword[1], dibit};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // stage valids
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corr_valid <= 1'b0;
      metric_valid <= 1'b0;
      group_valid <= 1'b0;
      slice_valid <= 1'b0;
      angle_valid_1 <= 1'b0;
      angle_valid_2 <= 1'b0;
      decision_valid <= 1'b0;
      tail_valid <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      corr_valid <= |slice_run;
      metric_valid <= corr_valid;
      group_valid <= metric_valid;
      slice_valid <= group_valid;
      angle_valid_1 <= slice_valid;
      angle_valid_2 <= angle_valid_1;
      decision_valid <= slice_valid && slice_number == 2'd3;
      tail_valid <= angle_valid_2 && angle_last_2;
      sym_valid <= tail_valid;
    end
  end

  assign busy = |slice_run | corr_valid | metric_valid | group_valid | slice_valid
              | angle_valid_1 | angle_valid_2 | tail_valid;

endmodule
