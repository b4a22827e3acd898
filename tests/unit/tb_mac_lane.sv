// One MAC lane against the matched-filter sum computed here
module tb_mac_lane;

  timeunit 1ps;
  timeprecision 1ps;

  import cckrx_pkg::*;

  localparam int LANE = 3;
  localparam int LATENCY = 38;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #444 clk = ~clk;

  // slot counter and the tap port's request register, as the scheduler has them
  logic [2:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  logic                  start = 1'b0;
  logic [3:0]            job_chan = '0;
  logic [IDX_W-1:0]      job_chip = '0;
  logic [2:0]            job_residue = '0;
  logic [JOB_W-1:0]      job_samples = '0;
  logic [1:0]            job_mode = '0;
  logic [1:0]            job_chain = '0;
  logic [3:0]            job_set = '0;
  logic                  busy;
  logic [3:0]            cur_set;
  logic                  tap_rd;
  logic [5:0]            tap_addr;
  logic [TAP_WORD_W-1:0] tap_rdata;
  logic                  res_valid;
  logic [3:0]            res_chan;
  logic [IDX_W-1:0]      res_chip;
  logic [31:0]           res_data;

  cckrx_mac_lane #(.LANE(LANE)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (1'b0),
    .slot        (slot),
    .start       (start),
    .job_chan    (job_chan),
    .job_chip    (job_chip),
    .job_residue (job_residue),
    .job_samples (job_samples),
    .job_mode    (job_mode),
    .job_chain   (job_chain),
    .job_set     (job_set),
    .busy        (busy),
    .cur_set     (cur_set),
    .tap_rd      (tap_rd),
    .tap_addr    (tap_addr),
    .tap_rdata   (tap_rdata),
    .res_valid   (res_valid),
    .res_chan    (res_chan),
    .res_chip    (res_chip),
    .res_data    (res_data)
  );

  // tap store: loaded here before the run, then read through the request register
  logic                  ram_ce;
  logic                  ram_we;
  logic [5:0]            ram_addr;
  logic [TAP_WORD_W-1:0] ram_wdata;
  logic                  load_ce = 1'b0;
  logic [5:0]            load_addr = '0;
  logic [TAP_WORD_W-1:0] load_data = '0;
  logic                  port_ce_q;
  logic [5:0]            port_addr_q;

  always_ff @(posedge clk) begin
    port_ce_q <= tap_rd;
    port_addr_q <= tap_addr;
  end

  assign ram_ce = load_ce | port_ce_q;
  assign ram_we = load_ce;
  assign ram_addr = load_ce ? load_addr : port_addr_q;
  assign ram_wdata = load_data;

  cckrx_sram_64x256 u_tap_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (tap_rdata)
  );

  // ---------------------------------------------------------------------------
  // reference
  // ---------------------------------------------------------------------------
  typedef struct {
    int               chan;
    int               chip;
    logic [31:0]      result;
    int               started;
  } expect_t;

  int                    errors = 0;
  int                    checked = 0;
  int                    saturated = 0;
  int                    cycle = 0;
  expect_t               expected [$];
  logic [TAP_WORD_W-1:0] tap_words [64];

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  // y = sat16((sum over chains and taps of h * w + 2^9) >>> 10), complex
  function automatic logic [31:0] filter(input logic [15:0] window [4][8],
                                         input logic [31:0] taps [4][8]);
    longint sum_re;
    longint sum_im;
    longint h_i;
    longint h_q;
    longint w_i;
    longint w_q;
    sum_re = 0;
    sum_im = 0;
    for (int chain = 0; chain < 4; chain++) begin
      for (int tap = 0; tap < 8; tap++) begin
        h_i = longint'($signed(taps[chain][tap][15:0]));
        h_q = longint'($signed(taps[chain][tap][31:16]));
        w_i = longint'($signed(window[chain][tap][7:0]));
        w_q = longint'($signed(window[chain][tap][15:8]));
        sum_re += h_i * w_i - h_q * w_q;
        sum_im += h_i * w_q + h_q * w_i;
      end
    end
    return {saturate((sum_im + 512) >>> 10), saturate((sum_re + 512) >>> 10)};
  endfunction

  // The window goes into the job in slot order: entry 0 is x[n], entry
  // 1 + (n - i) mod 7 is x[n - i].
  function automatic logic [JOB_W-1:0] pack_job(input logic [15:0] window [4][8], input int chip);
    logic [JOB_W-1:0] job;
    int entry;
    for (int chain = 0; chain < 4; chain++) begin
      for (int tap = 0; tap < 8; tap++) begin
        entry = (tap == 0) ? 0 : 1 + ((chip - tap) % 7 + 7) % 7;
        job[(chain*8 + entry)*16 +: 16] = window[chain][tap];
      end
    end
    return job;
  endfunction

  // ---------------------------------------------------------------------------
  // results
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && res_valid) begin
      if (expected.size() == 0) begin
        fail("result with no job");
      end else begin
        if (cycle - expected[0].started != LATENCY) begin
          fail($sformatf("result %0d cycles after the start", cycle - expected[0].started));
        end
        if (res_chan != 4'(expected[0].chan) || res_chip != 16'(expected[0].chip)) begin
          fail($sformatf("result for channel %0d chip %0d, expected %0d %0d", res_chan, res_chip,
                         expected[0].chan, expected[0].chip));
        end
        if (res_data !== expected[0].result) begin
          fail($sformatf("chip %0d: %h, expected %h", expected[0].chip, res_data, expected[0].result));
        end
        void'(expected.pop_front());
        checked++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // jobs
  // ---------------------------------------------------------------------------
  int extreme = 0;

  function automatic logic [15:0] random_sample();
    logic [7:0] part_i;
    logic [7:0] part_q;
    part_i = (extreme == 1) ? 8'h80 : (extreme == 2) ? 8'h7f : 8'($urandom());
    part_q = (extreme == 1) ? 8'h80 : (extreme == 2) ? 8'h81 : 8'($urandom());
    return {part_q, part_i};
  endfunction

  // wait for this lane's slot with the lane free, start on that edge
  task automatic start_job(input int mode, input int chain, input int set, input int gap);
    logic [15:0] window [4][8];
    logic [31:0] taps [4][8];
    expect_t     job;
    int          chip;
    repeat (gap) @(negedge clk);
    while (!(slot == 3'(LANE) && !busy)) begin
      @(negedge clk);
    end
    chip = (extreme != 0) ? $urandom_range(0, 65535) : $urandom_range(65500, 65535 + 100) % 65536;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 8; i++) begin
        window[k][i] = random_sample();
        if (mode == int'(JOB_TAPS)) begin
          taps[k][i] = tap_words[set*4 + k][32*i +: 32];
        end else begin
          taps[k][i] = (k == chain && i == 5) ? 32'h0000_4000 : 32'h0;
        end
      end
    end
    job.chan = $urandom_range(0, 12);
    job.chip = chip;
    job.result = filter(window, taps);
    job.started = cycle;
    expected.push_back(job);
    if (job.result[15:0] == 16'h7fff || job.result[15:0] == 16'h8000) begin
      saturated++;
    end
    start = 1'b1;
    job_chan = 4'(job.chan);
    job_chip = 16'(chip);
    job_residue = 3'(chip % 7);
    job_samples = pack_job(window, chip);
    job_mode = 2'(mode);
    job_chain = 2'(chain);
    job_set = 4'(set);
    @(negedge clk);
    start = 1'b0;
    job_samples = {JOB_W/32{$urandom()}};
    job_set = 4'($urandom());
    job_mode = 2'($urandom());
  endtask

  task automatic random_tap_words(input int kind);
    for (int word = 0; word < 64; word++) begin
      for (int tap = 0; tap < 8; tap++) begin
        case (kind)
          1: tap_words[word][32*tap +: 32] = {16'h8000, 16'h8000};
          2: tap_words[word][32*tap +: 32] = {16'h7fff, 16'h8000};
          default: tap_words[word][32*tap +: 32] = $urandom();
        endcase
      end
    end
    for (int word = 0; word < 64; word++) begin
      @(negedge clk);
      load_ce = 1'b1;
      load_addr = 6'(word);
      load_data = tap_words[word];
    end
    @(negedge clk);
    load_ce = 1'b0;
  endtask

  task automatic wait_idle();
    repeat (LATENCY + 8) @(negedge clk);
  endtask

  initial begin
    $display("MAC lane %0d: TAPS, SEARCH and LOCKED jobs against the filter sum", LANE);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // random taps, back to back and with gaps, every mode
    random_tap_words(0);
    for (int job = 0; job < 300; job++) begin
      start_job($urandom_range(0, 9) < 6 ? int'(JOB_TAPS) : $urandom_range(0, 1), $urandom_range(0, 3),
                $urandom_range(0, 15), ($urandom_range(0, 3) == 0) ? $urandom_range(0, 40) : 0);
    end
    wait_idle();

    // full-scale taps and samples, both saturation directions
    for (int kind = 1; kind <= 2; kind++) begin
      random_tap_words(kind);
      for (int sample_kind = 1; sample_kind <= 2; sample_kind++) begin
        extreme = sample_kind;
        for (int job = 0; job < 8; job++) begin
          start_job(int'(JOB_TAPS), 0, $urandom_range(0, 15), 0);
        end
        start_job(int'(JOB_SEARCH), $urandom_range(0, 3), 0, 0);
      end
    end
    extreme = 0;
    wait_idle();

    $display("  %0d results checked, %0d saturated", checked, saturated);
    if (expected.size() != 0) begin
      fail($sformatf("%0d results missing", expected.size()));
    end
    if (checked < 300 || saturated < 4) begin
      fail("the run did not reach its cases");
    end
    if (errors == 0) begin
      $display("TEST PASS tb_mac_lane");
    end else begin
      $fatal(1, "TEST FAIL tb_mac_lane: %0d errors", errors);
    end
    $finish;
  end

endmodule
