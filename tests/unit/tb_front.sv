// Sample window, lane scheduler with its tap port, the lanes and the tap store,
// checked result by result against the matched filter and the tap sets that the
// events here put in place
module tb_front;

  timeunit 1ps;
  timeprecision 1ps;

  import cckrx_pkg::*;

  parameter int LANES = N_LANES;
  localparam int HISTORY = 8192;
  localparam logic [TAP_WORD_W-1:0] DEFAULT_WORD = TAP_WORD_W'(16384) << 160;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #444 clk = ~clk;

  // ---------------------------------------------------------------------------
  // design
  // ---------------------------------------------------------------------------
  logic [N_CHAN-1:0]     chan_enable = '1;
  logic [N_CHAN-1:0]     train_enable = '1;
  logic                  pop_valid = 1'b0;
  logic                  pop_ready;
  logic [3:0]            pop_chan = '0;
  logic [63:0]           pop_data = '0;
  logic                  beat_valid;
  logic [3:0]            beat_chan;
  logic [IDX_W-1:0]      beat_index;
  logic [63:0]           beat_data;
  logic                  job_valid;
  logic                  job_ready;
  logic [3:0]            job_chan;
  logic [IDX_W-1:0]      job_chip;
  logic [2:0]            job_residue;
  logic [JOB_W-1:0]      job_samples;

  cckrx_sample_window u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (1'b0),
    .chan_enable (chan_enable),
    .pop_valid   (pop_valid),
    .pop_ready   (pop_ready),
    .pop_chan    (pop_chan),
    .pop_data    (pop_data),
    .beat_valid  (beat_valid),
    .beat_chan   (beat_chan),
    .beat_index  (beat_index),
    .beat_data   (beat_data),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job_chan    (job_chan),
    .job_chip    (job_chip),
    .job_residue (job_residue),
    .job_samples (job_samples)
  );

  logic [2:0]            slot;
  logic [LANES-1:0]      lane_start;
  logic [LANES-1:0]      lane_busy;
  logic [3:0]            lane_job_chan;
  logic [IDX_W-1:0]      lane_job_chip;
  logic [2:0]            lane_job_residue;
  logic [JOB_W-1:0]      lane_job_samples;
  logic [1:0]            lane_job_mode;
  logic [1:0]            lane_job_chain;
  logic [3:0]            lane_job_set;
  logic [3:0]            lane_cur_set [LANES];
  logic [LANES-1:0]      lane_tap_rd;
  logic [5:0]            lane_tap_addr [LANES];
  logic [TAP_WORD_W-1:0] tap_rdata;
  logic                  ram_ce;
  logic                  ram_we;
  logic [5:0]            ram_addr;
  logic [TAP_WORD_W-1:0] ram_wdata;
  logic                  sweep_done;

  logic                  lock_valid = 1'b0;
  logic [3:0]            lock_chan = '0;
  logic [1:0]            lock_chain = '0;
  logic                  release_valid = 1'b0;
  logic [3:0]            release_chan = '0;
  logic                  trn_wr_valid = 1'b0;
  logic                  trn_wr_ready;
  logic                  trn_wr_first = 1'b0;
  logic [1:0]            trn_wr_chain = '0;
  logic [TAP_WORD_W-1:0] trn_wr_data = '0;
  logic                  sw_valid = 1'b0;
  logic [3:0]            sw_chan = '0;
  logic [IDX_W-1:0]      sw_chip = '0;
  logic                  fw_req = 1'b0;
  logic [1:0]            fw_op = '0;
  logic [3:0]            fw_chan = '0;
  logic [1:0]            fw_chain = '0;
  logic [TAP_WORD_W-1:0] fw_wdata = '0;
  logic                  fw_done;
  logic                  fw_error;
  logic [TAP_WORD_W-1:0] fw_rdata;
  logic                  bld_tap_valid = 1'b0;
  logic                  bld_tap_ready;
  logic [3:0]            bld_tap_chan = '0;
  logic [1:0]            bld_tap_chain = '0;
  logic                  bld_tap_rvalid;
  logic                  rebuild_valid;
  logic [3:0]            rebuild_chan;

  cckrx_lane_sched #(.LANES(LANES)) u_sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (1'b0),
    .train_enable     (train_enable),
    .sweep_done       (sweep_done),
    .job_valid        (job_valid),
    .job_ready        (job_ready),
    .job_chan         (job_chan),
    .job_chip         (job_chip),
    .job_residue      (job_residue),
    .job_samples      (job_samples),
    .slot             (slot),
    .lane_start       (lane_start),
    .lane_busy        (lane_busy),
    .lane_job_chan    (lane_job_chan),
    .lane_job_chip    (lane_job_chip),
    .lane_job_residue (lane_job_residue),
    .lane_job_samples (lane_job_samples),
    .lane_job_mode    (lane_job_mode),
    .lane_job_chain   (lane_job_chain),
    .lane_job_set     (lane_job_set),
    .lane_cur_set     (lane_cur_set),
    .lane_tap_rd      (lane_tap_rd),
    .lane_tap_addr    (lane_tap_addr),
    .ram_ce           (ram_ce),
    .ram_we           (ram_we),
    .ram_addr         (ram_addr),
    .ram_wdata        (ram_wdata),
    .ram_rdata        (tap_rdata),
    .lock_valid       (lock_valid),
    .lock_chan        (lock_chan),
    .lock_chain       (lock_chain),
    .release_valid    (release_valid),
    .release_chan     (release_chan),
    .trn_wr_valid     (trn_wr_valid),
    .trn_wr_ready     (trn_wr_ready),
    .trn_wr_first     (trn_wr_first),
    .trn_wr_chain     (trn_wr_chain),
    .trn_wr_data      (trn_wr_data),
    .sw_valid         (sw_valid),
    .sw_chan          (sw_chan),
    .sw_chip          (sw_chip),
    .fw_req           (fw_req),
    .fw_op            (fw_op),
    .fw_chan          (fw_chan),
    .fw_chain         (fw_chain),
    .fw_wdata         (fw_wdata),
    .fw_done          (fw_done),
    .fw_error         (fw_error),
    .fw_rdata         (fw_rdata),
    .bld_tap_valid    (bld_tap_valid),
    .bld_tap_ready    (bld_tap_ready),
    .bld_tap_chan     (bld_tap_chan),
    .bld_tap_chain    (bld_tap_chain),
    .bld_tap_rvalid   (bld_tap_rvalid),
    .rebuild_valid    (rebuild_valid),
    .rebuild_chan     (rebuild_chan)
  );

  cckrx_sram_64x256 u_tap_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (tap_rdata)
  );

  logic [LANES-1:0]      res_valid_lane;
  logic [3:0]            res_chan_lane [LANES];
  logic [IDX_W-1:0]      res_chip_lane [LANES];
  logic [31:0]           res_data_lane [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cckrx_mac_lane #(.LANE(lane)) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_mode   (1'b0),
      .slot        (slot),
      .start       (lane_start[lane]),
      .job_chan    (lane_job_chan),
      .job_chip    (lane_job_chip),
      .job_residue (lane_job_residue),
      .job_samples (lane_job_samples),
      .job_mode    (lane_job_mode),
      .job_chain   (lane_job_chain),
      .job_set     (lane_job_set),
      .busy        (lane_busy[lane]),
      .cur_set     (lane_cur_set[lane]),
      .tap_rd      (lane_tap_rd[lane]),
      .tap_addr    (lane_tap_addr[lane]),
      .tap_rdata   (tap_rdata),
      .res_valid   (res_valid_lane[lane]),
      .res_chan    (res_chan_lane[lane]),
      .res_chip    (res_chip_lane[lane]),
      .res_data    (res_data_lane[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // model: samples, tap epochs and tap words of every channel
  // ---------------------------------------------------------------------------
  localparam int KIND_SEARCH = 0;
  localparam int KIND_LOCKED = 1;
  localparam int KIND_TAPS = 2;

  typedef struct {
    int          chan;
    int          from_chip;
    int          kind;
    int          chain;
    logic [1023:0] taps;
  } epoch_t;

  int            errors = 0;
  int            checked = 0;
  int            beats_sent = 0;
  int            cycle = 0;
  logic [15:0]   history [N_CHAN][4][HISTORY];
  int            next_chip [N_CHAN];
  epoch_t        epochs [$];
  logic [1023:0] base_taps [N_CHAN];
  int            pending_switch_chip [N_CHAN];
  logic [1023:0] pending_taps [N_CHAN];
  int            model_mode [N_CHAN];
  int            model_chain [N_CHAN];
  int            rebuilds_seen [N_CHAN];
  int            builder_reads = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  function automatic logic [1023:0] default_taps();
    logic [1023:0] taps;
    for (int chain = 0; chain < 4; chain++) begin
      taps[chain*256 +: 256] = DEFAULT_WORD;
    end
    return taps;
  endfunction

  function automatic logic [1023:0] random_taps(input int size);
    logic [1023:0] taps;
    for (int word = 0; word < 32; word++) begin
      taps[word*32 +: 32] = {16'($signed($urandom_range(0, 2*size)) - size),
                             16'($signed($urandom_range(0, 2*size)) - size)};
    end
    return taps;
  endfunction

  function automatic void add_epoch(input int chan, input int from_chip, input int kind,
                                    input int chain, input logic [1023:0] taps);
    epoch_t epoch;
    epoch.chan = chan;
    epoch.from_chip = from_chip;
    epoch.kind = kind;
    epoch.chain = chain;
    epoch.taps = taps;
    epochs.push_back(epoch);
  endfunction

  function automatic void model_reset();
    epochs.delete();
    for (int chan = 0; chan < N_CHAN; chan++) begin
      next_chip[chan] = 0;
      base_taps[chan] = default_taps();
      pending_switch_chip[chan] = -1;
      model_mode[chan] = KIND_SEARCH;
      model_chain[chan] = 0;
      if (train_enable[chan]) begin
        add_epoch(chan, 0, KIND_SEARCH, 0, '0);
      end else begin
        add_epoch(chan, 0, KIND_TAPS, 0, base_taps[chan]);
      end
    end
  endfunction

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [31:0] expected_chip(input int chan, input int chip);
    epoch_t        epoch;
    logic [1023:0] taps;
    longint        sum_re;
    longint        sum_im;
    longint        h_i;
    longint        h_q;
    longint        w_i;
    longint        w_q;
    logic [15:0]   sample;
    int            unit_chain;
    epoch = epochs[0];
    foreach (epochs[index]) begin
      if (epochs[index].chan == chan && epochs[index].from_chip <= chip) begin
        epoch = epochs[index];
      end
    end
    if (epoch.kind == KIND_TAPS) begin
      taps = epoch.taps;
    end else begin
      unit_chain = (epoch.kind == KIND_SEARCH) ? (chip / 64) % 4 : epoch.chain;
      taps = '0;
      taps[unit_chain*256 +: 256] = DEFAULT_WORD;
    end
    sum_re = 0;
    sum_im = 0;
    for (int chain = 0; chain < 4; chain++) begin
      for (int tap = 0; tap < 8; tap++) begin
        sample = (chip - tap >= 0) ? history[chan][chain][chip - tap] : 16'h0;
        h_i = longint'($signed(taps[chain*256 + tap*32 +: 16]));
        h_q = longint'($signed(taps[chain*256 + tap*32 + 16 +: 16]));
        w_i = longint'($signed(sample[7:0]));
        w_q = longint'($signed(sample[15:8]));
        sum_re += h_i * w_i - h_q * w_q;
        sum_im += h_i * w_q + h_q * w_i;
      end
    end
    return {saturate((sum_im + 512) >>> 10), saturate((sum_re + 512) >>> 10)};
  endfunction

  // ---------------------------------------------------------------------------
  // results, in the top's shared bus form
  // ---------------------------------------------------------------------------
  int jobs_started = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      jobs_started += $countones(lane_start);
      if ($countones(res_valid_lane) > 1) begin
        fail("two lanes finished in one cycle");
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (res_valid_lane[lane]) begin
          int chan;
          int chip;
          logic [31:0] want;
          chan = int'(res_chan_lane[lane]);
          chip = int'(res_chip_lane[lane]);
          want = expected_chip(chan, chip);
          if (res_data_lane[lane] !== want) begin
            fail($sformatf("lane %0d channel %0d chip %0d: %h, expected %h", lane, chan, chip,
                           res_data_lane[lane], want));
          end
          checked++;
        end
      end
    end
  end

  // beats for the trainer: every kept beat once, with its index
  int beat_outputs = 0;
  always @(posedge clk) begin
    if (rst_n && beat_valid) begin
      int index;
      index = int'(beat_index) % HISTORY;
      if (beat_data !== {history[beat_chan][3][index], history[beat_chan][2][index],
                         history[beat_chan][1][index], history[beat_chan][0][index]}) begin
        fail($sformatf("beat of channel %0d index %0d carries the wrong samples", beat_chan,
                       beat_index));
      end
      beat_outputs++;
    end
  end

  // longest wait of a trainer write or builder read for a grant, seen from outside
  int trainer_wait = 0;
  int builder_wait = 0;
  int longest_wait = 0;

  always @(posedge clk) begin
    trainer_wait <= (trn_wr_valid && !trn_wr_ready) ? trainer_wait + 1 : 0;
    builder_wait <= (bld_tap_valid && !bld_tap_ready) ? builder_wait + 1 : 0;
    if (trainer_wait > longest_wait) begin
      longest_wait <= trainer_wait;
    end
    if (builder_wait > longest_wait) begin
      longest_wait <= builder_wait;
    end
  end

  // ---------------------------------------------------------------------------
  // sample source
  // ---------------------------------------------------------------------------
  logic [67:0] source [$];
  int          source_percent = 40;
  logic        pop_ready_taken = 1'b0;

  always @(posedge clk) begin
    pop_ready_taken <= pop_valid & pop_ready;
  end

  // Inputs change on the falling edge: the simulator may let a value driven at
  // the rising edge reach the flops on that same edge.
  always @(negedge clk) begin
    if (pop_valid && pop_ready_taken) begin
      pop_valid = 1'b0;
    end
    if (!pop_valid && source.size() != 0 && $urandom_range(0, 99) < source_percent) begin
      {pop_chan, pop_data} = source.pop_front();
      pop_valid = 1'b1;
    end
  end

  task automatic queue_beat(input int chan);
    logic [63:0] data;
    data = {$urandom(), $urandom()};
    if (chan < N_CHAN && chan_enable[chan]) begin
      for (int chain = 0; chain < 4; chain++) begin
        history[chan][chain][next_chip[chan]] = data[16*chain +: 16];
      end
      next_chip[chan]++;
    end
    source.push_back({4'(chan), data});
    beats_sent++;
  endtask

  task automatic traffic(input int beats, input int skew);
    for (int beat = 0; beat < beats; beat++) begin
      int chan;
      chan = (beat % 17 == 16) ? $urandom_range(13, 15)
           : ($urandom_range(0, 99) < skew) ? $urandom_range(0, 3) : $urandom_range(0, N_CHAN - 1);
      queue_beat(chan);
    end
  endtask

  task automatic quiet();
    int waited;
    waited = 0;
    while ((source.size() != 0 || pop_valid || job_valid || lane_busy != '0) && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    repeat (60) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // engine events, trainer, firmware and pattern builder stand-ins
  // ---------------------------------------------------------------------------
  task automatic pulse_lock(input int chan, input int chain);
    @(negedge clk);
    lock_valid = 1'b1;
    lock_chan = 4'(chan);
    lock_chain = 2'(chain);
    @(negedge clk);
    lock_valid = 1'b0;
    model_mode[chan] = KIND_LOCKED;
    model_chain[chan] = chain;
    add_epoch(chan, next_chip[chan], KIND_LOCKED, chain, '0);
  endtask

  task automatic pulse_release(input int chan);
    @(negedge clk);
    release_valid = 1'b1;
    release_chan = 4'(chan);
    @(negedge clk);
    release_valid = 1'b0;
    if (pending_switch_chip[chan] >= next_chip[chan]) begin
      for (int index = epochs.size() - 1; index >= 0; index--) begin
        if (epochs[index].chan == chan) begin
          epochs.delete(index);
          break;
        end
      end
      pending_switch_chip[chan] = -1;
    end
    model_mode[chan] = KIND_SEARCH;
    add_epoch(chan, next_chip[chan], KIND_SEARCH, 0, '0);
  endtask

  task automatic trainer_write(input int chain, input bit first, input logic [255:0] word);
    @(negedge clk);
    trn_wr_valid = 1'b1;
    trn_wr_first = first;
    trn_wr_chain = 2'(chain);
    trn_wr_data = word;
    do begin
      @(negedge clk);
    end while (!trn_wr_ready);
    @(negedge clk);
    trn_wr_valid = 1'b0;
    trn_wr_data = {8{$urandom()}};
  endtask

  // four words and the switch, effective at the chip 'ahead' past the last sent
  task automatic train(input int chan, input logic [1023:0] taps, input int ahead);
    int chip;
    for (int chain = 0; chain < 4; chain++) begin
      trainer_write(chain, chain == 0, taps[chain*256 +: 256]);
    end
    @(negedge clk);
    chip = next_chip[chan] + ahead;
    sw_valid = 1'b1;
    sw_chan = 4'(chan);
    sw_chip = 16'(chip);
    @(negedge clk);
    sw_valid = 1'b0;
    add_epoch(chan, chip, KIND_TAPS, 0, taps);
    pending_taps[chan] = taps;
    pending_switch_chip[chan] = chip;
  endtask

  task automatic firmware(input int op, input int chan, input int chain, input logic [255:0] word,
                          input bit want_error, output logic [255:0] read_word);
    int waited;
    @(negedge clk);
    fw_req = 1'b1;
    fw_op = 2'(op);
    fw_chan = 4'(chan);
    fw_chain = 2'(chain);
    fw_wdata = word;
    waited = 0;
    while (!fw_done && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (!fw_done) begin
      fail($sformatf("firmware op %0d on channel %0d never finished", op, chan));
    end
    if (fw_error !== want_error) begin
      fail($sformatf("firmware op %0d on channel %0d chain %0d: error %b, expected %b", op, chan,
                     chain, fw_error, want_error));
    end
    read_word = fw_rdata;
    // the register side sees done on its slower clock before it drops the request
    repeat (3) @(negedge clk);
    fw_req = 1'b0;
    fw_wdata = '0;
    while (fw_done) begin
      @(negedge clk);
    end
  endtask

  task automatic all_on_taps();
    train_enable = '0;
    for (int chan = 0; chan < N_CHAN; chan++) begin
      add_epoch(chan, next_chip[chan], KIND_TAPS, 0, base_taps[chan]);
    end
  endtask

  // firmware reads from a process of their own while the trainer writes
  bit reads_go = 1'b0;
  bit reads_done = 1'b0;

  initial begin
    wait (reads_go);
    repeat (300) @(negedge clk);
    firmware_reads(8);
    reads_done = 1'b1;
  end

  // training on again: each channel goes back to the mode its events left
  task automatic restore_training();
    train_enable = 13'h07ff;
    for (int chan = 0; chan < N_CHAN; chan++) begin
      if (!train_enable[chan] || model_mode[chan] == KIND_TAPS) begin
        add_epoch(chan, next_chip[chan], KIND_TAPS, 0, base_taps[chan]);
      end else begin
        add_epoch(chan, next_chip[chan], model_mode[chan], model_chain[chan], '0);
      end
    end
  endtask

  task automatic port_contention();
    reads_go = 1'b1;
    repeat (200) @(negedge clk);
    train(8, random_taps(2000), 40);
    traffic(1000, 0);
    train(5, random_taps(2000), 40);
    traffic(1000, 0);
    wait (reads_done);
  endtask

  // reads of channel c's chain c mod 4, checked against the model
  task automatic firmware_reads(input int count);
    logic [255:0] read_word;
    for (int chan = 0; chan < count; chan++) begin
      firmware(int'(TAP_OP_READ), chan, chan % 4, '0, 1'b0, read_word);
      if (read_word !== base_taps[chan][(chan % 4)*256 +: 256]) begin
        fail($sformatf("firmware read of channel %0d under load returned the wrong word", chan));
      end
    end
  endtask

  // On every rebuild post the builder reads the channel's four words back.
  int rebuild_queue [$];

  always @(posedge clk) begin
    if (rst_n && rebuild_valid) begin
      if (pending_switch_chip[rebuild_chan] >= 0) begin
        base_taps[rebuild_chan] = pending_taps[rebuild_chan];
        pending_switch_chip[rebuild_chan] = -1;
      end
      model_mode[rebuild_chan] = KIND_TAPS;
      rebuild_queue.push_back(int'(rebuild_chan));
      rebuilds_seen[rebuild_chan]++;
    end
  end

  initial begin
    forever begin
      int chan;
      @(negedge clk);
      if (rebuild_queue.size() != 0) begin
        chan = rebuild_queue.pop_front();
        for (int chain = 0; chain < 4; chain++) begin
          builder_read(chan, chain);
        end
      end
    end
  end

  // ready seen mid-cycle means the read is taken at the next edge, and the word
  // is there in the cycle after
  task automatic builder_read(input int chan, input int chain);
    bld_tap_valid = 1'b1;
    bld_tap_chan = 4'(chan);
    bld_tap_chain = 2'(chain);
    while (!bld_tap_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    bld_tap_valid = 1'b0;
    if (!bld_tap_rvalid) begin
      fail("builder word not in the cycle after acceptance");
    end else if (tap_rdata !== base_taps[chan][chain*256 +: 256]) begin
      fail($sformatf("builder read of channel %0d chain %0d: wrong word", chan, chain));
    end
    builder_reads++;
    @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // sequence
  // ---------------------------------------------------------------------------
  task automatic start_after_reset();
    int waited;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    while (!sweep_done && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!sweep_done) begin
      fail("reset sweep never finished");
    end
  endtask

  logic [255:0]  word;
  logic [1023:0] taps;
  logic [1023:0] fw_taps;
  int            window_start;
  int            window_jobs;

  initial begin
    $display("front end with %0d lanes: window, scheduler, tap port, lanes", LANES);
    for (int chan = 0; chan < N_CHAN; chan++) begin
      rebuilds_seen[chan] = 0;
    end

    // channels 11 and 12 are not trained and filter on the default taps;
    // channel 10 is disabled and its beats are dropped
    train_enable = 13'h07ff;
    chan_enable = 13'h1bff;
    model_reset();
    start_after_reset();

    // the sweep left the default word everywhere
    firmware(int'(TAP_OP_READ), 4, 1, '0, 1'b0, word);
    if (word !== DEFAULT_WORD) begin
      fail("tap word after the sweep is not the default");
    end
    firmware(int'(TAP_OP_READ), 12, 3, '0, 1'b0, word);
    if (word !== DEFAULT_WORD) begin
      fail("tap word after the sweep is not the default");
    end

    // search on one chain, rotating every 64 chips
    traffic(3000, 0);
    quiet();
    $display("  search and default taps: %0d results", checked);

    // lock on chain 2, then release
    pulse_lock(3, 2);
    pulse_lock(9, 1);
    traffic(1500, 30);
    quiet();
    pulse_release(3);
    traffic(800, 30);
    quiet();
    $display("  lock and release: %0d results", checked);

    // training: the switch takes effect at its chip under traffic
    taps = random_taps(2000);
    traffic(700, 50);
    repeat (200) @(negedge clk);
    train(1, taps, 15);
    traffic(800, 50);
    quiet();
    if (rebuilds_seen[1] != 1) begin
      fail("no rebuild post for the trained channel");
    end

    // a training abandoned after two words, then one for another channel
    trainer_write(0, 1'b1, {8{$urandom()}});
    trainer_write(1, 1'b0, {8{$urandom()}});
    taps = random_taps(3000);
    train(2, taps, 11);
    traffic(1500, 60);
    quiet();

    // a switch that a release cancels
    taps = random_taps(1000);
    train(0, taps, 400);
    traffic(300, 50);
    quiet();
    pulse_release(0);
    traffic(1200, 50);
    quiet();
    if (rebuilds_seen[0] != 0) begin
      fail("a cancelled switch posted a rebuild");
    end
    $display("  training, abandon and cancel: %0d results", checked);

    // firmware: errors, then four words and a commit
    fw_taps = random_taps(1500);
    firmware(int'(TAP_OP_COMMIT), 7, 0, '0, 1'b1, word);
    firmware(int'(TAP_OP_WRITE), 7, 0, fw_taps[255:0], 1'b0, word);
    firmware(int'(TAP_OP_WRITE), 7, 1, fw_taps[511:256], 1'b0, word);
    firmware(int'(TAP_OP_WRITE), 8, 0, fw_taps[255:0], 1'b1, word);
    firmware(int'(TAP_OP_COMMIT), 7, 0, '0, 1'b1, word);

    // the refused commit gave the set back, so the sequence starts again
    firmware(int'(TAP_OP_WRITE), 7, 2, fw_taps[767:512], 1'b0, word);
    firmware(int'(TAP_OP_COMMIT), 7, 0, '0, 1'b1, word);
    firmware(int'(TAP_OP_WRITE), 7, 0, fw_taps[255:0], 1'b0, word);
    firmware(int'(TAP_OP_WRITE), 7, 1, fw_taps[511:256], 1'b0, word);
    firmware(int'(TAP_OP_WRITE), 7, 2, fw_taps[767:512], 1'b0, word);
    firmware(int'(TAP_OP_WRITE), 7, 3, fw_taps[1023:768], 1'b0, word);
    firmware(int'(TAP_OP_WRITE), 14, 3, fw_taps[1023:768], 1'b1, word);
    firmware(3, 7, 3, '0, 1'b1, word);
    base_taps[7] = fw_taps;
    firmware(int'(TAP_OP_COMMIT), 7, 0, '0, 1'b0, word);
    add_epoch(7, next_chip[7], KIND_TAPS, 0, fw_taps);
    firmware(int'(TAP_OP_READ), 7, 2, '0, 1'b0, word);
    if (word !== fw_taps[767:512]) begin
      fail("firmware read of a committed word");
    end
    firmware(int'(TAP_OP_COMMIT), 7, 0, '0, 1'b1, word);
    traffic(1500, 0);
    quiet();
    if (rebuilds_seen[7] != 1) begin
      fail("no rebuild post for the committed channel");
    end
    $display("  firmware ops and commit: %0d results", checked);

    // many trainings in a row: sets must keep coming back from retirement
    for (int round = 0; round < 12; round++) begin
      int chan;
      chan = (round * 7) % 10;
      taps = random_taps(2500);
      train(chan, taps, 30);
      traffic(600, 0);
      quiet();
      if (pending_switch_chip[chan] >= 0) begin
        fail($sformatf("switch of channel %0d never took effect", chan));
      end
      pulse_release(chan);
    end
    $display("  twelve trainings: %0d results, %0d builder reads", checked, builder_reads);

    // saturated port with training, firmware and builder reads at once
    source_percent = 100;
    traffic(2000, 0);
    window_start = cycle;
    window_jobs = jobs_started;
    fork
      begin
        repeat (300) @(negedge clk);
        train(4, random_taps(2000), 40);
        traffic(1000, 0);
        repeat (500) @(negedge clk);
        train(6, random_taps(2000), 40);
        traffic(1000, 0);
      end
      begin
        repeat (700) @(negedge clk);
        firmware(int'(TAP_OP_READ), 11, 0, '0, 1'b0, word);
        firmware(int'(TAP_OP_READ), 6, 3, '0, 1'b0, word);
      end
      begin
        repeat (2500) @(negedge clk);
        $display("  saturated: %0.3f jobs per cycle, %0d lanes give %0.3f",
                 real'(jobs_started - window_jobs) / real'(cycle - window_start), LANES,
                 real'(LANES) / 32.0);
        if (real'(jobs_started - window_jobs) / real'(cycle - window_start) < 0.95 * LANES / 32.0) begin
          fail("lanes do not keep up at saturation");
        end
      end
    join
    quiet();

    // every channel on its taps, so every busy lane reads in its slot, while
    // the trainer, firmware and builder compete for the rest
    all_on_taps();
    traffic(3000, 0);
    port_contention();
    quiet();
    $display("  all channels on taps at saturation: %0d results", checked);
    restore_training();
    source_percent = 40;

    // reset in mid-traffic, then everything starts again from chip 0
    fork
      traffic(600, 0);
      begin
        repeat (400) @(negedge clk);
        rst_n = 1'b0;
        source.delete();
        pop_valid = 1'b0;
      end
    join
    model_reset();
    start_after_reset();
    traffic(1500, 0);
    quiet();

    $display("  %0d results checked, %0d beats to the trainer, %0d builder reads", checked,
             beat_outputs, builder_reads);
    $display("  longest trainer or builder wait for the tap port: %0d cycles", longest_wait);
    if (checked < 15000) begin
      fail("the run did not reach its cases");
    end
    if (errors == 0) begin
      $display("TEST PASS tb_front");
    end else begin
      $fatal(1, "TEST FAIL tb_front: %0d errors", errors);
    end
    $finish;
  end

endmodule
