// Decision engine. A filled half of a channel's chip ring queues a block,
// and the engine runs one block at a time: the symbols whose last chip lies
// in that half, read from the chip buffer one chip a cycle into an 11-chip
// window. A searching channel correlates every window against the Barker
// sequence, and so does a locked one until its SFD, to check that the peak
// stays on its grid. A locked one decides Barker symbols (waiting for the
// back end's answer before the PSDU) or CCK codewords, which go through the
// ISI canceller and the fast Walsh correlator in a loop of 11 cycles while
// the next codeword's chips are already in the window.
module cckrx_engine
  import cckrx_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // configuration
  input  logic [N_CHAN-1:0] chan_enable,
  input  logic [N_CHAN-1:0] train_enable,
  input  logic [3:0]        detect_ratio,
  input  logic [15:0]       detect_min,
  input  logic              ingress_lost,

  // chip buffer
  input  logic              half_valid,
  input  logic [3:0]        half_chan,
  input  logic              half_index,
  output logic              cb_rd_valid,
  input  logic              cb_rd_ready,
  output logic [3:0]        cb_rd_chan,
  output logic [4:0]        cb_rd_quad,
  input  logic              cb_rd_data_valid,
  input  logic [127:0]      cb_rd_data,

  // pattern table
  output logic [4:0]        pat_ram_ce,
  output logic [4:0]        pat_ram_we,
  output logic [5:0]        pat_ram_addr [5],
  output logic [255:0]      pat_ram_wdata [5],
  input  logic [255:0]      pat_ram_rdata [5],
  input  logic              bld_valid,
  output logic              bld_ready,
  input  logic [2:0]        bld_bank,
  input  logic [5:0]        bld_addr,
  input  logic              bld_we,
  input  logic [255:0]      bld_wdata,
  output logic              bld_rvalid,
  output logic [255:0]      bld_rdata,
  input  logic [N_CHAN-1:0] pat_ready,

  // lane scheduler and trainer
  output logic              lock_valid,
  output logic [3:0]        lock_chan,
  output logic [1:0]        lock_chain,
  output logic              release_valid,
  output logic [3:0]        release_chan,
  output logic              det_valid,
  output logic [3:0]        det_chan,
  output logic [1:0]        det_chain,
  output logic [IDX_W-1:0]  det_sym_chip,
  output logic              psdu_valid,
  output logic [3:0]        psdu_chan,
  output logic [IDX_W-1:0]  psdu_chip,
  input  logic              sw_valid,
  input  logic [3:0]        sw_chan,
  input  logic [IDX_W-1:0]  sw_chip,
  input  logic [3:0]        sw_angle,
  output logic              miss_valid,
  output logic [3:0]        miss_chan,

  // back end
  output logic              sym_valid,
  output logic [3:0]        sym_chan,
  output logic [7:0]        sym_bits,
  output logic [3:0]        sym_nbits,
  output logic              sym_psdu,
  input  logic              ack_valid,
  input  logic [3:0]        ack_chan,
  input  logic [1:0]        ack_action,
  input  logic [1:0]        ack_rate,
  input  logic [IDX_W-1:0]  ack_count,
  output logic              ovr_valid,
  output logic [3:0]        ovr_chan
);

  localparam int FOLD_W = 18;

  // Positions inside a block are kept as 8-bit offsets from 16 chips before
  // the half, so the half's last chip is offset 79 and no compare in the
  // chip path is 16 bits wide.
  localparam logic [7:0] REL_FIRST = 8'd16;
  localparam logic [7:0] REL_LAST = 8'd79;

  function automatic logic [3:0] add_mod11(input logic [3:0] a, input logic [3:0] b);
    logic [4:0] sum;
    sum = 5'(a) + 5'(b);
    return sum >= 5'd11 ? 4'(sum - 5'd11) : 4'(sum);
  endfunction

  function automatic logic [N_CHAN-1:0] lowest(input logic [N_CHAN-1:0] request);
    return request & (~request + N_CHAN'(1));
  endfunction

  function automatic logic [3:0] encode(input logic [N_CHAN-1:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int c = 0; c < N_CHAN; c++) begin
      if (onehot[c]) begin
        index = index | 4'(c);
      end
    end
    return index;
  endfunction

  typedef enum logic [3:0] {
    S_IDLE,
    S_LOAD,
    S_BASE,
    S_PLAN,
    S_GO,
    S_RUN,
    S_DRAIN,
    S_FINISH,
    S_DETECT,
    S_CLOSE
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // channel context
  // ---------------------------------------------------------------------------
  logic [3:0]       cur_chan;
  logic             ctx_locked;
  logic [1:0]       ctx_rate;
  logic             ctx_psdu;
  logic [IDX_W-1:0] ctx_next_start;
  logic [3:0]       ctx_search_offset;
  logic             ctx_search_valid;
  logic             ctx_started;
  logic [3:0]       ctx_last_angle;
  logic [1:0]       ctx_last_quadrant;
  logic [5:0]       ctx_last_codeword;
  logic [IDX_W-1:0] ctx_count;
  logic             ctx_odd;
  logic             ctx_taps_in_use;
  logic             ctx_sfd_found;
  logic             ctx_sw_pending;
  logic [IDX_W-1:0] ctx_sw_chip;
  logic [3:0]       ctx_sw_angle;
  logic             ctx_taps_unproven;
  logic [9:0]       ctx_next_half;
  logic [3:0]       ctx_next_phase;

  logic              write_back;
  logic              sw_consume;
  logic              prove;
  logic [N_CHAN-1:0] clear;

  // working copy of the running block
  logic             w_locked;
  logic [1:0]       w_rate;
  logic             w_psdu;
  logic [IDX_W-1:0] w_start;
  logic [3:0]       w_search_offset;
  logic             w_search_valid;
  logic             w_started;
  logic [3:0]       w_last_angle;
  logic [1:0]       w_last_quadrant;
  logic [5:0]       w_last_codeword;
  logic [IDX_W-1:0] w_count;
  logic             w_odd;
  logic             w_taps_in_use;
  logic             w_sfd_found;

  cckrx_chan_context u_context (
    .clk              (clk),
    .rst_n            (rst_n),
    .sel_chan         (cur_chan),
    .rd_locked        (ctx_locked),
    .rd_rate          (ctx_rate),
    .rd_psdu          (ctx_psdu),
    .rd_next_start    (ctx_next_start),
    .rd_search_offset (ctx_search_offset),
    .rd_search_valid  (ctx_search_valid),
    .rd_started       (ctx_started),
    .rd_last_angle    (ctx_last_angle),
    .rd_last_quadrant (ctx_last_quadrant),
    .rd_last_codeword (ctx_last_codeword),
    .rd_count         (ctx_count),
    .rd_odd           (ctx_odd),
    .rd_taps_in_use   (ctx_taps_in_use),
    .rd_sfd_found     (ctx_sfd_found),
    .wr_valid         (write_back),
    .wr_locked        (w_locked),
    .wr_rate          (w_rate),
    .wr_psdu          (w_psdu),
    .wr_next_start    (w_start),
    .wr_search_offset (w_search_offset),
    .wr_search_valid  (w_search_valid),
    .wr_last_angle    (w_last_angle),
    .wr_last_quadrant (w_last_quadrant),
    .wr_last_codeword (w_last_codeword),
    .wr_count         (w_count),
    .wr_odd           (w_odd),
    .wr_taps_in_use   (w_taps_in_use),
    .wr_sfd_found     (w_sfd_found),
    .sw_valid         (sw_valid),
    .sw_chan          (sw_chan),
    .sw_chip          (sw_chip),
    .sw_angle         (sw_angle),
    .sw_consume       (sw_consume),
    .rd_sw_pending    (ctx_sw_pending),
    .rd_sw_chip       (ctx_sw_chip),
    .rd_sw_angle      (ctx_sw_angle),
    .prove            (prove),
    .rd_taps_unproven (ctx_taps_unproven),
    .arrive_valid     (half_valid && half_chan < 4'(N_CHAN)),
    .arrive_chan      (half_chan),
    .rd_next_half     (ctx_next_half),
    .rd_next_phase    (ctx_next_phase),
    .clear            (clear)
  );

  // ---------------------------------------------------------------------------
  // ready queue
  // ---------------------------------------------------------------------------
  // One pending half per channel. A half that fills while the channel's
  // previous one has not started is an overrun, and both are dropped.
  logic [N_CHAN-1:0] pending;
  logic [N_CHAN-1:0] pending_half;
  logic [N_CHAN-1:0] arrival;
  logic [N_CHAN-1:0] pick;
  logic [N_CHAN-1:0] overrun;
  logic              lost_q;
  logic              lost_rise;
  logic [N_CHAN-1:0] enable_q;
  logic [N_CHAN-1:0] enable_fall;

  assign arrival = (half_valid && half_chan < 4'(N_CHAN) && !ingress_lost)
                 ? chan_enable & (N_CHAN'(1) << half_chan) : '0;
  assign pick = (state == S_IDLE && !ingress_lost) ? lowest(pending) : '0;
  assign overrun = arrival & pending & ~pick;
  assign lost_rise = ingress_lost & !lost_q;

  always_ff @(posedge clk) begin
    if (!rst_n || ingress_lost) begin
      pending <= '0;
    end else begin
      pending <= ((pending & ~pick) | arrival) & ~overrun & chan_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CHAN; c++) begin
      if (arrival[c]) begin
        pending_half[c] <= half_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_q <= 1'b0;
    end else begin
      lost_q <= ingress_lost;
    end
  end

  // A channel whose enable falls is aborted, held in search and released. The
  // fall is registered once more so that the release reaches the back end a
  // cycle after the last symbol that the aborted block let through.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      enable_fall <= '0;
    end else begin
      enable_q <= chan_enable;
      enable_fall <= enable_q & ~chan_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // block setup
  // ---------------------------------------------------------------------------
  logic             block_half;
  logic [9:0]       latest_half;
  logic [3:0]       latest_phase;
  logic [9:0]       base_half;
  logic [3:0]       base_phase;
  logic [IDX_W-1:0] base_index;
  logic             searching;
  logic             checking;
  logic             grid_lost;
  logic             grid_miss;
  logic             grid_held;
  logic             taps_doubted;
  logic             cck;
  logic             stale;
  logic [IDX_W-1:0] first_chip;
  logic [3:0]       window_phase;
  logic             block_abort;
  logic             frame_over;
  logic             lock_request;

  logic [N_CHAN-1:0] cur_mask;
  logic              stale_abort;

  assign base_index = {base_half, 6'd0};
  assign cck = w_rate[1];
  assign cur_mask = N_CHAN'(1) << cur_chan;
  assign stale_abort = state == S_GO && stale;

  // ---------------------------------------------------------------------------
  // symbol positions
  // ---------------------------------------------------------------------------
  // The start of the current symbol is kept as an absolute index (for the
  // switch compare and the write-back) and as a block offset together with
  // the offset of its last chip. Each step computes the next ones in
  // registers, so the chip path only compares 8-bit registers.
  logic [7:0]       start_rel;
  logic [7:0]       limit_rel;
  logic             fits;
  logic             count_zero;
  logic [7:0]       newest_rel;
  logic             wait_ack;
  logic             more;
  logic             step;
  logic [3:0]       step_chips;
  logic [3:0]       next_length;
  logic [IDX_W-1:0] count_next;
  logic [7:0]       start_rel_next;
  logic [7:0]       limit_rel_next;

  assign more = w_locked && !frame_over && !block_abort && fits && (!w_psdu || !count_zero);
  assign start_rel_next = start_rel + 8'(step_chips);
  assign limit_rel_next = start_rel_next + 8'(next_length) - 8'd1;

  // ---------------------------------------------------------------------------
  // chip stream and window
  // ---------------------------------------------------------------------------
  logic             stream_start;
  logic             stream_flush;
  logic             chip_valid;
  logic             chip_ready;
  logic [31:0]      chip_data;
  logic [IDX_W-1:0] chip_index;
  logic [31:0]      window [11];
  logic [3:0]       fill;
  logic             fresh;

  cckrx_chip_stream u_stream (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (stream_start),
    .start_chan       (cur_chan),
    .first_chip       (first_chip),
    .last_chip        (base_index + IDX_W'(63)),
    .flush            (stream_flush),
    .cb_rd_valid      (cb_rd_valid),
    .cb_rd_ready      (cb_rd_ready),
    .cb_rd_chan       (cb_rd_chan),
    .cb_rd_quad       (cb_rd_quad),
    .cb_rd_data_valid (cb_rd_data_valid),
    .cb_rd_data       (cb_rd_data),
    .chip_valid       (chip_valid),
    .chip_ready       (chip_ready),
    .chip_data        (chip_data),
    .chip_index       (chip_index)
  );

  always_comb begin
    chip_ready = 1'b0;
    if (state == S_RUN && !block_abort) begin
      if (searching) begin
        chip_ready = 1'b1;
      end else begin
        chip_ready = more && !wait_ack && newest_rel != limit_rel;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chip_valid && chip_ready) begin
      for (int c = 0; c < 10; c++) begin
        window[c] <= window[c + 1];
      end
      window[10] <= chip_data;
    end
  end

  // the window position follows the stream's own chip index
  always_ff @(posedge clk) begin
    if (rst_n && chip_valid && chip_ready) begin
      assert (8'(chip_index - base_index) + REL_FIRST == newest_rel + 8'd1)
        else $error("chip %0d out of place in the window", chip_index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state == S_GO) begin
      fill <= '0;
      fresh <= 1'b0;
    end else begin
      fresh <= chip_valid && chip_ready;
      if (chip_valid && chip_ready && fill != 4'd11) begin
        fill <= fill + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Barker correlator
  // ---------------------------------------------------------------------------
  logic       search_window;
  logic       capture;
  logic       barker_capture;
  logic       cck_capture;
  logic       sw_apply;
  logic       sw_due;
  logic [3:0] sw_shift;
  logic       search_clear;
  logic       search_finish;
  logic       search_done;
  logic [3:0] search_offset;
  logic       search_candidate;
  logic       barker_sym_valid;
  logic [3:0] barker_sym_angle;
  logic [1:0] barker_sym_bits;
  logic       barker_busy;
  logic       work_valid;

  assign search_window = state == S_RUN && (searching || checking) && !block_abort && fresh && fill == 4'd11;
  assign capture = state == S_RUN && more && !wait_ack && newest_rel == limit_rel && (!cck || !work_valid);
  assign barker_capture = capture && !cck;
  assign cck_capture = capture && cck;

  // The switch applies from the first symbol starting at or after its chip.
  assign sw_apply = capture && ctx_sw_pending && sw_due;
  assign sw_shift = sw_apply ? ctx_sw_angle : 4'd0;
  assign sw_consume = sw_apply;

  cckrx_barker u_barker (
    .clk              (clk),
    .rst_n            (rst_n),
    .window           (window),
    .win_valid        (search_window || barker_capture),
    .win_search       (search_window),
    .win_symbol       (barker_capture),
    .win_offset       (window_phase),
    .win_dqpsk        (w_rate == RATE_2M),
    .win_reference    (w_last_angle + sw_shift),
    .search_clear     (search_clear),
    .search_finish    (search_finish),
    .detect_ratio     (detect_ratio),
    .detect_min       (detect_min),
    .search_done      (search_done),
    .search_offset    (search_offset),
    .search_candidate (search_candidate),
    .sym_valid        (barker_sym_valid),
    .sym_angle        (barker_sym_angle),
    .sym_bits         (barker_sym_bits),
    .busy             (barker_busy)
  );

  // ---------------------------------------------------------------------------
  // codeword loop
  // ---------------------------------------------------------------------------
  // The window holds the next codeword while the current one is in the
  // loop. Cycle 1 of a codeword is the cycle its predecessor's decision
  // appears, so decisions follow each other every 11 cycles.
  logic [31:0]      work [8];
  logic [3:0]       work_shift;
  logic             work_taps;
  logic             loop_busy;
  logic             issue;
  logic             loop_capture;
  logic             loop_compute;
  logic             walsh_preset;
  logic [5:0]       preset_codeword;
  logic [1:0]       preset_quadrant;
  logic [3:0]       preset_angle;
  logic             decision_valid;
  logic [5:0]       decided_codeword;
  logic [1:0]       decided_quadrant;
  logic             walsh_sym_valid;
  logic [7:0]       walsh_sym_bits;
  logic [3:0]       walsh_sym_angle;
  logic             walsh_busy;
  logic signed [FOLD_W-1:0] fold01_re;
  logic signed [FOLD_W-1:0] fold01_im;
  logic signed [FOLD_W-1:0] fold23_re;
  logic signed [FOLD_W-1:0] fold23_im;

  assign issue = work_valid && !block_abort && (!loop_busy || decision_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
      loop_busy <= 1'b0;
      loop_capture <= 1'b0;
      loop_compute <= 1'b0;
    end else begin
      loop_capture <= issue;
      loop_compute <= loop_capture;
      if (issue) begin
        loop_busy <= 1'b1;
      end else if (decision_valid || block_abort) begin
        loop_busy <= 1'b0;
      end
      if (cck_capture) begin
        work_valid <= 1'b1;
      end else if (loop_compute || block_abort) begin
        work_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cck_capture) begin
      for (int c = 0; c < 8; c++) begin
        work[c] <= window[c + 3];
      end
      work_shift <= sw_shift;
      work_taps <= w_taps_in_use || sw_apply;
    end
  end

  cckrx_isi_cancel #(.FOLD_W(FOLD_W)) u_isi_cancel (
    .clk           (clk),
    .rst_n         (rst_n),
    .chan          (cur_chan),
    .read          (issue),
    .codeword      (decided_codeword),
    .capture       (loop_capture),
    .cancel        ((work_taps || !train_enable[cur_chan]) && pat_ready[cur_chan]),
    .compute       (loop_compute),
    .quadrant      (decided_quadrant),
    .chips         (work[0:3]),
    .fold01_re     (fold01_re),
    .fold01_im     (fold01_im),
    .fold23_re     (fold23_re),
    .fold23_im     (fold23_im),
    .pat_ram_ce    (pat_ram_ce),
    .pat_ram_we    (pat_ram_we),
    .pat_ram_addr  (pat_ram_addr),
    .pat_ram_wdata (pat_ram_wdata),
    .pat_ram_rdata (pat_ram_rdata),
    .bld_valid     (bld_valid),
    .bld_ready     (bld_ready),
    .bld_bank      (bld_bank),
    .bld_addr      (bld_addr),
    .bld_we        (bld_we),
    .bld_wdata     (bld_wdata),
    .bld_rvalid    (bld_rvalid),
    .bld_rdata     (bld_rdata)
  );

  cckrx_walsh #(.FOLD_W(FOLD_W)) u_walsh (
    .clk             (clk),
    .rst_n           (rst_n),
    .preset          (walsh_preset),
    .preset_codeword (preset_codeword),
    .preset_quadrant (preset_quadrant),
    .preset_angle    (preset_angle),
    .rate_5m5        (w_rate == RATE_5M5),
    .start           (loop_compute),
    .chips           (work[4:7]),
    .odd             (w_odd),
    .angle_shift     (work_shift),
    .fold01_re       (fold01_re),
    .fold01_im       (fold01_im),
    .fold23_re       (fold23_re),
    .fold23_im       (fold23_im),
    .decision_valid  (decision_valid),
    .codeword        (decided_codeword),
    .quadrant        (decided_quadrant),
    .sym_valid       (walsh_sym_valid),
    .sym_bits        (walsh_sym_bits),
    .sym_angle       (walsh_sym_angle),
    .busy            (walsh_busy)
  );

  // ---------------------------------------------------------------------------
  // answers of the back end
  // ---------------------------------------------------------------------------
  logic ack_hit;

  assign ack_hit = ack_valid && ack_chan == cur_chan && wait_ack && state == S_RUN && !block_abort;

  // ---------------------------------------------------------------------------
  // sequencer
  // ---------------------------------------------------------------------------
  logic drained;
  logic frame_done;
  logic release_pending_cur;

  assign drained = !barker_busy && !walsh_busy && !work_valid && !loop_busy && !loop_capture
                && !loop_compute && (!wait_ack || block_abort);
  assign frame_done = frame_over || grid_lost || taps_doubted || (w_locked && w_psdu && count_zero);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: begin
          if (pick != '0) begin
            state <= S_LOAD;
          end
        end
        S_LOAD: state <= S_BASE;
        S_BASE: state <= S_PLAN;
        S_PLAN: state <= S_GO;
        S_GO: state <= S_RUN;
        S_RUN: begin
          if (block_abort) begin
            state <= S_DRAIN;
          end else if (searching) begin
            if (search_window && newest_rel == REL_LAST) begin
              state <= S_DRAIN;
            end
          end else if (!more && !capture) begin
            state <= S_DRAIN;
          end
        end
        S_DRAIN: begin
          if (drained) begin
            if ((searching || checking) && !block_abort) begin
              state <= S_FINISH;
            end else begin
              state <= S_CLOSE;
            end
          end
        end
        S_FINISH: begin
          if (search_done) begin
            state <= S_DETECT;
          end
        end
        S_DETECT: state <= S_CLOSE;
        default: begin
          if (!(lock_request && release_pending_cur)) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // block-wide registers
  always_ff @(posedge clk) begin
    if (pick != '0) begin
      cur_chan <= encode(pick);
      block_half <= |(pick & pending_half);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_abort <= 1'b0;
    end else if (state == S_IDLE) begin
      block_abort <= 1'b0;
    end else if (ingress_lost || |(overrun & cur_mask) || stale_abort || |(cur_mask & ~enable_q)) begin
      block_abort <= 1'b1;
    end
  end

  // base of the half: the latest filled one, or the one before it when a
  // half of this channel was ignored in between
  always_ff @(posedge clk) begin
    if (state == S_LOAD) begin
      latest_half <= ctx_next_half - 10'd1;
      latest_phase <= add_mod11(ctx_next_phase, 4'd2);
    end
    if (state == S_BASE) begin
      if (latest_half[0] == block_half) begin
        base_half <= latest_half;
        base_phase <= latest_phase;
      end else begin
        base_half <= latest_half - 10'd1;
        base_phase <= add_mod11(latest_phase, 4'd2);
      end
    end
  end

  // plan: a search block reads from 10 chips before the half, except on
  // the channel's first block; a locked block reads from its next symbol
  logic signed [IDX_W-1:0] start_offset;
  logic signed [IDX_W-1:0] last_fit;

  assign start_offset = signed'(w_start - base_index);
  assign last_fit = signed'(IDX_W'(64) - IDX_W'(next_length));

  always_ff @(posedge clk) begin
    if (state == S_PLAN) begin
      searching <= !w_locked;
      checking <= w_locked && !w_sfd_found;
      stale <= w_locked && (start_offset < -16'sd10 || start_offset > 16'sd63);
      if (!w_locked) begin
        first_chip <= w_started ? base_index - IDX_W'(10) : base_index;
        newest_rel <= w_started ? REL_FIRST - 8'd11 : REL_FIRST - 8'd1;
        window_phase <= w_started ? add_mod11(base_phase, 4'd1) : base_phase;
      end else begin
        first_chip <= w_start;
        newest_rel <= 8'(start_offset) + REL_FIRST - 8'd1;
        window_phase <= 4'd0;
      end
    end else begin
      if (chip_valid && chip_ready) begin
        newest_rel <= newest_rel + 8'd1;
      end
      if (search_window) begin
        window_phase <= add_mod11(window_phase, 4'd1);
      end
    end
  end

  assign stream_start = state == S_GO && !stale && !block_abort;
  assign stream_flush = state == S_CLOSE;
  assign search_clear = state == S_GO;
  assign search_finish = state == S_DRAIN && drained && (searching || checking) && !block_abort;

  // The Walsh correlator takes the previous symbol's state when a block
  // starts in CCK and when the header answer switches to CCK. The last
  // Barker chips are codeword 2 negated, so its quadrant gains a half turn.
  always_comb begin
    walsh_preset = 1'b0;
    preset_codeword = w_last_codeword;
    preset_quadrant = w_last_quadrant;
    preset_angle = w_last_angle;
    if (state == S_GO && w_locked && cck) begin
      walsh_preset = 1'b1;
    end
    if (ack_hit && ack_action == ACK_PSDU && ack_rate[1]) begin
      walsh_preset = 1'b1;
      preset_codeword = 6'd2;
      preset_quadrant = w_last_quadrant + 2'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // working copy
  // ---------------------------------------------------------------------------
  logic [3:0] detect_step;
  logic [3:0] phase_after;
  logic       grid_checked;
  logic       grid_kept;

  // A locked block before the SFD sums its windows like a search block,
  // with offset 0 at its first symbol start. The grid is kept when that
  // offset is a candidate. Two blocks in a row that miss it release the
  // channel, which then searches again from its next block.
  assign grid_checked = checking && !w_sfd_found && !frame_over;
  assign grid_kept = search_candidate && search_offset == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || state == S_LOAD) begin
      grid_lost <= 1'b0;
      grid_miss <= 1'b0;
      grid_held <= 1'b0;
    end else if (state == S_DETECT && grid_checked) begin
      grid_lost <= !grid_kept && !w_search_valid;
      grid_miss <= !grid_kept;
      grid_held <= grid_kept;
    end
  end

  // Trained taps count only once a block on them keeps the grid. Until then
  // a miss releases the channel at once, because taps trained across a cut
  // can move the next frame's peak onto the old grid and keep it there. The
  // miss also cancels a training in flight, and a switch posted by the
  // trainer in the cycles after the miss is seen here.
  assign taps_doubted = grid_miss
                        && (ctx_sw_pending || ctx_taps_unproven || (sw_valid && sw_chan == cur_chan));
  assign prove = write_back && grid_held && w_taps_in_use;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= state == S_DETECT && grid_checked && !grid_kept;
    end
    miss_chan <= cur_chan;
  end

  assign phase_after = add_mod11(base_phase, 4'd9);
  assign detect_step = search_offset >= phase_after ? search_offset - phase_after
                                                    : search_offset + 4'd11 - phase_after;

  always_comb begin
    step = 1'b0;
    step_chips = 4'd11;
    next_length = cck ? 4'd8 : 4'd11;
    count_next = w_count;
    if (ack_hit) begin
      step = ack_action != ACK_ABORT;
      if (ack_action == ACK_PSDU) begin
        next_length = ack_rate[1] ? 4'd8 : 4'd11;
        count_next = ack_count;
      end
    end else if (capture && (w_psdu || cck)) begin
      step = 1'b1;
      step_chips = cck ? 4'd8 : 4'd11;
      count_next = w_count - IDX_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      S_LOAD: begin
        w_locked <= ctx_locked;
        w_rate <= ctx_rate;
        w_psdu <= ctx_psdu;
        w_start <= ctx_next_start;
        w_search_offset <= ctx_search_offset;
        w_search_valid <= ctx_search_valid;
        w_started <= ctx_started;
        w_last_angle <= ctx_last_angle;
        w_last_quadrant <= ctx_last_quadrant;
        w_last_codeword <= ctx_last_codeword;
        w_count <= ctx_count;
        w_odd <= ctx_odd;
        w_taps_in_use <= ctx_taps_in_use;
        w_sfd_found <= ctx_sfd_found;
      end
      S_PLAN: begin
        start_rel <= 8'(start_offset) + REL_FIRST;
        limit_rel <= 8'(start_offset) + REL_FIRST + 8'(next_length) - 8'd1;
        fits <= start_offset <= last_fit;
        count_zero <= w_count == '0;
      end
      S_DETECT: begin
        if (w_locked) begin
          w_search_valid <= grid_checked ? grid_kept : w_search_valid;
        end else begin
          w_search_offset <= search_offset;
          w_search_valid <= search_candidate;
        end
        if (!w_locked && search_candidate && w_search_valid && w_search_offset == search_offset) begin
          w_locked <= 1'b1;
          w_rate <= RATE_1M;
          w_psdu <= 1'b0;
          w_start <= base_index + IDX_W'(64) + IDX_W'(detect_step);
          w_last_angle <= 4'd0;
          w_last_quadrant <= 2'd0;
        end
      end
      default: begin
        if (step) begin
          w_start <= w_start + IDX_W'(step_chips);
          start_rel <= start_rel_next;
          limit_rel <= limit_rel_next;
          fits <= limit_rel_next <= REL_LAST;
        end
        if (ack_hit) begin
          if (ack_action == ACK_MODE) begin
            w_rate <= ack_rate == RATE_2M ? RATE_2M : RATE_1M;
            w_sfd_found <= 1'b1;
          end
          if (ack_action == ACK_PSDU) begin
            w_rate <= ack_rate;
            w_psdu <= 1'b1;
            w_odd <= 1'b0;
          end

          // The first CCK codeword may start in the next block, whose
          // preset reads the context, so the context takes the same
          // previous symbol as the preset here.
          if (ack_action == ACK_PSDU && ack_rate[1]) begin
            w_last_codeword <= 6'd2;
            w_last_quadrant <= w_last_quadrant + 2'd2;
          end
        end
        if (ack_hit || capture) begin
          w_count <= count_next;
          count_zero <= count_next == '0;
        end
        if (sw_apply) begin
          w_taps_in_use <= 1'b1;
        end
        if (loop_compute) begin
          w_odd <= !w_odd;
        end
        if (barker_sym_valid) begin
          w_last_angle <= barker_sym_angle;
          w_last_quadrant <= 2'((barker_sym_angle + 4'd2) >> 2);
        end
        if (walsh_sym_valid) begin
          w_last_angle <= walsh_sym_angle;
          w_last_quadrant <= decided_quadrant;
          w_last_codeword <= decided_codeword;
        end
      end
    endcase
  end

  // waiting for the answer to a symbol before the PSDU; an ABORT or a
  // PSDU of no symbols ends the frame
  always_ff @(posedge clk) begin
    if (!rst_n || state == S_LOAD) begin
      wait_ack <= 1'b0;
      frame_over <= 1'b0;
    end else begin
      if (barker_capture && !w_psdu) begin
        wait_ack <= 1'b1;
      end else if (ack_hit || block_abort) begin
        wait_ack <= 1'b0;
      end
      if (ack_hit && (ack_action == ACK_ABORT || (ack_action == ACK_PSDU && ack_count == '0))) begin
        frame_over <= 1'b1;
      end
    end
  end

  logic [IDX_W-1:0] sw_distance;

  assign sw_distance = w_start - ctx_sw_chip;

  always_ff @(posedge clk) begin
    sw_due <= !sw_distance[IDX_W-1];
  end

  // ---------------------------------------------------------------------------
  // write-back and releases
  // ---------------------------------------------------------------------------
  logic [N_CHAN-1:0] release_request;
  logic [N_CHAN-1:0] overrun_request;
  logic              closing;

  assign release_pending_cur = |(release_request & cur_mask);
  assign closing = state == S_CLOSE && !(lock_request && release_pending_cur);
  assign write_back = closing && !block_abort;

  // a disabled channel is held in search
  always_comb begin
    clear = overrun | ~enable_q;
    if (ingress_lost) begin
      clear = '1;
    end
    if (stale_abort) begin
      clear = clear | cur_mask;
    end
    if (write_back && frame_done) begin
      clear = clear | cur_mask;
    end
  end

  logic [N_CHAN-1:0] release_set;
  logic [N_CHAN-1:0] overrun_set;

  always_comb begin
    release_set = overrun | enable_fall;
    overrun_set = overrun;
    if (lost_rise) begin
      release_set = '1;
    end
    if (stale_abort) begin
      release_set = release_set | cur_mask;
      overrun_set = overrun_set | cur_mask;
    end
    if (write_back && frame_done) begin
      release_set = release_set | cur_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_request <= '0;
      overrun_request <= '0;
    end else begin
      release_request <= (release_request & ~lowest(release_request)) | release_set;
      overrun_request <= (overrun_request & ~lowest(overrun_request)) | overrun_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      ovr_valid <= 1'b0;
    end else begin
      release_valid <= release_request != '0;
      ovr_valid <= overrun_request != '0;
    end
  end

  always_ff @(posedge clk) begin
    release_chan <= encode(lowest(release_request));
    ovr_chan <= encode(lowest(overrun_request));
  end

  // ---------------------------------------------------------------------------
  // detection
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || state == S_LOAD) begin
      lock_request <= 1'b0;
    end else if (state == S_DETECT) begin
      lock_request <= !w_locked && search_candidate && w_search_valid && w_search_offset == search_offset;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_valid <= 1'b0;
      det_valid <= 1'b0;
    end else begin
      lock_valid <= closing && lock_request && !block_abort;
      det_valid <= closing && lock_request && !block_abort;
    end
  end

  always_ff @(posedge clk) begin
    lock_chan <= cur_chan;
    lock_chain <= base_index[7:6];
    det_chan <= cur_chan;
    det_chain <= base_index[7:6];
    det_sym_chip <= w_start;
  end

  // PSDU start of a frame whose SFD was just found, 48 header symbols after
  // a long SFD and 24 after a short one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psdu_valid <= 1'b0;
    end else begin
      psdu_valid <= ack_hit && ack_action == ACK_MODE;
    end
  end

  always_ff @(posedge clk) begin
    psdu_chan <= cur_chan;
    psdu_chip <= w_start + (ack_rate == RATE_2M ? IDX_W'(11 * 25) : IDX_W'(11 * 49));
  end

  // ---------------------------------------------------------------------------
  // symbols to the back end
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= (barker_sym_valid || walsh_sym_valid) && !block_abort;
    end
  end

  always_ff @(posedge clk) begin
    sym_chan <= cur_chan;
    sym_psdu <= w_psdu;
    if (walsh_sym_valid) begin
      sym_bits <= walsh_sym_bits;
      sym_nbits <= w_rate == RATE_5M5 ? 4'd4 : 4'd8;
    end else begin
      sym_bits <= {6'd0, barker_sym_bits};
      sym_nbits <= w_rate == RATE_2M ? 4'd2 : 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // codeword loop length
  // ---------------------------------------------------------------------------
  // From one CCK decision to the next of the same block must take at most
  // 12 cycles, counted while a codeword is in the loop behind a decision.
  logic [4:0] since_decision;
  logic       decided_in_block;

  always_ff @(posedge clk) begin
    if (!rst_n || state == S_LOAD) begin
      since_decision <= '0;
      decided_in_block <= 1'b0;
    end else begin
      if (decision_valid) begin
        since_decision <= 5'd1;
        decided_in_block <= 1'b1;
      end else if (since_decision != 5'd31) begin
        since_decision <= since_decision + 5'd1;
      end
      if (decided_in_block && loop_busy && !block_abort) begin
        assert (since_decision <= 5'd12 && (since_decision < 5'd12 || decision_valid))
          else $error("codeword loop of channel %0d longer than 12 cycles", cur_chan);
      end
    end
  end

endmodule
