// Back end: turns the engine's decided bits into PSDU bytes for the MAC.
// Symbols of all thirteen channels share one pipeline. The read stage fetches
// the channel's state (descrambler, SFD window or header, CRC, byte count), the
// update stage applies the symbol and writes the state back, and the header
// checks and answers to the engine follow in cckrx_header_check. Bytes are
// packed per channel into 32-bit words, which wait in the stream FIFO.
module cckrx_back_end
  import cckrx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ingress_lost,

  // decided symbols from the engine
  input  logic             sym_valid,
  input  logic [3:0]       sym_chan,
  input  logic [7:0]       sym_bits,
  input  logic [3:0]       sym_nbits,
  input  logic             sym_psdu,
  output logic             ack_valid,
  output logic [3:0]       ack_chan,
  output logic [1:0]       ack_action,
  output logic [1:0]       ack_rate,
  output logic [IDX_W-1:0] ack_count,
  input  logic             ovr_valid,
  input  logic [3:0]       ovr_chan,
  input  logic             release_valid,
  input  logic [3:0]       release_chan,
  output logic [N_CHAN-1:0] long_sync,

  // bytes to the MAC
  output logic             m_axis_tvalid,
  input  logic             m_axis_tready,
  output logic [31:0]      m_axis_tdata,
  output logic [3:0]       m_axis_tkeep,
  output logic             m_axis_tlast,
  output logic [3:0]       m_axis_tid,
  output logic             m_axis_tuser,

  // events to the register file
  output logic             evt_valid,
  output logic [1:0]       evt_type,
  output logic [3:0]       evt_chan
);

  localparam logic [1:0] MODE_SYNC = 2'd0;
  localparam logic [1:0] MODE_HEADER = 2'd1;
  localparam logic [1:0] MODE_DECODE = 2'd2;
  localparam logic [1:0] MODE_PSDU = 2'd3;

  localparam int STREAM_DEPTH = 32;
  localparam int STREAM_RESERVE = N_CHAN;

  // The descrambler's history is stale at lock and the first bit has no phase
  // reference, so descrambled bits 0 to 7 can be wrong. The SFD is matched
  // only once the window holds bits 8 to 23 or later (the 24th symbol).
  localparam logic [11:0] SFD_FIRST_SYMBOL = 12'd23;

  // search gives up at the 256th symbol
  localparam logic [11:0] SFD_LAST_SYMBOL = 12'd255;

  // A long SYNC descrambles to ones and a short one to zeros. Twelve ones in
  // a row from bit 8 on mark a long SYNC. A short SYNC needs five raw bit
  // errors within 19 bits to show such a run, and neither SFD has more than
  // four ones in a row.
  localparam int LONG_RUN = 12;
  localparam logic [11:0] LONG_FIRST_SYMBOL = 12'(7 + LONG_RUN);

  // ---------------------------------------------------------------------------
  // pick the operation: a symbol, else a pending abort
  // ---------------------------------------------------------------------------
  logic [N_CHAN-1:0] overrun_pending;
  logic [N_CHAN-1:0] cut_pending;
  logic              lost_seen;
  logic [N_CHAN-1:0] pending;
  logic [N_CHAN-1:0] pending_first;
  logic [N_CHAN-1:0] sym_onehot;
  logic [N_CHAN-1:0] ovr_onehot;
  logic [N_CHAN-1:0] release_onehot;
  logic [3:0]        pending_chan;
  logic              take_sym;
  logic              take_abort;
  logic              abort_overrun;

  always_comb begin
    for (int c = 0; c < N_CHAN; c++) begin
      sym_onehot[c] = sym_chan == 4'(c);
      ovr_onehot[c] = ovr_valid && ovr_chan == 4'(c);
      release_onehot[c] = release_valid && release_chan == 4'(c);
    end
  end

  assign pending = overrun_pending | cut_pending;
  assign pending_first = pending & ~(pending - 1'b1);

  always_comb begin
    pending_chan = '0;
    for (int c = 0; c < N_CHAN; c++) begin
      if (pending_first[c]) begin
        pending_chan = 4'(c);
      end
    end
  end

  // A symbol of a channel with an abort waiting was decided before the engine
  // gave the channel up, so it is dropped and the abort goes first.
  //
  // Lost samples and every release of the engine cut the channel's frame. The
  // engine also releases a channel after the last symbol of a frame and
  // together with each overrun. The frame is then over, or the overrun wins
  // the pick for that channel, so such a cut finds the channel in SFD search
  // and changes nothing.
  assign take_sym = sym_valid && !ingress_lost && (sym_onehot & ~pending) != '0;
  assign take_abort = !take_sym && pending != '0;
  assign abort_overrun = (pending_first & overrun_pending) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_pending <= '0;
      cut_pending <= '0;
      lost_seen <= 1'b0;
    end else begin
      lost_seen <= ingress_lost;
      overrun_pending <= (overrun_pending & ~(take_abort && abort_overrun ? pending_first : '0)) | ovr_onehot;
      cut_pending <= (cut_pending & ~(take_abort && !abort_overrun ? pending_first : '0))
                     | {N_CHAN{ingress_lost && !lost_seen}} | release_onehot;
    end
  end

  logic              op_valid;
  logic              op_abort;
  logic              op_overrun;
  logic [3:0]        op_chan;
  logic [N_CHAN-1:0] op_select;
  logic [7:0]        op_bits;
  logic [3:0]        op_nbits;
  logic [3:0]        op_size;
  logic              op_psdu;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_select <= '0;
    end else begin
      op_valid <= take_sym || take_abort;
      op_select <= take_sym ? sym_onehot : pending_first;
    end
  end

  always_ff @(posedge clk) begin
    op_abort <= !take_sym;
    op_overrun <= abort_overrun;
    op_chan <= take_sym ? sym_chan : pending_chan;
    op_bits <= sym_bits;
    op_nbits <= sym_nbits;
    op_size <= {sym_nbits == 4'd8, sym_nbits == 4'd4, sym_nbits == 4'd2, sym_nbits == 4'd1};
    op_psdu <= sym_psdu;
  end

  // ---------------------------------------------------------------------------
  // channel state and the read stage
  // ---------------------------------------------------------------------------
  logic [1:0]        mode_q [N_CHAN];
  logic [6:0]        scram_q [N_CHAN];
  logic [31:0]       word_q [N_CHAN];
  logic [15:0]       crc_q [N_CHAN];
  logic [11:0]       count_q [N_CHAN];
  logic [4:0]        bitpos_q [N_CHAN];
  logic [N_CHAN-1:0] open_q;
  logic [N_CHAN-1:0] drop_q;

  logic [1:0]        read_mode;
  logic [6:0]        read_scram;
  logic [31:0]       read_word;
  logic [15:0]       read_crc;
  logic [11:0]       read_count;
  logic [4:0]        read_bitpos;
  logic              read_open;
  logic              read_drop;

  always_comb begin
    read_mode = '0;
    read_scram = '0;
    read_word = '0;
    read_crc = '0;
    read_count = '0;
    read_bitpos = '0;
    for (int c = 0; c < N_CHAN; c++) begin
      read_mode |= mode_q[c] & {2{op_select[c]}};
      read_scram |= scram_q[c] & {7{op_select[c]}};
      read_word |= word_q[c] & {32{op_select[c]}};
      read_crc |= crc_q[c] & {16{op_select[c]}};
      read_count |= count_q[c] & {12{op_select[c]}};
      read_bitpos |= bitpos_q[c] & {5{op_select[c]}};
    end
  end

  assign read_open = (open_q & op_select) != '0;
  assign read_drop = (drop_q & op_select) != '0;

  // update stage inputs
  logic              a_valid;
  logic              a_abort;
  logic              a_overrun;
  logic [3:0]        a_chan;
  logic [N_CHAN-1:0] a_select;
  logic [7:0]        a_bits;
  logic [3:0]        a_nbits;
  logic [3:0]        a_size;
  logic              a_psdu;
  logic [1:0]        cur_mode;
  logic [6:0]        cur_scram;
  logic [31:0]       cur_word;
  logic [15:0]       cur_crc;
  logic [11:0]       cur_count;
  logic [4:0]        cur_bitpos;
  logic              cur_open;
  logic              cur_drop;

  logic [1:0]        next_mode;
  logic [6:0]        next_scram;
  logic [31:0]       next_word;
  logic [15:0]       next_crc;
  logic [11:0]       next_count;
  logic [4:0]        next_bitpos;
  logic              next_open;
  logic              next_drop;
  logic              bypass;

  // back-to-back operations of one channel: the second reads what the first writes
  assign bypass = a_valid && (a_select & op_select) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_select <= '0;
    end else begin
      a_valid <= op_valid;
      a_select <= op_select;
    end
  end

  always_ff @(posedge clk) begin
    a_abort <= op_abort;
    a_overrun <= op_overrun;
    a_chan <= op_chan;
    a_bits <= op_bits;
    a_nbits <= op_nbits;
    a_size <= op_size;
    a_psdu <= op_psdu;
    if (bypass) begin
      cur_mode <= next_mode;
      cur_scram <= next_scram;
      cur_word <= next_word;
      cur_crc <= next_crc;
      cur_count <= next_count;
      cur_bitpos <= next_bitpos;
      cur_open <= next_open;
      cur_drop <= next_drop;
    end else begin
      cur_mode <= read_mode;
      cur_scram <= read_scram;
      cur_word <= read_word;
      cur_crc <= read_crc;
      cur_count <= read_count;
      cur_bitpos <= read_bitpos;
      cur_open <= read_open;
      cur_drop <= read_drop;
    end
  end

  // ---------------------------------------------------------------------------
  // update stage
  // ---------------------------------------------------------------------------
  logic [7:0]  plain;
  logic [6:0]  scram_next;
  logic [15:0] crc_step;

  cckrx_descrambler u_descrambler (
    .history      (cur_scram),
    .bits         (a_bits),
    .nbits        (a_nbits),
    .data         (plain),
    .history_next (scram_next)
  );

  cckrx_crc16 u_crc16 (
    .crc      (cur_crc),
    .bits     (plain[1:0]),
    .two      (a_nbits == 4'd2),
    .crc_next (crc_step)
  );

  // Bytes are built in place, LSB first: the symbol's bits enter the current
  // byte of the word from the top. The header's SIGNAL, SERVICE and LENGTH
  // land in the word the same way.
  logic [1:0]  byte_slot;
  logic [7:0]  byte_packed;
  logic [31:0] word_packed;
  logic [15:0] sfd_window;
  logic [4:0]  bit_sum;
  logic        byte_done;
  logic        word_full;
  logic [2:0]  end_bytes;
  logic        frame_end;
  logic [6:0]  header_sum;
  logic        header_done;
  logic [5:0]  stream_used;
  logic        emit_valid_q;
  logic        room;

  assign byte_slot = cur_bitpos[4:3];
  assign byte_packed = 8'({plain, cur_word[8*byte_slot +: 8]} >> a_nbits);

  // One constant select a slot: some simulators misread a write through a
  // select whose base is a variable.
  always_comb begin
    word_packed = cur_word;
    for (int slot = 0; slot < 4; slot++) begin
      if (byte_slot == 2'(slot)) begin
        word_packed[8*slot +: 8] = byte_packed;
      end
    end
  end

  assign sfd_window = 16'({plain, cur_word[15:0]} >> a_nbits);

  // Symbols of one frame have one size, which divides 8, so a byte ends with
  // a symbol and the size's one-hot code decides it without an adder.
  assign bit_sum = cur_bitpos + 5'(a_nbits);
  assign byte_done = a_size[3]
                     || (a_size[2] && cur_bitpos[2])
                     || (a_size[1] && cur_bitpos[2:1] == 2'b11)
                     || (a_size[0] && cur_bitpos[2:0] == 3'b111);
  assign word_full = byte_done && cur_bitpos[4:3] == 2'b11;
  assign end_bytes = 3'(cur_bitpos[4:3]) + 3'd1;
  assign frame_end = byte_done && cur_count == 12'd1;

  // header symbols carry one or two bits
  assign header_sum = cur_count[6:0] + {3'b000, a_nbits};
  assign header_done = cur_count[5:0] == 6'd47 || (a_size[1] && cur_count[5:0] == 6'd46);

  // room for a data word with the reserve for frame ends kept free
  assign room = ({1'b0, stream_used} + 7'(emit_valid_q)) < 7'(STREAM_DEPTH - STREAM_RESERVE);

  logic        frame_cut;

  logic        emit;
  logic [2:0]  emit_bytes;
  logic        emit_last;
  logic        emit_user;

  logic        check_sfd;
  logic        check_header;
  logic        check_ack;
  logic [1:0]  check_action;
  logic        post_evt;
  logic [1:0]  post_evt_type;

  always_comb begin
    next_mode = cur_mode;
    next_scram = cur_scram;
    next_word = cur_word;
    next_crc = cur_crc;
    next_count = cur_count;
    next_bitpos = cur_bitpos;
    next_open = cur_open;
    next_drop = cur_drop;
    frame_cut = 1'b0;
    emit = 1'b0;
    emit_bytes = end_bytes;
    emit_last = 1'b0;
    emit_user = 1'b0;
    check_sfd = 1'b0;
    check_header = 1'b0;
    check_ack = 1'b0;
    check_action = ACK_CONTINUE;
    post_evt = 1'b0;
    post_evt_type = EVT_DROP;

    if (a_abort) begin
      frame_cut = 1'b1;
      post_evt = a_overrun;
      post_evt_type = EVT_OVERRUN;
    end else if (!a_psdu) begin
      next_scram = scram_next;
      case (cur_mode)
        MODE_SYNC: begin
          next_word = {cur_word[31:16], sfd_window};
          next_count = cur_count + 1'b1;
          check_sfd = 1'b1;
        end
        MODE_HEADER: begin
          if (cur_count < 12'd32) begin
            next_word = word_packed;
            next_bitpos = bit_sum;
          end
          next_crc = crc_step;
          next_count = 12'(header_sum);
          if (header_done) begin
            next_mode = MODE_DECODE;
            check_header = 1'b1;
          end else begin
            check_ack = 1'b1;
          end
        end
        default: begin
          // a preamble symbol while the header is decoded or the PSDU runs
          frame_cut = 1'b1;
          check_ack = 1'b1;
          check_action = ACK_ABORT;
        end
      endcase
    end else if (cur_mode == MODE_PSDU) begin
      next_scram = scram_next;
      next_word = word_packed;
      next_bitpos = bit_sum;
      if (byte_done) begin
        next_count = cur_count - 1'b1;
      end
      if (!cur_drop && (word_full || frame_end)) begin
        if (room) begin
          emit = 1'b1;
          emit_last = frame_end;
          next_open = 1'b1;
          post_evt = frame_end;
          post_evt_type = EVT_FRAME_OK;
        end else begin
          // MAC stall: the word goes out as the frame's cut end if the MAC
          // has seen the frame, and the rest of the frame is dropped
          emit = cur_open;
          emit_last = 1'b1;
          emit_user = 1'b1;
          next_open = 1'b0;
          next_drop = 1'b1;
          post_evt = 1'b1;
          post_evt_type = EVT_DROP;
        end
      end
      if (frame_end) begin
        next_mode = MODE_SYNC;
        next_count = '0;
        next_bitpos = '0;
        next_open = 1'b0;
        next_drop = 1'b0;
      end
    end

    // An abort ends a frame that the MAC has seen with the bytes gathered so
    // far, marked cut, and returns the channel to SFD search.
    if (frame_cut) begin
      if (cur_mode == MODE_PSDU && !cur_drop) begin
        emit = cur_open;
        emit_bytes = {1'b0, cur_bitpos[4:3]};
        emit_last = 1'b1;
        emit_user = 1'b1;
        if (!(a_abort && a_overrun)) begin
          post_evt = 1'b1;
          post_evt_type = EVT_DROP;
        end
      end
      next_mode = MODE_SYNC;
      next_count = '0;
      next_bitpos = '0;
      next_open = 1'b0;
      next_drop = 1'b0;
    end

    // The next state is written only with a valid operation, so only the
    // side effects need the qualifier.
    emit = emit && a_valid;
    post_evt = post_evt && a_valid;
    check_sfd = check_sfd && a_valid;
    check_header = check_header && a_valid;
    check_ack = check_ack && a_valid;
  end

  // ---------------------------------------------------------------------------
  // checks, answers and write-back
  // ---------------------------------------------------------------------------
  logic              wb_valid;
  logic [3:0]        wb_chan;
  logic              wb_header;
  logic              wb_psdu;
  logic [11:0]       wb_count;
  logic [N_CHAN-1:0] wb_select;
  logic              queue_push;
  logic [1:0]        queue_type;
  logic [3:0]        queue_chan;

  cckrx_header_check u_header_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_sfd      (check_sfd),
    .in_header   (check_header),
    .in_ack      (check_ack),
    .in_action   (check_action),
    .in_chan     (a_chan),
    .in_word     (next_word),
    .in_crc      (next_crc),
    .in_early    (cur_count < SFD_FIRST_SYMBOL),
    .in_timeout  (cur_count == SFD_LAST_SYMBOL),
    .in_evt      (post_evt),
    .in_evt_type (post_evt_type),
    .kill        ((a_valid ? a_select : '0) | (op_valid ? op_select : '0)),
    .wb_valid    (wb_valid),
    .wb_chan     (wb_chan),
    .wb_header   (wb_header),
    .wb_psdu     (wb_psdu),
    .wb_count    (wb_count),
    .ack_valid   (ack_valid),
    .ack_chan    (ack_chan),
    .ack_action  (ack_action),
    .ack_rate    (ack_rate),
    .ack_count   (ack_count),
    .evt_valid   (queue_push),
    .evt_type    (queue_type),
    .evt_chan    (queue_chan)
  );

  always_comb begin
    for (int c = 0; c < N_CHAN; c++) begin
      wb_select[c] = wb_valid && wb_chan == 4'(c);
    end
  end

  // Every operation writes its channel back, changed or not, and wins over a
  // write-back of the same channel because it is the newer of the two.
  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CHAN; c++) begin
      if (!rst_n) begin
        mode_q[c] <= MODE_SYNC;
        count_q[c] <= '0;
        bitpos_q[c] <= '0;
        open_q[c] <= 1'b0;
        drop_q[c] <= 1'b0;
      end else if (a_valid && a_select[c]) begin
        mode_q[c] <= next_mode;
        count_q[c] <= next_count;
        bitpos_q[c] <= next_bitpos;
        open_q[c] <= next_open;
        drop_q[c] <= next_drop;
      end else if (wb_select[c]) begin
        mode_q[c] <= wb_psdu ? MODE_PSDU : (wb_header ? MODE_HEADER : MODE_SYNC);
        count_q[c] <= wb_count;
        bitpos_q[c] <= '0;
        open_q[c] <= 1'b0;
        drop_q[c] <= 1'b0;
      end
    end
  end

  // long SYNC seen, held until the channel's frame ends or is cut
  logic long_seen;
  logic long_clear;

  assign long_seen = a_valid
                     && !a_abort
                     && !a_psdu
                     && cur_mode == MODE_SYNC
                     && cur_count >= LONG_FIRST_SYMBOL
                     && sfd_window[15 -: LONG_RUN] == '1;
  assign long_clear = a_valid && (frame_cut || (a_psdu && cur_mode == MODE_PSDU && frame_end));

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CHAN; c++) begin
      if (!rst_n) begin
        long_sync[c] <= 1'b0;
      end else if (a_select[c] && long_clear) begin
        long_sync[c] <= 1'b0;
      end else if (a_select[c] && long_seen) begin
        long_sync[c] <= 1'b1;
      end else if (wb_select[c] && !wb_header && !wb_psdu) begin
        long_sync[c] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < N_CHAN; c++) begin
      if (a_valid && a_select[c]) begin
        scram_q[c] <= next_scram;
        word_q[c] <= next_word;
        crc_q[c] <= next_crc;
      end else if (wb_select[c]) begin
        crc_q[c] <= 16'hFFFF;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // stream FIFO
  // ---------------------------------------------------------------------------
  logic [31:0] emit_word_q;
  logic [2:0]  emit_bytes_q;
  logic        emit_last_q;
  logic        emit_user_q;
  logic [3:0]  emit_chan_q;
  logic [3:0]  emit_keep;
  logic [31:0] emit_mask;
  logic [41:0] stream_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid_q <= 1'b0;
    end else begin
      emit_valid_q <= emit;
    end
  end

  always_ff @(posedge clk) begin
    emit_word_q <= next_word;
    emit_bytes_q <= emit_bytes;
    emit_last_q <= emit_last;
    emit_user_q <= emit_user;
    emit_chan_q <= a_chan;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      emit_keep[i] = 3'(i) < emit_bytes_q;
      emit_mask[8*i +: 8] = {8{emit_keep[i]}};
    end
  end

  cckrx_stream_fifo #(
    .DEPTH (STREAM_DEPTH),
    .WIDTH (42)
  ) u_stream_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (emit_valid_q),
    .push_data ({emit_chan_q, emit_user_q, emit_last_q, emit_keep, emit_word_q & emit_mask}),
    .used      (stream_used),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  (stream_out)
  );

  assign m_axis_tdata = stream_out[31:0];
  assign m_axis_tkeep = stream_out[35:32];
  assign m_axis_tlast = stream_out[36];
  assign m_axis_tuser = stream_out[37];
  assign m_axis_tid = stream_out[41:38];

  // ---------------------------------------------------------------------------
  // events
  // ---------------------------------------------------------------------------
  cckrx_event_queue #(
    .DEPTH (16)
  ) u_event_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_type (queue_type),
    .push_chan (queue_chan),
    .evt_valid (evt_valid),
    .evt_type  (evt_type),
    .evt_chan  (evt_chan)
  );

  // the engine sends one, two, four or eight bits a symbol
  always_ff @(posedge clk) begin
    if (rst_n && a_valid && !a_abort) begin
      assert (a_nbits == 4'd1 || a_nbits == 4'd2 || a_nbits == 4'd4 || a_nbits == 4'd8)
        else $error("back end: %0d bits in one symbol", a_nbits);
    end
  end

endmodule
