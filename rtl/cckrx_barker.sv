// Barker correlator of the decision engine. Each window of 11 chips is
// correlated with the Barker sequence in two cycles. A search window adds
// its metric to the sum of its offset modulo 11, and at the end of a block
// the sums are scanned for the largest and tested against the detection
// thresholds. A symbol window gets its angle and, against the previous
// symbol's angle, a DBPSK or DQPSK decision. A window can be both.
module cckrx_barker
  import cckrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // window, chip 0 (oldest) first, {Q, I} each
  input  logic [31:0]       window [11],
  input  logic              win_valid,
  input  logic              win_search,
  input  logic              win_symbol,
  input  logic [3:0]        win_offset,
  input  logic              win_dqpsk,
  input  logic [3:0]        win_reference,

  // search statistics of one block
  input  logic              search_clear,
  input  logic              search_finish,
  input  logic [3:0]        detect_ratio,
  input  logic [15:0]       detect_min,
  output logic              search_done,
  output logic [3:0]        search_offset,
  output logic              search_candidate,

  // symbol decisions
  output logic              sym_valid,
  output logic [3:0]        sym_angle,
  output logic [1:0]        sym_bits,

  output logic              busy
);

  localparam int PART_W = CHIP_W + 3;
  localparam int CORR_W = CHIP_W + 4;
  localparam int SUM_W = CORR_W + 3;
  localparam int TOTAL_W = CORR_W + 6;

  // Barker sequence +1 -1 +1 +1 -1 +1 +1 +1 -1 -1 -1, chip 0 first
  localparam logic [10:0] MINUS = 11'b111_0001_0010;

  // ---------------------------------------------------------------------------
  // correlation, first half: plus and minus chips summed apart
  // ---------------------------------------------------------------------------
  logic signed [PART_W-1:0] plus_re;
  logic signed [PART_W-1:0] plus_im;
  logic signed [PART_W-1:0] minus_re;
  logic signed [PART_W-1:0] minus_im;

  always_comb begin
    plus_re = '0;
    plus_im = '0;
    minus_re = '0;
    minus_im = '0;
    for (int c = 0; c < 11; c++) begin
      if (MINUS[c]) begin
        minus_re = minus_re + PART_W'(signed'(window[c][15:0]));
        minus_im = minus_im + PART_W'(signed'(window[c][31:16]));
      end else begin
        plus_re = plus_re + PART_W'(signed'(window[c][15:0]));
        plus_im = plus_im + PART_W'(signed'(window[c][31:16]));
      end
    end
  end

  logic signed [PART_W-1:0] plus_re_q;
  logic signed [PART_W-1:0] plus_im_q;
  logic signed [PART_W-1:0] minus_re_q;
  logic signed [PART_W-1:0] minus_im_q;
  logic                     valid_1;
  logic                     search_1;
  logic                     symbol_1;
  logic [3:0]               offset_1;
  logic                     dqpsk_1;
  logic [3:0]               reference_1;

  always_ff @(posedge clk) begin
    plus_re_q <= plus_re;
    plus_im_q <= plus_im;
    minus_re_q <= minus_re;
    minus_im_q <= minus_im;
    search_1 <= win_search;
    symbol_1 <= win_symbol;
    offset_1 <= win_offset;
    dqpsk_1 <= win_dqpsk;
    reference_1 <= win_reference;
  end

  // ---------------------------------------------------------------------------
  // correlation, second half
  // ---------------------------------------------------------------------------
  logic signed [CORR_W-1:0] corr_re;
  logic signed [CORR_W-1:0] corr_im;
  logic                     valid_2;
  logic                     search_2;
  logic                     symbol_2;
  logic [3:0]               offset_2;
  logic                     dqpsk_2;
  logic [3:0]               reference_2;

  always_ff @(posedge clk) begin
    corr_re <= CORR_W'(plus_re_q) - CORR_W'(minus_re_q);
    corr_im <= CORR_W'(plus_im_q) - CORR_W'(minus_im_q);
    search_2 <= search_1;
    symbol_2 <= symbol_1;
    offset_2 <= offset_1;
    dqpsk_2 <= dqpsk_1;
    reference_2 <= reference_1;
  end

  // ---------------------------------------------------------------------------
  // search metric and sums
  // ---------------------------------------------------------------------------
  logic [CORR_W-1:0] metric;
  logic [CORR_W-1:0] metric_q;
  logic              valid_3;
  logic              search_3;
  logic              symbol_3;
  logic [3:0]        offset_3;
  logic              dqpsk_3;
  logic [3:0]        reference_3;

  cckrx_metric #(.W(CORR_W)) u_metric (
    .re     (corr_re),
    .im     (corr_im),
    .metric (metric)
  );

  always_ff @(posedge clk) begin
    metric_q <= metric;
    search_3 <= search_2;
    symbol_3 <= symbol_2;
    offset_3 <= offset_2;
    dqpsk_3 <= dqpsk_2;
    reference_3 <= reference_2;
  end

  // At most six windows of a block share an offset, so a sum needs three
  // bits more than a metric.
  logic [SUM_W-1:0] sums [11];

  always_ff @(posedge clk) begin
    for (int o = 0; o < 11; o++) begin
      if (search_clear) begin
        sums[o] <= '0;
      end else if (valid_3 && search_3 && offset_3 == 4'(o)) begin
        sums[o] <= sums[o] + SUM_W'(metric_q);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // symbol angle and decision
  // ---------------------------------------------------------------------------
  logic [3:0] angle;

  cckrx_angle16 #(.W(CORR_W)) u_angle (
    .clk   (clk),
    .re    (corr_re),
    .im    (corr_im),
    .angle (angle)
  );

  logic       valid_4;
  logic       symbol_4;
  logic       dqpsk_4;
  logic [3:0] reference_4;

  always_ff @(posedge clk) begin
    dqpsk_4 <= dqpsk_3;
    reference_4 <= reference_3;
  end

  logic [3:0] difference;
  logic [1:0] quarter;
  logic [1:0] dibit;

  assign difference = angle - reference_4;
  assign quarter = 2'((difference + 4'd2) >> 2);

  // DQPSK steps 0, 1, 2, 3 quarter turns are the dibits (d0, d1) 00, 01,
  // 11, 10, with d0 in bit 0
  always_comb begin
    case (quarter)
      2'd0: dibit = 2'b00;
      2'd1: dibit = 2'b10;
      2'd2: dibit = 2'b11;
      default: dibit = 2'b01;
    endcase
  end

  always_ff @(posedge clk) begin
    sym_angle <= angle;
    if (dqpsk_4) begin
      sym_bits <= dibit;
    end else begin
      sym_bits <= {1'b0, difference >= 4'd5 && difference <= 4'd11};
    end
  end

  // ---------------------------------------------------------------------------
  // stage valids
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      symbol_4 <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      valid_1 <= win_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      symbol_4 <= valid_3 & symbol_3;
      sym_valid <= symbol_4;
    end
  end

  // ---------------------------------------------------------------------------
  // end of block: largest sum, lowest offset on ties, and the thresholds
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    FINISH_IDLE,
    FINISH_SCAN,
    FINISH_SCALE,
    FINISH_TEST
  } finish_t;

  finish_t            finish_state;
  logic [3:0]         scan_index;
  logic [SUM_W-1:0]   largest;
  logic [3:0]         largest_offset;
  logic [TOTAL_W-1:0] total;
  logic [TOTAL_W:0]   largest_scaled;
  logic [TOTAL_W+3:0] total_scaled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_state <= FINISH_IDLE;
      search_done <= 1'b0;
    end else begin
      search_done <= 1'b0;
      case (finish_state)
        FINISH_IDLE: begin
          if (search_finish) begin
            finish_state <= FINISH_SCAN;
          end
        end
        FINISH_SCAN: begin
          if (scan_index == 4'd10) begin
            finish_state <= FINISH_SCALE;
          end
        end
        FINISH_SCALE: begin
          finish_state <= FINISH_TEST;
        end
        default: begin
          finish_state <= FINISH_IDLE;
          search_done <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (finish_state == FINISH_IDLE) begin
      scan_index <= '0;
      largest <= '0;
      largest_offset <= '0;
      total <= '0;
    end else if (finish_state == FINISH_SCAN) begin
      scan_index <= scan_index + 4'd1;
      total <= total + TOTAL_W'(sums[scan_index]);
      if (scan_index == 4'd0 || sums[scan_index] > largest) begin
        largest <= sums[scan_index];
        largest_offset <= scan_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    largest_scaled <= 11 * (TOTAL_W+1)'(largest);
    total_scaled <= (TOTAL_W+4)'(detect_ratio) * (TOTAL_W+4)'(total);
  end

  always_ff @(posedge clk) begin
    if (finish_state == FINISH_TEST) begin
      search_offset <= largest_offset;
      search_candidate <= (TOTAL_W+4)'(largest_scaled) >= total_scaled && largest >= SUM_W'(detect_min);
    end
  end

  assign busy = valid_1 | valid_2 | valid_3 | valid_4 | symbol_4 | (finish_state != FINISH_IDLE);

endmodule
