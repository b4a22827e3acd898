// Tap trainer on a synthetic two-path channel, against taps computed here
module tb_tap_trainer;
  import cckrx_pkg::*;

  localparam int LENGTH = 6000;
  localparam int CANDIDATES = 100;

  // A symbol starts PEAK_LAG chips after its main path, and the training
  // window opens 7 chips before the start, so the main path sits at lag 2.
  localparam int PEAK_LAG = 5;
  localparam int REFERENCE_LAG = 7 - PEAK_LAG;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  scan_mode = 1'b0;
  logic [N_CHAN-1:0]     train_enable = '1;
  logic [N_CHAN-1:0]     long_sync = '0;
  logic                  beat_valid = 1'b0;
  logic [3:0]            beat_chan = '0;
  logic [IDX_W-1:0]      beat_index = '0;
  logic [63:0]           beat_data = '0;
  logic                  det_valid = 1'b0;
  logic [3:0]            det_chan = '0;
  logic [1:0]            det_chain = '0;
  logic [IDX_W-1:0]      det_sym_chip = '0;
  logic                  release_valid = 1'b0;
  logic [3:0]            release_chan = '0;
  logic                  psdu_valid = 1'b0;
  logic [3:0]            psdu_chan = '0;
  logic [IDX_W-1:0]      psdu_chip = '0;
  logic                  miss_valid = 1'b0;
  logic [3:0]            miss_chan = '0;
  logic                  wr_valid;
  logic                  wr_ready = 1'b0;
  logic                  wr_first;
  logic [1:0]            wr_chain;
  logic [TAP_WORD_W-1:0] wr_data;
  logic                  sw_valid;
  logic [3:0]            sw_chan;
  logic [IDX_W-1:0]      sw_chip;
  logic [3:0]            sw_angle;

  cckrx_tap_trainer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .train_enable  (train_enable),
    .long_sync     (long_sync),
    .beat_valid    (beat_valid),
    .beat_chan     (beat_chan),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .det_valid     (det_valid),
    .det_chan      (det_chan),
    .det_chain     (det_chain),
    .det_sym_chip  (det_sym_chip),
    .release_valid (release_valid),
    .release_chan  (release_chan),
    .psdu_valid    (psdu_valid),
    .psdu_chan     (psdu_chan),
    .psdu_chip     (psdu_chip),
    .miss_valid    (miss_valid),
    .miss_chan     (miss_chan),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_first      (wr_first),
    .wr_chain      (wr_chain),
    .wr_data       (wr_data),
    .sw_valid      (sw_valid),
    .sw_chan       (sw_chan),
    .sw_chip       (sw_chip),
    .sw_angle      (sw_angle)
  );

  always #1 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic report(input string name);
    if (errors == 0) begin
      $display("PASS %s", name);
      passed++;
    end else begin
      $display("FAIL %s (%0d errors)", name, errors);
      failed++;
    end
    errors = 0;
  endtask

  task automatic error(input string text);
    if (errors < 10) begin
      $display("  error: %s", text);
    end
    errors++;
  endtask

  // ---------------------------------------------------------------------------
  // received samples: Barker DBPSK through a main path and one echo
  // ---------------------------------------------------------------------------
  // A negative delay puts the echo ahead of the main path.
  int          barker [11] = '{1, -1, 1, 1, -1, 1, 1, 1, -1, -1, -1};
  int          main_re [4] = '{50, -30, 20, -48};
  int          main_im [4] = '{10, 40, -45, -12};
  int          echo_re [4] = '{12, -8, 15, -10};
  int          echo_im [4] = '{-9, 14, 6, -11};
  int          echo_delays [N_CHAN] = '{1, 2, -1, 3, 5, 4, 1, -2, 2, 3, -1, 1, 4};
  int          echo_delay [N_CHAN];
  int          symbol_sign [N_CHAN][LENGTH / 11 + 1];
  logic [63:0] samples [N_CHAN][LENGTH];

  function automatic int clamp8(input int value);
    return value > 127 ? 127 : value < -128 ? -128 : value;
  endfunction

  // Symbol m covers chips 11m to 11m + 10 of the main path.
  task automatic make_channel(input int chan, input int delay, input int noise, input int echo_scale);
    int sign [LENGTH / 11 + 1];
    echo_delay[chan] = delay;
    sign[0] = 1;
    for (int m = 1; m <= LENGTH / 11; m++) begin
      sign[m] = $urandom_range(1) == 1 ? -sign[m-1] : sign[m-1];
    end
    symbol_sign[chan] = sign;
    for (int n = 0; n < LENGTH; n++) begin
      int now = sign[n / 11] * barker[n % 11];
      int late = n >= delay && n - delay < LENGTH ? sign[(n - delay) / 11] * barker[(n - delay) % 11] : 0;
      for (int k = 0; k < 4; k++) begin
        int re = main_re[k] * now + echo_scale * echo_re[k] * late + $urandom_range(2 * noise) - noise;
        int im = main_im[k] * now + echo_scale * echo_im[k] * late + $urandom_range(2 * noise) - noise;
        samples[chan][n][16*k +: 16] = {8'(clamp8(im)), 8'(clamp8(re))};
      end
    end
  endtask

  function automatic int sample_re(input int chan, input int chain, input int n);
    return int'($signed(samples[chan][n][16*chain +: 8]));
  endfunction

  function automatic int sample_im(input int chan, input int chain, input int n);
    return int'($signed(samples[chan][n][16*chain + 8 +: 8]));
  endfunction

  // ---------------------------------------------------------------------------
  // expected result for a first training symbol start s0
  // ---------------------------------------------------------------------------
  logic [TAP_WORD_W-1:0] expect_words [4];
  int                    expect_gain_re [4][8];
  int                    expect_gain_im [4][8];
  int                    expect_angle;
  int                    reference_re;
  int                    reference_im;

  function automatic int floor_divide(input int value, input int divisor);
    int quotient = value / divisor;
    if (value % divisor != 0 && value < 0) begin
      quotient--;
    end
    return quotient;
  endfunction

  function automatic logic [15:0] tap16(input int value);
    int scaled = value * 256;
    scaled = scaled > 32767 ? 32767 : scaled < -32768 ? -32768 : scaled;
    return 16'(scaled);
  endfunction

  // The angle rule of the decision engine, in sixteenths of a turn. The value
  // is mirrored into the first quadrant and cut at the slopes 51/256, 171/256,
  // 256/171 and 256/51; a point on a cut stays with the sector nearer the axis.
  function automatic int angle16(input int re, input int im);
    int x = re < 0 ? -re : re;
    int y = im < 0 ? -im : im;
    int sector = 0;
    if (256 * y > 51 * x) begin
      sector++;
    end
    if (256 * y > 171 * x) begin
      sector++;
    end
    if (171 * y > 256 * x) begin
      sector++;
    end
    if (51 * y > 256 * x) begin
      sector++;
    end
    if (re < 0 && im >= 0) begin
      return 8 - sector;
    end
    if (re < 0) begin
      return 8 + sector;
    end
    if (im < 0) begin
      return (16 - sector) % 16;
    end
    return sector;
  endfunction

  // away from the sector edges the rule is the nearest sixteenth of a turn
  task automatic check_angle_rule();
    real turns = $atan2(real'(reference_im), real'(reference_re)) * 8.0 / 3.14159265358979;
    real fraction = turns - $floor(turns);
    int nearest = (int'($floor(turns + 0.5)) + 32) % 16;
    if (fraction < 0.45 || fraction > 0.55) begin
      if (angle16(reference_re, reference_im) != nearest) begin
        error($sformatf("angle of %0d %0d is %0d, nearest sixteenth %0d",
                        reference_re, reference_im, angle16(reference_re, reference_im), nearest));
      end
    end
  endtask

  // g = floor((10 A[j] + sum of A[e] over the lags e of j's parity + 363) / 726)
  task automatic compute_expected(input int chan, input int chain, input int s0);
    int z_re [4][6][8];
    int z_im [4][6][8];
    int sign [6];
    int first = s0 - 7;
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 6; m++) begin
        for (int j = 0; j < 8; j++) begin
          z_re[k][m][j] = 0;
          z_im[k][m][j] = 0;
          for (int c = 0; c < 11; c++) begin
            z_re[k][m][j] += barker[c] * sample_re(chan, k, first + 11 * m + c + j);
            z_im[k][m][j] += barker[c] * sample_im(chan, k, first + 11 * m + c + j);
          end
        end
      end
    end
    reference_re = z_re[chain][0][REFERENCE_LAG];
    reference_im = z_im[chain][0][REFERENCE_LAG];
    for (int m = 0; m < 6; m++) begin
      int dot = z_re[chain][m][REFERENCE_LAG] * reference_re + z_im[chain][m][REFERENCE_LAG] * reference_im;
      sign[m] = dot >= 0 ? 1 : -1;
    end
    for (int k = 0; k < 4; k++) begin
      int sum_re [8];
      int sum_im [8];
      int parity_re [2] = '{0, 0};
      int parity_im [2] = '{0, 0};
      for (int j = 0; j < 8; j++) begin
        sum_re[j] = 0;
        sum_im[j] = 0;
        for (int m = 0; m < 6; m++) begin
          sum_re[j] += sign[m] * z_re[k][m][j];
          sum_im[j] += sign[m] * z_im[k][m][j];
        end
        parity_re[j % 2] += sum_re[j];
        parity_im[j % 2] += sum_im[j];
      end
      for (int j = 0; j < 8; j++) begin
        expect_gain_re[k][j] = floor_divide(10 * sum_re[j] + parity_re[j % 2] + 363, 726);
        expect_gain_im[k][j] = floor_divide(10 * sum_im[j] + parity_im[j % 2] + 363, 726);
      end
      for (int i = 0; i < 8; i++) begin
        expect_words[k][32*i +: 16] = tap16(expect_gain_re[k][7 - i]);
        expect_words[k][32*i + 16 +: 16] = tap16(-expect_gain_im[k][7 - i]);
      end
    end
    expect_angle = (16 - angle16(reference_re, reference_im)) % 16;
  endtask

  // ---------------------------------------------------------------------------
  // beats
  // ---------------------------------------------------------------------------
  // Each cycle one of the listed channels may send its next sample; a burst
  // channel sends every cycle. beat_edge records the edge that drives a beat.
  int  next_index [N_CHAN];
  int  beat_edge [N_CHAN][LENGTH];
  bit  sending [N_CHAN];
  int  send_percent = 40;
  int  burst_chan = -1;
  int  quiet_chan = -1;
  int  force_chan = -1;

  always @(posedge clk) begin
    beat_valid <= 1'b0;
    if (rst_n) begin
      int chan;
      chan = -1;
      if (force_chan >= 0) begin
        chan = force_chan;
        force_chan = -1;
      end else if (burst_chan >= 0) begin
        chan = burst_chan;
      end else if ($urandom_range(99) < send_percent) begin
        int tries;
        tries = 0;
        chan = $urandom_range(N_CHAN - 1);
        while (!sending[chan] && tries < 20) begin
          chan = $urandom_range(N_CHAN - 1);
          tries++;
        end
        if (!sending[chan] || chan == quiet_chan) begin
          chan = -1;
        end
      end
      if (chan >= 0 && next_index[chan] < LENGTH) begin
        beat_valid <= 1'b1;
        beat_chan <= 4'(chan);
        beat_index <= 16'(next_index[chan]);
        beat_data <= samples[chan][next_index[chan]];
        beat_edge[chan][next_index[chan]] = cycle + 1;
        next_index[chan]++;
      end
    end
  end

  // newest index of the channel that the trainer had sampled by an edge
  function automatic int latest_by(input int chan, input int edge_cycle);
    int latest = -1;
    for (int n = 0; n < next_index[chan]; n++) begin
      if (beat_edge[chan][n] <= edge_cycle) begin
        latest = n;
      end
    end
    return latest;
  endfunction

  // ---------------------------------------------------------------------------
  // tap port and switch monitor
  // ---------------------------------------------------------------------------
  int                    ready_percent = 100;
  logic [TAP_WORD_W-1:0] words_seen [$];
  int                    first_seen [$];
  int                    chain_seen [$];
  int                    switch_chan [$];
  int                    switch_chip [$];
  int                    switch_angle [$];
  int                    switch_edge [$];

  always @(posedge clk) begin
    wr_ready <= $urandom_range(99) < ready_percent;
    if (wr_valid && wr_ready) begin
      words_seen.push_back(wr_data);
      first_seen.push_back(int'(wr_first));
      chain_seen.push_back(int'(wr_chain));
    end
    if (sw_valid) begin
      switch_chan.push_back(int'(sw_chan));
      switch_chip.push_back(int'(sw_chip));
      switch_angle.push_back(int'(sw_angle));
      switch_edge.push_back(cycle);
    end
  end

  // ---------------------------------------------------------------------------
  // helpers
  // ---------------------------------------------------------------------------
  // stimulus changes on the falling edge, away from the sampling edge
  task automatic detect(input int chan, input int chain, input int symbol_chip);
    @(negedge clk);
    det_valid = 1'b1;
    det_chan = 4'(chan);
    det_chain = 2'(chain);
    det_sym_chip = 16'(symbol_chip);
    @(negedge clk);
    det_valid = 1'b0;
  endtask

  task automatic release_channel(input int chan);
    @(negedge clk);
    release_valid = 1'b1;
    release_chan = 4'(chan);
    @(negedge clk);
    release_valid = 1'b0;
  endtask

  task automatic grid_miss(input int chan);
    @(negedge clk);
    miss_valid = 1'b1;
    miss_chan = 4'(chan);
    @(negedge clk);
    miss_valid = 1'b0;
  endtask

  task automatic report_psdu(input int chan, input int chip);
    @(negedge clk);
    psdu_valid = 1'b1;
    psdu_chan = 4'(chan);
    psdu_chip = 16'(chip);
    @(negedge clk);
    psdu_valid = 1'b0;
  endtask

  task automatic set_long(input int chan, input bit long);
    @(negedge clk);
    long_sync[chan] = long;
  endtask

  task automatic set_training(input int chan, input bit enable);
    @(negedge clk);
    train_enable[chan] = enable;
  endtask

  task automatic wait_switches(input int count, input int limit);
    int cycles = 0;
    while (switch_chan.size() < count && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (switch_chan.size() < count) begin
      error($sformatf("%0d switch posts after %0d cycles, want %0d", switch_chan.size(), limit, count));
    end
  endtask

  task automatic clear_records();
    words_seen.delete();
    first_seen.delete();
    chain_seen.delete();
    switch_chan.delete();
    switch_chip.delete();
    switch_angle.delete();
    switch_edge.delete();
  endtask

  // four recorded words from base against the expected ones
  function automatic bit words_match(input int base);
    for (int k = 0; k < 4; k++) begin
      if (words_seen[base + k] != expect_words[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // the candidate start det_chip + 11m whose taps match, or -1
  task automatic find_training(input int chan, input int chain, input int det_chip, input int base,
                               output int found);
    found = -1;
    for (int m = 0; m < CANDIDATES && found < 0; m++) begin
      compute_expected(chan, chain, det_chip + 11 * m);
      if (words_match(base)) begin
        found = m;
      end
    end
  endtask

  // word order, first flag and the switch post of one training
  task automatic check_training(input int chan, input int base, input int post, input int s0);
    for (int k = 0; k < 4; k++) begin
      if (chain_seen[base + k] != k) begin
        error($sformatf("word %0d carries chain %0d", k, chain_seen[base + k]));
      end
      if (first_seen[base + k] != (k == 0 ? 1 : 0)) begin
        error($sformatf("word %0d first flag %0d", k, first_seen[base + k]));
      end
    end
    if (switch_chan[post] != chan) begin
      error($sformatf("switch for channel %0d, want %0d", switch_chan[post], chan));
    end else begin
      // The trainer registers beats once more, and the post leaves one edge
      // after its decision: the decision knew the beats up to three edges back.
      int latest = latest_by(chan, switch_edge[post] - 3);
      int want = s0 + 66;
      while (want < latest + 11) begin
        want += 11;
      end
      if (switch_chip[post] != want) begin
        error($sformatf("switch chip %0d, want %0d (latest beat %0d)", switch_chip[post], want, latest));
      end
      if (switch_angle[post] != expect_angle) begin
        error($sformatf("switch angle %0d, want %0d (reference %0d %0d)",
                        switch_angle[post], expect_angle, reference_re, reference_im));
      end
      check_angle_rule();
    end
  endtask

  // The estimate follows the channel, times the sign of the symbol that the
  // reference lag lines up with: the main path at lag 2 and the echo at 2 plus
  // its delay. The correction leaves a bias of at most h / 40, and a path at an
  // odd distance leaks up to h / 8.6 through the neighbouring symbols, so each
  // part may be off by 2 plus a seventh of both paths.
  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  task automatic check_channel(input int chan, input int s0);
    int sign = symbol_sign[chan][(s0 - PEAK_LAG) / 11];
    int echo_lag = REFERENCE_LAG + echo_delay[chan];
    for (int k = 0; k < 4; k++) begin
      int limit_re = 2 + (magnitude(main_re[k]) + magnitude(echo_re[k])) / 7;
      int limit_im = 2 + (magnitude(main_im[k]) + magnitude(echo_im[k])) / 7;
      for (int j = 0; j < 8; j++) begin
        int want_re = sign * (j == REFERENCE_LAG ? main_re[k] : j == echo_lag ? echo_re[k] : 0);
        int want_im = sign * (j == REFERENCE_LAG ? main_im[k] : j == echo_lag ? echo_im[k] : 0);
        int off_re = expect_gain_re[k][j] - want_re;
        int off_im = expect_gain_im[k][j] - want_im;
        if (magnitude(off_re) > limit_re || magnitude(off_im) > limit_im) begin
          error($sformatf("chain %0d lag %0d estimate %0d %0d, channel %0d %0d",
                          k, j, expect_gain_re[k][j], expect_gain_im[k][j], want_re, want_im));
        end
      end
    end
  endtask

  task automatic wait_index(input int chan, input int index);
    while (next_index[chan] < index) begin
      @(posedge clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // scenarios
  // ---------------------------------------------------------------------------
  initial begin
    int found;
    int s0;
    int latest;
    int det_chip;

    for (int c = 0; c < N_CHAN; c++) begin
      next_index[c] = 0;
      sending[c] = 1'b0;
      make_channel(c, echo_delays[c], c % 3, 1);
    end
    sending[2] = 1'b1;
    sending[4] = 1'b1;
    sending[7] = 1'b1;
    sending[9] = 1'b1;

    // the divider against floor division for every 18-bit numerator
    for (int n = -(1 << 17); n < (1 << 17); n++) begin
      logic [17:0] half;
      logic [20:0] nine;
      logic [8:0]  quotient;
      int          want;
      half = dut.divide_offset(18'(n));
      nine = dut.divide_nine(half);
      quotient = dut.divide_quotient(dut.divide_five(nine), dut.divide_high(nine));
      want = floor_divide(n + 363, 726);
      if (int'($signed(dut.divide_gain(quotient, 1'b0))) != want
          || int'($signed(dut.divide_gain(quotient, 1'b1))) != -want) begin
        error($sformatf("numerator %0d gives %0d and %0d, want %0d", n,
                        $signed(dut.divide_gain(quotient, 1'b0)), $signed(dut.divide_gain(quotient, 1'b1)), want));
      end
    end
    report("divider");

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // One channel on an idle trainer. The channel is quiet around the start
    // but for one beat, so the start rule can be checked exactly.
    wait_index(2, 300);
    quiet_chan = 2;
    repeat (4) @(posedge clk);
    latest = next_index[2];
    det_chip = 11 * (latest / 11 - 3) + PEAK_LAG;
    detect(2, 1, det_chip);
    repeat (50) @(posedge clk);
    force_chan = 2;
    repeat (60) @(posedge clk);
    quiet_chan = -1;
    wait_switches(1, 20000);
    if (switch_chan.size() == 1 && words_seen.size() == 4) begin
      s0 = det_chip;
      while (s0 < latest + 11) begin
        s0 += 11;
      end
      compute_expected(2, 1, s0);
      if (!words_match(0)) begin
        error("tap words differ from the expected training");
        find_training(2, 1, det_chip, 0, found);
        if (found >= 0) begin
          error($sformatf("they match the training at %0d instead of %0d", det_chip + 11 * found, s0));
        end
        compute_expected(2, 1, s0);
      end
      check_training(2, 0, 0, s0);
      check_channel(2, s0);
    end else begin
      error($sformatf("%0d words and %0d posts", words_seen.size(), switch_chan.size()));
    end
    report("single channel");
    clear_records();

    // every beat of the channel in consecutive cycles, tap port mostly busy
    ready_percent = 20;
    wait_index(7, 400);
    latest = next_index[7] - 1;
    burst_chan = 7;
    detect(7, 3, 11 * 36 + PEAK_LAG);
    wait_switches(1, 20000);
    burst_chan = -1;
    ready_percent = 100;
    if (switch_chan.size() == 1 && words_seen.size() == 4) begin
      find_training(7, 3, 11 * 36 + PEAK_LAG, 0, found);
      if (found < 0) begin
        error("tap words match no training start");
      end else begin
        s0 = 11 * 36 + PEAK_LAG + 11 * found;
        if (s0 < latest + 11) begin
          error($sformatf("training starts at %0d, before the beat margin %0d", s0, latest + 11));
        end
        check_training(7, 0, 0, s0);
        check_channel(7, s0);
      end
    end else begin
      error($sformatf("%0d words and %0d posts", words_seen.size(), switch_chan.size()));
    end
    report("back-to-back beats");
    clear_records();

    // Channels 9 and 4 are detected while channel 2 trains. Channel 4 goes
    // next, and channel 9, detected ahead of its samples, is still in time.
    begin
      int det2;
      int det4;
      int det9;
      det2 = 11 * (next_index[2] / 11 - 1) + PEAK_LAG;
      detect(2, 0, det2);
      repeat (20) @(posedge clk);
      det9 = 11 * (next_index[9] / 11 + 10) + PEAK_LAG;
      det4 = 11 * (next_index[4] / 11 + 2) + PEAK_LAG;
      detect(9, 3, det9);
      detect(4, 2, det4);
      wait_switches(3, 60000);
      if (switch_chan.size() == 3 && words_seen.size() == 12) begin
        if (switch_chan[0] != 2 || switch_chan[1] != 4 || switch_chan[2] != 9) begin
          error($sformatf("order %0d %0d %0d, want 2 4 9", switch_chan[0], switch_chan[1], switch_chan[2]));
        end
        find_training(2, 0, det2, 0, found);
        if (found < 0) begin
          error("channel 2 words match no training start");
        end else begin
          check_training(2, 0, 0, det2 + 11 * found);
        end
        find_training(4, 2, det4, 4, found);
        if (found < 0) begin
          error("channel 4 words match no training start");
        end else begin
          check_training(4, 4, 1, det4 + 11 * found);
        end
        find_training(9, 3, det9, 8, found);
        if (found < 0) begin
          error("channel 9 words match no training start");
        end else begin
          check_training(9, 8, 2, det9 + 11 * found);
        end
      end else begin
        error($sformatf("%0d words and %0d posts", words_seen.size(), switch_chan.size()));
      end
    end
    report("queue");
    clear_records();

    // Channel 4 goes first and trains for about 8 symbols, while channel 9,
    // short and 4 symbols from its deadline, waits and is never trained.
    detect(4, 0, 11 * (next_index[4] / 11) + PEAK_LAG - 11 * 12);
    detect(9, 0, 11 * (next_index[9] / 11) + PEAK_LAG - 11 * 11);
    wait_switches(1, 20000);
    repeat (3000) @(posedge clk);
    if (switch_chan.size() != 1 || words_seen.size() != 4) begin
      error($sformatf("%0d words and %0d posts, want 4 and 1", words_seen.size(), switch_chan.size()));
    end else if (switch_chan[0] != 4) begin
      error($sformatf("post for channel %0d", switch_chan[0]));
    end
    report("deadline");
    clear_records();

    // A short channel 20 symbols after its detection is not trained on an
    // idle trainer.
    release_channel(9);
    detect(9, 1, 11 * (next_index[9] / 11) + PEAK_LAG - 11 * 20);
    repeat (3000) @(posedge clk);
    if (words_seen.size() != 0 || switch_chan.size() != 0) begin
      error($sformatf("%0d words and %0d posts, want none", words_seen.size(), switch_chan.size()));
    end
    report("short not extended");
    clear_records();

    // The same channel with its long SYNC seen is trained, on a start
    // within its 88 symbols.
    det_chip = 11 * (next_index[9] / 11) + PEAK_LAG - 11 * 20;
    detect(9, 1, det_chip);
    set_long(9, 1'b1);
    wait_switches(1, 20000);
    if (switch_chan.size() == 1 && words_seen.size() == 4) begin
      find_training(9, 1, det_chip, 0, found);
      if (found < 0) begin
        error("channel 9 words match no training start");
      end else if (found < 20 || found >= 88) begin
        error($sformatf("channel 9 trained on symbol %0d after its detection", found));
      end else begin
        check_training(9, 0, 0, det_chip + 11 * found);
      end
    end else begin
      error($sformatf("%0d words and %0d posts", words_seen.size(), switch_chan.size()));
    end
    release_channel(9);
    set_long(9, 1'b0);
    report("long extended");
    clear_records();

    // A long channel past all 88 symbols is dropped.
    detect(9, 1, 11 * (next_index[9] / 11) + PEAK_LAG - 11 * 90);
    set_long(9, 1'b1);
    repeat (3000) @(posedge clk);
    if (words_seen.size() != 0 || switch_chan.size() != 0) begin
      error($sformatf("%0d words and %0d posts, want none", words_seen.size(), switch_chan.size()));
    end
    release_channel(9);
    set_long(9, 1'b0);
    report("long deadline");
    clear_records();

    // While channel 2 trains, channel 4 is detected 10 symbols ahead of its
    // samples and then channel 9 three symbols behind. Channel 9 has the
    // earlier deadline and goes first, although 4 is lower and came first.
    begin
      int det2;
      int det4;
      int det9;
      det2 = 11 * (next_index[2] / 11) + PEAK_LAG;
      detect(2, 0, det2);
      repeat (20) @(posedge clk);
      det4 = 11 * (next_index[4] / 11 + 10) + PEAK_LAG;
      det9 = 11 * (next_index[9] / 11 - 3) + PEAK_LAG;
      detect(4, 2, det4);
      detect(9, 3, det9);
      wait_switches(3, 60000);
      if (switch_chan.size() == 3 && words_seen.size() == 12) begin
        if (switch_chan[0] != 2 || switch_chan[1] != 9 || switch_chan[2] != 4) begin
          error($sformatf("order %0d %0d %0d, want 2 9 4", switch_chan[0], switch_chan[1], switch_chan[2]));
        end
        find_training(9, 3, det9, 4, found);
        if (found < 0) begin
          error("channel 9 words match no training start");
        end else begin
          check_training(9, 4, 1, det9 + 11 * found);
        end
        find_training(4, 2, det4, 8, found);
        if (found < 0) begin
          error("channel 4 words match no training start");
        end else begin
          check_training(4, 8, 2, det4 + 11 * found);
        end
      end else begin
        error($sformatf("%0d words and %0d posts", words_seen.size(), switch_chan.size()));
      end
    end
    report("earliest deadline first");
    clear_records();

    // Channel 9 waits behind channel 2 past its 16 symbols and is kept. Its
    // long SYNC is reported later, and it is trained then.
    begin
      int det9;
      int waited;
      detect(2, 0, 11 * (next_index[2] / 11) + PEAK_LAG);
      repeat (20) @(posedge clk);
      det9 = 11 * (next_index[9] / 11 - 10) + PEAK_LAG;
      detect(9, 1, det9);
      wait_index(9, det9 + 11 * 20);
      waited = switch_chan.size();
      set_long(9, 1'b1);
      wait_switches(2, 60000);
      if (waited != 1) begin
        error($sformatf("%0d posts before the long SYNC, want 1", waited));
      end
      if (switch_chan.size() == 2 && words_seen.size() == 8) begin
        if (switch_chan[0] != 2 || switch_chan[1] != 9) begin
          error($sformatf("order %0d %0d, want 2 9", switch_chan[0], switch_chan[1]));
        end
        find_training(9, 1, det9, 4, found);
        if (found < 0) begin
          error("channel 9 words match no training start");
        end else begin
          check_training(9, 4, 1, det9 + 11 * found);
        end
      end else begin
        error($sformatf("%0d words and %0d posts", words_seen.size(), switch_chan.size()));
      end
      release_channel(9);
      set_long(9, 1'b0);
    end
    report("long wait");
    clear_records();

    // a release during the collection ends it, and the queue goes on
    detect(2, 1, 11 * (next_index[2] / 11) + PEAK_LAG);
    detect(9, 2, 11 * (next_index[9] / 11) + PEAK_LAG);
    wait_index(2, next_index[2] + 30);
    release_channel(2);
    wait_switches(1, 20000);
    repeat (2000) @(posedge clk);
    if (switch_chan.size() != 1 || words_seen.size() != 4) begin
      error($sformatf("%0d words and %0d posts, want 4 and 1", words_seen.size(), switch_chan.size()));
    end else if (switch_chan[0] != 9) begin
      error($sformatf("post for channel %0d", switch_chan[0]));
    end
    report("release");
    clear_records();

    // a release while a word waits on the port: that word goes, no more follow
    ready_percent = 0;
    detect(4, 1, 11 * (next_index[4] / 11) + PEAK_LAG);
    while (!wr_valid) begin
      @(posedge clk);
    end
    release_channel(4);
    repeat (20) @(posedge clk);
    ready_percent = 100;
    repeat (3000) @(posedge clk);
    if (words_seen.size() != 1 || switch_chan.size() != 0) begin
      error($sformatf("%0d words and %0d posts, want 1 and 0", words_seen.size(), switch_chan.size()));
    end
    report("release during writes");
    clear_records();

    // A long channel whose PSDU starts 30 symbols after its detection, 20
    // symbols back, is no longer taken, although its 88 symbols still run.
    det_chip = 11 * (next_index[9] / 11) + PEAK_LAG - 11 * 20;
    detect(9, 1, det_chip);
    report_psdu(9, det_chip + 11 * 30);
    set_long(9, 1'b1);
    repeat (3000) @(posedge clk);
    if (words_seen.size() != 0 || switch_chan.size() != 0) begin
      error($sformatf("%0d words and %0d posts, want none", words_seen.size(), switch_chan.size()));
    end
    release_channel(9);
    set_long(9, 1'b0);
    report("PSDU bound on the take");
    clear_records();

    // With its PSDU 40 symbols after the detection the same channel is
    // trained, and it switches in its header.
    det_chip = 11 * (next_index[9] / 11) + PEAK_LAG - 11 * 20;
    detect(9, 1, det_chip);
    report_psdu(9, det_chip + 11 * 40);
    set_long(9, 1'b1);
    wait_switches(1, 20000);
    if (switch_chan.size() == 1 && words_seen.size() == 4) begin
      find_training(9, 1, det_chip, 0, found);
      if (found < 0) begin
        error("channel 9 words match no training start");
      end else begin
        check_training(9, 0, 0, det_chip + 11 * found);
      end
      if (switch_chip[0] > det_chip + 11 * 39) begin
        error($sformatf("switch chip %0d after the last header symbol %0d", switch_chip[0], det_chip + 11 * 39));
      end
    end else begin
      error($sformatf("%0d words and %0d posts", words_seen.size(), switch_chan.size()));
    end
    release_channel(9);
    set_long(9, 1'b0);
    report("PSDU bound kept");
    clear_records();

    // A PSDU reported during the collection, 6 symbols after the detection,
    // drops the switch after the words are written, and the trainer goes on
    // with the next channel.
    det_chip = 11 * (next_index[2] / 11) + PEAK_LAG;
    detect(2, 0, det_chip);
    wait_index(2, det_chip + 22);
    report_psdu(2, det_chip + 11 * 6);
    detect(4, 1, 11 * (next_index[4] / 11) + PEAK_LAG + 11 * 8);
    wait_switches(1, 40000);
    if (words_seen.size() != 8 || switch_chan.size() != 1) begin
      error($sformatf("%0d words and %0d posts, want 8 and 1", words_seen.size(), switch_chan.size()));
    end else if (switch_chan[0] != 4) begin
      error($sformatf("post for channel %0d, want 4", switch_chan[0]));
    end
    release_channel(2);
    release_channel(4);
    report("PSDU bound on the switch");
    clear_records();

    // A grid miss of a waiting channel leaves it waiting and the training in
    // progress alone. One of the channel in training stops it during the
    // collection, and the channel is trained again on symbols that start
    // after the miss.
    begin
      int det2;
      int miss_index;
      det2 = 11 * (next_index[2] / 11) + PEAK_LAG;
      detect(2, 0, det2);
      detect(4, 1, 11 * (next_index[4] / 11) + PEAK_LAG + 11 * 8);
      wait_index(2, det2 + 22);
      grid_miss(4);
      wait_switches(2, 60000);
      if (switch_chan.size() != 2 || words_seen.size() != 8 || switch_chan[0] != 2 || switch_chan[1] != 4) begin
        error($sformatf("%0d words and %0d posts after a miss of waiting channel 4, want 8 and 2, for 2 then 4",
                        words_seen.size(), switch_chan.size()));
      end
      release_channel(2);
      release_channel(4);
      clear_records();

      det2 = 11 * (next_index[2] / 11) + PEAK_LAG;
      detect(2, 0, det2);
      wait_index(2, det2 + 22);
      miss_index = next_index[2];
      grid_miss(2);
      wait_switches(1, 40000);
      repeat (3000) @(posedge clk);
      if (switch_chan.size() != 1 || words_seen.size() != 4) begin
        error($sformatf("%0d words and %0d posts after a miss of channel 2, want 4 and 1",
                        words_seen.size(), switch_chan.size()));
      end else begin
        find_training(2, 0, det2, 0, found);
        if (found < 0) begin
          error("channel 2 words match no training start");
        end else if (det2 + 11 * found - 7 < miss_index) begin
          error($sformatf("channel 2 trained from chip %0d, before the miss at beat %0d",
                          det2 + 11 * found - 7, miss_index));
        end else begin
          check_training(2, 0, 0, det2 + 11 * found);
        end
      end
      release_channel(2);
    end
    report("grid miss");
    clear_records();

    // training disabled: a detection is ignored, and clearing the bit cancels
    set_training(7, 1'b0);
    detect(7, 0, 11 * (next_index[7] / 11) + PEAK_LAG);
    repeat (3000) @(posedge clk);
    set_training(7, 1'b1);
    detect(7, 0, 11 * (next_index[7] / 11) + PEAK_LAG);
    wait_index(7, next_index[7] + 30);
    set_training(7, 1'b0);
    repeat (3000) @(posedge clk);
    set_training(7, 1'b1);
    if (words_seen.size() != 0 || switch_chan.size() != 0) begin
      error($sformatf("%0d words and %0d posts, want none", words_seen.size(), switch_chan.size()));
    end
    report("training disabled");
    clear_records();

    // References close to every sector edge, in all four quadrants. The main
    // path of the locked chain sets the reference, so it is changed before
    // each training of channel 11, which has no echo and no noise.
    begin
      static int edge_re [5] = '{50, 45, 67, 30, 10};
      static int edge_im [5] = '{10, 30, 100, 45, 50};
      int saved_re;
      int saved_im;
      saved_re = main_re[0];
      saved_im = main_im[0];
      sending[11] = 1'b1;
      for (int e = 0; e < 10; e++) begin
        int re;
        int im;
        int rotated;
        re = edge_re[e % 5];
        im = edge_im[e % 5];
        for (int turn = 0; turn < (e + e / 5) % 4; turn++) begin
          rotated = -im;
          im = re;
          re = rotated;
        end
        main_re[0] = re;
        main_im[0] = im;
        make_channel(11, 1, 0, 0);
        clear_records();
        det_chip = 11 * (next_index[11] / 11) + PEAK_LAG;
        detect(11, 0, det_chip);
        wait_switches(1, 20000);
        if (switch_chan.size() == 1 && words_seen.size() == 4) begin
          find_training(11, 0, det_chip, 0, found);
          if (found < 0) begin
            error($sformatf("edge case %0d: words match no training start", e));
          end else begin
            check_training(11, 0, 0, det_chip + 11 * found);
          end
        end else begin
          error($sformatf("edge case %0d: %0d words and %0d posts", e, words_seen.size(), switch_chan.size()));
        end
      end
      main_re[0] = saved_re;
      main_im[0] = saved_im;
      sending[11] = 1'b0;
    end
    report("angle edges");
    clear_records();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
