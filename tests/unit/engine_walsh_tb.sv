// Canceller and fast Walsh correlator against a direct 64-codeword correlation
module engine_walsh_tb;

  localparam int FOLD_W = 18;
  localparam int RUNS = 120;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // ---------------------------------------------------------------------------
  // pattern memories, read only here, data held while ce is low
  // ---------------------------------------------------------------------------
  logic [4:0]   pat_ram_ce;
  logic [4:0]   pat_ram_we;
  logic [5:0]   pat_ram_addr [5];
  logic [255:0] pat_ram_wdata [5];
  logic [255:0] pat_ram_rdata [5];
  logic [255:0] pat_mem [5][64];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 5; b++) begin
      if (pat_ram_ce[b]) begin
        pat_ram_rdata[b] <= pat_mem[b][pat_ram_addr[b]];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // units
  // ---------------------------------------------------------------------------
  logic [3:0]  chan;
  logic        read;
  logic        capture;
  logic        cancel;
  logic        compute;
  logic [31:0] chips [8];
  logic signed [FOLD_W-1:0] fold01_re;
  logic signed [FOLD_W-1:0] fold01_im;
  logic signed [FOLD_W-1:0] fold23_re;
  logic signed [FOLD_W-1:0] fold23_im;
  logic        bld_ready;
  logic        bld_rvalid;
  logic [255:0] bld_rdata;

  logic        preset;
  logic [5:0]  preset_codeword;
  logic [1:0]  preset_quadrant;
  logic [3:0]  preset_angle;
  logic        rate_5m5;
  logic        start;
  logic        odd;
  logic [3:0]  angle_shift;
  logic        decision_valid;
  logic [5:0]  codeword;
  logic [1:0]  quadrant;
  logic        sym_valid;
  logic [7:0]  sym_bits;
  logic [3:0]  sym_angle;
  logic        busy;

  cckrx_isi_cancel #(.FOLD_W(FOLD_W)) u_isi (
    .clk           (clk),
    .rst_n         (rst_n),
    .chan          (chan),
    .read          (read),
    .codeword      (codeword),
    .capture       (capture),
    .cancel        (cancel),
    .compute       (compute),
    .quadrant      (quadrant),
    .chips         (chips[0:3]),
    .fold01_re     (fold01_re),
    .fold01_im     (fold01_im),
    .fold23_re     (fold23_re),
    .fold23_im     (fold23_im),
    .pat_ram_ce    (pat_ram_ce),
    .pat_ram_we    (pat_ram_we),
    .pat_ram_addr  (pat_ram_addr),
    .pat_ram_wdata (pat_ram_wdata),
    .pat_ram_rdata (pat_ram_rdata),
    .bld_valid     (1'b0),
    .bld_ready     (bld_ready),
    .bld_bank      (3'd0),
    .bld_addr      (6'd0),
    .bld_we        (1'b0),
    .bld_wdata     ('0),
    .bld_rvalid    (bld_rvalid),
    .bld_rdata     (bld_rdata)
  );

  cckrx_walsh #(.FOLD_W(FOLD_W)) u_walsh (
    .clk             (clk),
    .rst_n           (rst_n),
    .preset          (preset),
    .preset_codeword (preset_codeword),
    .preset_quadrant (preset_quadrant),
    .preset_angle    (preset_angle),
    .rate_5m5        (rate_5m5),
    .start           (start),
    .chips           (chips[4:7]),
    .odd             (odd),
    .angle_shift     (angle_shift),
    .fold01_re       (fold01_re),
    .fold01_im       (fold01_im),
    .fold23_re       (fold23_re),
    .fold23_im       (fold23_im),
    .decision_valid  (decision_valid),
    .codeword        (codeword),
    .quadrant        (quadrant),
    .sym_valid       (sym_valid),
    .sym_bits        (sym_bits),
    .sym_angle       (sym_angle),
    .busy            (busy)
  );

  // ---------------------------------------------------------------------------
  // reference
  // ---------------------------------------------------------------------------
  function automatic void turn(input longint re, input longint im, input int k,
                               output longint out_re, output longint out_im);
    case (k & 3)
      0: begin out_re = re; out_im = im; end
      1: begin out_re = -im; out_im = re; end
      2: begin out_re = -re; out_im = -im; end
      default: begin out_re = im; out_im = -re; end
    endcase
  endfunction

  function automatic int angle16(input longint re, input longint im);
    longint x;
    longint y;
    int s;
    x = re < 0 ? -re : re;
    y = im < 0 ? -im : im;
    s = int'(256 * y > 51 * x) + int'(256 * y > 171 * x) + int'(171 * y > 256 * x) + int'(51 * y > 256 * x);
    if (re >= 0 && im >= 0) return s & 15;
    if (re < 0 && im >= 0) return (8 - s) & 15;
    if (re < 0) return (8 + s) & 15;
    return (16 - s) & 15;
  endfunction

  function automatic longint metric_of(input longint re, input longint im);
    longint a;
    longint b;
    a = re < 0 ? -re : re;
    b = im < 0 ? -im : im;
    return a > b ? a + (b >> 2) : b + (a >> 2);
  endfunction

  function automatic bit sent_at_5m5(input int cw);
    return cw == 1 || cw == 3 || cw == 33 || cw == 35;
  endfunction

  // ---------------------------------------------------------------------------
  // stimulus
  // ---------------------------------------------------------------------------
  longint r_re [8];
  longint r_im [8];
  longint p_re [3];
  longint p_im [3];
  int     failures = 0;
  int     checked = 0;

  int     expect_cw;
  int     expect_quadrant;
  int     expect_angle;
  logic [7:0] expect_bits;
  int     prev_cw;
  int     prev_quadrant;
  int     prev_angle;

  function automatic longint draw(input int scale);
    int v;
    case (scale)
      0: v = int'($urandom_range(0, 2)) - 1;
      1: v = int'($urandom_range(0, 2000)) - 1000;
      2: v = int'($urandom_range(0, 65535)) - 32768;
      default: v = ($urandom_range(0, 1) == 0) ? -32768 : 32767;
    endcase
    return longint'(v);
  endfunction

  task automatic reference(input int scale, input bit use_isi, input bit fivefive, input bit odd_symbol,
                           input int shift);
    longint c_re;
    longint c_im;
    longint t_re;
    longint t_im;
    longint best;
    longint m;
    int e [8];
    int phi1;
    int difference;
    longint best_re;
    longint best_im;
    longint corr_re;
    longint corr_im;

    // ISI from the previous codeword, turned by its quadrant
    if (use_isi) begin
      for (int t = 0; t < 3; t++) begin
        turn(p_re[t], p_im[t], prev_quadrant, t_re, t_im);
        r_re[t] = r_re[t] - t_re;
        r_im[t] = r_im[t] - t_im;
      end
    end

    best = -1;
    expect_cw = 0;
    best_re = 0;
    best_im = 0;
    for (int cw = 0; cw < 64; cw++) begin
      int p2;
      int p3;
      int p4;
      p2 = cw & 3;
      p3 = (cw >> 2) & 3;
      p4 = (cw >> 4) & 3;
      e = '{p2 + p3 + p4, p3 + p4, p2 + p4, p4 + 2, p2 + p3, p3, p2 + 2, 0};
      corr_re = 0;
      corr_im = 0;
      for (int i = 0; i < 8; i++) begin
        turn(r_re[i], r_im[i], -e[i], t_re, t_im);
        corr_re += t_re;
        corr_im += t_im;
      end
      m = metric_of(corr_re, corr_im);
      if (fivefive && !sent_at_5m5(cw)) continue;
      if (m > best) begin
        best = m;
        expect_cw = cw;
        best_re = corr_re;
        best_im = corr_im;
      end
    end

    expect_angle = angle16(best_re, best_im);
    expect_quadrant = ((expect_angle + 2) >> 2) & 3;
    difference = (expect_angle - prev_angle - shift) & 15;
    phi1 = (((difference + 2) >> 2) + (odd_symbol ? 2 : 0)) & 3;
    case (phi1)
      0: expect_bits[1:0] = 2'b00;
      1: expect_bits[1:0] = 2'b10;
      2: expect_bits[1:0] = 2'b11;
      default: expect_bits[1:0] = 2'b01;
    endcase
    if (fivefive) begin
      expect_bits[7:2] = {4'b0000, 1'(expect_cw >> 5), 1'(expect_cw >> 1)};
    end else begin
      expect_bits[7:2] = {1'(expect_cw >> 4), 1'(expect_cw >> 5), 1'(expect_cw >> 2), 1'(expect_cw >> 3),
                          1'(expect_cw), 1'(expect_cw >> 1)};
    end
  endtask

  // one run: preset, then a chain of codewords, each fed the moment the
  // previous decision appears
  task automatic run(input int scale, input bit fivefive, input int length);
    int since;
    bit use_isi;
    bit odd_symbol;
    int shift;
    bit seen_decision;

    chan = 4'($urandom_range(0, 12));
    rate_5m5 = fivefive;
    prev_cw = int'($urandom_range(0, 63));
    prev_quadrant = int'($urandom_range(0, 3));
    prev_angle = int'($urandom_range(0, 15));

    @(negedge clk);
    preset = 1'b1;
    preset_codeword = 6'(prev_cw);
    preset_quadrant = 2'(prev_quadrant);
    preset_angle = 4'(prev_angle);
    @(negedge clk);
    preset = 1'b0;

    since = 0;
    for (int n = 0; n < length; n++) begin
      // chips and the pattern of the previous codeword
      for (int i = 0; i < 8; i++) begin
        r_re[i] = draw(scale);
        r_im[i] = draw(scale);
        chips[i] = {16'(r_im[i]), 16'(r_re[i])};
      end
      for (int t = 0; t < 3; t++) begin
        p_re[t] = longint'(int'($urandom_range(0, 16383)) - 8192);
        p_im[t] = longint'(int'($urandom_range(0, 16383)) - 8192);
        pat_mem[chan / 3][prev_cw][84 * (chan % 3) + 28 * t +: 14] = 14'(p_re[t]);
        pat_mem[chan / 3][prev_cw][84 * (chan % 3) + 28 * t + 14 +: 14] = 14'(p_im[t]);
      end
      use_isi = $urandom_range(0, 3) != 0;
      odd_symbol = 1'($urandom_range(0, 1));
      shift = ($urandom_range(0, 3) == 0) ? int'($urandom_range(0, 15)) : 0;

      // cycle 1, 2, 3
      read = 1'b1;
      @(negedge clk);
      read = 1'b0;
      capture = 1'b1;
      cancel = use_isi;
      @(negedge clk);
      capture = 1'b0;
      compute = 1'b1;
      start = 1'b1;
      odd = odd_symbol;
      angle_shift = 4'(shift);
      @(negedge clk);
      compute = 1'b0;
      start = 1'b0;
      chips = '{default: 32'hx};
      reference(scale, use_isi, fivefive, odd_symbol, shift);

      // decision, then the quadrant and bits
      seen_decision = 1'b0;
      while (!sym_valid) begin
        if (decision_valid) begin
          seen_decision = 1'b1;
          checked++;
          if (codeword != 6'(expect_cw)) begin
            failures++;
            $error("codeword %0d, expected %0d (scale %0d, 5.5 %0d)", codeword, expect_cw, scale, fivefive);
          end
        end
        @(negedge clk);
      end
      if (!seen_decision || quadrant != 2'(expect_quadrant) || sym_angle != 4'(expect_angle)
          || sym_bits != expect_bits) begin
        failures++;
        $error("quadrant %0d angle %0d bits %b, expected %0d %0d %b", quadrant, sym_angle, sym_bits,
               expect_quadrant, expect_angle, expect_bits);
      end
      prev_cw = expect_cw;
      prev_quadrant = expect_quadrant;
      prev_angle = expect_angle;
    end
    repeat (4) @(negedge clk);
  endtask

  // distance between decisions in a chain fed without gaps
  int last_decision;
  int cycle = 0;
  int gap_errors = 0;
  int chained = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic chain(input int length);
    int previous;
    chan = 4'($urandom_range(0, 12));
    rate_5m5 = 1'b0;
    @(negedge clk);
    preset = 1'b1;
    preset_codeword = 6'($urandom_range(0, 63));
    preset_quadrant = 2'($urandom_range(0, 3));
    preset_angle = 4'd0;
    @(negedge clk);
    preset = 1'b0;
    previous = -1;
    for (int n = 0; n < length; n++) begin
      for (int i = 0; i < 8; i++) begin
        chips[i] = $urandom;
      end
      read = 1'b1;
      @(negedge clk);
      read = 1'b0;
      capture = 1'b1;
      cancel = 1'b1;
      @(negedge clk);
      capture = 1'b0;
      compute = 1'b1;
      start = 1'b1;
      odd = 1'b0;
      angle_shift = 4'd0;
      @(negedge clk);
      compute = 1'b0;
      start = 1'b0;
      while (!decision_valid) @(negedge clk);
      if (previous >= 0) begin
        chained++;
        if (cycle - previous != 11) begin
          gap_errors++;
          $error("decisions %0d cycles apart", cycle - previous);
        end
      end
      previous = cycle;
    end
    repeat (8) @(negedge clk);
  endtask

  initial begin
    read = 1'b0;
    capture = 1'b0;
    cancel = 1'b0;
    compute = 1'b0;
    start = 1'b0;
    preset = 1'b0;
    odd = 1'b0;
    angle_shift = 4'd0;
    rate_5m5 = 1'b0;
    chan = 4'd0;
    for (int b = 0; b < 5; b++) begin
      for (int a = 0; a < 64; a++) begin
        pat_mem[b][a] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int k = 0; k < RUNS; k++) begin
      run(k % 4, k % 3 == 2, 4);
    end
    chain(8);

    if (checked != 4 * RUNS || chained != 7) begin
      failures++;
      $error("only %0d decisions and %0d chained gaps checked", checked, chained);
    end
    if (failures == 0 && gap_errors == 0) begin
      $display("PASS engine_walsh: %0d codewords against direct correlation, %0d chained at 11 cycles",
               checked, chained);
    end else begin
      $display("FAIL engine_walsh: %0d mismatches, %0d gap errors", failures, gap_errors);
    end
    $finish;
  end

endmodule
