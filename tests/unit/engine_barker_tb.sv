// Barker correlator: DBPSK and DQPSK decisions, sector edges of the angle, search statistics
module engine_barker_tb;

  localparam int BARKER [11] = '{1, -1, 1, 1, -1, 1, 1, 1, -1, -1, -1};

  // sector cuts of the first quadrant as (x, y) pairs
  localparam int CUT_X [4] = '{256, 256, 171, 51};
  localparam int CUT_Y [4] = '{51, 171, 256, 256};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  logic [31:0] window [11];
  logic        win_valid;
  logic        win_search;
  logic [3:0]  win_offset;
  logic        win_dqpsk;
  logic [3:0]  win_reference;
  logic        search_clear;
  logic        search_finish;
  logic [3:0]  detect_ratio;
  logic [15:0] detect_min;
  logic        search_done;
  logic [3:0]  search_offset;
  logic        search_candidate;
  logic        sym_valid;
  logic [3:0]  sym_angle;
  logic [1:0]  sym_bits;
  logic        busy;

  cckrx_barker u_barker (
    .clk              (clk),
    .rst_n            (rst_n),
    .window           (window),
    .win_valid        (win_valid),
    .win_search       (win_search),
    .win_symbol       (!win_search),
    .win_offset       (win_offset),
    .win_dqpsk        (win_dqpsk),
    .win_reference    (win_reference),
    .search_clear     (search_clear),
    .search_finish    (search_finish),
    .detect_ratio     (detect_ratio),
    .detect_min       (detect_min),
    .search_done      (search_done),
    .search_offset    (search_offset),
    .search_candidate (search_candidate),
    .sym_valid        (sym_valid),
    .sym_angle        (sym_angle),
    .sym_bits         (sym_bits),
    .busy             (busy)
  );

  // ---------------------------------------------------------------------------
  // reference
  // ---------------------------------------------------------------------------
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

  longint corr_re;
  longint corr_im;

  task automatic correlate();
    corr_re = 0;
    corr_im = 0;
    for (int c = 0; c < 11; c++) begin
      corr_re += BARKER[c] * longint'(signed'(window[c][15:0]));
      corr_im += BARKER[c] * longint'(signed'(window[c][31:16]));
    end
  endtask

  int errors = 0;
  int decisions = 0;
  int searches = 0;
  int candidates = 0;

  // one symbol window, checked when its decision comes out
  task automatic decide(input bit dqpsk, input int reference);
    int angle;
    int difference;
    int quarter;
    logic [1:0] bits;
    correlate();
    angle = angle16(corr_re, corr_im);
    difference = (angle - reference) & 15;
    if (dqpsk) begin
      quarter = ((difference + 2) >> 2) & 3;
      bits = quarter == 0 ? 2'b00 : quarter == 1 ? 2'b10 : quarter == 2 ? 2'b11 : 2'b01;
    end else begin
      bits = {1'b0, difference >= 5 && difference <= 11};
    end
    win_valid = 1'b1;
    win_search = 1'b0;
    win_dqpsk = dqpsk;
    win_reference = 4'(reference);
    @(negedge clk);
    win_valid = 1'b0;
    while (!sym_valid) @(negedge clk);
    decisions++;
    if (sym_angle != 4'(angle) || sym_bits != bits) begin
      errors++;
      $error("corr (%0d, %0d): angle %0d bits %b, expected %0d %b", corr_re, corr_im, sym_angle, sym_bits,
             angle, bits);
    end
  endtask

  // a correlation placed exactly, through chip 0 alone
  task automatic exact(input int re, input int im);
    for (int c = 0; c < 11; c++) window[c] = '0;
    window[0] = {16'(im), 16'(re)};
    decide(1'b1, int'($urandom_range(0, 15)));
  endtask

  // symbols of known phase in noise
  task automatic symbol(input int turns16, input int amplitude, input int noise, input bit dqpsk);
    real angle;
    int base_re;
    int base_im;
    angle = 6.283185307179586 * real'(turns16) / 16.0;
    base_re = int'(real'(amplitude) * $cos(angle));
    base_im = int'(real'(amplitude) * $sin(angle));
    for (int c = 0; c < 11; c++) begin
      window[c] = {16'(BARKER[c] * base_im + int'($urandom_range(0, 2 * noise)) - noise),
                   16'(BARKER[c] * base_re + int'($urandom_range(0, 2 * noise)) - noise)};
    end
    decide(dqpsk, int'($urandom_range(0, 15)));
  endtask

  // one search block of random windows, with an offset that may stand out
  task automatic search(input int standout, input int ratio, input int minimum);
    longint sums [11];
    longint total;
    longint largest;
    int best;
    bit candidate;
    detect_ratio = 4'(ratio);
    detect_min = 16'(minimum);
    search_clear = 1'b1;
    @(negedge clk);
    search_clear = 1'b0;
    for (int o = 0; o < 11; o++) sums[o] = 0;
    for (int j = 0; j < 64; j++) begin
      int scale;
      int offset;
      offset = (j + 3) % 11;
      scale = (offset == standout) ? 30000 : int'($urandom_range(0, 3)) * 900;
      for (int c = 0; c < 11; c++) begin
        window[c] = {16'(int'($urandom_range(0, 2 * scale / 11)) - scale / 11),
                     16'(int'($urandom_range(0, 2 * scale / 11)) - scale / 11)};
      end
      correlate();
      sums[offset] += metric_of(corr_re, corr_im);
      win_valid = 1'b1;
      win_search = 1'b1;
      win_offset = 4'(offset);
      @(negedge clk);
    end
    win_valid = 1'b0;
    repeat (6) @(negedge clk);
    search_finish = 1'b1;
    @(negedge clk);
    search_finish = 1'b0;
    while (!search_done) @(negedge clk);

    total = 0;
    largest = -1;
    best = 0;
    for (int o = 0; o < 11; o++) begin
      total += sums[o];
      if (sums[o] > largest) begin
        largest = sums[o];
        best = o;
      end
    end
    candidate = 11 * largest >= ratio * total && largest >= minimum;
    searches++;
    candidates += int'(candidate);
    if (search_offset != 4'(best) || search_candidate != candidate) begin
      errors++;
      $error("search offset %0d candidate %0d, expected %0d %0d", search_offset, search_candidate, best,
             candidate);
    end
  endtask

  initial begin
    win_valid = 1'b0;
    win_search = 1'b0;
    win_offset = '0;
    win_dqpsk = 1'b0;
    win_reference = '0;
    search_clear = 1'b0;
    search_finish = 1'b0;
    detect_ratio = 4'd4;
    detect_min = 16'd64;
    for (int c = 0; c < 11; c++) window[c] = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // sector edges in every quadrant, on and one step off each cut
    for (int k = 1; k < 40; k += 13) begin
      for (int e = 0; e < 4; e++) begin
        for (int delta = -1; delta <= 1; delta++) begin
          exact(k * CUT_X[e], k * CUT_Y[e] + delta);
          exact(-k * CUT_X[e], k * CUT_Y[e] + delta);
          exact(-k * CUT_X[e], -k * CUT_Y[e] - delta);
          exact(k * CUT_X[e], -k * CUT_Y[e] - delta);
        end
      end
    end
    exact(0, 0);
    exact(1000, 0);
    exact(0, 1000);
    exact(-1000, 0);
    exact(0, -1000);
    exact(-32768, 0);
    exact(0, -32768);

    // symbols of every sixteenth, DBPSK and DQPSK, and random chips
    for (int n = 0; n < 400; n++) begin
      symbol(n % 16, 3000, 400, n % 2 == 1);
    end
    for (int n = 0; n < 200; n++) begin
      for (int c = 0; c < 11; c++) window[c] = $urandom;
      decide(n % 2 == 1, int'($urandom_range(0, 15)));
    end

    // search blocks, some with a strong offset and thresholds on both sides
    for (int n = 0; n < 24; n++) begin
      search(n % 3 == 0 ? 11 : int'($urandom_range(0, 10)), int'($urandom_range(1, 15)),
             n % 4 == 0 ? 65535 : int'($urandom_range(0, 1000)));
    end

    if (candidates == 0 || candidates == searches) begin
      errors++;
      $error("search thresholds never split: %0d candidates in %0d blocks", candidates, searches);
    end
    if (errors == 0) begin
      $display("PASS engine_barker: %0d decisions, %0d search blocks (%0d candidates)", decisions, searches,
               candidates);
    end else begin
      $display("FAIL engine_barker: %0d errors", errors);
    end
    $finish;
  end

endmodule
