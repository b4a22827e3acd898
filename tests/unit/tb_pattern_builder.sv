// Pattern builder against patterns computed here from known taps
module tb_pattern_builder;
  import cckrx_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  sweep_done;
  logic                  rebuild_valid = 1'b0;
  logic [3:0]            rebuild_chan = '0;
  logic                  tap_valid;
  logic                  tap_ready = 1'b0;
  logic [3:0]            tap_chan;
  logic [1:0]            tap_chain;
  logic                  tap_rvalid = 1'b0;
  logic [TAP_WORD_W-1:0] tap_rdata = '0;
  logic                  pat_valid;
  logic                  pat_ready_in = 1'b0;
  logic [2:0]            pat_bank;
  logic [5:0]            pat_addr;
  logic                  pat_we;
  logic [255:0]          pat_wdata;
  logic                  pat_rvalid = 1'b0;
  logic [255:0]          pat_rdata = '0;
  logic [N_CHAN-1:0]     pat_ready;

  cckrx_pattern_builder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sweep_done    (sweep_done),
    .rebuild_valid (rebuild_valid),
    .rebuild_chan  (rebuild_chan),
    .tap_valid     (tap_valid),
    .tap_ready     (tap_ready),
    .tap_chan      (tap_chan),
    .tap_chain     (tap_chain),
    .tap_rvalid    (tap_rvalid),
    .tap_rdata     (tap_rdata),
    .pat_valid     (pat_valid),
    .pat_ready_in  (pat_ready_in),
    .pat_bank      (pat_bank),
    .pat_addr      (pat_addr),
    .pat_we        (pat_we),
    .pat_wdata     (pat_wdata),
    .pat_rvalid    (pat_rvalid),
    .pat_rdata     (pat_rdata),
    .pat_ready     (pat_ready)
  );

  always #1 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int errors = 0;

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
  // tap store and pattern table stand-ins
  // ---------------------------------------------------------------------------
  logic [TAP_WORD_W-1:0] taps [N_CHAN][4];
  logic [255:0]          table_mem [5][64];
  int                    tap_ready_percent = 50;
  int                    pat_ready_percent = 50;
  int                    read_delay = 2;
  int                    writes_seen = 0;
  int                    tap_reads_seen = 0;

  // read data only in the cycle after acceptance, other cycles carry noise
  always @(posedge clk) begin
    tap_ready <= $urandom_range(99) < tap_ready_percent;
    tap_rvalid <= tap_valid && tap_ready;
    if (tap_valid && tap_ready) begin
      tap_rdata <= taps[tap_chan][tap_chain];
      tap_reads_seen++;
    end else begin
      tap_rdata <= {8{$urandom()}};
    end
  end

  logic [255:0] read_pipe [4];
  logic [3:0]   read_valid_pipe = '0;

  always @(posedge clk) begin
    pat_ready_in <= $urandom_range(99) < pat_ready_percent;
    read_valid_pipe <= {read_valid_pipe[2:0], 1'b0};
    for (int i = 3; i > 0; i--) begin
      read_pipe[i] <= read_pipe[i-1];
    end
    if (pat_valid && pat_ready_in) begin
      if (pat_bank > 3'd4) begin
        error($sformatf("bank %0d out of range", pat_bank));
      end else if (pat_we) begin
        table_mem[pat_bank][pat_addr] <= pat_wdata;
        writes_seen++;
      end else begin
        read_pipe[0] <= table_mem[pat_bank][pat_addr];
        read_valid_pipe[0] <= 1'b1;
      end
    end
    pat_rvalid <= read_valid_pipe[read_delay - 1];
    pat_rdata <= read_valid_pipe[read_delay - 1] ? read_pipe[read_delay - 1] : {8{$urandom()}};
  end

  // ---------------------------------------------------------------------------
  // expected patterns
  // ---------------------------------------------------------------------------
  // chips of the codeword for phi1 = 0, in quarter turns
  function automatic int chip_phase(input int codeword, input int chip);
    int p2 = codeword & 3;
    int p3 = (codeword >> 2) & 3;
    int p4 = (codeword >> 4) & 3;
    int phases [8] = '{p2 + p3 + p4, p3 + p4, p2 + p4, p4 + 2, p2 + p3, p3, p2 + 2, 0};
    return phases[chip] % 4;
  endfunction

  function automatic longint tap_part(input logic [TAP_WORD_W-1:0] word, input int tap, input int part);
    return longint'($signed(word[32*tap + 16*part +: 16]));
  endfunction

  function automatic int saturate14(input longint value);
    if (value > 8191) begin
      return 8191;
    end
    if (value < -8192) begin
      return -8192;
    end
    return int'(value);
  endfunction

  function automatic logic [83:0] expected_entry(input int chan, input int codeword);
    longint post_re [8];
    longint post_im [8];
    logic [83:0] entry;
    for (int d = 1; d <= 7; d++) begin
      longint sum_re = 0;
      longint sum_im = 0;
      for (int k = 0; k < 4; k++) begin
        for (int i = d; i <= 7; i++) begin
          longint ar = tap_part(taps[chan][k], i, 0);
          longint ai = tap_part(taps[chan][k], i, 1);
          longint br = tap_part(taps[chan][k], i - d, 0);
          longint bi = tap_part(taps[chan][k], i - d, 1);
          sum_re += ar * br + ai * bi;
          sum_im += ai * br - ar * bi;
        end
      end
      post_re[d] = (sum_re + (64'sd1 <<< 17)) >>> 18;
      post_im[d] = (sum_im + (64'sd1 <<< 17)) >>> 18;
    end
    for (int t = 0; t < 3; t++) begin
      longint p_re = 0;
      longint p_im = 0;
      for (int i = t + 1; i <= 7; i++) begin
        int d = 8 + t - i;
        case (chip_phase(codeword, i))
          0: begin p_re += post_re[d]; p_im += post_im[d]; end
          1: begin p_re -= post_im[d]; p_im += post_re[d]; end
          2: begin p_re -= post_re[d]; p_im -= post_im[d]; end
          default: begin p_re += post_im[d]; p_im -= post_re[d]; end
        endcase
      end
      entry[28*t +: 14] = 14'(saturate14(p_re));
      entry[28*t + 14 +: 14] = 14'(saturate14(p_im));
    end
    return entry;
  endfunction

  // ---------------------------------------------------------------------------
  // tap sets
  // ---------------------------------------------------------------------------
  function automatic logic [TAP_WORD_W-1:0] trained_word(input int seed);
    logic [TAP_WORD_W-1:0] word;
    for (int i = 0; i < 8; i++) begin
      int re = $urandom_range(256) - 128;
      int im = $urandom_range(256) - 128;
      if (i == 7 - (seed % 3)) begin
        re = 120;
      end
      word[32*i +: 16] = re == 128 ? 16'h7FFF : 16'(re * 256);
      word[32*i + 16 +: 16] = im == 128 ? 16'h7FFF : 16'(im * 256);
    end
    return word;
  endfunction

  function automatic logic [TAP_WORD_W-1:0] random_word();
    logic [TAP_WORD_W-1:0] word;
    word = {8{$urandom()}};
    return word;
  endfunction

  function automatic logic [TAP_WORD_W-1:0] extreme_word(input int kind);
    logic [TAP_WORD_W-1:0] word;
    for (int i = 0; i < 16; i++) begin
      word[16*i +: 16] = kind == 0 ? 16'h8000 : (i % 2 == 0 ? 16'h7FFF : 16'h8000);
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // helpers
  // ---------------------------------------------------------------------------
  logic [83:0] golden [N_CHAN][64];
  logic        golden_set [N_CHAN];

  // stimulus changes on the falling edge, away from the sampling edge
  task automatic post_rebuild(input int chan);
    @(negedge clk);
    rebuild_valid = 1'b1;
    rebuild_chan = 4'(chan);
    @(negedge clk);
    rebuild_valid = 1'b0;
  endtask

  task automatic wait_ready(input int chan, input int limit);
    int cycles = 0;
    while (!pat_ready[chan] && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (!pat_ready[chan]) begin
      error($sformatf("channel %0d not ready after %0d cycles", chan, limit));
    end
  endtask

  task automatic record(input int chan);
    for (int cw = 0; cw < 64; cw++) begin
      golden[chan][cw] = expected_entry(chan, cw);
    end
    golden_set[chan] = 1'b1;
  endtask

  // every slot of every word: built channels hold their patterns, the rest zero
  task automatic check_table();
    for (int bank = 0; bank < 5; bank++) begin
      for (int cw = 0; cw < 64; cw++) begin
        logic [255:0] word = table_mem[bank][cw];
        if (word[255:252] != 4'd0) begin
          error($sformatf("bank %0d word %0d: spare bits set", bank, cw));
        end
        for (int slot = 0; slot < 3; slot++) begin
          int chan = 3 * bank + slot;
          logic [83:0] want = '0;
          if (chan < N_CHAN && golden_set[chan]) begin
            want = golden[chan][cw];
          end
          if (word[84*slot +: 84] != want) begin
            error($sformatf("bank %0d word %0d slot %0d: got %h want %h",
                            bank, cw, slot, word[84*slot +: 84], want));
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // scenarios
  // ---------------------------------------------------------------------------
  initial begin
    for (int bank = 0; bank < 5; bank++) begin
      for (int cw = 0; cw < 64; cw++) begin
        table_mem[bank][cw] = {8{$urandom()}};
      end
    end
    for (int c = 0; c < N_CHAN; c++) begin
      golden_set[c] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        taps[c][k] = random_word();
      end
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // sweep
    begin
      int cycles;
      cycles = 0;
      while (!sweep_done && cycles < 5000) begin
        @(posedge clk);
        cycles++;
        if (pat_ready != '0) begin
          error("pattern ready during the sweep");
        end
      end
      if (!sweep_done) begin
        error("sweep did not finish");
      end
      repeat (4) @(posedge clk);
      if (writes_seen != 320) begin
        error($sformatf("sweep wrote %0d words, want 320", writes_seen));
      end
      check_table();
      report("sweep");
    end

    // trained taps, channel 4 (bank 1, slot 1)
    for (int k = 0; k < 4; k++) begin
      taps[4][k] = trained_word(k);
    end
    post_rebuild(4);
    @(posedge clk);
    if (pat_ready[4]) begin
      error("ready before the rebuild");
    end
    wait_ready(4, 20000);
    record(4);
    check_table();
    report("trained taps");

    // neighbours in the same word keep their slots
    for (int k = 0; k < 4; k++) begin
      taps[3][k] = trained_word(k + 1);
      taps[5][k] = trained_word(k + 2);
    end
    post_rebuild(5);
    post_rebuild(3);
    wait_ready(3, 40000);
    wait_ready(5, 40000);
    record(3);
    record(5);
    check_table();
    report("shared word");

    // full-range taps saturate both the post-cursors and the patterns
    for (int k = 0; k < 4; k++) begin
      taps[12][k] = random_word();
      taps[0][k] = extreme_word(k % 2);
    end
    post_rebuild(12);
    post_rebuild(0);
    wait_ready(12, 40000);
    wait_ready(0, 40000);
    record(12);
    record(0);
    check_table();
    report("saturation");

    // Two taps on every chain make P0 = c[1] = 4 * 32767 * B / 2^18 rounded,
    // which lands on the pattern limits 8191 and -8192 and one step beyond.
    begin
      static int chans [4] = '{6, 8, 1, 2};
      static int second [4] = '{16382, -16384, 16384, -16386};
      static logic [13:0] want [4] = '{14'h1FFF, 14'h2000, 14'h1FFF, 14'h2000};
      for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < 4; k++) begin
          taps[chans[n]][k] = '0;
          taps[chans[n]][k][32*7 +: 16] = 16'sd32767;
          taps[chans[n]][k][32*6 +: 16] = 16'(second[n]);
        end
        post_rebuild(chans[n]);
      end
      for (int n = 0; n < 4; n++) begin
        wait_ready(chans[n], 80000);
        record(chans[n]);
        if (golden[chans[n]][0][13:0] != want[n]) begin
          error($sformatf("limit taps of channel %0d give %h", chans[n], golden[chans[n]][0][13:0]));
        end
      end
    end
    check_table();
    report("pattern limits");

    // a second request during the rebuild reruns it with the new taps
    for (int k = 0; k < 4; k++) begin
      taps[7][k] = trained_word(k + 5);
    end
    post_rebuild(7);
    repeat (600) @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      taps[7][k] = trained_word(k + 7);
    end
    post_rebuild(7);
    begin
      int cycles;
      bit early;
      int reads_before;
      cycles = 0;
      early = 0;
      reads_before = tap_reads_seen;
      while (!pat_ready[7] && cycles < 40000) begin
        @(posedge clk);
        cycles++;
      end
      record(7);
      for (int cw = 0; cw < 64; cw++) begin
        if (table_mem[7 / 3][cw][84 * (7 % 3) +: 84] != golden[7][cw]) begin
          early = 1;
        end
      end
      if (early) begin
        error("ready with patterns of the old taps");
      end
      if (tap_reads_seen - reads_before < 28) begin
        error("second rebuild did not read the taps again");
      end
    end
    check_table();
    report("rebuild during rebuild");

    // slow ports
    tap_ready_percent = 5;
    pat_ready_percent = 10;
    read_delay = 4;
    for (int k = 0; k < 4; k++) begin
      taps[10][k] = trained_word(k + 3);
    end
    post_rebuild(10);
    wait_ready(10, 200000);
    record(10);
    check_table();
    report("slow ports");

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
