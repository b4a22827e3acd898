// Tap trainer. After a detection it correlates six SYNC symbols of the
// channel with the Barker sequence at eight lags on every chain. Waiting
// channels are served earliest deadline first, and a channel whose back end
// has seen the ones of a long SYNC gets the longer deadline. Once the SFD is
// found, the deadline and the switch are also held before the PSDU. A 14-beat
// delay line holds the samples until each symbol's sign, decided at lag 2 of
// the locked chain against symbol 0, is known, so the 64 accumulators add every
// sample once with its final sign. Each chain then goes through the sidelobe
// correction and a constant divider by 726, four tap words go out through the
// tap port, and the switch is posted with its chip index and angle.
module cckrx_tap_trainer
  import cckrx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic [N_CHAN-1:0]     train_enable,
  input  logic [N_CHAN-1:0]     long_sync,

  input  logic                  beat_valid,
  input  logic [3:0]            beat_chan,
  input  logic [IDX_W-1:0]      beat_index,
  input  logic [63:0]           beat_data,

  input  logic                  det_valid,
  input  logic [3:0]            det_chan,
  input  logic [1:0]            det_chain,
  input  logic [IDX_W-1:0]      det_sym_chip,
  input  logic                  release_valid,
  input  logic [3:0]            release_chan,
  input  logic                  psdu_valid,
  input  logic [3:0]            psdu_chan,
  input  logic [IDX_W-1:0]      psdu_chip,
  input  logic                  miss_valid,
  input  logic [3:0]            miss_chan,

  output logic                  wr_valid,
  input  logic                  wr_ready,
  output logic                  wr_first,
  output logic [1:0]            wr_chain,
  output logic [TAP_WORD_W-1:0] wr_data,

  output logic                  sw_valid,
  output logic [3:0]            sw_chan,
  output logic [IDX_W-1:0]      sw_chip,
  output logic [3:0]            sw_angle
);

  // sizes
  localparam int REF_LAG = 2;
  localparam int SYMBOLS = 6;
  localparam int REF_SAMPLES = SYMBOLS * 11;
  localparam int SAMPLES = REF_SAMPLES + N_TAPS - 1;
  localparam int RING = 2 * N_CHAINS * N_TAPS;
  localparam int ENTRIES = 2 * N_TAPS;
  localparam int ACC_W = 15;
  localparam int SUM_W = 17;
  localparam int CORR_W = 12;
  localparam int SLACK_W = 11;

  // deadlines in symbols after the detection, for short and long SYNC
  localparam int SHORT_DEADLINE = 16;
  localparam int LONG_DEADLINE = 88;

  // A channel is still in time while its newest beat index is at most
  // detection chip + 11 deadline - 11, the limit of the start search.
  localparam int SHORT_REACH = 11 * SHORT_DEADLINE - 11;
  localparam int LONG_REACH = 11 * LONG_DEADLINE - 11;

  // A channel's deadline counts from its detection chip, or from 100 symbols
  // before its PSDU once that is known and earlier. Every switch comes at
  // most 99 symbols after that chip, so a late channel switches by the last
  // header symbol.
  localparam int PSDU_LEAD = 11 * 100;
  localparam int SWITCH_REACH = 11 * (LONG_DEADLINE + 11);

  // A symbol's sign is known two beats after its last reference sample, which
  // is sample 11m + 10 + REF_LAG, and must be known when sample 11m leaves.
  localparam int DELAY = 12 + REF_LAG;

  // chip 0 first, a set bit is -1, padded to 16 entries
  localparam logic [15:0] BARKER_NEG = 16'b0000_0111_0001_0010;

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    WAIT_BEAT,
    FIND_START,
    COLLECT,
    SUM,
    DIVIDE,
    WRITE,
    FIND_SWITCH
  } state_t;

  state_t                   state_q;
  logic [3:0]               active_q;
  logic [1:0]               chain_q;
  logic [IDX_W-1:0]         last_index_q;
  logic [IDX_W-1:0]         symbol_q;
  logic [IDX_W-1:0]         first_raw_q;
  logic [6:0]               count_q;
  logic [6:0]               deadline_q;
  logic [6:0]               step_q;
  logic [1:0]               word_q;
  logic                     drop_q;
  logic [IDX_W-1:0]         limit_q;

  // ---------------------------------------------------------------------------
  // incoming beats
  // ---------------------------------------------------------------------------
  // Beats are registered once more here, because the channel compare drives
  // the enables of the delay line and the accumulators.
  logic                     in_valid_q;
  logic [3:0]               in_chan_q;
  logic [IDX_W-1:0]         in_index_q;
  logic [63:0]              in_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= beat_valid;
    end
    in_chan_q <= beat_chan;
    in_index_q <= beat_index;
    in_data_q <= beat_data;
  end

  // ---------------------------------------------------------------------------
  // queue of detected channels
  // ---------------------------------------------------------------------------
  logic [N_CHAN-1:0]        pending_q;
  logic [N_CHAN-1:0]        eligible_q;
  logic [N_CHAN-1:0]        candidate;
  logic [IDX_W-1:0]         queued_chip_q [N_CHAN];
  logic [1:0]               queued_chain_q [N_CHAN];
  logic [SLACK_W-1:0]       slack_q [N_CHAN];
  logic [15:0]              enable_wide;
  logic [3:0]               pick_q;
  logic                     pick_valid_q;
  logic [IDX_W-1:0]         pick_chip;
  logic [1:0]               pick_chain;
  logic                     pick_long;
  logic                     pick_candidate;
  logic                     take;
  logic                     requeue;
  logic                     retrain;
  logic                     active_beat;
  logic                     busy;
  logic                     cancel;

  assign enable_wide = 16'(train_enable);
  assign busy = state_q != CLEAR && state_q != IDLE;
  assign active_beat = in_valid_q && in_chan_q == active_q;
  assign candidate = pending_q & eligible_q;

  // A new detection of the channel in training also restarts it. A block
  // that misses the grid stops it, since its symbols may run across a cut,
  // and the channel goes back to the queue.
  assign retrain = busy
                   && miss_valid && miss_chan == active_q
                   && !(release_valid && release_chan == active_q)
                   && enable_wide[active_q];

  assign cancel = busy
                  && ((release_valid && release_chan == active_q)
                      || (det_valid && det_chan == active_q)
                      || (miss_valid && miss_chan == active_q)
                      || !enable_wide[active_q]);

  // slack of the channel of the newest beat
  logic [IDX_W-1:0]         beat_chip;
  logic                     beat_long;
  logic [IDX_W-1:0]         short_gap;
  logic [IDX_W-1:0]         long_gap;
  logic [IDX_W-1:0]         beat_gap;
  logic [SLACK_W-1:0]       beat_slack;
  logic                     beat_eligible;
  logic                     beat_expired;

  always_comb begin
    beat_chip = '0;
    beat_long = 1'b0;
    for (int c = 0; c < N_CHAN; c++) begin
      if (in_chan_q == 4'(c)) begin
        beat_chip = queued_chip_q[c];
        beat_long = long_sync[c];
      end
    end
  end

  assign short_gap = beat_chip + IDX_W'(SHORT_REACH) - in_index_q;
  assign long_gap = beat_chip + IDX_W'(LONG_REACH) - in_index_q;
  assign beat_gap = beat_long ? long_gap : short_gap;
  assign beat_eligible = !beat_gap[IDX_W-1];
  assign beat_expired = long_gap[IDX_W-1];
  assign beat_slack = beat_gap[IDX_W-2:SLACK_W] != '0 ? '1 : beat_gap[SLACK_W-1:0];

  // A channel past its long deadline leaves the queue. One past its short
  // deadline stays, because its back end may still report a long SYNC, and
  // one that was taken as short but missed the start search goes back. So
  // does one whose training a grid miss stopped, to train on later symbols.
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CHAN; c++) begin
      if (!rst_n) begin
        pending_q[c] <= 1'b0;
      end else if (det_valid && det_chan == 4'(c) && train_enable[c]) begin
        pending_q[c] <= 1'b1;
      end else if ((requeue || retrain) && active_q == 4'(c)) begin
        pending_q[c] <= 1'b1;
      end else if ((take && pick_q == 4'(c))
                   || (release_valid && release_chan == 4'(c))
                   || (in_valid_q && in_chan_q == 4'(c) && beat_expired)
                   || !train_enable[c]) begin
        pending_q[c] <= 1'b0;
      end
    end
  end

  // PSDU start of a channel whose SFD was found. The compare with the
  // channel's deadline chip is registered, and the move is written a cycle
  // later unless a new detection of the channel came in between.
  logic                     psdu_valid_q;
  logic [3:0]               psdu_chan_q;
  logic [IDX_W-1:0]         psdu_ref_q;
  logic [IDX_W-1:0]         psdu_old_chip;
  logic [IDX_W-1:0]         psdu_gap;
  logic                     move_q;
  logic [3:0]               move_chan_q;
  logic [IDX_W-1:0]         move_chip_q;

  always_comb begin
    psdu_old_chip = '0;
    for (int c = 0; c < N_CHAN; c++) begin
      if (psdu_chan_q == 4'(c)) begin
        psdu_old_chip = queued_chip_q[c];
      end
    end
  end

  assign psdu_gap = psdu_ref_q - psdu_old_chip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psdu_valid_q <= 1'b0;
      move_q <= 1'b0;
    end else begin
      psdu_valid_q <= psdu_valid;
      move_q <= psdu_valid_q && psdu_gap[IDX_W-1] && !(det_valid && det_chan == psdu_chan_q);
    end
    psdu_chan_q <= psdu_chan;
    psdu_ref_q <= psdu_chip - IDX_W'(PSDU_LEAD);
    move_chan_q <= psdu_chan_q;
    move_chip_q <= psdu_ref_q;
  end

  for (genvar c = 0; c < N_CHAN; c++) begin : g_queue
    logic             queue_clk;
    logic             slack_clk;
    logic             detected;
    logic             moved;
    logic             returned;
    logic             beat_seen;
    logic [IDX_W-1:0] chip_q;
    logic [1:0]       locked_q;
    logic [SLACK_W-1:0] channel_slack_q;
    logic             channel_eligible_q;

    assign detected = det_valid && det_chan == 4'(c);
    assign moved = move_q && move_chan_q == 4'(c);
    assign returned = (requeue || retrain) && active_q == 4'(c);
    assign beat_seen = in_valid_q && in_chan_q == 4'(c) && pending_q[c];

    cckrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (detected || moved),
      .test_enable (scan_mode),
      .gclk        (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (detected) begin
        chip_q <= det_sym_chip;
        locked_q <= det_chain;
      end else begin
        chip_q <= move_chip_q;
      end
    end

    cckrx_clock_gate u_slack_gate (
      .clk         (clk),
      .enable      (detected || returned || beat_seen),
      .test_enable (scan_mode),
      .gclk        (slack_clk)
    );

    // until the channel's next beat, a new detection counts as fully in time
    // and a returned one as late
    always_ff @(posedge slack_clk) begin
      if (detected) begin
        channel_slack_q <= SLACK_W'(SHORT_REACH);
        channel_eligible_q <= 1'b1;
      end else if (returned) begin
        channel_eligible_q <= 1'b0;
      end else begin
        channel_slack_q <= beat_slack;
        channel_eligible_q <= beat_eligible;
      end
    end

    assign queued_chip_q[c] = chip_q;
    assign queued_chain_q[c] = locked_q;
    assign slack_q[c] = channel_slack_q;
    assign eligible_q[c] = channel_eligible_q;
  end

  // Earliest deadline first over a tree of four levels, the lower channel on
  // a tie. The pick is registered, and take checks it again.
  localparam int LEAVES = 16;

  logic               level_valid [5][LEAVES];
  logic [SLACK_W-1:0] level_slack [5][LEAVES];
  logic [3:0]         level_chan [5][LEAVES];

  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      level_valid[0][i] = i < N_CHAN ? candidate[i % N_CHAN] : 1'b0;
      level_slack[0][i] = slack_q[i % N_CHAN];
      level_chan[0][i] = 4'(i);
    end
    for (int l = 1; l < 5; l++) begin
      for (int i = 0; i < LEAVES; i++) begin
        level_valid[l][i] = 1'b0;
        level_slack[l][i] = '0;
        level_chan[l][i] = '0;
      end
      for (int i = 0; i < (LEAVES >> l); i++) begin
        logic second;
        second = level_valid[l-1][2*i+1]
                 && (!level_valid[l-1][2*i] || level_slack[l-1][2*i+1] < level_slack[l-1][2*i]);
        level_valid[l][i] = level_valid[l-1][2*i] || level_valid[l-1][2*i+1];
        level_slack[l][i] = second ? level_slack[l-1][2*i+1] : level_slack[l-1][2*i];
        level_chan[l][i] = second ? level_chan[l-1][2*i+1] : level_chan[l-1][2*i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= level_valid[4][0];
    end
    pick_q <= level_chan[4][0];
  end

  always_comb begin
    pick_chip = '0;
    pick_chain = '0;
    pick_long = 1'b0;
    pick_candidate = 1'b0;
    for (int c = 0; c < N_CHAN; c++) begin
      if (pick_q == 4'(c)) begin
        pick_chip = queued_chip_q[c];
        pick_chain = queued_chain_q[c];
        pick_long = long_sync[c];
        pick_candidate = candidate[c];
      end
    end
  end

  // A channel whose deadline chip may move is not taken in that cycle, so
  // that the limit of its training follows the move.
  assign take = state_q == IDLE
                && pick_valid_q
                && pick_candidate
                && !(det_valid && det_chan == pick_q)
                && !(psdu_valid_q && psdu_chan_q == pick_q)
                && !(move_q && move_chan_q == pick_q);

  // ---------------------------------------------------------------------------
  // symbol search against the newest beat
  // ---------------------------------------------------------------------------
  logic [IDX_W-1:0]         symbol_margin;
  logic                     symbol_ahead;
  logic                     index_clk;

  // wrap compare: symbol_q >= last_index_q + 11
  assign symbol_margin = symbol_q - last_index_q - IDX_W'(11);
  assign symbol_ahead = !symbol_margin[IDX_W-1];

  // the switch found is past the limit of the training
  logic [IDX_W-1:0]         limit_margin;
  logic                     switch_late;

  assign limit_margin = limit_q - symbol_q;
  assign switch_late = limit_margin[IDX_W-1];

  // The pick can be a beat stale, so a short channel may reach the start
  // search just after its deadline.
  assign requeue = state_q == FIND_START
                   && !symbol_ahead
                   && count_q == deadline_q
                   && deadline_q == 7'(SHORT_DEADLINE)
                   && !cancel;

  cckrx_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (busy && active_beat),
    .test_enable (scan_mode),
    .gclk        (index_clk)
  );

  always_ff @(posedge index_clk) begin
    last_index_q <= in_index_q;
  end

  // ---------------------------------------------------------------------------
  // sample counting
  // ---------------------------------------------------------------------------
  logic [6:0]               taken_q;
  logic [6:0]               applied_q;
  logic [3:0]               ref_chip_q;
  logic [2:0]               ref_symbol_q;
  logic [3:0]               apply_chip_q;
  logic [2:0]               apply_symbol_q;
  logic                     take_sample;
  logic                     flush;
  logic                     launch;
  logic                     ref_sample;

  assign take_sample = state_q == COLLECT
                       && active_beat
                       && taken_q < 7'(SAMPLES)
                       && (taken_q != '0 || in_index_q == first_raw_q);
  assign flush = state_q == COLLECT && taken_q == 7'(SAMPLES) && applied_q < 7'(SAMPLES);
  assign launch = (take_sample && taken_q >= 7'(DELAY)) || flush;
  assign ref_sample = take_sample
                      && taken_q >= 7'(REF_LAG)
                      && taken_q < 7'(REF_LAG + REF_SAMPLES);

  always_ff @(posedge clk) begin
    if (state_q == FIND_START) begin
      taken_q <= '0;
      applied_q <= '0;
      ref_chip_q <= '0;
      ref_symbol_q <= '0;
      apply_chip_q <= '0;
      apply_symbol_q <= '0;
    end else begin
      if (take_sample) begin
        taken_q <= taken_q + 7'd1;
      end
      if (ref_sample) begin
        ref_chip_q <= ref_chip_q == 4'd10 ? 4'd0 : ref_chip_q + 4'd1;
        ref_symbol_q <= ref_chip_q == 4'd10 ? ref_symbol_q + 3'd1 : ref_symbol_q;
      end
      if (launch) begin
        applied_q <= applied_q + 7'd1;
        apply_chip_q <= apply_chip_q == 4'd10 ? 4'd0 : apply_chip_q + 4'd1;
        apply_symbol_q <= apply_chip_q == 4'd10 ? apply_symbol_q + 3'd1 : apply_symbol_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // delay line
  // ---------------------------------------------------------------------------
  logic [63:0]              delay_q [DELAY];
  logic [63:0]              apply_data_q;
  logic [2:0]               lag_symbol_q [N_TAPS];
  logic                     apply_q;
  logic                     delay_clk;
  logic                     launch_clk;

  cckrx_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (take_sample || flush),
    .test_enable (scan_mode),
    .gclk        (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_q[0] <= in_data_q;
    for (int i = 1; i < DELAY; i++) begin
      delay_q[i] <= delay_q[i-1];
    end
  end

  cckrx_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_mode),
    .gclk        (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    apply_data_q <= delay_q[DELAY-1];
    lag_symbol_q[0] <= apply_symbol_q;
    for (int j = 1; j < N_TAPS; j++) begin
      lag_symbol_q[j] <= lag_symbol_q[j-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_q <= 1'b0;
    end else begin
      apply_q <= launch;
    end
  end

  // ---------------------------------------------------------------------------
  // reference correlation on the locked chain
  // ---------------------------------------------------------------------------
  logic signed [CORR_W-1:0] ref_acc_q [2];
  logic signed [CORR_W-1:0] ref_q [2];
  logic signed [CORR_W-1:0] ref_acc_d [2];
  logic [15:0]              ref_sample_data;
  logic                     ref_negate;
  logic                     ref_done;
  logic                     ref_acc_clk;
  logic                     ref_clk;

  assign ref_sample_data = in_data_q[16*chain_q +: 16];
  assign ref_negate = BARKER_NEG[ref_chip_q];
  assign ref_done = ref_sample && ref_chip_q == 4'd10;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic signed [CORR_W-1:0] base;
      logic signed [CORR_W-1:0] sample;
      base = ref_chip_q == 4'd0 ? '0 : ref_acc_q[p];
      sample = CORR_W'($signed(ref_sample_data[8*p +: 8]));
      ref_acc_d[p] = ref_negate ? base - sample : base + sample;
    end
  end

  cckrx_clock_gate u_ref_acc_gate (
    .clk         (clk),
    .enable      (ref_sample),
    .test_enable (scan_mode),
    .gclk        (ref_acc_clk)
  );

  always_ff @(posedge ref_acc_clk) begin
    ref_acc_q <= ref_acc_d;
  end

  cckrx_clock_gate u_ref_gate (
    .clk         (clk),
    .enable      (ref_done && ref_symbol_q == 3'd0),
    .test_enable (scan_mode),
    .gclk        (ref_clk)
  );

  always_ff @(posedge ref_clk) begin
    ref_q <= ref_acc_d;
  end

  // ---------------------------------------------------------------------------
  // symbol signs
  // ---------------------------------------------------------------------------
  // The sign of Re(z_m * conj(z_0)) takes two cycles, with the multiplier
  // split at bit 6 of the reference.
  logic                     mult_go_q;
  logic [2:0]               mult_symbol_q;
  logic                     mult_sum_go_q;
  logic [2:0]               mult_sum_symbol_q;
  logic signed [18:0]       part_high_q [2];
  logic signed [18:0]       part_low_q [2];
  logic                     dot_negative;
  logic [7:0]               symbol_neg_q;
  logic                     mult_clk;

  cckrx_clock_gate u_mult_gate (
    .clk         (clk),
    .enable      (mult_go_q),
    .test_enable (scan_mode),
    .gclk        (mult_clk)
  );

  always_ff @(posedge mult_clk) begin
    for (int p = 0; p < 2; p++) begin
      part_high_q[p] <= ref_acc_q[p] * $signed(ref_q[p][CORR_W-1:6]);
      part_low_q[p] <= ref_acc_q[p] * $signed({1'b0, ref_q[p][5:0]});
    end
  end

  assign dot_negative = ((26'(part_high_q[0]) + 26'(part_high_q[1])) <<< 6)
                        + 26'(part_low_q[0])
                        + 26'(part_low_q[1])
                        < 26'sd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mult_sum_go_q <= 1'b0;
    end else begin
      mult_sum_go_q <= mult_go_q;
    end
  end

  always_ff @(posedge clk) begin
    mult_symbol_q <= ref_symbol_q;
    mult_sum_symbol_q <= mult_symbol_q;
    if (state_q == FIND_START) begin
      symbol_neg_q <= '0;
    end else if (mult_sum_go_q) begin
      symbol_neg_q[mult_sum_symbol_q] <= dot_negative;
    end
  end

  // ---------------------------------------------------------------------------
  // accumulator ring
  // ---------------------------------------------------------------------------
  // Entry 16k + 2j + p holds chain k, lag j, part p (0 I, 1 Q). During a
  // training the entries accumulate. In DIVIDE and CLEAR they shift towards
  // entry 0, which feeds the divider, and zeros come in at entry 63, so the
  // ring is clear again once the four chains are through.
  logic signed [ACC_W-1:0]  ring_q [RING];
  logic [N_TAPS-1:0]        lag_valid_q;
  logic [N_TAPS-1:0]        lag_negate_q;
  logic [N_TAPS-1:0]        lag_clk;
  logic                     ring_shift;

  assign ring_shift = state_q == CLEAR || (state_q == DIVIDE && step_q < 7'(ENTRIES));

  always_ff @(posedge clk) begin
    if (state_q == FIND_START) begin
      lag_valid_q <= '0;
    end else if (launch) begin
      lag_valid_q <= {lag_valid_q[N_TAPS-2:0], applied_q < 7'(REF_SAMPLES)};
    end
  end

  // Each lag carries its Barker sign times the symbol sign known so far. A
  // symbol sign decided later flips the lags that hold that symbol, so the
  // accumulators read a plain register.
  logic [N_TAPS-1:0]        lag_negate_d;

  always_comb begin
    for (int j = 0; j < N_TAPS; j++) begin
      logic [2:0] symbol;
      logic       negate;
      if (!launch) begin
        symbol = lag_symbol_q[j];
        negate = lag_negate_q[j];
      end else if (j == 0) begin
        symbol = apply_symbol_q;
        negate = BARKER_NEG[apply_chip_q] ^ symbol_neg_q[apply_symbol_q];
      end else begin
        symbol = lag_symbol_q[j-1];
        negate = lag_negate_q[j-1];
      end
      lag_negate_d[j] = negate ^ (mult_sum_go_q && symbol == mult_sum_symbol_q && dot_negative);
    end
  end

  always_ff @(posedge clk) begin
    lag_negate_q <= lag_negate_d;
  end

  // a lag clocks only when it shifts or has a valid sample to add
  for (genvar j = 0; j < N_TAPS; j++) begin : g_lag_gate
    cckrx_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_shift || (apply_q && lag_valid_q[j])),
      .test_enable (scan_mode),
      .gclk        (lag_clk[j])
    );
  end

  for (genvar e = 0; e < RING; e++) begin : g_ring
    localparam int CHAIN = e / ENTRIES;
    localparam int LAG = (e / 2) % N_TAPS;
    localparam int PART = e % 2;

    logic signed [ACC_W-1:0] entry_q;
    logic signed [ACC_W-1:0] sample;
    logic                    negate;

    // a subtraction adds the inverted sample with a carry in
    assign sample = ACC_W'($signed(apply_data_q[16*CHAIN + 8*PART +: 8]));
    assign negate = lag_negate_q[LAG];

    always_ff @(posedge lag_clk[LAG]) begin
      if (ring_shift) begin
        if (e == RING - 1) begin
          entry_q <= '0;
        end else begin
          entry_q <= ring_q[(e + 1) % RING];
        end
      end else begin
        entry_q <= entry_q + (sample ^ {ACC_W{negate}}) + ACC_W'(negate);
      end
    end

    assign ring_q[e] = entry_q;
  end

  // ---------------------------------------------------------------------------
  // sidelobe sums
  // ---------------------------------------------------------------------------
  // Entries 0 to 15 hold the next chain. In SUM step t, sum[q][p] adds lag
  // 2t + q, part p, so after four steps it holds the lags of parity q.
  logic signed [SUM_W-1:0]  sum_q [2][2];
  logic signed [ACC_W-1:0]  sum_operand [2][2];
  logic                     sum_clk;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int p = 0; p < 2; p++) begin
        sum_operand[q][p] = '0;
        for (int t = 0; t < 4; t++) begin
          if (step_q[1:0] == 2'(t)) begin
            sum_operand[q][p] = ring_q[4*t + 2*q + p];
          end
        end
      end
    end
  end

  cckrx_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (state_q == SUM),
    .test_enable (scan_mode),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int p = 0; p < 2; p++) begin
        sum_q[q][p] <= (step_q[1:0] == 2'd0 ? '0 : sum_q[q][p]) + SUM_W'(sum_operand[q][p]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // division by 726
  // ---------------------------------------------------------------------------
  // g = floor((n + 363) / 726) with n = 10 A + sum. We take
  // v = (n + 363 + 181 * 726) >> 1, which is never negative, then
  // g = floor(9v * 41083 / 2^27) - 181 with 41083 = 5 * 2^13 + 123, and the
  // low product 123 * 9v drops its 13 lowest bits. This is exact for every
  // 18-bit n, as the unit test checks. The Q part leaves negated, for the
  // conjugate of the taps.
  function automatic logic [17:0] divide_offset(input logic signed [17:0] numerator);
    return 18'((19'(numerator) + 19'd131769) >> 1);
  endfunction

  function automatic logic [20:0] divide_nine(input logic [17:0] half);
    return {half, 3'b000} + 21'(half);
  endfunction

  function automatic logic [22:0] divide_five(input logic [20:0] nine);
    return {nine, 2'b00} + 23'(nine);
  endfunction

  function automatic logic [14:0] divide_high(input logic [20:0] nine);
    return 15'(({nine, 7'b0000000} - 28'({nine, 2'b00}) - 28'(nine)) >> 13);
  endfunction

  function automatic logic [8:0] divide_quotient(input logic [22:0] five, input logic [14:0] high);
    return 9'((five + 23'(high)) >> 14);
  endfunction

  function automatic logic [8:0] divide_gain(input logic [8:0] quotient, input logic part);
    return part ? 9'd181 - quotient : quotient - 9'd181;
  endfunction

  logic signed [ACC_W-1:0]  head;
  logic signed [SUM_W-1:0]  correction;
  logic signed [17:0]       numerator;
  logic [17:0]              half_q;
  logic [20:0]              nine_q;
  logic [22:0]              five_q;
  logic [14:0]              high_q;
  logic [8:0]               quotient_q;
  logic                     divide_clk;

  assign head = ring_q[0];
  assign correction = sum_q[step_q[1]][step_q[0]];
  assign numerator = (18'(head) <<< 3) + (18'(head) <<< 1) + 18'(correction);

  cckrx_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (state_q == DIVIDE),
    .test_enable (scan_mode),
    .gclk        (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    half_q <= divide_offset(numerator);
    nine_q <= divide_nine(half_q);
    five_q <= divide_five(nine_q);
    high_q <= divide_high(nine_q);
    quotient_q <= divide_quotient(five_q, high_q);
  end

  // ---------------------------------------------------------------------------
  // tap words
  // ---------------------------------------------------------------------------
  // Entry 2j + p of the chain leaves the divider in DIVIDE step 2j + p + 4.
  // Tap i is conj(g[7 - i]) * 256, saturated.
  logic [8:0]               gain_q [ENTRIES];
  logic                     gain_clk;

  cckrx_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (state_q == DIVIDE && step_q >= 7'd4),
    .test_enable (scan_mode),
    .gclk        (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    gain_q[ENTRIES-1] <= divide_gain(quotient_q, step_q[0]);
    for (int i = 0; i < ENTRIES - 1; i++) begin
      gain_q[i] <= gain_q[i+1];
    end
  end

  function automatic logic [TAP_W-1:0] tap_value(input logic [8:0] gain);
    if (gain[8] != gain[7]) begin
      return gain[8] ? 16'h8000 : 16'h7FFF;
    end
    return {gain[7:0], 8'h00};
  endfunction

  always_comb begin
    for (int i = 0; i < N_TAPS; i++) begin
      wr_data[32*i +: 16] = tap_value(gain_q[2*(N_TAPS - 1 - i)]);
      wr_data[32*i + 16 +: 16] = tap_value(gain_q[2*(N_TAPS - 1 - i) + 1]);
    end
  end

  assign wr_chain = word_q;
  assign wr_first = word_q == 2'd0;

  // ---------------------------------------------------------------------------
  // angle of the reference, by the rule of the decision engine
  // ---------------------------------------------------------------------------
  logic [3:0]               angle;

  cckrx_angle16 #(.W(CORR_W)) u_angle (
    .clk   (clk),
    .re    (ref_q[0]),
    .im    (ref_q[1]),
    .angle (angle)
  );

  // ---------------------------------------------------------------------------
  // control
  // ---------------------------------------------------------------------------
  state_t                   state_d;
  logic                     sw_valid_q;
  logic [3:0]               sw_chan_q;
  logic [IDX_W-1:0]         sw_chip_q;
  logic [3:0]               sw_angle_q;
  logic                     switch_clk;

  always_comb begin
    state_d = state_q;
    case (state_q)
      CLEAR: begin
        if (step_q == 7'(RING - 1)) begin
          state_d = IDLE;
        end
      end

      IDLE: begin
        if (take) begin
          state_d = WAIT_BEAT;
        end
      end

      WAIT_BEAT: begin
        if (active_beat) begin
          state_d = FIND_START;
        end
      end

      FIND_START: begin
        if (symbol_ahead) begin
          state_d = COLLECT;
        end else if (count_q == deadline_q) begin
          state_d = IDLE;
        end
      end

      COLLECT: begin
        if (applied_q == 7'(SAMPLES) && !apply_q) begin
          state_d = SUM;
        end
      end

      SUM: begin
        if (step_q == 7'd3) begin
          state_d = DIVIDE;
        end
      end

      DIVIDE: begin
        if (step_q == 7'(ENTRIES + 3)) begin
          state_d = WRITE;
        end
      end

      // a word once offered is held until taken, even when cancelled
      WRITE: begin
        if (wr_ready) begin
          if (drop_q || cancel) begin
            state_d = CLEAR;
          end else if (word_q == 2'd3) begin
            state_d = FIND_SWITCH;
          end else begin
            state_d = SUM;
          end
        end
      end

      FIND_SWITCH: begin
        if (symbol_ahead) begin
          state_d = IDLE;
        end
      end

      default: begin
        state_d = CLEAR;
      end
    endcase

    // the accumulators are clear before COLLECT and after the last chain
    if (cancel && (state_q == WAIT_BEAT || state_q == FIND_START || state_q == FIND_SWITCH)) begin
      state_d = IDLE;
    end else if (cancel && state_q != WRITE) begin
      state_d = CLEAR;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CLEAR;
      step_q <= '0;
      wr_valid <= 1'b0;
      sw_valid_q <= 1'b0;
      mult_go_q <= 1'b0;
    end else begin
      state_q <= state_d;
      if (state_d != state_q) begin
        step_q <= '0;
      end else begin
        step_q <= step_q + 7'd1;
      end
      wr_valid <= state_d == WRITE;
      sw_valid_q <= state_q == FIND_SWITCH && state_d == IDLE && !cancel && !switch_late;
      mult_go_q <= ref_done && ref_symbol_q != 3'd0;
    end
  end

  // the word count qualifies the port, so it is defined from reset on
  always_ff @(posedge clk) begin
    if (!rst_n || state_q == COLLECT) begin
      word_q <= '0;
    end else if (state_q == WRITE && wr_ready) begin
      word_q <= word_q + 2'd1;
    end
  end

  // per training
  always_ff @(posedge clk) begin
    if (take) begin
      active_q <= pick_q;
      chain_q <= pick_chain;
      symbol_q <= pick_chip;
      deadline_q <= pick_long ? 7'(LONG_DEADLINE) : 7'(SHORT_DEADLINE);
    end

    if (state_q == WAIT_BEAT) begin
      count_q <= '0;
    end else if (state_q == FIND_START && !symbol_ahead) begin
      symbol_q <= symbol_q + IDX_W'(11);
      count_q <= count_q + 7'd1;
    end else if (state_q == FIND_START) begin
      first_raw_q <= symbol_q - IDX_W'(7);
    end

    if (state_q == COLLECT) begin
      drop_q <= 1'b0;
    end else if (state_q == WRITE && cancel) begin
      drop_q <= 1'b1;
    end

    if (take) begin
      limit_q <= pick_chip + IDX_W'(SWITCH_REACH);
    end else if (move_q && move_chan_q == active_q) begin
      limit_q <= move_chip_q + IDX_W'(SWITCH_REACH);
    end

    // the switch search starts at the symbol after the six
    if (state_q == WRITE) begin
      symbol_q <= first_raw_q + IDX_W'(7 + REF_SAMPLES);
    end else if (state_q == FIND_SWITCH && !symbol_ahead) begin
      symbol_q <= symbol_q + IDX_W'(11);
    end
  end

  cckrx_clock_gate u_switch_gate (
    .clk         (clk),
    .enable      (state_q == FIND_SWITCH),
    .test_enable (scan_mode),
    .gclk        (switch_clk)
  );

  always_ff @(posedge switch_clk) begin
    sw_chan_q <= active_q;
    sw_chip_q <= symbol_q;
    sw_angle_q <= 4'd0 - angle;
  end

  assign sw_valid = sw_valid_q;
  assign sw_chan = sw_chan_q;
  assign sw_chip = sw_chip_q;
  assign sw_angle = sw_angle_q;

endmodule
