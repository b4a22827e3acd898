// Decision engine on whole frames: search, lock, Barker header, CCK and Barker PSDU, abort, disable
module engine_frames_tb;
  import cckrx_pkg::*;

  localparam int LEN = 3950;
  localparam int CHIP_PERIOD = 24;
  localparam int AMPLITUDE = 2000;
  localparam int NOISE = 20;
  localparam int PREAMBLE = 40;
  localparam int HEADER = 6;
  localparam int CHAN_A = 2;
  localparam int CHAN_B = 7;
  localparam int CHAN_C = 11;
  localparam int PHASE [3] = '{0, 12, 6};

  localparam int ROLE_NONE = 0;
  localparam int ROLE_MODE = 1;
  localparam int ROLE_PSDU = 2;
  localparam int ROLE_ABORT = 3;

  localparam int BARKER [11] = '{1, -1, 1, 1, -1, 1, 1, 1, -1, -1, -1};

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // ---------------------------------------------------------------------------
  // engine
  // ---------------------------------------------------------------------------
  logic [N_CHAN-1:0] chan_enable;
  logic [N_CHAN-1:0] train_enable;
  logic              ingress_lost;
  logic              half_valid;
  logic [3:0]        half_chan;
  logic              half_index;
  logic              cb_rd_valid;
  logic              cb_rd_ready;
  logic [3:0]        cb_rd_chan;
  logic [4:0]        cb_rd_quad;
  logic              cb_rd_data_valid;
  logic [127:0]      cb_rd_data;
  logic [4:0]        pat_ram_ce;
  logic [4:0]        pat_ram_we;
  logic [5:0]        pat_ram_addr [5];
  logic [255:0]      pat_ram_wdata [5];
  logic [255:0]      pat_ram_rdata [5];
  logic              bld_ready;
  logic              bld_rvalid;
  logic [255:0]      bld_rdata;
  logic [N_CHAN-1:0] pat_ready;
  logic              lock_valid;
  logic [3:0]        lock_chan;
  logic [1:0]        lock_chain;
  logic              release_valid;
  logic [3:0]        release_chan;
  logic              det_valid;
  logic [3:0]        det_chan;
  logic [1:0]        det_chain;
  logic [IDX_W-1:0]  det_sym_chip;
  logic              sw_valid;
  logic [3:0]        sw_chan;
  logic [IDX_W-1:0]  sw_chip;
  logic [3:0]        sw_angle;
  logic              sym_valid;
  logic [3:0]        sym_chan;
  logic [7:0]        sym_bits;
  logic [3:0]        sym_nbits;
  logic              sym_psdu;
  logic              ack_valid;
  logic [3:0]        ack_chan;
  logic [1:0]        ack_action;
  logic [1:0]        ack_rate;
  logic [IDX_W-1:0]  ack_count;
  logic              ovr_valid;
  logic [3:0]        ovr_chan;

  cckrx_engine u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .chan_enable      (chan_enable),
    .train_enable     (train_enable),
    .detect_ratio     (4'd4),
    .detect_min       (16'd64),
    .ingress_lost     (ingress_lost),
    .half_valid       (half_valid),
    .half_chan        (half_chan),
    .half_index       (half_index),
    .cb_rd_valid      (cb_rd_valid),
    .cb_rd_ready      (cb_rd_ready),
    .cb_rd_chan       (cb_rd_chan),
    .cb_rd_quad       (cb_rd_quad),
    .cb_rd_data_valid (cb_rd_data_valid),
    .cb_rd_data       (cb_rd_data),
    .pat_ram_ce       (pat_ram_ce),
    .pat_ram_we       (pat_ram_we),
    .pat_ram_addr     (pat_ram_addr),
    .pat_ram_wdata    (pat_ram_wdata),
    .pat_ram_rdata    (pat_ram_rdata),
    .bld_valid        (1'b0),
    .bld_ready        (bld_ready),
    .bld_bank         (3'd0),
    .bld_addr         (6'd0),
    .bld_we           (1'b0),
    .bld_wdata        ('0),
    .bld_rvalid       (bld_rvalid),
    .bld_rdata        (bld_rdata),
    .pat_ready        (pat_ready),
    .lock_valid       (lock_valid),
    .lock_chan        (lock_chan),
    .lock_chain       (lock_chain),
    .release_valid    (release_valid),
    .release_chan     (release_chan),
    .det_valid        (det_valid),
    .det_chan         (det_chan),
    .det_chain        (det_chain),
    .det_sym_chip     (det_sym_chip),
    .sw_valid         (sw_valid),
    .sw_chan          (sw_chan),
    .sw_chip          (sw_chip),
    .sw_angle         (sw_angle),
    .sym_valid        (sym_valid),
    .sym_chan         (sym_chan),
    .sym_bits         (sym_bits),
    .sym_nbits        (sym_nbits),
    .sym_psdu         (sym_psdu),
    .ack_valid        (ack_valid),
    .ack_chan         (ack_chan),
    .ack_action       (ack_action),
    .ack_rate         (ack_rate),
    .ack_count        (ack_count),
    .ovr_valid        (ovr_valid),
    .ovr_chan         (ovr_chan)
  );

  // ---------------------------------------------------------------------------
  // pattern memories
  // ---------------------------------------------------------------------------
  logic [255:0] pat_mem [5][64];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 5; b++) begin
      if (pat_ram_ce[b]) begin
        pat_ram_rdata[b] <= pat_mem[b][pat_ram_addr[b]];
      end
    end
  end

  function automatic void pattern_of(input int chan, input int cw, input int t,
                                     output int re, output int im);
    logic [13:0] part_re;
    logic [13:0] part_im;
    part_re = pat_mem[chan / 3][cw][84 * (chan % 3) + 28 * t +: 14];
    part_im = pat_mem[chan / 3][cw][84 * (chan % 3) + 28 * t + 14 +: 14];
    re = int'(signed'(part_re));
    im = int'(signed'(part_im));
  endfunction

  // ---------------------------------------------------------------------------
  // transmitted chips and symbols
  // ---------------------------------------------------------------------------
  int tx_re [N_CHAN][LEN];
  int tx_im [N_CHAN][LEN];

  // one record per symbol, found by channel and start chip
  int sym_id [N_CHAN][int];
  int rec_bits [$];
  int rec_nbits [$];
  int rec_psdu [$];
  int rec_length [$];
  int rec_role [$];
  int rec_rate [$];
  int rec_count [$];
  int rec_frame [$];

  int frame_psdu [$];
  int frame_decoded [$];
  int frame_done [$];

  function automatic void turn(input int re, input int im, input int k, output int out_re, output int out_im);
    case (k & 3)
      0: begin out_re = re; out_im = im; end
      1: begin out_re = -im; out_im = re; end
      2: begin out_re = -re; out_im = -im; end
      default: begin out_re = im; out_im = -re; end
    endcase
  endfunction

  function automatic int dqpsk_turns(input int d0, input int d1);
    if (d0 == 0 && d1 == 0) return 0;
    if (d0 == 0 && d1 == 1) return 1;
    if (d0 == 1 && d1 == 1) return 2;
    return 3;
  endfunction

  function automatic int noise();
    return int'($urandom_range(0, 2 * NOISE)) - NOISE;
  endfunction

  function automatic int add_record(input int chan, input int start, input int bits, input int nbits,
                                    input int psdu, input int length, input int role, input int rate,
                                    input int count, input int frame);
    rec_bits.push_back(bits);
    rec_nbits.push_back(nbits);
    rec_psdu.push_back(psdu);
    rec_length.push_back(length);
    rec_role.push_back(role);
    rec_rate.push_back(rate);
    rec_count.push_back(count);
    rec_frame.push_back(frame);
    sym_id[chan][start] = rec_bits.size() - 1;
    return 0;
  endfunction

  // A frame: PREAMBLE DBPSK symbols, HEADER DQPSK symbols, then the PSDU.
  // Chips from flip_from on are turned by a half turn, as new taps would.
  // Channels with isi set get the previous codeword's pattern on chips 0
  // to 2 of every codeword.
  task automatic build_frame(input int chan, input int first, input int rate, input int symbols,
                             input int abort_at, input int flip_from, input bit isi);
    int position;
    int phase;
    int rx_phase;
    int frame;
    int bits;
    int step;
    int e [8];
    int phi [4];
    int previous_cw;
    int previous_quadrant;
    int re;
    int im;
    int isi_re;
    int isi_im;
    int p_re;
    int p_im;
    int dummy;

    frame = frame_psdu.size();
    frame_psdu.push_back(symbols);
    frame_decoded.push_back(0);
    frame_done.push_back(0);
    position = first;
    phase = 0;
    rx_phase = 0;

    for (int k = 0; k < PREAMBLE + HEADER + symbols; k++) begin
      bit barker;
      int role;
      int nbits;
      int length;
      barker = k < PREAMBLE + HEADER || rate < 2;
      role = ROLE_NONE;
      if (k == PREAMBLE - 1) role = ROLE_MODE;
      if (k == PREAMBLE + HEADER - 1) role = ROLE_PSDU;
      if (k == abort_at) role = ROLE_ABORT;

      if (barker) begin
        int two_bit;
        two_bit = (k >= PREAMBLE && k < PREAMBLE + HEADER) || (k >= PREAMBLE + HEADER && rate == 1);
        if (two_bit) begin
          bits = int'($urandom_range(0, 3));
          step = dqpsk_turns(bits & 1, bits >> 1);
          nbits = 2;
        end else begin
          bits = int'($urandom_range(0, 1));
          step = 2 * bits;
          nbits = 1;
        end
        phase = (phase + step) & 3;
        rx_phase = (phase + (position >= flip_from ? 2 : 0)) & 3;
        for (int c = 0; c < 11; c++) begin
          turn(AMPLITUDE * BARKER[c], 0, rx_phase, re, im);
          tx_re[chan][position + c] = re + noise();
          tx_im[chan][position + c] = im + noise();
        end
        length = 11;
        previous_cw = 2;
        previous_quadrant = (rx_phase + 2) & 3;
      end else begin
        int m;
        m = k - PREAMBLE - HEADER;
        if (rate == 3) begin
          bits = int'($urandom_range(0, 255));
          phi[1] = 2 * ((bits >> 2) & 1) + ((bits >> 3) & 1);
          phi[2] = 2 * ((bits >> 4) & 1) + ((bits >> 5) & 1);
          phi[3] = 2 * ((bits >> 6) & 1) + ((bits >> 7) & 1);
          nbits = 8;
        end else begin
          bits = int'($urandom_range(0, 15));
          phi[1] = 2 * ((bits >> 2) & 1) + 1;
          phi[2] = 0;
          phi[3] = 2 * ((bits >> 3) & 1);
          nbits = 4;
        end
        phase = (phase + dqpsk_turns(bits & 1, (bits >> 1) & 1) + ((m & 1) ? 2 : 0)) & 3;
        rx_phase = (phase + (position >= flip_from ? 2 : 0)) & 3;
        phi[0] = rx_phase;
        e = '{phi[0] + phi[1] + phi[2] + phi[3], phi[0] + phi[2] + phi[3], phi[0] + phi[1] + phi[3],
              phi[0] + phi[3] + 2, phi[0] + phi[1] + phi[2], phi[0] + phi[2], phi[0] + phi[1] + 2, phi[0]};
        for (int c = 0; c < 8; c++) begin
          turn(AMPLITUDE, 0, e[c], re, im);
          if (isi && c < 3) begin
            pattern_of(chan, previous_cw, c, p_re, p_im);
            turn(p_re, p_im, previous_quadrant, isi_re, isi_im);
            re += isi_re;
            im += isi_im;
          end
          tx_re[chan][position + c] = re + noise();
          tx_im[chan][position + c] = im + noise();
        end
        previous_cw = 16 * phi[3] + 4 * phi[2] + phi[1];
        previous_quadrant = rx_phase;
        length = 8;
      end
      dummy = add_record(chan, position, bits, nbits, k >= PREAMBLE + HEADER, length, role, rate,
                         symbols, frame);
      position += length;
    end
  endtask

  // ---------------------------------------------------------------------------
  // chip buffer: a 128-chip ring per channel, halves announced when full
  // ---------------------------------------------------------------------------
  logic [31:0] ring [N_CHAN][128];
  int          produced [N_CHAN] = '{default: 0};
  int          tick = 0;
  logic [127:0] read_data_1;
  logic [127:0] read_data_2;
  logic        read_1;
  logic        read_2;

  logic       made_valid;
  logic [3:0] made_chan;
  logic       made_index;
  logic       inject_valid;
  logic [3:0] inject_chan;
  logic       inject_index;

  assign half_valid = made_valid | inject_valid;
  assign half_chan = inject_valid ? inject_chan : made_chan;
  assign half_index = inject_valid ? inject_index : made_index;

  always_ff @(posedge clk) begin
    tick <= tick + 1;
    made_valid <= 1'b0;
    if (rst_n) begin
      for (int k = 0; k < 3; k++) begin
        int chan;
        chan = k == 0 ? CHAN_A : (k == 1 ? CHAN_B : CHAN_C);
        if (tick % CHIP_PERIOD == PHASE[k] && produced[chan] < LEN) begin
          ring[chan][produced[chan] % 128] <= {16'(tx_im[chan][produced[chan]]), 16'(tx_re[chan][produced[chan]])};
          produced[chan] <= produced[chan] + 1;
          if (produced[chan] % 64 == 63) begin
            made_valid <= 1'b1;
            made_chan <= 4'(chan);
            made_index <= 1'((produced[chan] / 64) % 2);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    cb_rd_ready <= $urandom_range(0, 7) != 0;
    read_1 <= cb_rd_valid && cb_rd_ready;
    read_2 <= read_1;
    for (int q = 0; q < 4; q++) begin
      read_data_1[32 * q +: 32] <= ring[cb_rd_chan][4 * cb_rd_quad + q];
    end
    read_data_2 <= read_data_1;
  end

  assign cb_rd_data_valid = read_2;
  assign cb_rd_data = read_data_2;

  // ---------------------------------------------------------------------------
  // back end: checks each symbol and answers before the PSDU
  // ---------------------------------------------------------------------------
  int  next_start [N_CHAN];
  bit  locked [N_CHAN];
  bit  first_symbol [N_CHAN];
  bit  late_lock [N_CHAN];
  int  errors = 0;
  int  symbols_checked = 0;
  int  locks = 0;
  int  releases [N_CHAN];
  int  overruns = 0;
  int  overrun_chan = -1;
  int  pending_ack_chan = -1;
  int  pending_ack_delay;
  int  pending_ack_id;

  always @(posedge clk) begin
    if (rst_n && lock_valid) begin
      if (!det_valid || det_chan != lock_chan || det_chain != lock_chain) begin
        errors++;
        $error("lock and detection disagree");
      end
      locks++;
      locked[lock_chan] = 1'b1;
      first_symbol[lock_chan] = 1'b1;
      next_start[lock_chan] = int'(det_sym_chip);
      late_lock[lock_chan] = 1'b0;
      if (!sym_id[lock_chan].exists(int'(det_sym_chip))) begin
        errors++;
        $error("channel %0d locked at chip %0d, not a symbol start", lock_chan, det_sym_chip);
      end else if (frame_done[rec_frame[sym_id[lock_chan][int'(det_sym_chip)]]] != 0) begin
        // the rest of an aborted frame found again: answered with an abort
        late_lock[lock_chan] = 1'b1;
      end
    end
    if (rst_n && release_valid) begin
      releases[release_chan]++;
      locked[release_chan] = 1'b0;
    end
    if (rst_n && ovr_valid) begin
      overruns++;
      overrun_chan = int'(ovr_chan);
    end
    if (rst_n && sym_valid) begin
      int id;
      if (!locked[sym_chan] || !sym_id[sym_chan].exists(next_start[sym_chan])) begin
        errors++;
        $error("symbol of channel %0d at chip %0d unexpected", sym_chan, next_start[sym_chan]);
      end else begin
        id = sym_id[sym_chan][next_start[sym_chan]];
        symbols_checked++;
        if (late_lock[sym_chan]) begin
          pending_ack_chan = int'(sym_chan);
          pending_ack_id = id;
          pending_ack_delay = 2;
        end else if (sym_nbits != 4'(rec_nbits[id]) || sym_psdu != 1'(rec_psdu[id])
            || (!first_symbol[sym_chan] && sym_bits != 8'(rec_bits[id]))) begin
          errors++;
          $error("channel %0d chip %0d: bits %b/%0d psdu %0d, expected %b/%0d psdu %0d", sym_chan,
                 next_start[sym_chan], sym_bits, sym_nbits, sym_psdu, 8'(rec_bits[id]), rec_nbits[id],
                 rec_psdu[id]);
        end
        if (rec_psdu[id] != 0 && !late_lock[sym_chan]) begin
          frame_decoded[rec_frame[id]]++;
        end
        first_symbol[sym_chan] = 1'b0;
        next_start[sym_chan] += late_lock[sym_chan] ? 11 : rec_length[id];
        if (!sym_psdu && !late_lock[sym_chan]) begin
          pending_ack_chan = int'(sym_chan);
          pending_ack_id = id;
          pending_ack_delay = int'($urandom_range(2, 6));
        end
      end
    end
  end

  always @(negedge clk) begin
    ack_valid <= 1'b0;
    if (pending_ack_chan >= 0) begin
      pending_ack_delay--;
      if (pending_ack_delay == 0) begin
        int id;
        id = pending_ack_id;
        ack_valid <= 1'b1;
        ack_chan <= 4'(pending_ack_chan);
        ack_rate <= RATE_2M;
        ack_count <= '0;
        ack_action <= ACK_CONTINUE;
        if (frame_done[rec_frame[id]] != 0) begin
          ack_action <= ACK_ABORT;
        end else if (rec_role[id] == ROLE_MODE) begin
          ack_action <= ACK_MODE;
        end else if (rec_role[id] == ROLE_PSDU) begin
          ack_action <= ACK_PSDU;
          ack_rate <= 2'(rec_rate[id]);
          ack_count <= IDX_W'(rec_count[id]);
          frame_done[rec_frame[id]] = 1;
        end else if (rec_role[id] == ROLE_ABORT) begin
          ack_action <= ACK_ABORT;
          frame_done[rec_frame[id]] = 1;
        end
        pending_ack_chan = -1;
      end
    end
  end

  // no control output unknown once out of reset (four-state simulators)
  always @(posedge clk) begin
    if (rst_n && $isunknown({sym_valid, lock_valid, release_valid, det_valid, ovr_valid, cb_rd_valid, pat_ram_ce,
                             pat_ram_we, bld_ready, bld_rvalid})) begin
      errors++;
      $error("control output unknown");
    end
  end

  // spacing of CCK decisions that follow each other within a block
  int last_decision = -1;
  int shortest_loop = 1000;
  int longest_loop = 0;

  always @(posedge clk) begin
    if (rst_n && u_engine.decision_valid) begin
      if (last_decision >= 0 && u_engine.decided_in_block) begin
        shortest_loop = tick - last_decision < shortest_loop ? tick - last_decision : shortest_loop;
        longest_loop = tick - last_decision > longest_loop ? tick - last_decision : longest_loop;
      end
      last_decision = tick;
    end
    if (u_engine.state == u_engine.S_LOAD) begin
      last_decision = -1;
    end
  end

  // ---------------------------------------------------------------------------
  // channel C: its enable cleared in a PSDU block, after a frame and in a
  // header, and set again in between
  // ---------------------------------------------------------------------------
  localparam int C_FIRST = 6;

  bit c_quiet = 1'b0;
  bit c_check_search = 1'b0;
  bit c_done = 1'b0;
  int c_search_blocks = 0;

  // once released, a disabled channel does nothing until it is enabled again
  always @(posedge clk) begin
    if (rst_n && c_quiet && ((sym_valid && sym_chan == 4'(CHAN_C)) || (lock_valid && lock_chan == 4'(CHAN_C))
        || (det_valid && det_chan == 4'(CHAN_C)) || (ovr_valid && ovr_chan == 4'(CHAN_C)))) begin
      errors++;
      $error("channel %0d active while disabled", CHAN_C);
    end
  end

  // its first block after the enable is a search
  always @(posedge clk) begin
    if (c_check_search && u_engine.state == u_engine.S_RUN && u_engine.cur_chan == 4'(CHAN_C)) begin
      if (!u_engine.searching) begin
        errors++;
        $error("channel %0d enabled again kept its lock", CHAN_C);
      end
      c_search_blocks++;
      c_check_search = 1'b0;
    end
  end

  task automatic disable_c(input string when);
    int earlier;
    int waited;
    earlier = releases[CHAN_C];
    chan_enable[CHAN_C] = 1'b0;
    waited = 0;
    while (releases[CHAN_C] == earlier && waited < 20) begin
      @(negedge clk);
      waited++;
    end
    if (releases[CHAN_C] == earlier) begin
      errors++;
      $error("channel %0d not released when disabled %s", CHAN_C, when);
    end
    c_quiet = 1'b1;
  endtask

  task automatic enable_c();
    chan_enable[CHAN_C] = 1'b1;
    c_quiet = 1'b0;
    c_check_search = 1'b1;
  endtask

  task automatic wait_c(input int chip);
    while (produced[CHAN_C] < chip) @(negedge clk);
  endtask

  initial begin : channel_c
    wait (rst_n);

    // in the middle of a block of the first frame's PSDU
    while (frame_decoded[C_FIRST] < 20 && produced[CHAN_C] < 1100) @(negedge clk);
    while (!(u_engine.state == u_engine.S_RUN && u_engine.cur_chan == 4'(CHAN_C) && !u_engine.searching)
           && produced[CHAN_C] < 1100) @(negedge clk);
    if (u_engine.state != u_engine.S_RUN || u_engine.cur_chan != 4'(CHAN_C)) begin
      errors++;
      $error("no PSDU block of channel %0d to disable", CHAN_C);
    end
    disable_c("in a PSDU block");
    wait_c(1300);
    enable_c();

    // the second frame is found from search, then the channel is disabled idle
    wait_c(2250);
    disable_c("after its frame");
    repeat (200) @(negedge clk);
    enable_c();

    // in the third frame's header, kept off over the sample loss
    while (!(locked[CHAN_C] && next_start[CHAN_C] >= 2350 + 11 * (PREAMBLE + 2)) && produced[CHAN_C] < 2850) begin
      @(negedge clk);
    end
    if (!locked[CHAN_C]) begin
      errors++;
      $error("channel %0d not locked on its third frame", CHAN_C);
    end
    disable_c("in a header");
    wait_c(3100);
    enable_c();
    c_done = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // run
  // ---------------------------------------------------------------------------
  int flip_chip;
  int releases_before [N_CHAN];

  initial begin
    chan_enable = '0;
    chan_enable[CHAN_A] = 1'b1;
    chan_enable[CHAN_B] = 1'b1;
    chan_enable[CHAN_C] = 1'b1;
    train_enable = '1;
    pat_ready = '1;
    ingress_lost = 1'b0;
    sw_valid = 1'b0;
    sw_chan = '0;
    sw_chip = '0;
    sw_angle = '0;
    inject_valid = 1'b0;
    inject_chan = '0;
    inject_index = 1'b0;
    ack_valid = 1'b0;
    for (int c = 0; c < N_CHAN; c++) begin
      releases[c] = 0;
      locked[c] = 1'b0;
      for (int i = 0; i < LEN; i++) begin
        tx_re[c][i] = noise();
        tx_im[c][i] = noise();
      end
    end
    for (int b = 0; b < 5; b++) begin
      for (int a = 0; a < 64; a++) begin
        for (int p = 0; p < 9; p++) begin
          pat_mem[b][a][28 * p +: 28] = {14'(int'($urandom_range(0, 12000)) - 6000),
                                         14'(int'($urandom_range(0, 12000)) - 6000)};
        end
        pat_mem[b][a][255:252] = '0;
      end
    end

    // A: 11 Mb/s with a switch in the preamble and ISI on every codeword,
    // then 1 Mb/s. B: 5.5 Mb/s without taps in use, then an abort in the
    // header.
    flip_chip = 150 + 11 * 25;
    build_frame(CHAN_A, 150, 3, 40, -1, flip_chip, 1'b1);
    build_frame(CHAN_B, 173, 2, 30, -1, LEN, 1'b0);
    build_frame(CHAN_A, 1400, 0, 20, -1, LEN, 1'b0);
    build_frame(CHAN_B, 1450, 1, 20, PREAMBLE + 2, LEN, 1'b0);
    build_frame(CHAN_A, 2400, 3, 30, -1, LEN, 1'b0);
    build_frame(CHAN_A, 3200, 1, 12, -1, LEN, 1'b0);

    // C: 11 Mb/s cut in its PSDU, 5.5 Mb/s whole, 11 Mb/s cut in its header
    build_frame(CHAN_C, 120, 3, 60, -1, LEN, 1'b0);
    build_frame(CHAN_C, 1500, 2, 20, -1, LEN, 1'b0);
    build_frame(CHAN_C, 2350, 3, 24, -1, LEN, 1'b0);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    sw_valid = 1'b1;
    sw_chan = 4'(CHAN_A);
    sw_chip = IDX_W'(flip_chip);
    sw_angle = 4'd8;
    @(negedge clk);
    sw_valid = 1'b0;

    // samples lost for a few cycles in the middle of the third frame's PSDU
    while (produced[CHAN_A] < 2400 + 11 * (PREAMBLE + HEADER) + 80) @(negedge clk);
    for (int c = 0; c < N_CHAN; c++) releases_before[c] = releases[c];
    ingress_lost = 1'b1;
    repeat (6) @(negedge clk);
    ingress_lost = 1'b0;

    while (produced[CHAN_A] < LEN || produced[CHAN_B] < LEN) @(negedge clk);
    repeat (400) @(negedge clk);

    // two halves of channel 1 while its first waits behind channel 0's block
    chan_enable[0] = 1'b1;
    chan_enable[1] = 1'b1;
    inject_valid = 1'b1;
    inject_chan = 4'd0;
    inject_index = 1'b0;
    @(negedge clk);
    inject_chan = 4'd1;
    @(negedge clk);
    inject_index = 1'b1;
    @(negedge clk);
    inject_valid = 1'b0;
    repeat (400) @(negedge clk);

    if (frame_decoded[0] != 40 || frame_decoded[1] != 30 || frame_decoded[2] != 20 || frame_decoded[5] != 12) begin
      errors++;
      $error("PSDU symbols decoded %0d %0d %0d %0d, expected 40 30 20 12", frame_decoded[0], frame_decoded[1],
             frame_decoded[2], frame_decoded[5]);
    end
    if (frame_decoded[4] == 0 || frame_decoded[4] >= 30) begin
      errors++;
      $error("frame cut by the sample loss decoded %0d of 30 symbols", frame_decoded[4]);
    end
    for (int c = 0; c < N_CHAN; c++) begin
      if (releases_before[c] == releases[c]) begin
        errors++;
        $error("channel %0d not released after the sample loss", c);
      end
    end
    if (!c_done || c_search_blocks != 3) begin
      errors++;
      $error("channel %0d script did not finish, %0d searches after an enable", CHAN_C, c_search_blocks);
    end
    if (frame_decoded[C_FIRST] < 20 || frame_decoded[C_FIRST] >= 60 || frame_decoded[C_FIRST + 1] != 20
        || frame_decoded[C_FIRST + 2] != 0) begin
      errors++;
      $error("channel %0d decoded %0d of 60, %0d of 20 and %0d of 24 PSDU symbols, expected 20 to 59, 20 and 0",
             CHAN_C, frame_decoded[C_FIRST], frame_decoded[C_FIRST + 1], frame_decoded[C_FIRST + 2]);
    end
    if (releases[CHAN_A] < 4 || releases[CHAN_B] < 3 || overruns != 1 || overrun_chan != 1) begin
      errors++;
      $error("releases A %0d B %0d, overruns %0d on channel %0d", releases[CHAN_A], releases[CHAN_B], overruns,
             overrun_chan);
    end
    if (errors == 0) begin
      $display("PASS engine_frames: %0d locks, %0d symbols checked, CCK decisions %0d to %0d cycles apart",
               locks, symbols_checked, shortest_loop, longest_loop);
    end else begin
      $display("FAIL engine_frames: %0d errors", errors);
    end
    $finish;
  end

endmodule
